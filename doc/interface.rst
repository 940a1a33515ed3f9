Greybull-IBC interface
======================

Greybull-IBC holds the intra block copy reference buffer of the decoder and
returns predicted samples for block-vector fetches. You talk to it through
three valid/ready channels on ``clk`` (requests, reconstruction writes and
samples), a register ring on ``ring_clk`` and an IEEE 1149.1 TAP on ``tck``.
This page gives everything that is seen at those ports. The numbers here are
the ones the testbench and the reference model check.

Buffer and tiles
----------------

The buffer holds 256 x 128 luma samples with 4:2:0 chroma, 10 bits a sample.
It is stored as 64 x 32 tiles. Tile ``(tx, ty)`` holds luma samples ``x = 4tx
.. 4tx+3`` and ``y = 4ty .. 4ty+3`` and the Cb and Cr samples ``cx = 2tx ..
2tx+1`` and ``cy = 2ty .. 2ty+1``. The buffer is divided into eight 64 x 64
luma regions. Region ``g = x/64 + 4 (y/64)``, so tile ``(tx, ty)`` lies in
region ``tx/16 + 4 (ty/16)``.

A tile word has 240 bits.

=============  ==========================================================
Bits           Contents
=============  ==========================================================
``[159:0]``    luma, sample at tile row ``r`` and column ``c`` in bits
               ``10 (4r + c) + 9 .. 10 (4r + c)``
``[199:160]``  Cb, sample at row ``r`` and column ``c`` (0 or 1) in bits
               starting at ``160 + 10 (2r + c)``
``[239:200]``  Cr, the same layout starting at bit 200
=============  ==========================================================

Ports
-----

All ports are on ``clk`` unless the table says otherwise. Every output comes
from a register. Every input is registered before it reaches logic, with these
exceptions: ``smp_ready`` loads the output register directly, and
``ring_in_valid``, ``ring_in_data``, ``tms`` and ``tdi`` pass a few gates
before their first register.

==================  =====  =====  =============================================
Port                Dir    Width  Function
==================  =====  =====  =============================================
``clk``             in     1      core clock, 1.0 GHz
``rst_n``           in     1      core reset, active low, sampled on ``clk``,
                                  held low for at least 8 ``clk`` cycles
``req_valid``       in     1      request offered
``req_ready``       out    1      request accepted when both are high
``req_data``        in     64     request word
``wr_valid``        in     1      reconstructed tile offered
``wr_ready``        out    1      write accepted when both are high
``wr_data``         in     256    write word
``smp_valid``       out    1      sample word offered
``smp_ready``       in     1      sample word taken when both are high
``smp_data``        out    480    32 luma, 8 Cb and 8 Cr samples
``smp_tag``         out    8      tag of the FETCH
``smp_last``        out    1      last window of the FETCH
``smp_err``         out    1      the window touched an invalid region
``ring_clk``        in     1      register ring clock, 100 MHz, asynchronous
``ring_rst_n``      in     1      ring reset, active low
``ring_in_valid``   in     1      ring word in (``ring_clk``)
``ring_in_data``    in     16     ring word in (``ring_clk``)
``ring_out_valid``  out    1      ring word out (``ring_clk``)
``ring_out_data``   out    16     ring word out (``ring_clk``)
``tck``             in     1      test clock, 25 MHz, asynchronous
``trst_n``          in     1      TAP reset, active low, asynchronous
``tms``             in     1      test mode select (``tck``)
``tdi``             in     1      test data in (``tck``)
``tdo``             out    1      test data out, changes on the falling edge
``tdo_en``          out    1      ``tdo`` is driven (Shift-IR and Shift-DR)
``scan_en``         in     1      scan shift enable, 0 in functional use
``test_mode``       in     1      test mode, 0 in functional use
``scan_in``         in     68     scan chain inputs
``scan_out``        out    68     scan chain outputs
==================  =====  =====  =============================================

Hold ``scan_en`` and ``test_mode`` low in functional use. The scan chains and
their order are described in the chain description written by the flow.

Requests
--------

A request is one 64-bit word. Its operation is in ``req_data[63:62]``.

FETCH (operation 0) reads the reference block of one coding block.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[63:62]``  0
``[61:56]``  block x position in units of 4 luma samples (0 to 63)
``[55:51]``  block y position in units of 4 luma samples (0 to 31)
``[50:48]``  log2 of the block width (2 to 6)
``[47:45]``  log2 of the block height (2 to 6)
``[44:36]``  block vector x, two's complement luma samples
``[35:28]``  block vector y, two's complement luma samples
``[27:8]``   reserved, ignored
``[7:0]``    tag, returned on ``smp_tag``
===========  ==========================================================

