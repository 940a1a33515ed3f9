Clean sign-off with the integration notes' table check (clean-8)
================================================================

``make signoff`` ran once from a fresh clone of commit aced1e5 with an empty
build folder, beside the locked files, so that the lock check ran. Against
run clean-7 (commit d31f2f2) the commit changes no source of the design: it
adds the check of the integration notes' generated tables (``make
doc-figures``), which ``make signoff`` runs after the top's sign-off, and the
notes' pin and core clock tables written from the layout. The landing checks
ran on another clone of the same commit at the same time, at a lower
priority::

  signoff: ibc_bank build took 3 minutes
  signoff: ibc_top build took 9 minutes
  signoff: ibc_bank sign-off took 40 minutes at 6 jobs
  handoff: PASS, 26 views, 644.1 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_top sign-off took 73 minutes at 12 jobs
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS
  signoff: doc-figures PASS

The whole run took 117 minutes.

Both levels
-----------

Every figure of both sign-off reports equals run clean-7's but the RTL
simulation's wall time. The partition passed all 29 checks, the lock and the
record (21 of 21 figures) among them: setup +11.9 ps, hold +8.5 ps, 12.49 mW.
The top passed all 30, DRC, the timing audit, the level check and the record
(22 of 22 figures) among them: setup +74.1 ps, hold +7.5 ps, 127.55 mW,
38,348 synthesized cells, 8160.8 um2 of cells and 1,042 excepted endpoints.

The project's checks, the hand-off and the notes' tables
--------------------------------------------------------

Every check passed but the target report, which fails on the partition's
utilization alone (44.4% against 54%, listed in ``signoff/pending``)::

  targets: utilization              44.4%        54%          FAIL (6386.8 of 14374.7 um2)
  flat_timing: func SS setup WNS 80.6 TNS 0.0 ps, hold WNS 27.9 TNS 0.0 ps, inside partitions setup 135.3
    hold 30.7 ps, BIST enable setup 446.8 and 275.1 ps, skew 58.6 ps, 0 unannotated, 25 s: PASS
  flat_timing: func FF setup WNS 226.1 TNS 0.0 ps, hold WNS 8.1 TNS 0.0 ps, inside partitions setup 382.1
    hold 9.0 ps, BIST enable setup 652.6 and 573.1 ps, skew 50.3 ps, 0 unannotated, 27 s: PASS
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: PASS, idle standard-cell power is 6.44% of full load and at most 4.52 mW
  doc-figures: PASS, 3 generated blocks of doc/integration.rst match

The check of the notes' tables compared the pin tables, the core clock table
and the chain tables with this run's final layout, flat timing, views and
top sign-off report. The release bars were not run.

The landing checks on the same commit passed 17 of 17 in 22 minutes.
