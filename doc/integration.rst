Greybull-IBC integration notes
==============================

Greybull-IBC is delivered as one hard block, ``ibc_top``, 712.80 x 228.96 um,
with eight ``ibc_bank`` partitions inside it. It sits between the decoder's
reconstruction stage, which sends requests and reconstructed tiles from the
west, and the prediction merge, which takes samples on the east. A register
ring, the chip's JTAG chain and the scan tester reach it from the south. What
the block does at its ports is specified in Greybull-IBC interface, and its
design in Greybull-IBC design specification.

Pins
----

The west and east pins lie within the spine, between y = 90.45 um and y =
138.51 um, on M4 and M6. Nothing but M7 may pass over a partition, so reach
them along the spine's height. The south pins are on M7. The figures below
are those of the final layout (run top-p4).

=======  ====================================  =====  ====  ====  ====  ======================
Edge     Ports                                 Pins   M4    M6    M7    Span (um)
=======  ====================================  =====  ====  ====  ====  ======================
west     ``req_*`` (66), ``wr_*`` (258)        324    196   128         y = 90.51 to 138.44
east     ``smp_*`` (492)                       492    288   204         y = 92.18 to 136.72
south    clocks, resets, ring, TAP, scan and   182                182   x = 1.04 to 711.70
         test controls
=======  ====================================  =====  ====  ====  ====  ======================

On the south edge the pins are grouped as follows. The 136 scan pins are
spread along the whole edge.

==============================================  ======================
Ports                                           x (um)
==============================================  ======================
TAP (``tck``, ``tdi``, ``tms``, ``tdo``,        229.52 to 233.23
``trst_n``, ``tdo_en``)
``rst_n``, ``ring_rst_n``                       236.69, 237.97
ring (``ring_clk`` and 34 data and valid pins)  240.91 to 247.57
``test_mode``                                   326.42
``clk``, fixed at the middle of the edge        356.43
``scan_en``                                     371.60
``scan_in`` (68), ``scan_out`` (68)             1.04 to 711.70
==============================================  ======================

Clocks
------

============  ========================  ==================
Clock         Functional and BIST       Shift and capture
============  ========================  ==================
``clk``       1.0 GHz                   100 MHz
``ring_clk``  100 MHz, asynchronous     100 MHz
``tck``       25 MHz, asynchronous      100 MHz
============  ========================  ==================

The block contains its whole core clock tree, from the ``clk`` pin along the
spine to the top's root gate and into the eight partitions. Timed flat on the
final netlists with extracted parasitics, the core clock reaches its 53,892
register and SRAM clock pins 371.5 to 422.1 ps after the ``clk`` pin at SS,
and 223.4 to 252.5 ps after it at FF (``make flat-timing``, run top-p4, whose
skew of 50.5 ps at SS and 29.0 ps at FF runs clean-1 and clean-2 measured
again). Treat the ``clk`` pin as a sink with this insertion delay when you
balance the chip's tree. The port budgets below count from the mean arrival
at the top's own registers, 412.0 ps at SS, 305.6 ps at TT and 246.3 ps at FF in
sign-off (run clean-1), so clock the registers on your side of the ports at
about the same time. The top's Liberty views also carry clock tree path arcs
on ``clk``, 337.8 to 403.4 ps at SS for a rising edge with no input slew
(``make top-abstract``, run top-p4). They come from the top timed with the
partitions' views, and the flat figures above are the closer ones.

Port timing
-----------

The table gives the delay that your side of each path may take outside the
block, at the slow corner. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and outputs to drive 10 fF.