The reference position is ``X = (4x + bvx) mod 256`` and ``Y = (4y + bvy) mod
128``. A block of width ``W`` and height ``H`` is returned as windows of 8 x 4
luma samples, left to right and then top to bottom: window ``(i, j)`` covers
luma ``x = (X + 8i + k) mod 256`` for ``k = 0 .. 7`` and ``y = (Y + 4j + r) mod
128`` for ``r = 0 .. 3``. A block 4 samples wide has one window a row, whose
right half is masked. A 16 x 16 block is eight windows.

The chroma of a window is the 4 x 2 Cb and 4 x 2 Cr samples at ``cx = (X/2 +
4i + k) mod 128`` for ``k = 0 .. 3`` and ``cy = (Y/2 + 2j + r) mod 64`` for
``r = 0, 1``, where ``X/2`` and ``Y/2`` round down. It always lies in the
tiles of the window's luma.

CLAIM (operation 1) marks a rectangle of tiles as being reconstructed.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[63:62]``  1
``[61:56]``  first tile column ``tx0``
``[55:51]``  first tile row ``ty0``
``[50:47]``  width in tiles, minus 1 (1 to 16 tiles)
``[46:43]``  height in tiles, minus 1 (1 to 16 tiles)
``[42:0]``   reserved, ignored
===========  ==========================================================

The rectangle wraps modulo 64 columns and 32 rows. Every tile in it becomes
pending.

REGION (operation 2) sets or clears the valid bit of one region.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[63:62]``  2
``[61:59]``  region ``g``
``[58]``     1 sets the region valid, 0 clears it
``[57:0]``   reserved, ignored
===========  ==========================================================

Clearing a region also clears the pending state of its 256 tiles. All regions
are invalid after a core reset.

A request with operation 3, or a FETCH with a log2 width or height outside 2
to 6, is malformed. It is accepted, dropped without any other effect, and
counted in ``CNT_MALFORMED``.

Reconstruction writes
---------------------

A write is one 256-bit word that replaces one tile.

=============  ========================================================
Bits           Field
=============  ========================================================
``[239:0]``    tile word
``[245:240]``  tile column ``tx``
``[250:246]``  tile row ``ty``
``[255:251]``  reserved, ignored
=============  ========================================================

A write clears the tile's pending bit. A write of a tile that is not pending
just replaces its data. Writes take effect in their order on the write
channel. A write of a claimed tile may be sent from the cycle after its CLAIM
was accepted, even while the CLAIM is still queued behind a FETCH that is
being split or held.

Each bank partition buffers up to 20 writes, and the write distributor holds
two more. A write whose bank buffer is full waits in the distributor and holds
every later write, whatever its bank. ``wr_ready`` falls once the distributor
is full and rises again when that bank has written an entry to its SRAM, and
is high again no later than the edge at which ``smp_valid`` first offers the
last window that reads that bank. A bank
writes its oldest entry to the SRAM in any cycle without a read, so a full
buffer never holds a fetch.

Samples
-------

Each window of a FETCH returns one 480-bit sample word.

=============  ========================================================
Bits           Field
=============  ========================================================
``[319:0]``    luma, row ``r`` (0 to 3) and lane ``k`` (0 to 7) in bits
               starting at ``10 (8r + k)``
``[399:320]``  Cb, row ``r`` (0, 1) and lane ``k`` (0 to 3) starting at
               ``320 + 10 (4r + k)``
``[479:400]``  Cr, the same layout starting at bit 400
=============  ========================================================

For a block 4 samples wide, luma lanes 4 to 7 and chroma lanes 2 and 3 are
zero, and the tiles that only those lanes would touch are neither checked nor
read. ``smp_tag`` repeats the FETCH's tag on every window and ``smp_last``
marks the last one.

A window that touches a tile in an invalid region has ``smp_err`` set and
every unmasked sample equal to 512. It skips the pending check, and
``CNT_INVALID`` counts it.

Timing and throughput
---------------------

Count cycles by the rising edges of ``clk`` at which a transfer happens. When
a FETCH is transferred at edge 0, ``smp_valid`` of its first window is high at
edge 8, and the window is transferred there if ``smp_ready`` is high and no
tile is pending. Later windows follow one a cycle. A FETCH that follows
another FETCH starts in the cycle after the other's last window, so a stream
of FETCHes returns one window every cycle while ``smp_ready`` stays high.

