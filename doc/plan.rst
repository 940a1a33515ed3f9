Greybull-IBC design specification
=================================

Greybull-IBC is the intra block copy predictor of a VVC decoder. It holds the
IBC virtual buffer (256 x 128 luma samples with 4:2:0 chroma, 10 bits a
sample), takes block-vector fetches and returns one unaligned 8 x 4 luma
window with its 4 x 2 Cb and 4 x 2 Cr samples per cycle at 1.0 GHz.
Reconstructed tiles come back on a second channel. The block is built in ASAP7
as one top level, ``ibc_top``, which holds eight copies of one hardened
partition, ``ibc_bank``.

The ports, request and write formats, register ring, TAP instructions and the
outcome wherever requests meet are specified in Greybull-IBC interface and are
not repeated here. Faults found in the plan before design work, and their
fixes, are listed in Design review. Each figure below names the run that
measured it (see `Runs quoted`_). A figure that rests on the SRAM's
typical-only timing or power view is marked as an estimate, and a figure that
no run has measured yet is marked open.

Storage and bank mapping
------------------------

A tile holds 4 x 4 luma samples with their 2 x 2 Cb and 2 x 2 Cr samples, 240
bits in all, and the buffer holds 64 x 32 tiles. Tile ``(tx, ty)`` is stored
in bank ``b = (tx mod 4) + 4 (ty mod 2)`` at address ``a = {ty[4:1],
tx[5:2]}``, so each bank holds 256 tiles. An unaligned 8 x 4 window touches at
most three consecutive tile columns and two consecutive tile rows. The columns
land in three different columns of banks and the rows in the north and south
bank of each column, wrap-around included, so a window reads all of its tiles
in one cycle. The chroma of a window lies in the tiles of its luma.

Each bank keeps a tile word in two ``fakeram_256x128`` macros (256 words of
128 bits). The 16 spare bits of the second macro are written as zero and are
still covered by BIST. The kit's behavioral model of the macro ORs each write
into the array, so the project simulates the macro with a model written for
it, with the same module name and ports, in which a write replaces the word
and read data is valid the cycle after the read. The BIST and data results of
RTL and netlist simulation rest on that model.

Units
-----

===========================  ====================  ================================================
Unit                         Module                Function
===========================  ====================  ================================================
Request front end            ``ibc_front``         request queue of three, block splitter, reference
                                                   position, banks, addresses and rotation
Validity and hazard tracker  ``ibc_tracker``       region bits, 2,048-bit scoreboard, three CLAIM
                                                   slots, issue decision, output credits, timeout
Rotate-and-align crossbar    ``ibc_xbar``          mid-spine registers, merge cells
                                                   (``ibc_column_merge``), sample bus, output queue
                                                   (``ibc_output_queue``)
Write distributor            ``ibc_wdist``         two-entry write queue, bank decode, credits per
                                                   bank, scoreboard clear, write bus
Register ring node           ``ibc_ring``          configuration, enables and error counters
TAP                          ``ibc_tap``           IEEE 1149.1 controller with a 4-bit IR
BIST controller              ``ibc_mbist``         March C- over all 16 macros at ``clk``
Bank partition               ``ibc_bank``          port registers, write buffer, forwarding, drain,
                                                   SRAMs, rotation, BIST collar, root clock gate
===========================  ====================  ================================================

SRAMs, clock gates, synchronizers and reset synchronizers stand behind the
wrappers ``ibc_sram``, ``ibc_icg``, ``ibc_sync`` and ``ibc_rst_sync``. Shared
constants such as ``WB_DEPTH`` and the chain counts are in ``ibc_pkg``.

The partition's ports are all on its spine edge and are registered inside it.

======================  =====  ==========  =============================================
Port                    Dir    Width       Function
======================  =====  ==========  =============================================
``clk``                 in     1           core clock, ungated
``rst_n``               in     1           the top's synchronized core reset, active low
``wake``                in     1           high in the cycle before any cycle with a
                                           command or a write
``cmd_valid``           in     1           read command
``cmd_addr``            in     8           tile address in the bank
``cmd_rot``             in     4           ``{Y[1:0], X[1:0]}`` of the window
``tile_data``           out    240         rotated tile, from cycle ``c + 3`` for a
                                           command in cycle ``c``, held until the next
                                           read
``wb_valid``            in     1           write into the write buffer
``wb_addr``             in     8           tile address in the bank
``wb_data``             in     240         tile word
``wb_credit``           out    1           one pulse per entry written to the SRAM
``bist_en``             in     1           BIST owns the SRAM inputs
``bist_ce``             in     1           March operation enable, broadcast to all
                                           banks
``bist_we``             in     1           March write
``bist_addr``           in     8           March address
``bist_data``           in     1           data bit, copied to every bit of the word
``bist_cmp``            in     1           compare the read data
``bist_clr``            in     1           clear the fail bits
``bist_fail``           out    2           sticky fail per macro, from cycle ``p + 4``
                                           for an operation in cycle ``p``
``scan_en``             in     1           scan shift, also the clock gate's test enable
``test_mode``           in     1           unused inside, kept so that all partitions
                                           match at chip-level test
``scan_in``             in     7           chain inputs
``scan_out``            out    7           chain outputs
======================  =====  ==========  =============================================

Read pipeline
-------------

Cycle 0 is the cycle that ends with the request accepted into the request
queue. Columns 0 and 1 hold banks 0, 1, 4 and 5, and columns 2 and 3 hold
banks 2, 3, 6 and 7.

=====  ==========  =============================================================
Cycle  Where       Work
=====  ==========  =============================================================
1      front end   split, reference position, tiles, banks, addresses
2      tracker     scoreboard and region lookup, output credit, issue or hold
3      spine       commands reach the command registers of columns 0 and 1 and
                   the mid-spine command register
4      bank        columns 0 and 1 read the SRAM and match the write buffer,
                   columns 2 and 3 register their commands
5      bank        columns 0 and 1 select forwarded or SRAM data, rotate and
                   load the output register, columns 2 and 3 read the SRAM
6      spine       merge and sample bus over columns 0 and 1 into the
                   mid-spine sample register, columns 2 and 3 load their
                   output registers
7      spine       merge and sample bus over columns 2 and 3, output queue
8      east edge   ``smp_valid`` of the first window
=====  ==========  =============================================================

The east half runs one cycle behind the west half, so each column's tile meets
the sample bus in the cycle the bus passes it. Without contention the latency
is 8 cycles and a 16 x 16 block takes eight consecutive cycles. The crossbar's
unit testbench checked 1,024 windows, all at 8 cycles, and the workload run of
the top-level testbench measured 8 cycles of latency and 8 cycles a 16 x 16
block (run bank-s1).

Each bank rotates its tile by ``cmd_rot = {Y[1:0], X[1:0]}`` so that luma lane
``k`` holds tile column ``(X[1:0] + k) mod 4`` and lane row ``r`` holds tile
row ``(Y[1:0] + r) mod 4``. Chroma lane ``k`` holds chroma column ``(X[1] + k)
mod 2`` and chroma row ``r`` holds ``(Y[1] + r) mod 2``. The merge cell of a
column then picks the north or the south bank for each lane row, and the
sample bus picks one of the four columns for each lane. Only 4 x 240 bits
enter the merge cells and 480 bits run east, so the 1,920 bits of bank read
data never travel along the spine.

