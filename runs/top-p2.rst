Top from placement to detailed route (top-p2)
=============================================

The top was synthesized again after the write buffer went to 20 entries and
the chains to 7 per partition and 12 in the top (38,092 cells, 9,390
registers). It was placed, stitched, given its clock tree and routed against the
views of the routed 20-entry partition. Setup at SS misses by one path in func
and mbist, the enable of the top clock gate. Every other path and every mode
meets.

Constraints
-----------

The crossing bounds had been written from clock to clock, so they also caught
ports timed against a clock. In shift and capture the 4 ns input delay of
``rst_n`` then met the 1 ns bound. The bounds now name registers at both ends.
``rst_n`` and ``ring_rst_n`` are asynchronous outside the test modes and get a
bound of their own from the pin, with hold not timed. In shift and capture the
tester drives them in step with the clocks through the synchronizer bypass, so
they keep their 40% input delay there. ``trst_n`` is asynchronous in every
mode. In shift the scan inputs are left out of the crossing bounds, so that a
chain that passes from one clock to another keeps its hold check.

Global route overflow
---------------------

The first global route overflowed by 16,766 tracks, all on the horizontal
layers of the spine::

  M2   47.44%  8107
  M4   50.93%  5084
  M6   50.88%  3620
  Tightest area (375.1, 88.9) (377.3, 91.2) um: 136% of what detailed routing can fill

The congestion map put most of it along the east edge of the 40 um region that
held the mid-spine registers at x = 336 to 376 um. The placer kept the other
cells out of the region and packed them into dense strips along its edges,
while the spine rows as a whole were only a quarter full at a target density
of 0.60. A lower target density (0.35) with routability-driven placement cut
the overflow to 5,605 tracks. An 80 um region moved the hot spot to its new
east edge (2,598 tracks). Without the region the overflow fell to a few
tracks, and the timing-driven placer still put the mid-spine registers near
the middle. Placement WNS improved from -95 to -13 ps at the same time. These
trials ran with a stand-in view of the placed partition.

Clock gate enable
-----------------

The one failing path runs from ``wr_valid`` to the enable of ``u_icg``. From
the sign-off report (SS, extracted)::

  0.4487 ^ u_xbar.u_queue.store[5][272]$_DFFE_PP_/CLK   (reference pin)
  0.5000    0.9487 v input external delay
            1.1570 v u_icg.u_cell/ENA
            1.1220 ^ u_icg.u_cell/CLK
           -0.1082   slack (VIOLATED)

Port delays count from the mean clock arrival at the registers (449 ps), but
the gate itself is clocked 327 ps earlier, because the tree below it spans the
whole spine. The enable therefore has about 100 ps left for a path that
crosses half the spine, and it needs 208 ps. A stronger gate (ICGx5) and larger leaf
clusters made the tree below it about 25 ps shallower. Moving the gate to the
west end, next to the pins, made that tree 130 ps deeper, which cost more than
the shorter path gained. The fix needs the RTL: the enable must not take
``req_valid`` and ``wr_valid`` combinationally from the ports.

Results
-------

Figures at SS, 5% OCV, with the views of the routed 20-entry partition. Each
mode was timed on its own, on placement estimates up to the tree and on the
global routes' estimates after it. The repair stages also held hold at the
fast corner (8.0 ps after the tree, 9.1 ps after global route).

================  ==========  ==========  ==========  ==========  ========
Stage             func WNS    func TNS    shift WNS   hold WNS    overflow
================  ==========  ==========  ==========  ==========  ========
placement         -22.8 ps    -25.6 ps    +800.0 ps   +40.3 ps    n/a
clock tree        -161.1      -161.1      +727.9      +19.7       n/a
global route      -116.1      -116.1      +755.0      +25.0       2
================  ==========  ==========  ==========  ==========  ========

mbist equals func and capture equals shift at every stage. The two tracks of
overflow are over the adjusted capacity only, and every edge still has free
tracks. The detailed route finished with no marker and no wiring
fault (970,650 um of wire).

The clock tree reaches every core register within 22.2 ps across the
hierarchy (481.9 to 504.1 ps, with the partitions' 217.9 ps insertion delay
from their view). The cell area is 7,431 um2 after the tree and 7,810 um2
after global route, with hold buffers at 1.3% of it after the tree and 13.8%
SLVT instances.

A first sign-off timing run on the routed layout (extracted, three corners)
also failed hold in shift and capture by 15.7 ps on ``rst_n`` into the first
synchronizer stage, and the slew at the test enable of the root gate
(0.342 ns against 0.32 ns). The layout flow had timed ``rst_n`` as
asynchronous, so its hold in the test modes was never repaired, and the root
gate had moved away from the scan enable leaf that fed it. The layout mode
now times the resets as the test modes do, and the tree stage repairs slew
and load before timing. Repair had also hung logic straight on ``req_valid``
and ``wr_valid``, so the nets of the ports are now kept from repair.

A second sign-off timing run on the rebuilt layout passed every electrical
item and every hold check (worst 8.9 ps). Setup failed only on the gate
enable::

  fail setup/func/SS: -0.10817 ns (at least 0), wr_valid to u_icg.u_cell/ENA; 1 of 21029 endpoints miss
  fail setup/mbist/SS: -0.10817 ns (at least 0), wr_valid to u_icg.u_cell/ENA; 1 of 21028 endpoints miss

A rebuild of the tree and later stages from the same inputs did not repeat
these figures exactly: skew 14.6 ps, no overflow at all, func WNS -136.8 ps
at global route, and 983,358 um of wire after a clean detailed route. The
cause of the difference was not traced.

Not checked
-----------

The partition views came from a routed partition that was not yet signed off,
and the top was timed by those views, not flat. The stage figures rest on
estimated parasitics. Only the slack and electrical checks of sign-off were run
on the routed top. The chain description of the top is not
written, because the generator does not yet pass through the partitions.
