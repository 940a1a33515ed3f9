Partition with entry clock gates (bank-p3)
==========================================

The partition was built to GDS from the RTL with a clock gate for each of the
20 write-buffer entries (commit b85de1f), in ``make bank-final`` at four
threads, and then measured by ``signoff run signoff/ibc_bank.toml --only
power`` and ``--only slack,electrical,clocks``. Each build took about two
minutes.

First build: SRAMs below an entry gate
--------------------------------------

The clock-tree stage hangs each SRAM's clock pin on a buffer beside the pin,
fed from the net above the nearest register leaf. With the entry gates, the
nearest leaves were entry branches, and the log showed it::

  cts: u_sram_high.u_macro/clk buffered beside clkbuf_leaf_0__05841_, 47.0 um away

``_05841_`` is the gated clock of entry 17, so the SRAMs took a clock only when
that entry loaded. Sign-off's workload run on the final netlist failed::

  error run: the workload test=workload fails on the final netlist: BENCH FAIL (2056 errors),
  after: ERROR edge 2212: window of FETCH 9 at (13,9): luma row 0 lane 0 from tile (3,2)
  write 1 expected 732, seen 0

The bench on the RTL passed all 15 runs, since the RTL clocks the SRAMs from
the root-gated clock. The stage now takes a leaf only when the root of its
net, traced through buffers and inverters, is the root gate. It also places
the root gate by the clock pin and the entry gates in two rows of ten beside
it, where the previous stage moved every clock gate to the same spot and left
the rest to legalization.

Second build
------------

::

  cts: root gate and 20 entry gates placed at the clock pin
  cts: u_sram_high.u_macro/clk buffered beside clkbuf_leaf_9__05838_, 71.0 um away
  cts: u_sram_low.u_macro/clk buffered beside clkbuf_leaf_45__05838_, 92.1 um away
  [INFO CTS-0901]  Latency 216.8 - 224.7 ps, skew 7.9 ps, largest slew at a register 31.8 ps, wire 25598 um
  final: slow setup WNS 5.5 TNS 0.0, hold WNS 25.9 TNS 0.0 ps
  final: fast setup WNS 74.0 TNS 0.0, hold WNS 6.9 TNS 0.0 ps
  final: cell area 3546.4 um2, 1968 hold buffers of 169.2 um2 (4.8%)
  scan_chains: clk clocks 5581 flops and 144 lockup latches

Sign-off's power, slack and electrical checks passed. The workload run on the
final netlist passed, and the partition draws 12.588 mW against the goal of
16.7 mW.

==========================  ===================  ===================
Figure                      Release 1.1          bank-p3
                            (clean-3)
==========================  ===================  ===================
Synthesized cells           23,866               14,107
Final cell area             4,250.7 um2          3,546.4 um2
Hold buffers                1,577, 3.1% of area  1,968, 4.8% of area
Lockup latches              3                    144
Clock tree wire (CTS)       7,567 um             25,598 um
Register latency at SS      215.6 to 219.5 ps    216.8 to 224.7 ps
Sign-off power              18.940 mW            12.588 mW
Clock power                 3.020 mW             0.698 mW
Sequential power            6.370 mW             2.410 mW
Combinational power         1.813 mW             1.749 mW
SRAM power (with 1.2 mW)    7.737 mW             7.732 mW
==========================  ===================  ===================

The tree's wire more than triples, because each of the 20 entry branches
spans the width of the partition beside the root gate's own branch, but an
entry's branch switches only in the cycle that loads the entry. The SRAMs'
clock buffers now sit 71 and 92 um from the nearest leaf of the root gate's
branch, against 47 and 55 um before. The hold buffers rose by 391, which was
not traced further. They stay well inside the 8% limit.

Not run here: the partition's whole sign-off, its mutants and coverage, and
the top on the new views.