The output queue holds eight windows, including the output register, and the
``smp_*`` outputs and the credit return come straight from flops.
``smp_ready`` drives the output register's load and the queue pointers
directly, because a full-rate valid/ready output can't register ready first.
The tracker issues a window only with a free output credit. The loop from an
issue decision through the queue and back to the tracker as a registered
credit is 8 cycles, so eight slots hold full rate while ``smp_ready`` is high.
A held window holds the requests behind it.

The front end masks the right half of each window of a 4-wide block, so a 4 x
8 block whose window covers a tile claimed for the block itself can't wait on
it for good (Design review, R6). A window that touches an invalid region skips
the pending check but still needs an output credit and reads its banks.

Write path and hazards
----------------------

A write is accepted at the end of cycle 0 into the write distributor, which
holds two writes. It is decoded in cycle 1 and leaves on the write bus at the
end of cycle 1, but only with a credit for its bank. The tile's pending bit
clears on that same edge. In cycle 2 the write crosses the spine to the port
registers of columns 0 and 1, and writes for columns 2 and 3 pass the
mid-spine register and arrive one cycle later, like their commands. The write
enters the bank's write buffer at the end of cycle 3.

A write on a bank's port in cycle ``t`` is returned to each command on the
port from cycle ``t + 1``, and a command in cycle ``t`` gets the data from
before the write. A window held on the tile issues with its commands on the
spine in cycle 3 after the write's cycle 0, one cycle after the write reached
the bank's port, so it sees the new data. That one cycle is the whole margin,
and a register added to the command path must be matched on the write path.

Each bank holds ``WB_DEPTH`` = 20 entries. An incoming write marks older live
entries of the same address as superseded, so at most one entry matches a read
and the youngest wins without a priority encoder. The match is registered a
cycle ahead of the SRAM data, which leaves only an AND-OR of the entries, one
2:1 select and the rotation after the SRAM output. The oldest entry drains in
any cycle without a command, outside reset and BIST, and ``wb_credit`` pulses
the cycle after the drain. The shortest credit loop is a write on the port at
``t``, drained at ``t + 2`` and credited at ``t + 3``. Writes to one address
are not merged, so each write returns one credit.

Depth 20 is the deepest the requirements accept. A partition synthesized to
19,810 cells at depth 16 (run bank-p1), well under the estimate of 25,000, so
the depth was raised to 20 to absorb longer reconstruction bursts. At depth 20
a partition synthesized to 23,866 cells (run bank-s1), and to 14,107 once
each entry had a clock gate of its own in release 2.0 (run bank-p3). The peak
read rate does not depend on the depth.

The request queue, the CLAIM riding rule and the order of CLAIMs against
writes are specified in Greybull-IBC interface, section Timing and throughput.
The tracker implements them as follows.

* ``req_ready`` is registered. A request accepted on the same edge counts as a
  CLAIM, because its operation is decoded only once it is registered.
* The tracker keeps three CLAIM slots. Each slot counts the writes that were
  already in the distributor when its CLAIM arrived and flags those of the
  CLAIM's own tiles, and the CLAIM takes effect only after the flagged ones
  have left. Such a write answers an earlier CLAIM of
  the tile and would otherwise clear the new pending bit. A riding CLAIM that
  waits so lets its window issue and stays in place alone, holding the
  requests behind it, because a full bank buffer can keep those writes in the
  distributor for as long as reads keep the bank busy.
* A write accepted after the CLAIM that leaves the distributor while the CLAIM
  is still queued marks its tile in the CLAIM's mask, and the CLAIM skips
  marked tiles. The mask is indexed by the tile coordinates mod 16, which are
  distinct within a rectangle of at most 16 x 16 tiles.
* A clear wins over a set on the same edge, because a write may leave the
  distributor in the cycle its CLAIM takes effect.

In the front end's unit testbench a stream of 16 x 16 FETCHes, each followed
by its CLAIM, took 8 cycles a block (128 windows in consecutive cycles).

Protocol models
~~~~~~~~~~~~~~~

The ordering rules were model-checked in Murphi before the tracker and bank
RTL was written, and ``make model`` runs both models. The message model has
two tiles, up to three requests and two writes. The pipeline model runs the
issue, write and bank pipelines cycle by cycle with one tile in column 0, one
in column 2 behind the mid-spine register, a write buffer of two and an output
queue of two. Both check that no tile stays pending without a write owed to
clear it, that each window returns data that the request order allows, and
that no state with work left is stuck. The pipeline model also checks that
output and write-buffer credits are conserved. Neither found an error
(2,369,747 and 1,400,874 states in the last model runs), and each design or
decoder rule that was switched off in either model gave a counterexample.

Three decisions came from the models: a write accepted before a CLAIM of its
tile must leave the distributor before the CLAIM takes effect, the decoder
rule of Greybull-IBC interface, and a REGION clear may not abandon a claimed
tile that a later FETCH still waits for, because the clear queues behind that
FETCH. The models leave out BIST, resets and the ring, and two tiles are the
smallest size at which requests collide on one tile and on one bank.

Clocks, resets and crossings
----------------------------

The three clocks, ``clk``, ``ring_clk`` and ``tck``, are asynchronous to one
another, and their periods in each mode are given in `Modes and budgets`_.

Each clock domain has a separate reset, and its logic uses synchronous resets
because no ASAP7 scan flop has an asynchronous one. The TAP alone resets
asynchronously on ``trst_n``, as IEEE 1149.1 requires, with the kit's
set/reset flops, which are on no chain (section `Test`_). What each reset does
alone is specified in Greybull-IBC interface, section Resets.

``ibc_rst_sync`` samples the raw reset through three flops and registers the
selected output, with ``test_mode`` selecting the raw pin. The last register
was added because synthesis folded the test bypass into the reset's consumers,
which left a 143 ps miss from ``rst_n`` (run top-p1). The raw pin passes an
AND cell of its own with ``test_mode`` before the select. Synthesis had turned
a plain select into a gate with a consensus term, so the raw pin stayed in
the register's input cone with ``test_mode`` low and the crossing check saw a
one-stage synchronizer (run top-s1). Behind the cell, the functional case
analysis cuts it (run top-s2). In the top-level
smoke testbench ``req_ready``, ``wr_ready`` and ``smp_valid`` fell 5 cycles
after ``rst_n``. After a core reset the ring node sends its configuration
again, and ``req_ready`` and ``wr_ready`` stay low until it has arrived
(``cfg_valid``), at worst 6.6 ``ring_clk`` cycles after ``rst_n`` rose in the
ring's unit testbench.

Each crossing passes a two-flop ``ibc_sync`` or carries data qualified by a
synchronized signal.

