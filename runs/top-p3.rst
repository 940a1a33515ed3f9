Top to GDS and first sign-off timing (top-p3)
==============================================

The top was synthesized again on the RTL whose top clock gate takes its
enable from registers only, with the front end and the write distributor on
the free clock (38,120 cells, 9,393 registers). It was taken through every
stage to the new final stage against the views of the rebuilt partition
(195.5 ps insertion delay behind its clock pin). The final stage fills the
rows, writes the database, DEF and netlist, merges the partition's GDS into
the top's with KLayout and writes the chain description of the top.

The enable path of the gate, which missed by 108 ps in the last run, no
longer limits any stage. The worst setup paths now run from the write and
sample ports into their registers, with about 97 ps to spare at sign-off.

Port buffer on wr_valid
-----------------------

The first build met setup and hold in every mode at both corners, and the
sign-off timing passed all 81 slack items. The electrical check failed on one
port::

  FAIL  electrical   24 of 25 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_valid

The placed netlist already showed ``wr_valid`` on the input buffer and on the
handshake gate of the write skid (``AND2x4``, ``wr_valid & wr_ready``) side by
side. The later rounds of timing-driven placement keep their repairs, and one
of them hung the gate on the port net. The nets of the ports were kept from
repair only after the clock tree, which is too late for this.

The placement stage now keeps every port net that ends on a single buffer
from repair right after the ports are buffered. Clocks and the test controls,
which have no port buffer, stay free. The stitch stage frees the port nets
again, because the chains and the scan enable tree are joined to them and
the scan inputs need buffers across the spine. A first try that held them
through the stitch left ``scan_in[65]`` unbuffered over the spine (113 fF,
1.18 ns through its scan input buffer) and missed setup by 770 ps after the
tree. The clock tree stage keeps the port nets again after slew and load are
repaired, as before. On the rebuilt netlist no input port drives anything
but buffers.

Holding the port nets costs the placement some slack (-9.6 ps instead of
+11.3 ps, on the output queue), which the clock tree stage repairs.

Sign-off timing
---------------

The timing groups of sign-off (slack, electrical, clocks, sdc, constrained and
exceptions) were run on the first build, extracted at SS, TT and FF. Every
group passed except electrical, on ``wr_valid`` as above. The worst setup
slack was 99.9 ps and the worst hold slack 6.3 ps (shift at FF), with the
clock tree skew at 42.6 ps, the skew of the port registers at 41.2 ps (on
``tck``) and the clock slew at 24.5 ps.

The rebuilt layout was run again for slack and electrical. Its worst paths,
from the sign-off timing tables, follow the verdicts::

  PASS  electrical   25 of 25 items passed
  PASS  slack        81 of 81 items passed

  setup func/SS  +0.097439 ns  wr_valid to u_wdist.entry[1][12]
  hold  shift/FF +0.005554 ns  ring_rst_n to u_ring.u_ring_rst_sync.stages[0]

Results
-------

Figures at SS with 5% OCV, each mode timed on its own, on placement estimates
up to the tree and on the global routes' estimates after it. The final row is
the extracted layout at both corners, all modes at once. The hold columns give
the worst of the four modes, after the 8 ps uncertainty. mbist equals func
and capture is within 6 ps of shift at every stage.

================  =========  =========  =========  ========  ========  ========
Stage             func WNS   func TNS   shift WNS  hold SS   hold FF   overflow
================  =========  =========  =========  ========  ========  ========
placement         -9.6 ps    -85.6 ps   +801.1 ps  +41.4 ps  n/a       n/a
clock tree        +73.9      0          +744.1     +23.6     +8.1      n/a
global route      +90.6      0          +772.5     +23.3     +8.1      8
final, extracted  +92.9      0          n/a        +20.7     +5.8      n/a
================  =========  =========  =========  ========  ========  ========

Against the last run:

==========================  ==============  ==============
Figure                      top-p2          top-p3
==========================  ==============  ==============
func WNS after the tree     -161.1 ps       +73.9 ps
func WNS at global route    -116.1 ps       +90.6 ps
sign-off setup, worst       -108.2 ps       +97.4 ps
sign-off hold, worst        +8.9 ps         +5.6 ps
skew across the hierarchy   22.2 ps         25.1 ps
cell area at global route   7,810 um2       7,812 um2
hold repair after the tree  1.3%            1.5%
detailed route              0 markers       0 markers
wire                        970,650 um      980,326 um
==========================  ==============  ==============

The core clock reaches every register within 25.1 ps across the hierarchy
(451.5 to 476.5 ps). The eight tracks of overflow are over the adjusted
capacity only, and every edge still has free tracks. Hold buffers take 2.5%
of the final cell area. The 68 chains pass the shift simulation on the final
netlist: 56 run through the partitions (797 or 798 flops) and 12 through the
top (779 or 780 flops).

Not checked
-----------

The top is timed by the partition's views, not flat. The merged GDS has not
been through DRC or LVS, and only the timing groups of sign-off were run on
the routed top. The clocks, sdc, constrained and exceptions groups passed on
the first build and were not yet repeated on the rebuilt one, whose changes
touch only the buffering of the port nets. The SRAMs are an empty cell in
both GDS files, as the kit ships no layout for them.