The request queue holds three requests, and a FETCH keeps its place in it
until its last window is split. A CLAIM or REGION that directly follows a
FETCH, and has been accepted at an edge before the one at which the FETCH's
last window is split, takes effect right after the check of that window and
takes no cycle of its own. A stream of 16 x 16 FETCHes, each followed by its CLAIM, therefore takes
eight cycles a block. Any other CLAIM or REGION takes one cycle, and so does a
malformed request. Blocks of one or two windows followed by a CLAIM take two
cycles a pair.

At most three CLAIMs can be accepted and not yet in effect. When three wait
behind a held window, ``req_ready`` stays low. A CLAIM takes effect only after
every write of one of its tiles accepted before it, or in the same cycle, has
left the write distributor. A riding CLAIM that waits so does not hold its window, which is
issued as usual, but the requests behind the CLAIM wait with it.

A window is issued only when every tile that it reads is not pending (unless
it touches an invalid region) and the output queue of eight windows has room.
A held window holds every later request. When a window has waited on a pending
tile for ``TIMEOUT`` cycles, ``CNT_TIMEOUT`` counts it once, and the window
keeps waiting. The first window of a FETCH transferred at edge 0 that waits
for a write transferred at edge w has waited w cycles. A ``TIMEOUT`` written
below the wait of a window that is still waiting counts that window once it
takes effect. Cycles spent waiting for room in the output queue are not
counted. A ``TIMEOUT`` of 0 counts after 65,536 cycles. After a core reset
``smp_data`` is unknown until the first window, and ``smp_tag``, ``smp_last``
and ``smp_err`` are 0.

Ordering where requests meet
----------------------------

Requests take effect in their order on the request channel. The write channel
is ordered only with itself.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - FETCH of a pending tile and the write of that tile, in any cycles
     - The window waits for the write and returns the written samples.
   * - FETCH of a tile that is not pending and a write of that tile, in any
       cycles
     - The order is free, because a write can wait in the write distributor
       for as long as reads keep its full bank busy. CLAIM the tile first when
       the order matters.
   * - CLAIM of a tile, then a write of that tile from the next cycle on
     - The tile is pending from the CLAIM's effect until the write, or not
       at all if the write overtook the CLAIM. A FETCH after the CLAIM sees the
       written samples.
   * - Write of a tile accepted before, or in the same cycle as, its CLAIM
     - Not allowed. The tile can stay pending until it is written again or its
       region is cleared, and a FETCH of it waits.
   * - Write of a claimed tile while a FETCH that reads the tile, accepted
       before the tile's oldest CLAIM that no write has answered, has not
       delivered its ``smp_last`` window
     - Not allowed, because the FETCH may return the new samples. Send such a
       write only after that ``smp_last`` window.
   * - Two CLAIMs of one tile with no write between
     - One write clears the tile.
   * - Two writes of one tile
     - The later one wins. A FETCH that waited on the tile sees the first or
       the later one.
   * - REGION clear or set and a FETCH
     - In request order. A FETCH before a REGION clear sees the region valid.
   * - REGION clear and a write of a tile in that region
     - The write is stored. The tile is not pending afterwards. A write
       accepted before the clear may reach the SRAM after it, so once the
       region is set again a FETCH of that tile returns that write or the
       older samples.
   * - REGION clear queued behind a window that waits on a claimed tile of
       that region
     - The clear takes effect only after the window has been issued, so the
       tile's write must still be sent, or the request channel holds.
   * - Write that answers an earlier CLAIM, accepted before a new CLAIM of
       the same tile or in the same cycle, and held by a full write buffer
     - The CLAIM takes effect only after that write has left the write
       distributor, so the tile becomes pending and waits for its next
       write.
   * - BIST start and traffic
     - BIST waits until every accepted request and write has finished, holding
       ``req_ready`` low, then overwrites every tile. ``wr_ready`` is low too,
       except while a window waits on a pending tile, so that the write it
       waits for can still be sent. After
       BIST every region is invalid and no tile is pending.

Register ring
-------------

The ring moves 16-bit words on ``ring_clk``. A frame is two words, a header and
then a data word, which may be separated by idle cycles.

==========  =========================================================
Bits        Header field
==========  =========================================================
``[15]``    1 write, 0 read
``[14:8]``  node address, 0x1C for Greybull-IBC
``[7:0]``   register address
==========  =========================================================

