Top placement, first run (top-p1)
=================================

The top was synthesized with the partitions as black boxes (39,267 cells,
9,650 registers) and placed with the abstract of the placed partition. Setup
at SS missed by 143 ps in func and mbist.

Worst path::

  rst_n (input, 400 ps) -> AO222 -> reset fan-out -> wake register   -143 ps

Synthesis had folded the test-mode bypass of the reset synchronizer
(``test_mode ? rst_n : synchronized``) into every consumer of the reset and
kept a redundant consensus term, so the raw pin stayed timed into the reset
tree even with ``test_mode`` held at 0. The fix registers the selected reset
inside the synchronizer, so the pin reaches only one flop. Reset now takes one
more cycle, which the interface text states.

==========  ==========  ==========
Mode        WNS before  TNS before
==========  ==========  ==========
func        -143.3 ps   -170.2 ps
shift       -3,225.7    -3,225.7
==========  ==========  ==========

The shift and capture miss came from the clk-to-ring_clk maximum delay
catching the 4 ns input delay of ``rst_n``. The constraints are being
changed so that asynchronous inputs get their own bound. The next worst
func paths were ``out_credit`` (-17.6 ps) and ``wr_ready`` (-9.4 ps).

Placement regions were tried and recorded on the same netlist: regions that
held the front end and output queue at the die ends cost 258 to 708 ps and
overflowed, so only the mid-spine crossbar registers keep a 40 um region at
the die centre.