====================================  =======================  ====================  ============
Ports                                 Functional and BIST      Shift and capture     Clock
====================================  =======================  ====================  ============
``req_valid``, ``req_data``,          400 ps                   4 ns                  ``clk``
``req_ready``
``wr_valid``, ``wr_data``,            500 ps                   4 ns                  ``clk``
``wr_ready``
``smp_*``                             450 ps                   4 ns                  ``clk``
``scan_in``, ``scan_out``,            unused, ``scan_en`` and  4 ns                  ``clk``
``scan_en``, ``test_mode``            ``test_mode`` at 0
``rst_n``                             asynchronous             4 ns                  ``clk``
``ring_in_*``, ``ring_out_*``         4 ns                     4 ns                  ``ring_clk``
``ring_rst_n``                        asynchronous             4 ns                  ``ring_clk``
``tms``, ``tdi``, ``tdo``,            16 ns                    4 ns                  ``tck``
``tdo_en``
``trst_n``                            asynchronous             asynchronous          ``tck``
====================================  =======================  ====================  ============

Each budget is 40% of the clock period, except the request, write and sample
budgets at speed, which the requirements give. An asynchronous reset needs no
timing relation to its clock, and inside the block its wire to the first flop
is held within 1 ns. In shift and capture the tester drives ``rst_n`` and
``ring_rst_n`` in step with the clocks.

Every output comes from a register. ``smp_ready``, ``req_valid``,
``wr_valid``, ``ring_in_valid``, ``ring_in_data``, ``tms`` and ``tdi`` pass
a few gates before their first register, so give them a registered source on
your side.

Resets
------

Each clock has its own reset, and no reset needs to follow another. The block
synchronizes ``rst_n`` and ``ring_rst_n`` itself, so you can drive them from
any glitch-free source. ``trst_n`` resets the TAP asynchronously.

Hold each reset low for at least the pulse that Greybull-IBC interface,
section Resets, gives, and keep ``tms`` high across the release of ``trst_n``.

==============  =================================================================
Reset           After the release
==============  =================================================================
``rst_n``       ``req_ready`` and ``wr_ready`` stay low until the ring node has
                sent its configuration, so ``ring_clk`` must run. Every region
                is invalid.
``ring_rst_n``  ring words at the first four ``ring_clk`` edges are dropped
``trst_n``      the TAP is in Test-Logic-Reset with IDCODE selected
==============  =================================================================

Set the regions you use valid with REGION requests before the first FETCH.
What each reset does alone, and how soon the ports close, is given in
Greybull-IBC interface, section Resets.

Test mode
---------

Enter scan test in this order.

#. Run ``clk``, ``ring_clk`` and ``tck`` at 100 MHz.
#. Raise ``test_mode``. The reset synchronizers are bypassed, and ``rst_n``
   and ``ring_rst_n`` reach their reset registers at the next edge of their
   clocks.
#. Raise ``scan_en`` to shift. It is also the test enable of all nine root
   clock gates, so every gated clock runs, and it keeps ``trst_n`` away from
   the TAP's set/reset flops, which are on no chain and keep their state while
   the chains shift.
#. Lower ``scan_en`` for capture and keep ``test_mode`` high. Hold ``trst_n``
   high during capture, because it resets the TAP there.

To return to functional use, lower ``scan_en`` and ``test_mode`` and apply
all three resets, because every flop then holds test data.

Scan and TAP
------------

The block has 68 scan chains, 56 through the partitions and 12 in the top
level, whose lengths the chain table in section Scan chains gives. The
longest holds 798 flops, so a load takes 798 shift cycles, about 8 us at 100
MHz. Lockup latches join every change of clock gate subtree or clock within a
chain and add no shift cycle. Every chain passes the shift simulation on the
final netlists of the sign-off run that the README's table of targets names.

Connect the TAP into the chip's JTAG chain and use ``tdo_en`` to select its
``tdo``. The block has no boundary-scan register. Its instructions are listed
in Greybull-IBC interface, section Test access port, and the memory BIST
with its macros, algorithm, TAP sequence and status bits in section Memory
BIST.

Scan chains
-----------

