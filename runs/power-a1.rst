Workload power of release 1.1, by group and unit (power-a1)
===========================================================

Sign-off measured 178.5 mW for the whole block on the sustained workload in
run clean-3 (release 1.1, commit 3dee5a3). Of that, the eight partitions take
151.5 mW (18.94 mW each) and the top's own cells 27.0 mW. A partition's figure
holds 11.2 mW of standard cells and two SRAMs at 3.87 mW each: 2.67 mW from
the macro's Liberty at its clock activity and the 1.2 mW that sign-off adds to
every instance. This record breaks the standard-cell and Liberty macro power
down before any change for release 2.0.

What was run
------------

``make power-breakdown`` on the final netlists of release 1.1, built by
``make signoff`` from a clone of commit 3dee5a3 in the machine's build cache
(the build whose idle-power figures equal those of run clean-3: 126.256 mW of
standard cells on the workload, 4.517 mW idle). The variables ``NETLIST_TOP``,
``NETLIST_BANK``, ``POWER_TOP_SPEF``, ``POWER_BANK_SPEF``,
``POWER_WORKLOAD_LOG`` and ``POWER_WORKLOAD_VCD`` named that build's ECO top
netlist, partition netlist, extracted SPEF and gate-level workload run.

The breakdown uses the flow's power report at the typical corner, with the
top and all eight partition copies linked flat, each copy's extracted wires,
and the activity of the workload window (2,220 to 6,319 ns) from the
simulation of the final netlists, which annotates all 1,199,601 pins. It runs
in about 75 s. Each leaf cell is put in one group (clock network with its
gates and buffers, registers, combinational, hold buffers, SRAM macros) and
one unit. The top's registers carry their module's name, but its
combinational cells and the whole partition netlist are flat, so partition
registers are placed by their names and unnamed logic is counted as one unit.

The totals equal the idle-power check's: 126.256 mW of standard cells and
45.635 mW of SRAM Liberty power::

  idle-power: workload activity on 1199601 of 1199601 pins (100.00%)
  idle-power: workload standard cells 126.256 mW, SRAM macros 45.635 mW, total 171.891 mW

By group
--------

=====================  ================  ================  ===============
Group                  ``ibc_top``       ``ibc_bank``,     ``ibc_bank``,
                       own cells (mW)    one copy (mW)     eight (mW)
=====================  ================  ================  ===============
Registers              11.80             6.86              54.90
Clock network          6.57              3.30              26.37
Combinational          12.06             1.45              11.58
Hold buffers           0.46              0.31              2.51
SRAM macros (Liberty)  --                5.70              45.64
Total                  30.89             17.62             140.99
=====================  ================  ================  ===============

These are the flow's figures, with the wires of the slow-corner SPEF and the
activity of the project's own gate-level run. Sign-off's come from its own run
and extraction, and differ: 11.2 mW against 11.9 mW of standard cells in a
partition, and 27.0 mW against 30.9 mW at the top. The plan uses the shares
and the causes, and the goals stay in sign-off's terms.

By unit
-------

=====================================  =========  ==========  ==========
Unit and group                         Cells      mW          Share of
                                                              171.9 mW
=====================================  =========  ==========  ==========
Partition write-buffer registers (x8)  40,080     47.16       27.4%
SRAM macros (x16)                      16         45.64       26.5%
Partition clock tree (x8)              1,504      26.05       15.2%
Top repair buffers                     8,065      6.85        4.0%
Top clock tree                         382        6.39        3.7%
Top crossbar and output queue regs     4,787      5.83        3.4%
Partition logic (x8)                   145,800    5.82        3.4%
Partition repair buffers (x8)          13,240     4.66        2.7%
Partition write-port registers (x8)    1,992      4.18        2.4%
Top logic                              25,769     3.80        2.2%
Top tracker registers                  3,011      3.67        2.1%
Hold buffers, both levels              15,058     2.97        1.7%
=====================================  =========  ==========  ==========

Causes of the largest contributors
----------------------------------

1. **Write-buffer registers**, 5.90 mW in each partition. The 20 entries hold
   4,800 data and 160 address bits in load-enabled registers on the
   partition's root-gated clock. The root gate is open in nearly every cycle
   of the workload, so each of these registers takes its clock every cycle,
   although an entry loads only when a write lands in its slot. The clock pin
   of a scan flop draws about 1.1 uW at 1 GHz, whatever its data does.
2. **SRAM macros**, 2.85 mW each. The macro's Liberty puts 1.345 pJ on each
   clock edge whether or not the macro is selected, and the SRAM's clock
   follows the root gate. This is an estimate on a typical-only view.
3. **Partition clock tree**, 3.26 mW in each partition: 188 leaf and trunk
   buffers that feed 5,581 flops and both SRAMs. 4,960 of those flops are the
   write-buffer entries, so most of the tree runs only to clock registers
   that do not load.
4. **Top repair buffers**, 6.85 mW: the repeaters of the sample bus, the
   write bus and the commands along the spine, which carry new data in most
   cycles.
5. **Top clock tree**, 6.39 mW: the trunk along the spine to the eight
   partitions and the tree of the top's 9,403 flops.
6. **Crossbar and output-queue registers**, 5.83 mW: eight 490-bit queue
   slots and the merge registers, load-enabled on the top's root-gated clock.
7. **Partition logic**, 0.73 mW a copy: the forwarding compare and mux, the
   head select and the rotation.
8. **Partition repair buffers**, 0.58 mW a copy.
9. **Partition write-port registers**, 0.52 mW a copy: the 248-bit write
   port register, loaded every cycle.
10. **Top logic**, 3.80 mW, and the tracker's registers, 3.67 mW.

The candidates
--------------

* Write-buffer entries clocked every active cycle: confirmed, the largest
  contributor. With a clock gate for each entry, placed beside the root gate,
  an entry's registers and the tree below its gate take a clock only in the
  cycle that loads it. The registers lose their load-enable muxes too.
  Expected: most of the 5.90 mW of registers and a large part of the 3.26 mW
  of clock tree in each partition, which is well beyond the 17.9 mW that the
  goal needs from the whole block.
* SRAM reads that forwarding or the fetch's tile set does not need: not
  taken. The SRAM's Liberty power follows its clock, not its select, and the
  port is busy with a read or a drain in most cycles of the workload. Gating
  the macro's clock would put a gate into the SRAM's clock path, which hangs
  on the register tree for its hold margin.
* Idle lanes of the crossbar and output queue: the queue's registers are
  load-enabled and draw clock power in every cycle, as the write buffer's do
  (5.83 mW). This is the next change if the first one falls short.
* Hold buffers: dropped. All 15,058 of them draw 2.97 mW, 1.7% of the total.
* Clock-tree buffering: confirmed as a follower of the first candidate. The
  partition's tree mostly serves the write-buffer entries, and gates near the
  root stop the branches below them. The top's tree is left as it is.

Goals
-----

The goal of release 2.0 is at most 160.6 mW for the whole block as sign-off
measures it at the top, 17.9 mW below release 1.1. With the top's own 27.0 mW
unchanged, each partition's share is at most (160.6 - 27.0) / 8 = 16.7 mW, so
that is the partition's goal.