=============================  ============================  ==========================
Crossing                       Synchronizer                  Qualified data
=============================  ============================  ==========================
configuration, ring to core    ``u_ring.u_req_sync``         ``u_ring.config_hold``
acknowledge, core to ring      ``u_ring.u_ack_sync``         ``u_ring.snapshot``
core status to ring            ``u_ring.u_status_sync``      none
BIST start, TAP to core        ``u_mbist.u_start_sync``      none
TAP reset to core              ``u_mbist.u_tap_reset_sync``  none
BIST done, core to TAP         ``u_tap.u_status_sync``       ``u_tap.status``
=============================  ============================  ==========================

The BIST start crosses as a four-phase request and acknowledge, and each reset
clears only the level on its side. The ``clk`` side acknowledges each request,
in reset too, but starts only on a request that it has seen low since the last
core reset, so a reset on either side does not start a run, and a start sent
during a core reset completes its handshake there and is refused. Its
synchronizer is kept out of the core reset, so that a request held high across
that reset does not look new. Every new request clears done, whether it runs
or not.

Done, pass and the fail map are set when a run ends, and a core reset alone
keeps them, because the TAP copies them only while ``tck`` runs, which may be
long after the run. The core reset and the TAP reset together, as at
power-up, clear all three. The TAP reset reaches ``clk`` through
``u_mbist.u_tap_reset_sync``, and a TAP reset that starts with no run in
progress also clears done, since the TAP clears its status then. The TAP's
done synchronizer is kept out of reset, and three set/reset flops arm the copy
at the third ``tck`` edge after ``trst_n``, when the synchronizer first
carries a done sampled after the reset. Whatever done is then, it belongs to
a run that ended after the TAP reset began, so the copy takes it. The
synchronized TAP reset starts two or three ``clk`` cycles after ``trst_n``
falls, which sets the 4 cycles that Greybull-IBC interface, section Resets,
allows.

BIST raises ``bist_hold`` one cycle after the start, which drops ``req_ready``
and ``wr_ready``. The tracker registers whether its window waits on a pending
tile, and while it does the write distributor keeps ``wr_ready`` open under
the hold, because that window can only finish with its write. BIST waits until
no request or write is in flight, runs, and
clears the region bits and the scoreboard with ``bist_clear`` in its last
cycle. The hold drops one cycle later.

Clock gating
------------

The top and each partition have one root clock gate (``ibc_icg``, an
``ICGx2_ASAP7_75t_L``) whose test enable is ``scan_en``, so shift and capture
use the same gates as functional traffic.

The top gate covers the tracker, the crossbar and the output queue. Its
enable comes from registers only: the ``wake`` flop, any unit being busy, the
core reset, BIST holding, running or clearing, an error-event pulse, and one
cycle whenever ``cfg_valid``, ``cfg_req_en``, ``cfg_wr_en`` or ``bist_hold``
changes, so that ``req_ready`` follows the configuration while no traffic runs
the clock. An enable taken from the request and write ports missed by 108 ps
at SS in the first routed top (run top-p2), because the gate is clocked near
the root, about 330 ps before the registers' mean arrival from which the port
budgets count. The front end and the write distributor, whose input queues
take the first beat of a transfer, therefore run on the ungated clock, so a
transfer offered while the gate is closed is taken on its first edge and the
latency stays 8. With the registered enable the gate no longer limits any
stage of the layout (run top-p3).

``wake`` to the partitions is a flop on the ungated clock of ``req_valid |
wr_valid`` or any busy unit, one cycle ahead of any command or write. A
partition's gate opens on its registered ``wake``, during reset, while its
registered ``bist_en`` is high and for two cycles after it falls, and while a
command, a write or a write-buffer entry is in flight. That last flag is a
cycle early and slightly pessimistic, so the gate enable is driven by a
dedicated flop and not by the wide enables. That flop (``busy_q``) runs on
the gated clock. This is safe because ``wake`` rises a cycle ahead of any
command or write, so the gate is open on the edge that sets the flop. The gate-enable logic, ``wake``
and ``rst_n`` port registers, the BIST port registers and the ``clk`` side of
each synchronizer run on the ungated clock.

Each of the partition's 20 write-buffer entries has a clock gate of its own
(``g_entry[N].u_entry_gate``, an ``ibc_icg``) behind the root gate. Its enable
is ``wb_valid_q & (tail == N)``, taken from registers on the root-gated clock,
and its test enable is ``scan_en``. An entry's 248 address and data registers
therefore take a clock only in the cycle in which a write lands in their slot,
and they need no load enable. In release 1.1 they took the root-gated clock
in every active cycle, and drew 5.9 mW of the partition's power on the
workload (run power-a1).

==================  =========================================================
Item                Entry gates
==================  =========================================================
Insertion path      ``clk`` pin, root gate, root gate's tree, entry gate,
                    entry tree, entry registers
Placement           in two rows of ten beside the root gate at the clock pin,
                    so that the net that runs in every active cycle is short
                    and the long wires of the tree lie below the entry gates
Shift               ``scan_en`` holds every gate open
Capture             each gate follows its functional enable, as the root
                    gate does
Skew                the tree builder balances each entry branch with the root
                    gate's own branch (216.8 to 224.7 ps at SS, run bank-p3)
Lockup latches      one wherever a chain passes from one gate's branch to
                    another's, 20 or 21 a chain and 144 in all
SRAM clock          on a leaf of the root gate's branch, never below an entry
                    gate, which stops between loads
==================  =========================================================

With no request or write in flight and the write buffers empty, the nine
root gates close, the entry gates behind them stop too, and the SRAMs are
deselected. Idle standard-cell power is given in
`Clock tree and power`_.

Floorplan
---------

Partition
~~~~~~~~~

The SRAMs stand unrotated at the partition's short ends, the west one mirrored
(MY) and the east one in R0, with their pins facing the logic between them.
The macro is 16.72 x 84.0 um, so its height fixes the core, and the outline
is the smallest 2:1 rectangle around that core.

=================================  ===========================================
Quantity                           Derivation
=================================  ===========================================
Rows                               84.0 / 0.27 = 311.1, so 312 rows, a core
                                   84.24 um tall
Die height                         84.24 + 2 x 1.08 margin = 86.40 um
Die width, 2:1                     2 x 86.40 = 172.80 um
Core width                         172.80 - 2 x 1.08 = 170.64 um (3,160 sites
                                   of 0.054 um)
Core area                          170.64 x 84.24 = 14,374.7 um2
SRAMs                              2 x 16.72 x 84.0 = 2,809.0 um2
Cells and taps for 54%             0.54 x 14,374.7 - 2,809.0 = 4,953.4 um2
=================================  ===========================================

The rows stop 2.16 um short of each SRAM's pin edge for pin access.
Utilization counts cells, taps and SRAMs against the core area. Three
arrangements were considered.

==================================  ============  ==========================================
Arrangement                         Utilization   Outcome
==================================  ============  ==========================================
SRAMs turned by 90 degrees          not built     illegal, because the kit allows only
                                                  unrotated or mirrored macros (R0, R180,
                                                  MX, MY) in its FinFET process (Design
                                                  review, S3)
