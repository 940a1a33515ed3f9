Clean sign-off of release 2.0 (clean-5)
=======================================

``make signoff`` ran once from a fresh clone of commit 8926942 with an empty
build folder, on a replaced machine whose runs take about a third of the
earlier wall times. Commit 8926942 has the RTL, constraints and layout
scripts of commit 053eb7b; it adds the run records, the documents, the idle
power check's failing case and the timing audit's recorded figures of run
top-s5. The run took 47 minutes, from 14:13 to 15:00::

  signoff: ibc_bank build took 1 minutes
  signoff: ibc_top build took 3 minutes
  signoff: ibc_bank sign-off took 13 minutes at 6 jobs
  handoff: PASS, 26 views, 646.4 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_top sign-off took 31 minutes at 12 jobs
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

Both levels are signed off. Every figure that sign-off wrote equals run
clean-4's.

Partition
---------

::

  PASS  record       21 of 21 items passed, 0 s
  figures: ... synth_cells=14105 cell_area_um2=3542.5 wire_length_um=1.8891e+05
  power_mw=12.506 period_ns=1 setup_slack_ns=0.004857 hold_slack_ns=0.006087
  timed_endpoints=47403 exceptions=12 excepted_endpoints=0
  SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The record check now compares the timing audit's figures of run top-s5 and
passes::

  PASS  power        5 of 5 items passed, 530 s
          note: each ibc_bank counts with the 12.51 mW of its own run
  PASS  mutants      2 of 2 items passed, 642 s
  PASS  ir           2 of 2 items passed, 772 s
  PASS  drc          3 of 3 items passed, 1594 s
          note: the deck ran on 332 of the die's 1656 windows; --seed draws others
  PASS  record       22 of 22 items passed, 0 s
  figures: ... synth_cells=38219 cell_area_um2=8176.2 wire_length_um=9.8889e+05
  power_mw=127.41 period_ns=1 setup_slack_ns=0.053549 hold_slack_ns=0.003714
  timed_endpoints=86562 exceptions=15 excepted_endpoints=1016 max_delays_ns=1
  SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks and the hand-off
-------------------------------------

The project's checks passed except the target report, which fails on the
partition's utilization alone (44.5% against 54%, listed in
``signoff/pending``)::

  targets: utilization              44.5%        54%          FAIL (6392.5 of 14374.7 um2)
  flat-timing: PASS    (func SS setup +53.4 ps; shift FF hold +3.2 ps; skew 46.9 ps SS)
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: idle standard cells 4.273 mW, full load 67.908 mW, ratio 6.29% (limit 15%)
  checks: FAIL: targets

The scan shift through all 68 chains, the four-state simulation and the unit
benches passed. The hand-off built 26 views of 646.4 MB.

Release bars of the top
-----------------------

``signoff run signoff/ibc_top.toml --release -j 12`` ran on this build from
16:38 to 17:18 (39 minutes), into its own folder, once the partition's run
above had passed, and gave SIGNOFF PASS with the release bars::

  PASS  mutants      2 of 2 items passed, 709 s
          note: survivor 95 (control): rtl/ibc_mbist.sv:236
          note: survivor 102 (control): rtl/ibc_ring.sv:262
  PASS  drc          3 of 3 items passed, 2152 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release bars passed in run release-2.0.
