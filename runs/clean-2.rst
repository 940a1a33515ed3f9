Clean sign-off of both levels (clean-2)
=======================================

``make signoff`` ran once from a fresh clone of commit 502e7a1 with an empty
build folder, started at the beginning of a session with nothing else on the
machine. An earlier start of the same commit had stopped unfinished when its
machine was shut down, and left no result. The run built the partition,
signed it off at six jobs while the top built on its views, then signed the
top off at twelve jobs while the project's checks and the hand-off ran. It
took 164 minutes, from 12:22 to 15:06::

  signoff: ibc_bank build took 2 minutes
  signoff: ibc_top build took 8 minutes
  signoff: ibc_bank sign-off took 40 minutes at 6 jobs
  signoff: ibc_top sign-off took 153 minutes at 12 jobs
  handoff: PASS, 26 views, 679.0 MB, listed in build/handoff/MANIFEST.txt
  signoff: ibc_bank SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: ibc_top SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: checks FAIL
  signoff: handoff PASS

Both levels are signed off. DRC ran in both, and the top's timing audit
finished within the run, its four modes side by side::

  PASS  drc          3 of 3 items passed, 4321 s
          note: the deck ran on 332 of the die's 1656 windows; --seed draws others
          note: 316431 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 7739 s
  PASS  exceptions   3 of 3 items passed, 8502 s
  PASS  constrained  33 of 33 items passed, 8504 s
          note: timed by set_max_delay alone, with no port budget: trst_n
  PASS  clocks       44 of 44 items passed, 8504 s
  PASS  sdc          44 of 44 items passed, 8507 s
  PASS  routing      6 of 6 items passed, 8975 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s

The record item, which failed in run clean-1, passed on the four audit
figures that run top-r1 wrote. ``make signoff`` ends with status 2, because
the project's checks fail on one item, the listed miss below.

Project checks
--------------

::

  targets: utilization              49.4%        54%          FAIL (7100.8 of 14374.7 um2)
  targets: ibc_bank, 3 passed, 1 failed
  targets: ibc_top, 5 passed, 0 failed
  checks: FAIL: targets

The partition's utilization is the miss listed in ``signoff/pending``: the
upright SRAMs fix the core at 84.24 um tall, and the smallest 2:1 outline
then holds more area than the function fills. Every other check passed:

* flat timing: setup +75.0 ps and hold +1.7 ps over every mode at SS and FF,
  core skew 50.5 ps at SS and 29.0 ps at FF, no net unannotated;
* scan shift through all 68 chains of the final netlists, each flop
  following its own clock;
* BIST through the TAP on the final netlists: 3,060 cycles;
* idle standard-cell power: 4.516 mW against 126.256 mW, 3.58%;
* four-state simulation after reset and the unit benches: pass;
* targets measured on the final layouts: SLVT 2.5% and 9.2%, hold buffer
  area 3.1% and 2.5%, widest top channel 4.32 um.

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
Timed endpoints                           46,759                              86,566
========================================  ==================================  ==================================

Every figure equals that of run clean-1, whose design, constraints and layout
scripts are the same.

Releases
--------

``signoff run --release`` ran on each level on this build, each with its
own output folder.

The partition's release started once its sign-off had ended, beside the
top's sign-off, at three jobs and low priority, and took 63 minutes::

  SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts, which for the partition is
the top-level bench. It catches 27 of 30 mutants (90%, at least 85) and 15
of 20 in control (75%, at least 70). Survivors 1, 13, 22, 95, 96, 100, 108
and 110 stay listed.

The top's release started at 14:30, once the top's sign-off had reached its
timing audit, at six jobs and low priority beside that audit, and took
221 minutes::

  SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants are counted with the top-level bench, the design's own, and it
catches 30 of 30 and 18 of 20 in control. Survivors 95 and 102 stay listed.
With both levels passing the release bars, the design of commit 502e7a1 is
release 1.0.
