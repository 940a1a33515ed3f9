Clean sign-off of the current sources (clean-7)
===============================================

``make signoff`` ran once from a fresh clone of commit d31f2f2 with an empty
build folder, beside the locked files, so that the lock check ran. The
commit holds the TAP reset mend (design review case F8), its tests and run
repair-3's recorded figures. The landing checks ran on another clone of the
same commit at the same time, at a lower priority, which lengthened the
partition's sign-off::

  signoff: ibc_bank build took 2 minutes
  signoff: ibc_top build took 8 minutes
  signoff: ibc_bank sign-off took 42 minutes at 6 jobs
  handoff: PASS, 26 views, 644.1 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_top sign-off took 75 minutes at 12 jobs
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

Partition
---------

All 29 checks passed, the lock and the record (21 of 21 figures) among
them. The partition's layout is the same as in runs repair-2 and repair-3:
setup +11.9 ps and hold +8.5 ps over four modes and three corners, 12.49 mW
on the workload. The mutants stand at 29 of 30 and 18 of 20 (survivors 13,
98 and 110), and 26 of 30 and 16 of 20 by the top-level bench alone.

Top
---

All 30 checks passed, DRC (332 of 1,656 windows), the timing audit, the
level check and the record (22 of 22 figures, against run repair-3's) among
them. Setup +74.1 ps and hold +7.5 ps over four modes at SS and FF, 127.55 mW
on the workload, IR drop 0.954% on VDD and 0.960% on VSS. The bench catches
30 of 30 mutants and 19 of 20 in control logic (survivor 101), and covers
98.9% of lines and 95.3% of branches. The TAP's ``start_pending`` branch is
still not reached.

The project's checks and the hand-off
-------------------------------------

Every check passed but the target report, which fails on the partition's
utilization alone (44.4% against 54%, listed in ``signoff/pending``)::

  targets: utilization              44.4%        54%          FAIL (6386.8 of 14374.7 um2)
  flat_timing: func SS setup WNS 80.6 TNS 0.0 ps, hold WNS 27.9 TNS 0.0 ps, inside partitions setup 135.3
    hold 30.7 ps, BIST enable setup 446.8 and 275.1 ps, skew 58.6 ps, 0 unannotated, 31 s: PASS
  flat_timing: func FF setup WNS 226.1 TNS 0.0 ps, hold WNS 8.1 TNS 0.0 ps, inside partitions setup 382.1
    hold 9.0 ps, BIST enable setup 652.6 and 573.1 ps, skew 50.3 ps, 0 unannotated, 32 s: PASS
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: PASS, idle standard-cell power is 6.44% of full load and at most 4.52 mW

The four-state simulation, the shift simulation of all 68 chains and the
unit testbenches passed. Against run clean-6, flat setup rose from +75.6 to
+80.6 ps and flat hold fell from +8.8 to +8.1 ps at FF, and the flat skew
rose from 47.9 to 58.6 ps at SS, within the 100 ps limit. The release bars
were not run.

The landing checks on the same commit passed 16 of 16 in 20 minutes.