SRAMs upright at the short ends,    44.5% in the  built
smallest 2:1 core, 172.8 x 86.4 um  final layout
54% in that core                    not built     would need about 16% more cell area than
                                                  the function has
==================================  ============  ==========================================

The figures of the built arrangement come from the final layout of release
2.0 (run top-p5). Release 1.x filled 49.4% (run bank-s2), before the entry
clock gates removed each write-buffer register's load mux.

=================================  ===========================================
Quantity                           Derivation
=================================  ===========================================
Cells, with hold and clock         3,542.5 um2
buffers
Taps                               1,409 x 0.108 x 0.27 = 41.1 um2
SRAMs                              2,809.0 um2
Utilization                        (3,542.5 + 41.1 + 2,809.0) / 14,374.7 =
                                   6,392.6 / 14,374.7 = 44.5%
Cells for 54%                      0.54 x 14,374.7 - 2,809.0 - 41.1 =
                                   4,912.2 um2, which is 1,369.7 um2 or
                                   38.7% more than 3,542.5
=================================  ===========================================

Placement gave 43.2% at write-buffer depth 16 (3,397 um2 of cells, run
bank-p1) and 48.2% at depth 20 (run bank-p2), before clock and hold buffers
were added.

The outline is kept at 172.8 x 86.4 um. It is not enlarged, and no cells are
added to reach the figure, because the requirements rule out logic added to
reach a size. The partition therefore stays at 44.5% against the required
54%, and this must be settled with the customer. A narrower core would reach
54% only by giving up the 2:1 shape. At 54% the 6,392.6 um2 need a core of
11,838.1 um2, 140.5 um wide, and an outline of about 142.7 x 86.4 um (1.65:1).

All 538 signal pins (seven chains) are on M5 on the south edge every 0.192 um,
with ``clk`` at x = 86.4 um. The groups run west to east: BIST, write,
command, reset and wake, then ``clk``, tile data, scan and test. They span
28.6 to 138.4 um (run bank-p2). The partition is mirrored (MX) in the south
row, so its pins face the spine in both rows.

Top
~~~

The partitions stand in two rows of four along a horizontal spine, the north
row ``u_bank0`` to ``u_bank3`` in R0 and the south row ``u_bank4`` to
``u_bank7`` in MX. Column ``j`` holds banks ``j`` and ``j + 4``.

=================================  ===========================================
Quantity                           Derivation
=================================  ===========================================
Column pitch                       172.80 + 4.0 channel, rounded up to the
                                   0.432 um grid = 177.12 um (channel 4.32 um)
Edge channels                      4.32 um west and east, 4.05 um (15 rows)
                                   north and south
Spine                              48.06 um (178 rows)
Die width                          2 x 4.32 + 3 x 177.12 + 172.80 = 712.80 um
Die height                         2 x 4.05 + 2 x 86.40 + 48.06 = 228.96 um
                                   (0.163 mm2)
=================================  ===========================================

The 0.432 um grid holds the cell site and the M3 and M5 tracks, so each
partition sees its pins on the top's tracks. Channels are 4.32 um against the
12 um limit.

The spine carries the write bus and the commands east, the sample bus east and
the merge cells under each column. Its busiest cut has about 900 wires (write
bus 256, commands 104, sample bus and sideband about 500, BIST 30, others
about 10). East-west routing on M4 and M6 gives 20.83 + 15.63 = 36.5 tracks
per um. With half the tracks kept for through buses the spine needs 900 / (0.5
x 36.5) = 49 um, and 48 um gives 1,000 M4 and 750 M6 tracks, of which the 900
wires take 51%. The first top placement measured 935, 1,038 and 1,129 nets
across the three column boundaries (run top-p1). The routed top ends global
routing with two tracks of overflow, both over the adjusted capacity, and
detailed routing with no marker (run top-p4).

The top-level logic has no placement region, and the timing-driven placer
keeps it near the spine centre. The plan had the front end, tracker, ring, TAP
and BIST controller at the west end and the output queue at the east end, but
regions at the die ends missed setup by 258 to 708 ps and overflowed global
routing (run top-p1). A 40 um region for the mid-spine crossbar registers at
the die centre packed the other cells into a dense strip along its east edge,
where global routing overflowed by 16,766 tracks. Without the region the
overflow fell to a few tracks and the mid-spine registers still landed near
the middle (run top-p2). Cells, taps and partitions fill 82.0% of the core
(run top-p4).

Pins of the top are on the west edge (requests and writes) and the east edge
(samples) within the spine on M4 and M6, because only M7 may pass over a
partition and M7 runs north and south. Ring, TAP, scan, ``test_mode`` and
``rst_n`` are on the south edge on M7, and ``clk`` is fixed in the middle of
the south edge. The pin counts by edge are given in Greybull-IBC integration
notes.

Partitions route on M2 to M6 with supply pins on M6. The top routes signals on
M2 to M7, only M7 passes over partitions, and M8 and M9 carry the power mesh.
M1 holds the cells' pins and rails alone at both levels: a router wire on M1
that crosses a pin's leg over its V0 leaves the merged M1 there wider than the
V0 (rule V0.M1.AUX.3 of the kit's deck), and its ends meet the pins' tips
closer than the kit's tip spacing rules allow (run drc-1).
The top's leaf clock trees use buffers up to BUFx16f: BUFx24 leaves, which
toggle in every idle cycle, take the idle standard-cell power over its goal
(run drc-2).

Clock tree and power
--------------------

The ``clk`` pin feeds a trunk along the spine from its middle to the eight
partition clock pins and the top's root gate. In a partition the root gate
sits next to the clock pin. Each SRAM hangs on a clock buffer of its own
beside its pin, fed from the net above the nearest register leaf, because the
SRAM's 25 fF clock pin on a leaf net slowed that leaf's edge to 64.4 ps at TT
against the 60 ps limit (run bank-p2). The partition's view gives 225.8 ps
of insertion delay behind its clock pin in release 2.0 (195.5 ps in release
1.x, run top-p3), because most of its registers now sit behind an entry gate
(run top-p5). The top's tree measures
the mean arrival of each group of registers and puts delay buffers in front
of the early branches, so the core clock reaches every register within 33.3
ps across the hierarchy by the partition's view (457.8 to 491.1 ps from the
``clk`` pin, run top-p4) against the 100 ps limit. Timed flat, with the
partitions' own trees and SRAM clock pins, the spread is 50.5 ps at SS.

Clock trunks cross dense SRAM bays and logic on the same layers, and their
interconnect capacitance differs because interlevel dielectric thickness
follows local pattern density (statistical metrology paper on CMP interlevel
dielectric variation, sections I, Variation identification, and IV, Circuit
impact modeling). The 5% OCV derate stands for that difference. Flops and
clock cells are LVT, and SLVT is used only where a path needs it. SLVT
instances are 2.1% of the partition (run bank-p2) and 13.8% of the top-level
logic (run top-p2), against the 32% limit.

