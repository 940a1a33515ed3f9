Sign-off of both levels routed from M2 (drc-2)
==============================================

Both levels were built from commit 2293675: detailed routes from M2 up (run
drc-1) and the top's leaf clock trees from BUFx4 to BUFx16f. Each level's
sign-off ran with ``--record``, the partition first at 10 jobs (18 minutes),
then the top at 12 jobs (35 minutes), and wrote its figures into
``runs/signoff.csv``; the record check therefore wrote and did not compare.
The project's checks and the hand-off ran beside the top's sign-off::

  SIGNOFF PASS ibc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ibc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: FAIL: targets
  handoff: PASS, 26 views, 648.2 MB, listed in build/handoff/MANIFEST.txt
  doc-figures: PASS, 3 generated blocks of doc/integration.rst match

The target report fails on the partition's utilization alone (44.4% against
54%, listed in ``signoff/pending``).

The leaf tree change
--------------------

The partition's views changed by tenths of a picosecond once it was routed
from M2, and the top, placed by them, came out a little differently. On that
placement the tree builder took BUFx24 for 91 leaf buffers where it had taken
BUFx8 for 86, with the same list of buffers. The idle window then gave::

  ibc_top  unit clock_tree   418 cells  1.777 mW   (416 cells, 1.267 mW before)
  idle-power: FAIL, idle standard-cell power is 4.855 mW, over 4.52 mW
  flat_timing: func SS setup WNS 33.4 TNS 0.0 ps, hold WNS 16.5 TNS 0.0 ps, skew 60.9 ps

The tree's internal power had nearly doubled (0.559 to 1.037 mW), while the
clock nets' extracted capacitance stayed at 3.3 pF. A leaf drives at most 32
sinks, so two lists without BUFx24 were built side by side:

===============================  =========  ==============  ==========================
Leaf buffers                     Idle       Flat SS         Flat FF
===============================  =========  ==============  ==========================
BUFx4 to BUFx12f                 4.167 mW   +58.3, -3.9 ps  +223.5, +7.5 ps
BUFx4 to BUFx16f                 4.199 mW   +82.3, +6.9 ps  +199.2, +6.4 ps
===============================  =========  ==============  ==========================

The first missed hold at SS by 3.9 ps on a scan input of the output queue, so
the second was kept. The same layout, with its checks run again beside the
top's sign-off, gave 4.181 mW idle against 66.908 mW on the workload (6.25%);
the trial had given 4.199 mW against 66.040 mW on the same netlists and
wires. The cause of that difference was not traced; both are under the
4.52 mW goal.

Figures
-------

===============================  =====================  =====================
Figure                           ibc_bank               ibc_top
===============================  =====================  =====================
Setup slack, worst               +12.9 ps               +75.1 ps
Hold slack, worst                +8.0 ps                +6.3 ps
Workload power                   12.51 mW               126.59 mW
Static IR drop, VDD / VSS        0.358% / 0.370%        0.955% / 0.960%
Cell area                        3536.8 um2             8025.6 um2
Hold buffers of cell area        4.6%                   2.8%
SLVT share of logic cells        4.8%                   2.9%
Wire length                      190,450 um             977,160 um
DRC windows read                 36 of 162              332 of 1,656
Mutants caught, all / control    29 of 30 / 18 of 20    30 of 30 / 19 of 20
===============================  =====================  =====================

Flat timing over both netlists: setup +82.3 ps at SS and hold +6.4 ps at FF
(+6.9 ps at SS), inside the partitions hold +9.2 ps at FF, the BIST enable
+314.9 ps to the partitions and +274.5 ps from them in func and mbist at SS,
skew 59.6 ps at SS and 43.8 ps at FF. BIST ends in 3,060 cycles on the final
netlists. The tip spacing check finds no marker on either level.

Against run clean-8, the top's setup slack rose by 1.0 ps and its hold slack
fell by 1.2 ps, its workload power fell by 0.96 mW and its cell area by
135.2 um2; the partition's figures moved by less than 1%.
