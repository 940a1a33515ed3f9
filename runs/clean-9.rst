Clean sign-off of the design routed from M2 (clean-9)
=====================================================

``make signoff`` ran once from a fresh clone of commit 4a88a19 with an empty
build folder, beside the locked files, so that the lock check ran. The
commit routes both levels from M2, builds the top's leaf clock trees from
BUFx4 to BUFx16f, and adds the tip spacing check (``make short-edges``) to
``make checks``. The landing checks ran on another clone of the same commit
at the same time, at a lower priority::

  signoff: ibc_bank build took 1 minutes
  signoff: ibc_top build took 4 minutes
  signoff: ibc_bank sign-off took 23 minutes at 6 jobs
  handoff: PASS, 26 views, 648.2 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_top sign-off took 35 minutes at 12 jobs
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS
  signoff: doc-figures PASS

The whole run took 60 minutes.

Both levels
-----------

Every figure of both sign-off reports equals run drc-2's but the RTL
simulation's wall time, and the final DEF of the top equals that of run
drc-2. The partition passed all 29 checks, the lock and the record (21 of 21
figures) among them: setup +12.9 ps, hold +8.0 ps, 12.51 mW. The top passed
all 30, DRC (332 of 1,656 windows, 319,203 markers in the 16 rules that stock
blocks also break), the timing audit, the level check and the record (22 of
22 figures) among them: setup +75.1 ps, hold +6.3 ps, 126.59 mW, 38,348
synthesized cells, 8025.6 um2 of cells and 1,042 excepted endpoints.

The project's checks, the hand-off and the notes' tables
--------------------------------------------------------

Every check passed but the target report, which fails on the partition's
utilization alone (44.4% against 54%, listed in ``signoff/pending``)::

  targets: utilization              44.4%        54%          FAIL (6386.8 of 14374.7 um2)
  short-edges: ibc_bank PASS, no marker in 15 rules over the whole die
  short-edges: ibc_top PASS, no marker in 15 rules over the whole die
  flat_timing: func SS setup WNS 82.3 TNS 0.0 ps, hold WNS 6.9 TNS 0.0 ps, inside partitions setup 135.1
    hold 30.3 ps, BIST enable setup 314.9 and 274.5 ps, skew 59.6 ps, 0 unannotated, 19 s: PASS
  flat_timing: func FF setup WNS 199.2 TNS 0.0 ps, hold WNS 6.4 TNS 0.0 ps, inside partitions setup 383.0
    hold 9.2 ps, BIST enable setup 629.2 and 572.1 ps, skew 43.8 ps, 0 unannotated, 21 s: PASS
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: PASS, idle standard-cell power is 6.25% of full load and at most 4.52 mW
  doc-figures: PASS, 3 generated blocks of doc/integration.rst match

The release bars were not run. The landing checks on the same commit passed
18 of 18.