Every word leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives.
Frames for other nodes pass unchanged. In a read frame for this node the data
word is replaced by the register's value. In a write frame for this node the
data word passes unchanged and is written to the register.

=======  ==================  ====  ========  ===================================
Address  Register            Type  Default   Function
=======  ==================  ====  ========  ===================================
0x00     ``ID``              RO    0x1BC1    block identifier
0x01     ``CTRL``            RW    0x0007    bit 0 accepts requests, bit 1 accepts
                                             writes, bit 2 enables the hold
                                             timeout count, bits 15:3 read 0
0x02     ``TIMEOUT``         RW    1024      hold timeout in ``clk`` cycles
0x03     ``CNT_INVALID``     RC    0         windows returned with ``smp_err``
0x04     ``CNT_MALFORMED``   RC    0         malformed requests dropped
0x05     ``CNT_TIMEOUT``     RC    0         hold timeouts
0x06     ``STATUS``          RO    --        bit 0 core in reset, bit 1 BIST
                                             running
=======  ==================  ====  ========  ===================================

Other addresses read 0 and ignore writes. The counters are 16 bits wide and
stop at 0xFFFF. A write of any value to a counter clears it. A read returns the
count as it was at most 16 ``ring_clk`` cycles earlier, and a write to
``CTRL``, ``TIMEOUT`` or a counter takes effect in the core within 16
``ring_clk`` cycles. ``STATUS`` bit 0 is the core reset as seen on
``ring_clk``, so a very short core reset may not show.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001, and Test-Logic-Reset selects IDCODE. The instruction and every
data register shift least significant bit first. The block has no
boundary-scan register, so it has no EXTEST or SAMPLE/PRELOAD, which the
chip's pad ring provides.

Each register changes on the edge of ``tck`` that IEEE 1149.1 gives it.

=====================================  ====================================================
Register                               Changes
=====================================  ====================================================
Controller state, shift stages of the  rising edge of ``tck``
instruction and data registers
Instruction register                   falling edge of ``tck`` in Update-IR (the shifted
                                       instruction) and in Test-Logic-Reset (IDCODE), and
                                       at once while ``trst_n`` is low (IDCODE)
MBIST_CTRL update stage (start)        falling edge of ``tck`` in Update-DR
MBIST_STATUS                           rising edge of ``tck`` that leaves Update-DR
                                       (cleared by a start), then as `Running BIST`_ gives
``tdo`` and ``tdo_en``                 falling edge of ``tck``
=====================================  ====================================================

Release 1.0 took the instruction and the start on the rising edge that leaves
Update-IR or Update-DR, and IDCODE on a rising edge in Test-Logic-Reset.
Release 1.1 corrects this by an ECO, described in Greybull-IBC integration
notes, section ECO 1.

The IDCODE is 0x1BC10001.

=======  =====================  ========  ==========================================
Bits     Field                  Value     Note
=======  =====================  ========  ==========================================
31:28    version                0x1
27:12    part number            0xBC10
11:1     manufacturer identity  0x000     set to the chip owner's JEDEC code at chip
                                          integration
0        fixed                  1         required by IEEE 1149.1
=======  =====================  ========  ==========================================

============  ====================  ======  ============  =====================================
Instruction   Code                  Length  Capture-DR    Data register
============  ====================  ======  ============  =====================================
IDCODE        0001                  32      0x1BC10001    device identification
MBIST_CTRL    1000                  1       0             BIST start, Update-DR with 1 starts
                                                          a run
MBIST_STATUS  1001                  18      the status    BIST result, see `Memory BIST`_
BYPASS        1111                  1       0             bypass register
unused        0000, 0010 to 0111,   1       0             bypass register, as BYPASS
              1010 to 1110
============  ====================  ======  ============  =====================================

Update-DR has an effect only under MBIST_CTRL. Test-Logic-Reset reached
through ``tms`` only selects IDCODE, and leaves MBIST_STATUS and a start in
flight as they are. ``trst_n`` is ignored while ``scan_en`` and ``test_mode``
are both high, so the TAP keeps its state while the chains shift. The TAP's
set/reset flops are on no chain.

Memory BIST
-----------

The BIST controller tests all 16 SRAM macros at once with March C- at
``clk``, and you start it and read its result through the TAP. Each bank
partition holds two macros, and each macro has a fail bit of its own in
MBIST_STATUS. The instance names below are those of the final netlists.

