Partition placement, first run (bank-p1)
========================================

The first full-size partition (write buffer depth 16) was synthesized,
floorplanned with unrotated SRAMs at the short ends and placed globally. Timing
was read at SS with 5% derates, 10% on the SRAM, 30 ps setup and 8 ps hold
uncertainty and ideal clocks.

=========  =======  =======  ================================================
Mode       WNS      TNS      Worst setup path
=========  =======  =======  ================================================
func       0        0        ``cmd_valid`` to ``busy_q``, +54.5 ps
mbist      0        0        ``bist_we`` to ``bist_write_q``, +24.9 ps
shift      0        0        +1,824.9 ps
capture    0        0        +1,824.9 ps
=========  =======  =======  ================================================

Other func paths: ``tile_q`` to ``tile_data`` +56.9 ps, SRAM read to
``tile_q`` +360 ps, register to register (``match_q`` to ``tile_q``) +206 ps.
Worst hold +7.7 ps on a port register.

The run decided two things. The 2:1 outline with a core of 84.24 um (312 rows)
holds 14,375 um2, and cells, taps and SRAMs fill only 43.2% of it, against the
required 54%. With 19,810 cells at depth 16, the partition was also well under
its 25,000-cell estimate, so the write buffer depth was raised to 20, the
largest the requirements accept.

Not run: clock tree, scan stitching, routing.
