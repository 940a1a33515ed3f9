Record of the top's timing audit (top-r1)
=========================================

Run clean-1 passed every check of the top that judges the design, but its
record item failed, because ``runs/signoff.csv`` held none of the timing
audit's four figures. This run wrote them. It ran the four checks that share
the audit, with ``--record``, on the build of run clean-1 (commit d5c5468,
whose constraints and layout are those of the later commits), at twelve jobs
on a machine with nothing else running apart from one landing check in its
first hour::

  signoff run signoff/ibc_top.toml --only clocks,sdc,constrained,exceptions --record -j 12

All four modes' audits ran side by side and took 99 to 117 minutes each; the
whole run took 142 minutes::

  PASS  exceptions   3 of 3 items passed, 8529 s
  PASS  constrained  33 of 33 items passed, 8529 s
          note: timed by set_max_delay alone, with no port budget: trst_n
  PASS  clocks       44 of 44 items passed, 8529 s
  PASS  sdc          44 of 44 items passed, 8531 s
  N/A   record       4 figures were written to runs/signoff.csv, not compared
  figures: timed_endpoints=86566 exceptions=15 excepted_endpoints=1034 max_delays_ns=1

The four figures equal those of run clean-1. The other rows of the record are
unchanged, and the ibc_top:record row left the pending list.