====  ================================  ======  =================================  ======
Bank  Macro 0, tile bits 127:0          Status  Macro 1, tile bits 239:128         Status
                                        bit                                        bit
====  ================================  ======  =================================  ======
0     ``u_bank0/u_sram_low.u_macro``    2       ``u_bank0/u_sram_high.u_macro``    3
1     ``u_bank1/u_sram_low.u_macro``    4       ``u_bank1/u_sram_high.u_macro``    5
2     ``u_bank2/u_sram_low.u_macro``    6       ``u_bank2/u_sram_high.u_macro``    7
3     ``u_bank3/u_sram_low.u_macro``    8       ``u_bank3/u_sram_high.u_macro``    9
4     ``u_bank4/u_sram_low.u_macro``    10      ``u_bank4/u_sram_high.u_macro``    11
5     ``u_bank5/u_sram_low.u_macro``    12      ``u_bank5/u_sram_high.u_macro``    13
6     ``u_bank6/u_sram_low.u_macro``    14      ``u_bank6/u_sram_high.u_macro``    15
7     ``u_bank7/u_sram_low.u_macro``    16      ``u_bank7/u_sram_high.u_macro``    17
====  ================================  ======  =================================  ======

Macro 1 also holds 16 spare bits (its bits 127:112), which functional writes
set to zero. In every partition macro 1 stands at the west end and macro 0 at
the east end.

March C- runs six elements over the 256 words of every macro.

=======  =============  ==========
Element  Address order  Operations
=======  =============  ==========
1        up             w0
2        up             r0, w1
3        up             r1, w0
4        down           r0, w1
5        down           r1, w0
6        up             r0
=======  =============  ==========

Up runs from word 0 to 255 and down from 255 to 0. The data background is
solid. A write sets all 128 bits of the word to the operation's data bit, and
a read compares all 128 bits, spare bits included, with it. Every operation
takes one ``clk`` cycle, so a word takes ten and the March 2,560. A read that
differs in any bit sets the macro's fail bit, which stays set until the next
run clears it. A complete run leaves every word at zero, every region invalid
and no tile pending.

Running BIST
~~~~~~~~~~~~

Start a run and read its result from Run-Test/Idle as follows.

#. Load MBIST_CTRL (1000).
#. Shift a single 1 into the data register and pass Update-DR. On the
   falling edge of ``tck`` in Update-DR the start is sent to ``clk`` as a
   request and acknowledge. If the handshake of an earlier start is still in
   progress, the request follows as soon as it completes. ``tck`` can stop low
   after that falling edge for the whole run. The rising edge that leaves
   Update-DR clears MBIST_STATUS.
#. Load MBIST_STATUS (1001).
#. Poll by shifting one bit at a time. Each Capture-DR takes the status anew,
   and the bit that comes out first is done.
#. Once done reads 1, shift all 18 bits to read pass and the fail map.

========  =========  ==========================================================
Bits      Field      Meaning
========  =========  ==========================================================
0         done       a run has ended since the last start or ``trst_n``
1         pass       the run ended with every fail bit clear, valid only with
                     done set
17:2      fail map   bit ``2 + 2b + m`` is set when macro ``m`` of bank ``b``
                     failed a compare (table above)
========  =========  ==========================================================

A clean run reads 0x00003. A run in which only macro 0 of bank 6 failed
reads 0x04001.

BIST holds the request and write channels, waits for the traffic in flight
and then runs, as `Ordering where requests meet`_ gives. The request passes a
two-flop synchronizer, so the BIST controller sees the start in the ``clk``
cycle after the second or third rising edge of ``clk`` that follows the
falling edge of ``tck`` in Update-DR. On an idle core a run takes 2,580
``clk`` cycles from the cycle in which the synchronized start is seen to the
cycle in which done is set, and ``req_ready`` falls within 8 ``clk`` cycles of
that falling edge of ``tck``.

=============  ======  ======================================================
Phase          Cycles  Work
=============  ======  ======================================================
start          1       synchronized start seen, hold raised
settle         4       ``req_ready`` and ``wr_ready`` fall, busy flags follow
idle check     1       no request or write in flight (longer with traffic)
setup          4       bank clock gates opened, fail bits cleared
March          2,560   six elements, ten operations a word
drain          9       last compares reach the fail bits, fail map sampled
finish         1       done, pass and fail map set, regions and scoreboard
                       cleared
=============  ======  ======================================================