The chain description (``ibc_top_chains.txt`` among the hand-off views, and
``ibc_bank_chains.txt`` for the partition alone) lists every chain flop by
flop from ``scan_in``, with each flop's clock and edge, each lockup latch and
the shift and capture settings. The shift simulation on the final netlists
drives the design from this same file. The tables below are written by
``make top-chains-table``.

.. Generated by scripts/chains_table.tcl from the chain description of ibc_top. Do not edit.

Chain *n* of ``ibc_top`` runs from ``scan_in[n]`` to ``scan_out[n]``. The 68 chains
hold 54018 flops, 780 to 798 a chain. Every clock runs at a 10.0 ns
period in shift and capture.

==============  =====  =======
Port            Shift  Capture
==============  =====  =======
``scan_en``     1      0
``test_mode``   1      1
``rst_n``       1      1
``ring_rst_n``  1      1
``trst_n``      1      1
==============  =====  =======

============  ==================  ===================  ==============  ===========  =================
Clock         Flops, rising edge  Flops, falling edge  Lockup latches  Clock gates  Flops on no chain
============  ==================  ===================  ==============  ===========  =================
``clk``       53841               0                    1142            169          0
``ring_clk``  137                 0                    1               0            0
``tck``       40                  0                    1               0            37
============  ==================  ===================  ==============  ===========  =================

========  ===========  ==========  =========================================  ==================================
Chains    Flops of     Length      Clocks                                     Lockup latches
========  ===========  ==========  =========================================  ==================================
0 to 6    ``u_bank0``  797 to 798  ``clk`` 5581                               142 (``clk``)
7 to 13   ``u_bank1``  797 to 798  ``clk`` 5581                               142 (``clk``)
14 to 20  ``u_bank2``  797 to 798  ``clk`` 5581                               142 (``clk``)
21 to 27  ``u_bank3``  797 to 798  ``clk`` 5581                               142 (``clk``)
28 to 34  ``u_bank4``  797 to 798  ``clk`` 5581                               142 (``clk``)
35 to 41  ``u_bank5``  797 to 798  ``clk`` 5581                               142 (``clk``)
42 to 48  ``u_bank6``  797 to 798  ``clk`` 5581                               142 (``clk``)
49 to 55  ``u_bank7``  797 to 798  ``clk`` 5581                               142 (``clk``)
56        ``ibc_top``  781         ``clk`` 781                                1 (``clk``)
57        ``ibc_top``  781         ``clk`` 781                                0
58 to 61  ``ibc_top``  781         ``clk`` 3124                               4 (``clk``)
62        ``ibc_top``  781         ``clk`` 604, ``ring_clk`` 137, ``tck`` 40  3 (``clk``, ``ring_clk``, ``tck``)
63 to 67  ``ibc_top``  780 to 781  ``clk`` 3903                               0
========  ===========  ==========  =========================================  ==================================

Power and bumps
---------------

The block draws from one supply pair, VDD and VSS, through bumps at 50 um
pitch on each rail. The two rails form a checkerboard centred on the die.
Coordinates are from the block's lower-left corner.

======  =====  ==================================  ==============================
Rail    Bumps  x (um)                              y (um)
======  =====  ==================================  ==============================
VDD     65     43.9 + 50i, i = 0 to 12             14.48 + 50j, j = 0 to 4
VSS     52     68.9 + 50i, i = 0 to 12             39.48 + 50j, j = 0 to 3
======  =====  ==================================  ==============================

The block's mesh uses M8 (2.0 um every 12.5 um) and M9 (4.0 um every 50 um,
running through the bump columns). Keep chip-level signal routing off M8 and
M9 over the block.

The static IR drop limit, 3% per rail at 1.25 times the sustained-workload
power, is spent inside the block, from the bumps down to the cells. The
package and the chip's bump feed come on top of it. Because the drops of the
two levels add, the limit is shared out at the workload power as 1.8% for the
top and 0.6% for a partition, and (1.8 + 0.6) x 1.25 = 3.0%.

