Clean sign-off of both levels (clean-1)
=======================================

``make signoff`` ran once from a fresh clone of commit d5c5468 with an empty
build folder, on a machine with nothing else running apart from one landing
check and the two release runs noted below. It built the partition, signed
it off at six jobs while the top built on its views, signed the top off at
twelve jobs, and then ran the project's checks and the hand-off. It took 192
minutes::

  signoff: ibc_bank build took 3 minutes
  signoff: ibc_top build took 13 minutes
  signoff: ibc_bank sign-off took 44 minutes at 6 jobs
  signoff: ibc_top sign-off took 131 minutes at 12 jobs
  handoff: PASS, 26 views, 679.0 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF FAIL ibc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

The top's timing audit finished for the first time. Each mode's audit took
about 80 minutes beside DRC, within the time-out of 200 minutes, and the four
checks that share it passed::

  PASS  exceptions   3 of 3 items passed, 7517 s
  PASS  constrained  33 of 33 items passed, 7517 s
  PASS  clocks       44 of 44 items passed, 7518 s
  PASS  sdc          44 of 44 items passed, 7520 s

Two failures were left, and neither is in the design.

Record
------

::

  FAIL  record       17 of 18 items passed, 0 s
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The top's record was written in run top-s3 without the audit, which had not
finished, so it held no exception figures to compare with. A run of the four
audit checks with ``--record`` was started on the same build. Sign-off lets
only three of the four modes' audits share the machine's memory, so the
fourth waits for one to end, and the run needs about two hours. It did not
finish within the session and was stopped, and the item stands open in
signoff/pending with the figures of this run: 15 exceptions over 1,034
endpoints, 1.0 ns of set_max_delay and 86,566 timed endpoints.

Target report
-------------

::

  targets: utilization              49.4%        54%          FAIL (7100.8 of 14374.7 um2)
  targets: BIST cycles              -            < 10000      FAIL (no bench log build/bench/verilator/tap/run.log)

The partition's utilization is the listed miss of the specification. The
BIST length was unmeasured, because a fresh clone has no bench log and the
target report only read one. The report now runs the bench when its log is
missing (commit 76eeddb). Run again on this build, it measured 3,060 cycles
and passed, and the utilization stays the only failure.

Figures
-------

========================================  ==================================  ==================================
Figure                                    ``ibc_bank``                        ``ibc_top``
========================================  ==================================  ==================================
Setup slack, four modes                   +13.8 ps (SS)                       +58.1 ps (SS and FF, partition views)
Hold slack, four modes                    +5.4 ps (FF)                        +4.2 ps (SS and FF, partition views)
Static drop, VDD and VSS                  0.294% and 0.32% (0.6%)             1.437% and 1.447% (1.8%)
Power on the workload run, TT             18.94 mW                            178.5 mW
Cells (size check)                        23,859 logic, 23,866 synthesized    38,152 (at most 45,000)
Cell area                                 4,250.7 um2                         8,018.7 um2
DRC                                       none on 36 of 162 windows           none on 332 of 1,656 windows
Mutants caught                            30 of 30, 18 of 20 (27 of 30 and    30 of 30, 18 of 20
                                          15 of 20 by the top bench alone)
Bench coverage                            100% of lines and branches          99.3% of lines, 95.5% of branches
Exceptions, excepted endpoints            12, 0                               15, 1,034
========================================  ==================================  ==================================

The project's checks on this build:

* flat timing: setup +75.0 ps and hold +1.7 ps over every mode at SS and FF,
  core skew 50.5 ps at SS and 29.0 ps at FF;
* scan shift through all 68 chains of the final netlists, with each flop
  following its own clock (71 of 71 and 8 of 8 passed);
* BIST through the TAP on the final netlists: 3,060 cycles;
* idle standard-cell power: 4.516 mW against 126.256 mW, 3.58%;
* four-state simulation after reset and the unit benches: pass.

Releases
--------

``signoff run --release`` ran on the partition on this build, beside the
top's build and sign-off, and took 83 minutes at three jobs::

  SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the top-level bench counts, and it catches 27 of 30
partition mutants (90%) and 15 of 20 in control (75%). A release of the top
was started beside the top's sign-off and stopped after 130 minutes, before
its audit had finished, because it could only have failed on the same
record item and its time was needed for the record run.
