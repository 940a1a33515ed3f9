Top flow on the folded sources (fold-1)
=======================================

ECO 1 was applied to ``rtl/ibc_tap.sv``, the testbench and the unit benches
(commit 9d5cd08), and the layout flow then ran once on these sources from an
empty build folder, at commit cb7a22d, to see the TAP's six falling-edge
flops through synthesis, scan stitching and routing without an ECO stage::

  make bank-final bank-abstract
  make top-final

The partition took 152 s and the top 395 s, at four threads. The partition's
RTL is unchanged, and it came out as in release 1.0 (setup +12.8 ps at SS,
hold +5.0 ps at FF, 4,250.7 um2).

Synthesis of the top gave 38,227 cells, the count of the patched RTL's
synthesis in release 1.1, against 38,173 for release 1.0. It mapped the six
flops (``instruction[3:0]``, ``start_pending``, ``start_req``) to the kit's
set/reset flop on the inverted ``tck``, the net that also clocks ``tdo`` and
``tdo_en``, as the ECO had wired them in metal. The scan stage kept the 34
TAP flops with an asynchronous reset off the chains, as before, and the
stitcher made 12 top chains of at most 780 flops with 9 lockup latches (10
in release 1.0). The router left no marker.

The final stage closed setup at both corners, but its extracted hold at FF
fell 0.5 ps short on one scan input in the crossbar's output queue::

  final: slow setup WNS 87.6 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
  final: fast setup WNS 215.6 TNS 0.0, hold WNS -0.5 TNS -0.5 ps
  u_xbar.u_queue.store[0][320]$_DFFE_PP_/SI (SDFHx3_ASAP7_75t_L)  270.99  270.48   -0.52 (VIOLATED)

The repair after global routing had left +9.3 ps at FF, and the path is a
shift path far from the TAP, so the miss comes from the changed placement and
routing and not from the TAP's logic. It was not fixed here.

=========================  =====================  ============
Top, final stage           release 1.0 rebuilt    fold-1
=========================  =====================  ============
Cells synthesized          38,173                 38,227
Setup WNS at SS            +51.3 ps               +87.6 ps
Hold WNS at SS             +23.5 ps               +8.6 ps
Hold WNS at FF             +6.8 ps                -0.5 ps
Cell area                  8,018.7 um2            7,983.2 um2
Hold buffers               2,442                  2,460
Lockup latches             10                     9
=========================  =====================  ============

The release 1.0 column is the top of run release-1.1-build before its ECO
stage.

The shift simulation passed through all 68 chains of the final netlists,
with ``tck`` followed by 41 flops and latches, and the tap run on the final
netlists passed, ``tap_update`` case included::

  scan: 71 passed, 0 failed
  bist-netlist: PASS, BIST done and passed in 3060 cycles, under 10000
  tap_update: req_ready fell 5 clk cycles after the falling edge in Update-DR, low for 2579 cycles

The unit benches (20 runs) and the four-state simulation after reset passed
on the folded RTL. Neither level's sign-off, flat timing, idle power, the
target report nor the hand-off was run on this build.
