Clean sign-off of release 1.1 (clean-3)
=======================================

``make signoff`` ran once from a fresh clone of commit 3dee5a3 with an empty
build folder. It rebuilt release 1.0 from the frozen sources, applied ECO 1
to a copy of them and to the routed top, signed off the partition at six jobs
while the top and the ECO were built, then signed off the ECO top at twelve
jobs while the project's checks and the hand-off ran. An earlier start of
commit 4a8c4ab was stopped during the top's build, because CI found that the
ECO's bench list held 13 runs, one more than sign-off allows (fixed in
3dee5a3). The run took 130 minutes, from 23:52 to 02:02::

  signoff: ibc_bank build took 3 minutes
  signoff: ibc_top build took 16 minutes
  signoff: ibc_bank sign-off took 34 minutes at 6 jobs
  signoff: ibc_top sign-off took 110 minutes at 12 jobs
  handoff: PASS, 26 views, 679.0 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

Both levels are signed off, and the ECO top's ``[frozen]`` check is among
the passed checks::

  PASS  frozen       5 of 5 items passed, 579 s
  PASS  gatesim      24 of 24 items passed, 814 s
  PASS  equiv        6 of 6 items passed, 836 s
  PASS  rtl          6 of 6 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 1262 s
  PASS  drc          3 of 3 items passed, 3500 s
          note: the deck ran on 332 of the die's 1656 windows; --seed draws others
          note: 316440 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 5732 s
  PASS  exceptions   3 of 3 items passed, 6232 s
  PASS  constrained  33 of 33 items passed, 6234 s
  PASS  clocks       44 of 44 items passed, 6234 s
  PASS  sdc          44 of 44 items passed, 6238 s
  PASS  routing      6 of 6 items passed, 6593 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s

The record check compared the ECO top with release 1.0's recorded figures,
since its configuration keeps the design's name, and every figure lay within
2%: setup +58.1 ps and hold +4.2 ps as before, 178.5 mW, a cell area of
8,018.8 um2 against 8,018.7, 995,050 um of wire against 995,035, and 38,219
cells in the resynthesized patched RTL against 38,165. The static drop was
1.437% on VDD and 1.447% on VSS, as before. The top bench covered 98.9% of the
lines and 95.0% of the branches (99.3% and 95.5% in release 1.0): the TAP's
branches that hold a start loaded during a handshake in ``start_pending`` are
not reached by any run. The same control mutants as in release 1.0, 95 and
102, survive. The level check took the partition's sign-off of this run,
whose sources the ECO leaves unchanged.

Release 1.0 rebuilt
-------------------

The partition and the top of release 1.0 were rebuilt from the frozen
sources with the figures of run clean-2: the partition's final stage at setup
+12.8 ps and hold +19.9 ps at SS, the top's at setup +51.3 ps and hold +23.5
ps at SS and +230.5 ps and +6.8 ps at FF, 0 router markers, and a cell area of
8,018.7 um2 with 2,442 hold buffers.

ECO 1
-----

The ECO stage made the edit of the trial runs (eco1-t1) on the rebuilt top,
with the same result::

  eco: _68414_/A1 from _29244_ to _09387_
  eco: _68413_/A1 from _09388_ to eco1_start_idle_n
  eco: eco1_start_idle at (109.350, 117.720) um in place of 3 fillers, 0.27 um from the AOI21
  eco: 3 markers, rerouting 41 nets within 0.5 um of them
  eco: 53779 nets took their routing back, 11 markers
  eco: round 1, 8 nets took the router's routing, 0 markers
  eco: 0 markers, 0 wiring faults, 49 nets rerouted or moved aside
  eco: cell area 8018.8 um2, +0.087 um2

Six flops (``instruction[3:0]``, ``start_pending``, ``start_req``) moved to the
inverted ``tck`` and one AO32 input moved to ``!start_req`` in metal alone.
The AND2 that adds the start's ``load`` term to the request's cone is the only
new cell, because no cell of that cone combines ``!pending`` with ``!load``.