The BIST controller's unit testbench measures these 2,580 cycles. Done,
pass and the fail map reach MBIST_STATUS two to three ``tck`` cycles after
done is set. If ``tck`` was stopped during the run, they arrive within six
``tck`` cycles of its restart, which is sooner than MBIST_STATUS can be loaded
and captured. In the top-level testbench a start given with traffic in flight
showed done at the first poll 3,060 ``clk`` cycles after its Update-DR, with
``tck`` at 25 MHz, both on the RTL in sign-off and on the final netlists of
both levels (``make bist-netlist``), in the sign-off run that the README's
table of targets names. A start loaded while a run is in progress is acknowledged and
ignored, and the running test's result then appears. Testbench run
``tap_update``, which run ``tap`` also ends with, stops ``tck`` low after its
falling edge in Update-DR for 4 us and expects 0x00003 at the first
MBIST_STATUS read after ``tck`` restarts.

Resets
------

Each clock domain has its own reset. Hold ``rst_n`` low for at least 8 ``clk``
cycles, ``ring_rst_n`` for at least 4 ``ring_clk`` cycles (40 ns) and
``trst_n`` for at least 10 ns, which it needs with or without ``tck``, with
``clk`` running, because the BIST controller sees the TAP reset on ``clk``.
``rst_n`` and ``ring_rst_n`` are sampled on their clocks, so a shorter pulse can
be missed. ``trst_n`` acts at once on the TAP's set/reset flops, whose minimum
pulse width the 10 ns cover many times over. Within 6 cycles after ``rst_n`` falls, ``req_ready``, ``wr_ready`` and
``smp_valid`` are low, and they stay low while ``rst_n`` is low.

With ``test_mode`` high, ``rst_n`` passes the synchronizer and reaches the
core's reset register at the next ``clk`` edge, so the tester controls it
cycle by cycle. The effects below are the same in both modes, and raising or
lowering ``test_mode`` with ``rst_n`` high does not reset the core.

===============  ==============================================================
Reset alone      Effect
===============  ==============================================================
``rst_n``        Clears every region bit, the pending state, the write buffers,
                 the queues, the error counters and the BIST state, and drops
                 every accepted request and write that has not yet returned or
                 been stored. The samples already stored in the SRAMs stay. The
                 ring node sends its configuration again, and ``req_ready`` and
                 ``wr_ready`` stay low until it has arrived, at most 32
                 ``ring_clk`` cycles after ``rst_n`` rises. A BIST run in
                 progress stops, and MBIST_STATUS stays clear until a later
                 run ends, so load the start again. The result of a run that
                 has ended stays, and MBIST_STATUS shows it.
``ring_rst_n``   Returns the ring registers to their defaults, which keep traffic
                 running, and sends them to the core. Ring words at the first
                 four ``ring_clk`` edges after ``ring_rst_n`` falls are handled
                 as before it. From then until the fourth edge after it rises
                 every word is dropped, so a frame that spans the reset is
                 cut. The core's counters keep counting, and reads return
                 them again after the first new snapshot. Traffic continues.
``trst_n``       Resets the TAP to Test-Logic-Reset and clears its status. A
                 BIST run still in progress 4 ``clk`` cycles after ``trst_n``
                 falls finishes, and its result appears in MBIST_STATUS when
                 done rises, however long ``trst_n`` stays low. The result of
                 a run that ended earlier is cleared. A TAP reset never
                 starts BIST.
===============  ==============================================================

A start loaded while the core is in reset, or whose request meets a core
reset, is acknowledged but not run. MBIST_STATUS then stays clear, so load the
start again after the core reset. With ``rst_n`` and ``trst_n`` low together,
as at power-up, the result of the last run is cleared, and MBIST_STATUS reads
0x00000 until a run ends.

SRAM model
----------

The buffer's SRAM macros are simulated with the project's own model of the
kit's ``fakeram_256x128``: a write replaces the word, and read data is valid
the cycle after a read. BIST and data results rest on that model.

For tests of BIST, the model can read one bit of one word as 0 in each
macro. The plusarg ``+sram_fault`` takes a comma-separated list of
``BANK.MACRO.WORD.BIT`` entries (macro 0 holds tile bits 127:0, macro 1 the
rest), and each macro takes the first entry that names it. ``+sram_fault_ns``
ends every fault at that time. A whole BIST run must then end with done set,
pass clear and exactly the fail bits of the named macros set in MBIST_STATUS.
Run ``test=bist_resets`` plants one fault in each partition, alternating
between the low and the high macro, and expects MBIST_STATUS 0x25A65.
