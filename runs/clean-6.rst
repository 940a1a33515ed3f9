Clean sign-off of the repaired design (clean-6)
===============================================

``make signoff`` ran once from a fresh clone with an empty build folder,
beside the locked files, so that the lock check ran. The clone was made at
commit eef9090, which holds the repaired RTL, constraints, layout scripts,
bench and the partition's recorded figures. The top's figures were being
recorded by run repair-2 at the same time, so before the top's sign-off
began the clone was fast-forwarded to commit e3c980b, which adds only those
figures and documents. No build input changed, and every final layout equals
run repair-2's byte for byte. The run took 83 minutes::

  signoff: ibc_bank build took 2 minutes
  signoff: ibc_top build took 4 minutes
  signoff: ibc_bank sign-off took 23 minutes at 6 jobs
  handoff: PASS, 26 views, 643.6 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_top sign-off took 55 minutes at 12 jobs
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

Partition
---------

All 29 checks passed, the lock and the record among them. Setup +11.9 ps and
hold +8.5 ps over four modes and three corners, 12.49 mW on the workload.
With the new bench the partition's mutants stand at 29 of 30 and 18 of 20
(survivors 13, 98 and 110), and 26 of 30 and 16 of 20 by the top-level bench
alone.

Top
---

All 30 checks passed, DRC (332 of 1,656 windows), the timing audit, the
level check and the record (22 of 22 items, against run repair-2's figures)
among them. Setup +54.5 ps and hold +8.2 ps over four modes at SS and FF,
126.74 mW on the workload, IR drop 0.955% on VDD and 0.959% on VSS. The
bench catches 30 of 30 mutants and 19 of 20 in control logic (survivor 101,
one more proved equivalent), and covers 98.9% of lines and 95.3% of
branches. The TAP's ``start_pending`` branch is still not reached.

The project's checks and the hand-off
-------------------------------------

Every check passed but the target report, which fails on the partition's
utilization alone (44.4% against 54%, listed in ``signoff/pending``)::

  targets: utilization              44.4%        54%          FAIL (6386.8 of 14374.7 um2)
  flat_timing: func SS setup WNS 75.6 TNS 0.0 ps, hold WNS 17.9 TNS 0.0 ps, inside partitions setup 135.3
    hold 30.7 ps, BIST enable setup 241.5 and 275.1 ps, skew 47.9 ps, 0 unannotated, 22 s: PASS
  flat_timing: func FF setup WNS 228.3 TNS 0.0 ps, hold WNS 8.8 TNS 0.0 ps, inside partitions setup 383.6
    hold 9.0 ps, BIST enable setup 581.7 and 573.1 ps, skew 32.7 ps, 0 unannotated, 23 s: PASS
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  idle-power: PASS, idle standard-cell power is 6.48% of full load and at most 4.52 mW

The xprop check, the shift simulation of all 68 chains and the unit benches
passed. The release bars were not run on this design.