=============================  ======
Level                          Share
=============================  ======
Top                            1.8%
Partition                      0.6%
Block, at the workload power   2.4%
Block, at 1.25 times           3.0%
=============================  ======

The README's table of targets gives the drop that sign-off measured on each
rail of each level, the power of the block and of one partition on the
sustained workload, and the standard cells' idle draw, all from one run.
Each of the 16 SRAM macros counts 4 mW in these figures, which are estimates,
because they rest on the SRAM's typical-only views. ``req_valid`` and
``wr_valid`` set the ``wake`` register, which opens the clock gates of the
block, so hold them low whenever no request or write is offered, or the idle
draw rises.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``, a
folder for each level, and writes a manifest that lists every file. It depends
on the targets that build each view, so on a clean checkout it runs the flow
of both levels first. It fails when a view is missing or empty. None of the
views is kept in the repository.

=====================================  ==============================  ==============================
View                                   Partition                       Top
=====================================  ==============================  ==============================
GDS                                    ``bank-final``                  ``top-final``, partitions
                                                                       merged in
Final netlist                          ``bank-final``                  ``top-final``
LEF                                    ``bank-abstract``               ``top-abstract``
Liberty at SS, TT and FF               ``bank-abstract``               ``top-abstract``
SPEF, slow and fast                    ``bank-spef``                   ``top-spef``
SDC for func, mbist, shift and         ``handoff``                     ``handoff``
capture
Scan chain description                 ``bank-final``                  ``top-final``
=====================================  ==============================  ==============================

Each level's folder holds ``NAME.gds``, ``NAME.lef``, ``NAME.v``,
``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``, ``NAME_slow.spef``,
``NAME_fast.spef``, ``NAME_MODE.sdc`` for each mode and ``NAME_chains.txt``.
``build/handoff/MANIFEST.txt`` gives each file's size and SHA-256 checksum and
the commit it was built from.

The SRAMs are an empty cell in both GDS files, because the kit ships no
layout for them, so the memory's own layout must be merged at chip level. The
kit's extraction rules hold one nominal RC model, so the slow and fast SPEF
files carry the same wires, and the corners differ by their cell libraries
alone. Each Liberty view is written in a session of its own from the SDC
without port drivers. The top's LEF blocks every layer it uses over the whole
die, M8 and M9 included, and its VDD and VSS pins hold the whole supply mesh,
with the M9 straps under the bumps.

The constraints in ``constraints/`` cover the four modes in one file a level,
choose the mode from the environment variable ``SIGNOFF_MODE`` and take the
mean clock arrival from a procedure of the sign-off installation. The
hand-off SDC files are written by the timer after it has read those
constraints in each mode, so they hold plain commands and need neither.

Release 2.0
-----------

Release 2.0 lowers the block's power on the sustained workload and keeps its
function, ports, port budgets, register map, TAP, BIST, outlines, pins and
bumps. Each partition's write-buffer entries now clock through a gate of their
own, so their registers take a clock only when a write lands in their slot
(Greybull-IBC design specification, sections Clock gating and Power
recovery: release 2.0). Both levels are rebuilt from the sources, so every
hand-off view of both levels is new.

========================================  ================  ================
Figure                                    Release 1.1       Release 2.0
========================================  ================  ================
Block power on the workload (sign-off)    178.5 mW          127.41 mW
One partition, SRAMs included             18.94 mW          12.51 mW
Standard cells on the workload, TT        126.26 mW         67.91 mW
Standard cells idle, TT                   4.52 mW           4.27 mW
Top static drop, VDD and VSS              1.437%, 1.447%    0.957%, 0.961%
Partition static drop, VDD and VSS        0.294%, 0.32%     0.341%, 0.326%
Partition insertion delay at SS           195.5 ps          225.8 ps
========================================  ================  ================

Release 1.1's figures come from runs clean-3 and power-a1, and release
2.0's from run clean-4, the standard-cell figures from its ``make
idle-power``.