============  ===========================================================
Level         Grid
============  ===========================================================
Partition     M1 and M2 rails, M5 straps 0.12 um wide every 5.4 um, M6
              straps 0.288 um every 5.4 um carrying the supply pins, SRAM
              M4 supply bars joined to the M5 straps by vias
Top           M1 and M2 rails in the spine rows, M5 0.12 um every 2.16 um
              and M6 0.288 um every 8.64 um in the spine, M7 0.544 um in
              VDD and VSS pairs 1.2 um apart every 11.07 um over the whole
              core reaching the partitions' M6 pins, M8 2.0 um every 12.5
              um, M9 4.0 um every 50 um over the bump columns
============  ===========================================================

The M7 pitch is a sixteenth of the partition column pitch (177.12 um), so a
VDD and VSS pair stands over the middle of every partition. Sign-off draws a
partition's current from the middle of each of its M6 supply straps, which
have 1.3 ohm a micron. With the nearest M7 strap 4.4 um away, that stretch of
M6 carried most of the 13.3 mV drop at the south-west partition (run top-s1).

The bumps sit at 50 um pitch on each rail in a checkerboard centred on the
die. The 65 VDD bumps and 52 VSS bumps are listed with their coordinates in
Greybull-IBC integration notes.

Because the drops of the two levels add, the 3% static limit per rail at 1.25
times the sustained-workload power is shared out at the workload power as 1.8%
for the top and 0.6% for a partition. (1.8 + 0.6) x 1.25 = 3.0%. Each SRAM
counts 4 mW. Its Liberty gives 2.8 mW at one access a cycle (2 x 1.345 pJ at 1
GHz and 0.13 mW of leakage), and sign-off adds 1.2 mW to each instance. The 16
macros thus count 64 mW (estimate, typical-only view).

In release 2.0 a partition draws 12.506 mW on the workload run, its SRAMs
included, and its static IR drop at that power is 0.341% against its 0.6%
share (run bank-s3). The whole block draws 127.41 mW, 100.05 mW of it in the
partitions (run top-s4), against 178.5 mW in release 1.1. On the final
netlists at TT, the standard cells draw 4.27 mW in the idle run against 67.91
mW on the workload, 6.29% against the 15% limit (``make idle-power``, run
top-p5). Release 1.1 drew 4.52 mW and 126.26 mW (run power-a1). All of these
are estimates, because they rest on the SRAM's typical-only views.

Test
----

Every flop except the TAP's 37 set/reset flops is swapped for a muxed-D scan
flop after the floorplan. The kit has no scan flop with an asynchronous set
or reset, so the TAP's flops are on no chain, and ``trst_n`` is ignored while
``scan_en`` and ``test_mode`` are both high, so the TAP keeps its state while
the chains shift. Chains are
stitched by placement at each level, with a lockup latch wherever a chain
passes from one clock gate's branch or clock to another. One chain length
serves the whole block, because all chains must be within 5% of one another
and at most 900 flops long.

================  ========  ======  =============  ========
Level             Flops     Chains  Length         Run
================  ========  ======  =============  ========
``ibc_bank``      5,581     7       797 to 798     bank-p2
``ibc_top``       9,370     12      780 to 781     clean-7
================  ========  ======  =============  ========

Six partition chains would be 931 flops long, over 900, so the partition takes
seven. The top's 9,370 flops exclude the TAP's 37. Eleven top chains of 852
would leave the partition's chains 6.3% shorter, and thirteen of 721 would be
9.6% shorter than the partition's, so twelve is the only count within 5%. That
gives 8 x 7 + 12 = 68 chain ports. Every one of the 68 chains passes the shift
simulation on the final netlist (run clean-7). ``test_mode`` bypasses the reset
synchronizers.

A synchronizer stage other than the last never ends a clock stretch of a
chain, because the lockup latch or scan output after it would be a second
load that ``scan_en`` does not cut. The top's stitching swaps such a stage
with a plain flop of the same clock, from another chain where its own stretch
holds none. A chain without gated-clock flops takes its ungated stretch last,
because ``scan_out`` is timed against ``clk`` (run top-p4).

The BIST controller broadcasts March C- (elements w0 up, r0 w1 up, r1 w0 up,
r0 w1 down, r1 w0 down and r0 up, ten operations a word) to all 16 macros over
the partitions' ``bist_*`` ports. Each bank's collar compares all 128 bits of
each macro, spare bits included, with the broadcast data and keeps a sticky
fail bit per macro, which shows on ``bist_fail`` four cycles after the
operation is on the port. On an idle core a run takes 2,580 ``clk`` cycles
from the synchronized start to done: 4 settle, 1 idle check, 4 setup, 2,560
March, 9 drain and 2 to finish (BIST unit testbench). That is within the
10,000-cycle limit. Started through the TAP in the top-level testbench, a run
shows done at the first status poll 3,060 cycles after Update-DR (run
bank-s1). The TAP starts BIST and reads done, pass and the fail map.
The block has no boundary-scan register, which the chip's pad ring provides.

Modes and budgets
-----------------

========  ==========================================  ===================================
Mode      Clocks                                      Held by case analysis
========  ==========================================  ===================================
func      ``clk`` 1 ns, ``ring_clk`` 10 ns, ``tck``   ``scan_en`` 0, ``test_mode`` 0
          40 ns
mbist     as func                                     ``scan_en`` 0, ``test_mode`` 0, BIST
                                                      side of the SRAM inputs
shift     all 10 ns                                   ``scan_en`` 1, ``test_mode`` 1
capture   all 10 ns                                   ``scan_en`` 0, ``test_mode`` 1
========  ==========================================  ===================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on all clocks. Cells and
nets are derated by 5%, and the SRAM's arcs by 10% because it has only a
typical view. Port delays count from the mean clock arrival. The top's port
budgets are the requirements' figures. Paths between registers of different
clocks are bounded to 1.0 ns without clock latency and have no hold check.
Scan inputs are left out of that bound, so a chain that passes from one clock
to another keeps its checks behind its lockup latch. Outside shift and
capture, ``rst_n``, ``ring_rst_n`` and ``trst_n`` are asynchronous. Each is
bounded to 1.0 ns from its pin, so that every first synchronizer stage (or TAP
flop) sees the release within a cycle, and its hold is not timed. The layout
flow repairs each level in a fifth, combined mode at the functional clocks
with the test controls free, so that shift paths get hold repair too. That
mode times ``rst_n`` and ``ring_rst_n`` as the test modes do, because a flow
that timed them as asynchronous left a 15.7 ps hold miss into the first
synchronizer stage in shift (run top-p2). Sign-off times the four modes
above.

The partition's ports are registered next to the spine edge, so the spine
keeps 80% of the period (800 ps) on either side. Inside, an input takes about
115 ps for the port buffer, wire and setup, and an output about 117 ps for
clock-to-output, an inverter and a buffer (run bank-p1).
With the 30 ps uncertainty that leaves 1,000 - 800 - 117 - 30 = 53 ps, about
50 ps, for the spread of the partition's clock around its mean arrival.

