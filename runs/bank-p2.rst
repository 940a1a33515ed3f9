Partition to GDS (bank-p2)
==========================

The partition at write-buffer depth 20 with seven chains was taken from
placement through stitching, clock tree, global and detailed routing, fill
and the GDS merge, and its views were written for the top. Timing below is
the flow's own extraction at the final stage.

==============  =============  ============  ==============================
Stage           Setup SS / FF  Hold SS / FF  Other
==============  =============  ============  ==============================
Placement       0 (all modes)  -7.9 (ideal)  utilization 48.2%, SLVT 2.1%
Clock tree      +4.7 / +75.4   +14.8 / +8.2  200 clock buffers
Global route    +1.8 / +76.8   +29.5 / +8.8  overflow 0
Final           +12.8 / +82.3  +19.9 / +5.0  0 router markers
==============  =============  ============  ==============================

Times are in ps. Cell area is 4,250.7 um2, of which 1,577 hold buffers take
130.1 um2 (3.1%).

Two sign-off runs on earlier builds decided the clock tree and the port
buffers. The SRAM's 25 fF clock pin, hung on a leaf net of the register tree,
slowed that leaf's edge to 64.4 ps at TT against the 60 ps limit on 39 flops.
Each SRAM now hangs on a buffer of its own beside its pin, fed from the net
above the nearest leaf::

  clock slew at TT   64.9 ps -> 25.9 ps
  hold buffers       2,003   -> 1,583

The ``bist_en`` input had no port buffer, because buffering skips inputs under
case analysis and later repairs removed a buffer added explicitly. Placement
now inserts it and keeps it.

The equivalence of the placed netlist with the RTL ended without an answer
after ten minutes at depth 20, although it had closed in 14 s at depth 16. The
write buffer's head pointer has twelve unused codes at 20 entries, and the
RTL's read of the entry arrays was undefined there. Reading the head through a
compare of every slot made the value defined, and the proof closed in 20 s.

Not run here: the sign-off of the rebuilt partition, which is recorded in the
run table once it finishes.