Re-verify the following at chip level with the new views.

* Chip timing with the new netlists, Liberty and SPEF of both levels. The
  ports and their budgets are unchanged. The partition's clock now reaches
  its registers about 30 ps later behind its pin, and the top's tree is
  balanced to that, so the core skew across the block stays within 100 ps.
* Power and IR drop with the new figures. The SRAMs still count 4 mW each.
* Scan test patterns, which must be generated again from the new netlists.
  The chains keep their lengths (7 of 797 to 798 flops in a partition, 12 of
  779 to 780 in the top), but each partition chain now holds 20 or 21 lockup
  latches, one wherever it passes between the root gate's branch and an entry
  gate's branch, 144 in a partition.

ECO 1 (release 1.1)
-------------------

Release 1.1 changed the TAP alone, and release 2.0 holds that change in its
sources. The instruction register takes a new instruction, and MBIST_CTRL's
start takes effect, on the falling edge of ``tck`` in Update-IR and
Update-DR, as IEEE 1149.1 requires (Greybull-IBC interface, section Test
access port). In release 1.1 the change was an ECO on the routed top of
release 1.0. One AND2 was added on filler sites next to the TAP, six TAP
flops and one gate input were moved to other nets in metal, and the nets near
those pins were rerouted. Every other cell and wire of the top, and the whole
partition with its views, is unchanged. Greybull-IBC design specification,
section ECO 1, gives the edit and its bounds, and run clean-3 its figures.

Re-verify the following at chip level with the top's new hand-off views of
release 1.1.

* Your JTAG test program, and any TAP linked in series with this one: the
  instruction now changes on the falling edge in Update-IR, and a BIST start
  leaves on the falling edge in Update-DR, after which ``tck`` may stop low
  for the whole run.
* Chip timing with the new netlist, Liberty and SPEF of ``ibc_top``. The ports
  and their budgets are unchanged. Inside the TAP, paths from the rising to
  the falling edge of ``tck`` take half a cycle.
* DRC and LVS of the merged GDS around the TAP, where the new gate and wires
  lie.
* Scan test patterns, which must be generated again from the new netlist. The
  chains and their description are unchanged. The six flops that now capture
  on the falling edge stay on no chain, as in release 1.0, because they are
  the kit's set/reset flops, which have no scan twin, and because the TAP must
  keep its state while the chains shift. The TAP's flops on no chain now
  capture on the falling edge of ``tck`` in capture mode.
* The minimum reset pulses, which release 1.1 specifies and Greybull-IBC
  interface, section Resets, gives.

The IDCODE's manufacturer identity (bits 11 to 1) is 0x000. It must be set to
the chip owner's JEDEC code before tape-out, which changes the constant
``IDCODE`` of the RTL package and the Capture-DR logic of the TAP's data
register.

Open items
----------

The current sources repair release 2.0 (commit 8926942), as the design review
lists in rows F1 to F8. One ``make signoff`` from a clean checkout (run
clean-7) signed off both levels. The release bars (``signoff run
--release``) were not run on the repaired design, and release 2.0 passed
them (runs release-2.0 and clean-5). Because the RTL of the top changed, its
netlist, Liberty, SPEF, SDC and GDS must be taken again, and the partition's
views too, because its layout was redone with ``bist_en`` timed at speed.

The IDCODE's manufacturer identity is zero until the chip owner's JEDEC code
is set, as section ECO 1 describes.

The partition's utilization is 44.4% of its core in the final layout, against
the required 54%. The upright SRAMs fix the core at 84.24 um tall, the 2:1
outline of 172.8 x 86.4 um then holds more than the logic fills, and no cells
are added to reach the figure. Release 2.0 widened the gap from 49.4%, because
the entry clock gates removed each write-buffer register's load mux. The
derivation is in Greybull-IBC design specification, section Floorplan. This
must be settled with the customer.