The routed partition of release 2.0 has +2.1 ps of setup slack at the slow
corner and +80.9 ps at the fast corner, and +12.6 ps and +6.4 ps of hold, in
the flow's own extraction. Its 2,082 hold buffers take 179.5 um2, 5.1% of the
cell area. Sign-off gives +4.9 ps of setup and +6.1 ps of hold slack over
every mode and corner (run bank-s3, estimates). The worst setup path is the
write address port into ``wb_addr_q``, through its input buffer and four hold
buffers. Release 1.x had +13.8 ps and +5.4 ps (run bank-s1).

The top meets setup and hold in every mode at both corners on its extracted
layout, timed with the partition's views. In release 2.0 sign-off timing
gives +53.5 ps of setup and +3.7 ps of hold (run top-s4), against +58.1 ps
(``wr_valid`` into ``u_wdist.entry[0][30]``, func at SS) and +4.2 ps
(``scan_in[41]`` into a chain of ``u_bank5``, at FF) in release 1.x, run
top-s2.
Hold buffers take 2.5% of the final cell area (run top-p4). An earlier run
missed by 108.2 ps on the top gate enable, which the registered enable of
`Clock gating`_ removed (run top-p2). In shift and
capture the first top placement missed by 3.2 ns, because the 1.0 ns bound
between ``clk`` and ``ring_clk`` took in the 4 ns input delay of ``rst_n``
(run top-p1). The bound now names registers at both ends, and the
asynchronous resets have their own bound.

Flat timing links both final netlists, reads the partition's SPEF once for
each of the eight copies, applies the partition's own exceptions to each copy
and times every mode at SS and FF (``make flat-timing``). In release 2.0 it
gives +53.4 ps of setup and +3.2 ps of hold over the whole block, and +10.1
ps of hold inside the partitions at FF (run top-p5). Release 1.x gave +75.0
ps, +1.7 ps and +10.0 ps (run top-p4). The
worst hold is a scan input whose budget counts from the mean clock arrival,
which, timed flat, includes the partitions' registers. The core clock reaches every
register and SRAM clock pin within 46.9 ps at SS and 36.0 ps at FF in release
2.0 (run top-p5), and within 50.5 ps and 29.0 ps in release 1.x.

The SRAM access is 218 ps by its typical view. The partition's slack from the
SRAM outputs was +360 ps and into the SRAM inputs +256 ps, and the worst
register-to-register path (write-buffer match to the output register) had +206
ps (run bank-p1, estimates).

Sizes
-----

The requirements estimate 25,000 cells per partition and 15,000 in the top's
own logic. The planned size of each level is what trial synthesis gave. The
specification's locked cell counts are 50,000 for the partition and 30,000
for the top, and the sign-off size check holds each level to 1.5 times its
locked count.

=================  ==========  =============  =======  ===========  ===============
Level              Estimate    Planned        Locked   Size check   Synthesized
=================  ==========  =============  =======  ===========  ===============
``ibc_bank``       25,000      about 14,100   50,000   75,000       14,105 (bank-s3)
``ibc_top`` logic  15,000      about 38,200   30,000   45,000       38,219 (top-s4)
=================  ==========  =============  =======  ===========  ===============

The synthesized counts are those of the sign-off record of release 2.0, and
both levels pass the size check. The partition's planned size fell from about
23,900 cells with the entry clock gates, which removed each write-buffer
register's load mux (`Power recovery: release 2.0`_). The trial syntheses behind the planned sizes are listed below.

=================  =========  ==========  ===================================
Level              Cells      Registers   Run
=================  =========  ==========  ===================================
``ibc_bank``       19,810     4,575       bank-p1, depth 16
``ibc_bank``       23,866     5,581       bank-s1 (cells), bank-p2 (registers
                                          as scan flops), depth 20
``ibc_bank``       14,107     5,581       bank-p3, depth 20 with entry clock
                                          gates (release 2.0)
``ibc_top`` logic  39,267     9,650       top-p1
``ibc_top`` logic  38,092     9,390       top-p2
``ibc_top`` logic  38,120     9,393       top-p3
``ibc_top`` logic  38,173     9,393       top-p4
=================  =========  ==========  ===================================

The estimate for the top left out its two largest stores, the output queue of
eight windows of about 490 bits and the 2,048-bit scoreboard. The table below
derives the top's size by unit. Its cells come from run top-p1, the only
synthesis broken down by unit, and its flops from a synthesis of the depth-20
RTL with 9,390 registers, before the top clock gate change.

==========================  ==========================  ======  ===================
Unit                        Main storage                Flops   Cells
==========================  ==========================  ======  ===================
Crossbar and output queue   eight windows of about 490  4,791   17,932, of which
                            bits                                the queue holds
                                                                14,360
Tracker                     2,048-bit scoreboard        3,012   14,264
Write distributor           two-entry write queue       809     2,775
Front end                   request queue of three      368     1,581
Ring node, TAP, BIST                                    410     2,715
controller and the rest
Total                                                   9,390   39,267
==========================  ==========================  ======  ===================

The output queue and the tracker alone take 28,624 of the 39,267 cells. The
later syntheses of the changed RTL gave 38,092 to 38,173 cells, so the
planned size of the top's own logic is about 38,200 cells.

ECO 1: TAP update timing
------------------------

Release 1.1 is release 1.0 with one functional ECO, which moves the TAP's
updates to the edges of IEEE 1149.1 (Greybull-IBC interface, section Test
access port). In release 1.1 the RTL stayed frozen at release 1.0 (commit
502e7a1), together with its constraints and layout scripts. The RTL and bench
changes were one patch, which make applied to a copy of the sources, and the
layout change was a scripted stage on the routed top of release 1.0. The
sources now hold the patched RTL and benches, and both levels are rebuilt from
them with no ECO stage. ``make RELEASE=1.1`` still builds release 1.1 as it
was made, from its own commit.

In the patched RTL the instruction register, ``start_pending`` and
``start_req`` are clocked on the falling edge of ``tck``. The start request's
next state becomes ``!ack & (request | pending | load)`` and the pending
flag's ``(request | ack) & (load | pending)``, so a start leaves on the
falling edge in Update-DR unless a handshake is in progress, in which case
it waits as before.

=========================================  ===========  ===================================
Change in the routed netlist               New cells    How
=========================================  ===========  ===================================
``instruction[3:0]``, ``start_pending``    none         clock pins moved to the inverted
and ``start_req`` on the falling edge                   ``tck`` that already clocks ``tdo``
Pending flag without ``load`` in its       none         one AO32 input moved from ``!load``
first term                                              to ``!start_req``
Start request with ``load``                one AND2     ``!pending & !load`` into the AOI21
=========================================  ===========  ===================================

The kit's set/reset flop captures on the rising edge only, so the six flops
keep their cells and places and take the inverted clock in metal. No cell of
the request's cone combines ``!pending`` with ``!load``, so that term needs one
new gate, placed on fillers next to the AOI21.

The stage keeps a copy of every net's routing, reroutes the six nets whose
pins change, and then the small nets of the cells near any pin that the
router leaves open, at 0.5, 1.0 and 1.5 um. Every other net then takes its
copy back, because the router also reshapes patches of nets far from the
edit, and the whole layout is checked again.

