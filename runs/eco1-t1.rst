ECO 1 stage, trial runs (eco1-t1)
=================================

The ECO stage (``flow/top/eco1.tcl``) ran six times on the routed top of run
clean-2 (release 1.0, commit 502e7a1), while it was written. Each run took
about six minutes at four threads. After each, ``signoff run
signoff/ibc_top_eco1.toml --only frozen`` compared the result with release
1.0's routed top.

The netlist edit was the same in every run: six TAP flops moved to the
inverted ``tck`` (``clknet_0__39662_``, which clocks ``tdo``), one AO32 input
moved from ``!load`` to ``!start_req``, and one AND2x2 added on three LVT
fillers 0.27 um from the AOI21 that it feeds::

  eco: falling-edge clock clknet_0__39662_, rising-edge clock clknet_leaf_2_tck
  eco: _68414_/A1 from _29244_ to _09387_
  eco: _68413_/A1 from _09388_ to eco1_start_idle_n
  eco: eco1_start_idle at (109.350, 117.720) um in place of 3 fillers, 0.27 um from the AOI21

Routing
-------

The first run rerouted the six nets whose pins changed and left three opens
at M1 pins that the router could not reach for lack of free tracks: the
AO32's ``!load`` pin, a synchronizer's clock pin on ``clknet_leaf_2_tck`` and
the output of the buffer that drives the inverted clock. Other nets took the access that
these pins had before. The stage now reroutes, with the changed nets, the
small nets of the cells within 0.5 um of such a pin, and 1.0 and 1.5 um if
needed. At 0.5 um, 41 nets cleared all three.

The frozen comparison of that run then counted 13,362 rerouted nets. The
router reshapes patches and short wire ends on nets all over the die,
although it reroutes only the nets it is given. Reading the release DEF's
routing back with an incremental DEF read left 12,444 of them changed, since
that read does not replace routing. The stage now keeps a copy of every net's
routing in the database, detached from any net, before it routes, and gives
each net that it did not reroute its copy back afterwards.

A stricter reading of the router's check then showed that the first parser of
the marker report had missed boxes written without spaces, so the earlier
runs had passed with markers left. Eleven markers remained after the copies
came back, each where an old wire met a new one: the router had moved those
nets aside. Rerouting them in further rounds pushed other neighbours aside
and did not converge (11, 27, 15 and 32 markers in four rounds). The stage
now gives each net named by such a marker the router's routing instead,
which it keeps in a second copy. One round of eight nets cleared all
markers::

  eco: 3 markers, rerouting 41 nets within 0.5 um of them
  eco: 53779 nets took their routing back, 11 markers
  eco: round 1, 8 nets took the router's routing, 0 markers
  eco: 0 markers, 0 wiring faults, 49 nets rerouted or moved aside

================================  ==========  ==========  ==========
Frozen figure                     First run   Last run    Goal
================================  ==========  ==========  ==========
``cells_added``                   1           1           at most 1
``cells_removed``                 0           0           0
``cells_moved``                   0           0           0
``cells_resized``                 0           0           0
``nets_rerouted``                 13,362      39          at most 60
================================  ==========  ==========  ==========

Fillers are not counted by the comparison. Ports, pins, pin order, outline
and placement were kept in every run.

Timing and equivalence
----------------------

The stage's own report on the extracted layout, in the layout mode that
covers all four, was the same before and after at both corners (setup WNS
+51.3 ps and hold WNS +23.5 ps at SS, +230.5 ps and +6.8 ps at FF). On the
netlist of these runs, sign-off's equivalence with the resynthesized
patched RTL and its RTL check passed (6 of 6 items each), as did the
structure and crossing checks.

The flow's own proof of the ECO's netlist against the patched RTL first ran
out of its 30-minute budget twice, with release 1.0's synthesis stages and
then the patched synthesis's as hints, deciding none of 21,523 compare
points. Release 1.0's netlist against its own RTL passed in one minute with
the same settings, so the stale hints were the cause. Without hints the
ECO's proof passed in two minutes, and release 1.0's netlist against the
patched RTL failed as it must, at ``req_ready``.

The project's checks then ran on the trial layout (``make checks``, with the
release's own checks left out): the four-state simulation on the patched RTL,
the shift simulation through all 68 chains of the ECO's netlist, flat timing
in every mode (setup +700.1 ps in shift, hold +1.9 ps at SS), BIST through the
TAP on the ECO's netlist (3,060 cycles), idle power (3.58%) and the unit
benches passed. The target report failed on the partition's utilization
alone, the listed miss.