==================  ========  ======
Frozen figure       Measured  Goal
==================  ========  ======
``cells_added``     1         1
``cells_removed``   0         0
``cells_moved``     0         0
``cells_resized``   0         0
``nets_rerouted``   39        60
==================  ========  ======

Timing before and after the ECO, from the extracted layouts (``make
eco1-timing``), at SS and FF. The worst paths of the whole top did not change;
the TAP's half-cycle paths now end at the shift register instead of ``tdo``::

  ========  ======  ==============  ==============  ======================  ======================
  Mode      Corner  Setup, before   Setup, after    Hold into TAP, before   Hold into TAP, after
  ========  ======  ==============  ==============  ======================  ======================
  func      SS      +51.3 ps        +51.3 ps        +48.2 ps                +53.9 ps
  func      FF      +230.5 ps       +230.5 ps       +21.1 ps                +23.6 ps
  mbist     SS      +51.3 ps        +51.3 ps        +48.2 ps                +53.9 ps
  mbist     FF      +230.5 ps       +230.5 ps       +21.1 ps                +23.6 ps
  shift     SS      +700.0 ps       +699.5 ps       +48.2 ps                +53.9 ps
  shift     FF      +803.1 ps       +803.8 ps       +21.1 ps                +23.6 ps
  capture   SS      +549.2 ps       +549.8 ps       +48.2 ps                +53.9 ps
  capture   FF      +729.9 ps       +730.6 ps       +21.1 ps                +23.6 ps
  ========  ======  ==============  ==============  ======================  ======================

The whole top's hold WNS is +23.5 ps at SS and +6.8 ps at FF before and
after. The worst setup path into the TAP's registers in func at SS has
19,535.8 ps of slack after the ECO (from the instruction register into the
shift register, half a ``tck`` period) against 19,665.8 ps before (into
``tdo``).

The ECO's netlist was proved equal to the patched RTL, and release 1.0's
netlist was seen to differ from it, at ``req_ready``::

  eco1: equivalence of the ECO's netlist with the patched RTL
  eco1: release 1.0's netlist differs from the patched RTL, as expected

The first proof ended equivalent, with registers free, from the three resets
held for 12 cycles and with ``scan_en`` low.

The new bench case passed on the patched copy and failed on the frozen RTL::

  eco1: tap_update passes on the patched RTL
  eco1: tap passes on the patched RTL
  eco1: frozen RTL, as expected: ERROR edge 4962: no BIST run while tck was held low after the falling edge in Update-DR (req_ready never fell)

Project checks
--------------

The checks ran on the ECO's layout and the patched sources. All passed but
the target report, which failed on the partition's utilization alone, the
listed miss::

  targets: utilization              49.4%        54%          FAIL (7100.8 of 14374.7 um2)
  scan: 71 passed, 0 failed
  flat_timing: func SS setup WNS 75.2 TNS 0.0 ps, hold WNS 1.9 TNS 0.0 ps, inside partitions setup 124.2 hold 28.1 ps, skew 50.5 ps, 0 unannotated, 34 s: PASS
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: PASS, idle standard-cell power is 3.58% of full load
  unit: 20 passed, 0 failed
  checks: FAIL: targets

The shift simulation passed through all 68 chains of the ECO's netlist, and
BIST through the TAP on that netlist took 3,060 cycles. The chain description
written from the ECO's database equals release 1.0's apart from its source
line. The hand-off built the 26 views, with the ECO top's::

  handoff: PASS, 26 views, 679.0 MB, listed in build/handoff/MANIFEST.txt

Not run
-------

The release bars (``signoff run --release``) were not run on the ECO top.
CI ran on a clean clone of commit 3dee5a3 beside the start of this run and
passed 16 of 16 checks in 24 minutes.