The ECO's own sign-off configuration compares the result with the routed top
of release 1.0. These bounds follow from the patch. The bound on rerouted
nets allows the six changed nets and about ten neighbours around each of at
most five pins that the router cannot reach otherwise.

==================  =====  ===============================================
Figure              Bound  Reason
==================  =====  ===============================================
``cells_added``     1      the AND2 (fillers are not counted)
``cells_removed``   0      fillers alone give way
``cells_moved``     0      no placed cell moves
``cells_resized``   0      no cell changes its size
``nets_rerouted``   60     six changed nets and their neighbours
==================  =====  ===============================================

The kinds of ``[frozen]`` kept are ports, pins, pin order, outline and
placement. The netlist and its logic change with the function, the ``tck``
tree gains six sinks on its inverted branch and loses them on a leaf, and the
new gate is drawn in every base layer, so those kinds are not kept.

The new falling-edge flops form half-cycle paths with the rest of the TAP,
20 ns in func and mbist and 5 ns in shift and capture. They are timed as
they stand and need no exception.

Power recovery: release 2.0
---------------------------

Release 2.0 has the function, ports, register map, TAP, BIST, outlines and
targets of release 1.1, and draws less power on the sustained workload. Its
goals, stated before the change in run power-a1, stand as ``[[goal]]``
entries in both levels' sign-off configurations.

=======================  ==================  ==========================================
Figure                   Goal                Derivation
=======================  ==================  ==========================================
``power_mw`` of          at most 160.6 mW    10% below release 1.1's 178.5 mW, on the
``ibc_top``                                  same workload run, corner and SRAM
                                             accounting
``power_mw`` of          at most 16.7 mW     (160.6 - 27.0) / 8, the partition's share
``ibc_bank``                                 with the top's own 27.0 mW unchanged
Idle standard-cell       at most 4.52 mW,    release 1.1's idle figure (4.517 mW on
power                    and 15% of full     its build in run power-a1), and the
                         load                specification's limit
=======================  ==================  ==========================================

The breakdown of release 1.1's workload power (run power-a1) puts 27% of it
in the partitions' write-buffer registers and 15% in the partitions' clock
trees, which mostly feed those registers. The hold buffers of both levels
draw 1.7%. The one change of release 2.0 is therefore the entry clock gates of
`Clock gating`_. Synthesis had built each entry register's load enable
from an AO32 and an inverter on the flop's inverted output. Both go with the
clock gate, so a partition synthesizes to 14,107 cells against 23,866, and
its core's utilization falls from 49.4%. That target stays listed, and no
cell is added to reach it. The other candidates of the analysis, gating the SRAM's clock by
its select and gating the output queue's slots at the top, are left for a
later release, because the first change reaches the goal alone.

The flow keeps release 1.1's clock buffers and levels, threshold voltages
and hold margins. In run power-a1 the hold buffers of both levels drew 1.7%
of the block's power and the top's clock tree 3.7%, while the partition's
tree fell with the entry gates that it mostly fed. The one new flow choice
places the entry gates at the root gate and keeps the SRAMs' clocks off the
entry branches, as `Clock gating`_ gives, and the clock-tree stage gives its
reason.

Verification and sign-off
-------------------------

=====================================  ========================================  ===============
Check                                  Result                                    Run
=====================================  ========================================  ===============
Partition sign-off                     SIGNOFF PASS, 29 checks passed, and       clean-2
                                       SIGNOFF PASS with the release bars
Partition bench coverage               100% of lines and branches                clean-2
Partition mutants caught               30 of 30 over all modules, 18 of 20 in    clean-2
                                       control logic, 27 of 30 and 15 of 20 by
                                       the top-level bench alone
Top sign-off                           SIGNOFF PASS, 30 checks passed, DRC and   clean-2
                                       the timing audit among them
Top record of the audit's figures      written, and compared in the sign-off     top-r1,
                                       of run clean-2                            clean-2
Top release                            SIGNOFF PASS with the release bars        clean-2
Top mutants caught                     30 of 30, 18 of 20 in control logic       clean-2
Top bench coverage                     99.3% of lines, 95.5% of branches         clean-2
Scan shift simulation, final netlist   all 68 chains pass                        clean-2
Flat timing across the hierarchy       +75.0 ps setup, +1.7 ps hold              clean-2
ECO top sign-off (release 1.1)         SIGNOFF PASS, 31 checks passed, the       clean-3
                                       frozen comparison among them
ECO top frozen figures                 1 cell added, none moved or removed,      clean-3
                                       39 nets rerouted
ECO netlist against the patched RTL    proved equal in the flow and in           clean-3
                                       sign-off; release 1.0's netlist differs
Bench run ``tap_update``               passes on the patched RTL, fails on the   clean-3
                                       frozen RTL
Partition sign-off, release 1.1        SIGNOFF PASS, 29 checks passed            clean-3
Scan shift and BIST, ECO netlist       all 68 chains pass, BIST 3,060 cycles     clean-3
Flat timing, ECO netlist               +75.2 ps setup, +1.9 ps hold              clean-3
Partition sign-off, release 2.0        SIGNOFF PASS, 29 checks passed, and       clean-4,
                                       SIGNOFF PASS with the release bars        release-2.0
Partition mutants, release 2.0         29 of 30, 18 of 20 in control logic, 26  clean-4,
                                       of 30 and 16 of 20 by the top-level       release-2.0
                                       bench alone
Partition against release 1.1          the synthesized netlist proved equal to   landing checks
                                       release 1.1's RTL, a wrong-slot copy
                                       differs
Top sign-off, release 2.0              29 checks passed, DRC and the timing      clean-4
                                       audit among them, record failed on
                                       excepted endpoints (1,016 against 1,034)
Sign-off of both levels, release 2.0   SIGNOFF PASS, 29 and 30 checks passed,    clean-5
                                       figures equal to clean-4's
Top release bars, release 2.0          SIGNOFF PASS with the release bars        clean-5
Top mutants and coverage, release 2.0  30 of 30, 18 of 20; 98.9% of lines,       clean-4
                                       95.0% of branches
Scan shift and BIST, release 2.0       all 68 chains pass, BIST 3,060 cycles     clean-4
Flat timing, release 2.0               +53.4 ps setup, +3.2 ps hold              clean-4
Workload power, release 2.0            block 127.41 mW, partition 12.51 mW       clean-4
Sign-off of both levels, repairs       SIGNOFF PASS on both levels               clean-7
Top mutants and coverage, repairs      30 of 30, 19 of 20; 98.9% of lines,       clean-7
                                       95.3% of branches
Flat timing, repairs                   +80.6 ps setup, +8.1 ps hold, BIST        clean-7
                                       enable +446.8 ps
Workload power, repairs                block 127.55 mW, partition 12.49 mW       repair-3,
                                                                                 clean-7
