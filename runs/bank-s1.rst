Partition sign-off (bank-s1)
============================

The first whole sign-off of the partition, on the build of commit 0359c65
(write-buffer depth 20, seven chains, routed with fill), passed every check
that applies. It took 38 minutes on four cores. The figures were written to
runs/signoff.csv with ``--record``.

Excerpt of the verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 80 s
  PASS  lvs          7 of 7 items passed, 217 s
  PASS  placement    4 of 4 items passed, 232 s
  PASS  routing      6 of 6 items passed, 757 s
  PASS  equiv        6 of 6 items passed, 774 s
  PASS  crossings    6 of 6 items passed, 1078 s
  PASS  grid         7 of 7 items passed, 1122 s
  PASS  bench        14 of 14 items passed, 1127 s
  PASS  macros       7 of 7 items passed, 1299 s
  PASS  parasitics   3 of 3 items passed, 1318 s
  PASS  rtl          6 of 6 items passed, 1318 s
  PASS  electrical   25 of 25 items passed, 1319 s
  PASS  slack        72 of 72 items passed, 1320 s
  PASS  corners      17 of 17 items passed, 1320 s
  PASS  power        3 of 3 items passed, 1474 s
  PASS  coverage     3 of 3 items passed, 1614 s
  PASS  ir           2 of 2 items passed, 1656 s
  PASS  constrained  33 of 33 items passed, 1949 s
  PASS  exceptions   3 of 3 items passed, 1949 s
  PASS  clocks       20 of 20 items passed, 1949 s
  PASS  sdc          42 of 42 items passed, 1951 s
  PASS  drc          3 of 3 items passed, 2084 s
  PASS  gatesim      22 of 22 items passed, 2088 s
  PASS  mutants      2 of 2 items passed, 2258 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        the design's goal.claimed (8.0) is not judged; this run gives 8; no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ibc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures: setup slack +13.8 ps and hold slack +5.4 ps over every mode and
corner, clock skew 11.6 ps, static IR drop 0.32% (2.24 mV, limit 0.6%), power 18.94 mW on the workload run (estimate, since the SRAM's power
is only its Liberty figure plus 1.2 mW), 23,866 synthesized cells, cell area
4,250.7 um2, line and branch coverage 100%, mutants 30 of 30 over all modules
and 18 of 20 in control logic with the partition's own bench added. The DRC
deck ran on 36 of the die's 162 windows, as the command does on a die of this
size, and the 16,713 markers of the 13 rules that stock blocks also break are
not judged. No LVS deck exists for ASAP7, so the metal was traced to the
cells' pins and no device was extracted.

Not judged here: the utilization of 48.2% against 54% (a project figure,
listed as pending) and flat timing across the hierarchy.