Sign-off of both levels, from M2       SIGNOFF PASS on both levels               drc-2
Tip spacing over each whole die        no marker on either level                 drc-2
Flat timing, from M2                   +82.3 ps setup, +6.4 ps hold, BIST        drc-2
                                       enable +314.9 ps
Workload power, from M2                block 126.59 mW, partition 12.51 mW       drc-2
Idle standard-cell power, from M2      4.18 mW, 6.25% of full load               drc-2
Clean sign-off, from M2                SIGNOFF PASS on both levels, figures      clean-9
                                       equal to drc-2's
=====================================  ========================================  ===============

The partition's DRC deck ran on 36 of its 162 windows, and the markers of
the 13 rules that stock blocks also break were not judged. The kit has no LVS
deck, so the metal was traced to the cells' pins and no device was extracted
(run clean-2). The merged top GDS passed the deck on 332 of its 1,656
windows, with 316,431 markers in the 16 rules that stock blocks also break,
and its metal was traced to every pin (run clean-2). The SRAMs are an empty
cell in both GDS files, because the kit ships no layout for them. The
partition's utilization stands as a pending miss of the sign-off.

Layout checks beside sign-off
-----------------------------

The kit's design rule manual sets the spacing of two facing M1, M2 or M3
edges by the length of each (ASAP7 DRM, section 3.12, table 3.12.1):

====  ==============================================  =======
Rule  Edge lengths                                    Spacing
====  ==============================================  =======
S.1   both over 36 nm                                 18 nm
S.2   one of 36 nm or less, the other over 36 nm      25 nm
S.3   both from 24 to 36 nm                           27 nm
S.4   both under 24 nm                                31 nm
S.5   one from 24 to 36 nm, the other under 24 nm     31 nm
====  ==============================================  =======

Sign-off's DRC judges none of these where lines end, and reads only some
windows of each die. The item stands open in the sign-off's pending list as
a fault of the tool, and ``make short-edges`` stands in: it merges each
level's GDS, cells and wires together, measures every pair of facing edges
on M1 to M3 over the whole die where the two overlap in projection, and fails
on any pair closer than its rule. It works flat in tiles of 20 um, so a
marker on a tile line may count twice. It leaves out corner-to-corner
spacing (S.6), which the deck judges, and every other rule of the deck in
the windows that sign-off leaves out.

Both levels route from M2, so that no router wire on M1 meets a pin's tip
or crosses a pin's leg over its V0 (see Floorplan), and neither level has a
marker (run drc-2). The flow's stock block for the kit gives 121 markers in
the same check (run drc-1), so the check holds the design to more than a
stock block meets.

Runs quoted
-----------

The named runs below are kept in the project's run table, each with a run
record.

=================  ================================================================
Run                What it was
=================  ================================================================
``bank-p1``        ``ibc_bank`` at ``WB_DEPTH`` 16, synthesis and global placement,
                   timed at SS in all four modes with ideal clocks
``top-p1``         ``ibc_top`` with black-box partitions, synthesis and global
                   placement on the depth-16 partition view, before the reset
                   synchronizer change
``top-p2``         ``ibc_top`` at depth 20 with twelve chains, through detailed
                   routing on the routed partition's views, gate enable from the
                   ports
``bank-p2``        ``ibc_bank`` at depth 20 with seven chains, through routing, fill,
                   GDS and views, on the frozen RTL
``bank-s1``        the whole sign-off of the ``bank-p2`` build, with the top-level
                   testbench and the partition's own bench
``top-p3``         ``ibc_top`` with the registered gate enable, to GDS and chain
                   description, with the timing groups of sign-off
``top-s1``         the first whole sign-off of the ``top-p3`` build, which failed
                   the crossing check and the top's VSS drop share
``top-p4``         ``ibc_top`` rebuilt with the reset bypass through its own AND
                   cell, synchronizer stages kept off stretch ends and M7 pairs
                   over the partition centres, to GDS, with flat timing
``top-s2``         the whole sign-off of the ``top-p4`` build
``bank-s2``        the whole sign-off of the ``bank-p2`` build again, after the
                   reset synchronizer change
``top-s3``         the level check and the record of the top's main figures, on
                   the ``top-p4`` build
``top-a1``         the cost of the top's timing audit, with the crossing bounds
                   narrowed and the reports compared in every mode
``clean-1``        one ``make signoff`` of both levels from a fresh clone, with the
                   project's checks, the hand-off and the partition's release
``top-r1``         the record of the top's timing audit figures, on the build of
                   ``clean-1``
``clean-2``        one ``make signoff`` of both levels from a fresh clone, both
                   signed off, with the project's checks, the hand-off and the
                   release runs of both levels
``eco1-t1``        the trial runs of the ECO 1 stage on the routed top of
                   ``clean-2``
``clean-3``        one ``make signoff`` of release 1.1 from a fresh clone: release
                   1.0 rebuilt, ECO 1 applied, the partition and the ECO top
                   signed off, with the project's checks and the hand-off
``power-a1``       the workload power of release 1.1's final netlists by group and
                   unit, before any change of release 2.0
``bank-p3``        ``ibc_bank`` with the entry clock gates, to GDS, with sign-off's
                   power, slack and electrical checks
``top-p5``         both levels of release 2.0 to GDS, with the project's checks
``bank-s3``        the whole sign-off of the ``top-p5`` partition, with its figures
                   recorded
``top-s4``         the record of the top's main figures on the ``top-p5`` build
``power-a2``       the workload power of release 2.0's final netlists by group and
                   unit, against ``power-a1``
``clean-4``        one ``make signoff`` of release 2.0 from a fresh clone: the
                   partition signed off, the top failed its record alone
``top-s5``         the record of the top's timing audit figures, on the ``top-p5``
                   build
``clean-5``        one ``make signoff`` of release 2.0 (commit 8926942) from a
                   fresh clone: both levels signed off
``release-2.0``    the release bars of both levels, on the ``top-p5`` build
``repair-1``       one ``make signoff`` of the first form of release 2.0's repairs
                   from a fresh clone: every check but the record passed
``repair-2``       the sign-off of both levels of the repaired design with its
                   figures recorded
``clean-6``        one ``make signoff`` of the repaired design from a fresh clone
``repair-3``       the sign-off of both levels after the TAP reset mend (case F8),
                   with its figures recorded
``clean-7``        one ``make signoff`` of the mended design from a fresh clone
``clean-8``        one ``make signoff`` from a fresh clone with the check of the
                   integration notes' tables, the design unchanged since ``clean-7``
``drc-1``          the partition and top routed from M1 and from M2, measured by
                   the tip spacing check, the V0 rule over the whole die, and
                   sign-off's DRC on the windows of ``--seed 2``
``drc-2``          the sign-off of both levels routed from M2, with the top's
                   leaf clock trees up to BUFx16f, which wrote the record
``clean-9``        one ``make signoff`` from a fresh clone of the design routed
                   from M2, with the tip spacing check
landing checks     the bench, coverage and mutant checks that run on every landing
unit testbenches   the front end, crossbar, ring, TAP and BIST controller alone,
                   and a top-level smoke testbench
=================  ================================================================
