Design review
=============

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it. A second reading of the plan added
cases S1 to S3, and the comparison of release 1.0 with IEEE 1149.1 added E1
and E2, which release 1.1 fixes. Release 2.0's entry clock gates were
reviewed the same way against the requirements and the changed plan, which
gave P1 to P8, and the first build of the changed partition gave P9. Cases
run against release 2.0's RTL at its ports gave F1 to F7, and a case run
against the first repair of it gave F8. The current sources fix all eight. Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named by
their plusargs (see the testbench section of the README).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CLAIM queued behind a long FETCH takes effect after the write of its
       own tile, sets a bit that no write clears, and the next fetch of that
       tile holds the request channel for good. The same with a set and a
       clear on one edge.
     - serious
     - A write accepted after a CLAIM that leaves the distributor while the
       CLAIM is still queued marks the tile in that CLAIM's mask, and the
       CLAIM skips it. Writes accepted before the CLAIM must leave the
       distributor before it takes effect. Clear wins over set on one edge.
     - pipeline model, and bench runs ``test=hazards``, ``test=stress``
       and ``test=cases``
   * - R2
     - Columns 2 and 3 would load window n+1 over window n before the sample
       bus takes them.
     - serious
     - Commands and writes of columns 2 and 3 pass a mid-spine register, so
       the east half runs one cycle behind and the latency stays 8.
     - bench runs ``test=workload`` (latency and data) and ``test=cases``
   * - R3
     - Root clock gates are closed in reset and BIST, so synchronous resets
       never reach the write buffers, control outputs stay unknown and BIST
       never clocks the collars.
     - serious
     - Every root gate is enabled in its domain's reset and while BIST runs
       or a start is pending. Gate enables, ``wake``, ``rst_n`` port registers
       and the crossing synchronizers run on the ungated clock.
     - bench run ``test=resets``, and every bench run in the four-state
       simulator
   * - R4
     - A BIST start toggle fires on a reset of either side and overwrites the
       buffer under live traffic.
     - serious
     - Four-phase request and acknowledge, each reset clearing only its own
       side, start only on a request seen low since the ``clk`` side's reset.
       Status is copied into a ``tck`` register when done rises.
     - bench runs ``test=tap`` and ``test=bist_resets``
   * - R5
     - The kit's SRAM model ORs writes into the array, so March C- fails every
       macro and rewritten tiles read old OR new data.
     - serious
     - The project simulates the macro with its own model (plain overwrite).
       BIST and data results rest on it.
     - bench runs ``test=tap`` and ``test=workload``
   * - R6
     - A 4-wide block over-fetches its own claimed tile and holds forever.
     - serious
     - The right half of each window of a 4-wide block is masked. It is
       neither checked nor read, and its samples are zero.
     - bench run ``test=hazards``
   * - R7
     - Chain lengths per level break the 900-flop and 5% limits.
     - serious
     - One chain length for the whole block from trial synthesis, each
       level's chain count following from it.
     - floorplan and scan check
   * - R8
     - The partition cannot reach 54% utilization with unrotated SRAMs.
     - serious
     - The plan turned the SRAMs, which S3 replaced. The SRAMs stay
       unrotated and the shortfall is reported with its figure.
     - partition placement run
   * - R9
     - An output queue of 7 is one short of the registered credit loop.
     - minor
     - Queue depth 8.
     - bench run ``test=workload`` (``cycles_per_block16``)
   * - R10
     - A CLAIM or REGION takes a pipeline slot, so FETCH and CLAIM pairs take
       9 cycles a block.
     - minor
     - A CLAIM or REGION after a FETCH travels with its last window.
     - bench run ``test=workload``
   * - R11
     - A fetch into an invalid region waits on pending tiles of an abandoned
       CTU and hangs the channel.
     - minor
     - A window that touches an invalid region skips the pending check.
       REGION clear also clears the region's pending state.
     - bench run ``test=hazards``
   * - R12
     - ``macro_mw = 4.0`` would count each SRAM at about 6.8 mW.
     - minor
     - ``macro_mw = 1.2``, so each SRAM counts 4 mW.
     - partition sign-off power
   * - R13
     - The locked cell counts are twice the estimates.
     - minor
     - None. They are ceilings, because synthesis settings alone move the
       count by half. The project holds its own count to the estimates.
     - trial synthesis record
   * - S1
     - A write sent after its CLAIM overtakes an older FETCH that still needs
       the tile's old samples.
     - serious
     - The interface states that a claimed tile's write may be sent only
       after every earlier FETCH that reads the tile has delivered its
       ``smp_last`` window. Otherwise the order is free.
     - message model, with bench stimulus that obeys the rule
   * - S2
     - A BIST start that meets a core reset deadlocks the handshake while the
       status still shows the previous pass.
     - serious
     - The ``clk`` side acknowledges every request and starts only on one
       seen low since its reset. Loading a start clears the status.
     - bench run ``test=bist_resets``
   * - S3
     - SRAMs turned by 90 degrees have their gates across the permitted
       direction of a FinFET process.
     - serious
     - Only R0, R180, MX and MY are used. The SRAMs stand unrotated at the
       short ends of the partition, and its utilization is reported as
       measured.
     - floorplan check (macro orientation)
   * - E1
     - A chip test program written from IEEE 1149.1, or a chip TAP linked to
       this one, expects the instruction and MBIST_CTRL's start to take
       effect on the falling edge of ``tck`` in Update-IR and Update-DR.
       Release 1.0 takes them on the rising edge that leaves those states,
       so with ``tck`` held low after Update-DR no BIST run starts.
     - serious
     - ECO 1 (release 1.1). The instruction register and the start request
       take the inverted ``tck``, and one new gate lets the start leave on
       that edge.
     - bench runs ``test=tap_update`` and ``test=tap`` for the start, seen
       at the ports. The
       instruction register's edge reaches no port. It is covered by the
       TAP unit testbench and by the equivalence of the ECO's netlist with
       the patched RTL, which pairs every register's clock by source and edge
   * - E2
     - The shortest ``trst_n`` and ``ring_rst_n`` pulses that reset their
       domains are not specified, so a chip's reset generator has no bound.
     - minor
     - The interface gives both minimums (section Resets).
     - bench run ``test=tap_update``
   * - P1
     - The changed plan gave the partition 14,107 cells against 23,866, but
       4,960 removed load muxes and 20 new gates explain only 18,926.
     - minor
     - Synthesis built each load enable from an AO32 and an inverter on the
       flop's inverted output, about two cells a register. The specification
       says so.
     - synthesis of run bank-p3
   * - P2
     - Sizes, utilization, hold-buffer share and the partition's insertion
       delay in the specification were release 1.1's, beside release 2.0's
       cell count.
     - minor
     - Each figure names its run, and release 2.0's figures replace them
       where the design changed.
     - run clean-4
   * - P3
     - Without the load muxes the partition's utilization falls further below
       the required 54%, and the plan gave no figure for the floorplan check.
     - minor
     - The measured figure stands in the pending list and the target report,
       with the shortfall's derivation. No cell is added to reach it.
     - floorplan check, target report
   * - P4
     - The test section put a lockup latch only where a chain leaves a root
       gate's subtree, which allows about 7 in a partition, while the entry
       gates need one at every change of gate (144).
     - minor
     - A lockup latch stands wherever a chain passes from one clock gate's
       branch or clock to another.
     - scan shift simulation of every chain on the final netlists
   * - P5
     - Runs power-a1 and bank-p3 were cited but not in the list of runs
       quoted.
     - minor
     - Both are listed.
     - none needed
   * - P6
     - The verification table held no release 2.0 result, so the claim that
       one change reaches the goal rested on no quoted run.
     - minor
     - Release 2.0's sign-off, scan, BIST and power results are added.
     - run clean-4
   * - P7
     - The idle goal of 4.52 mW was called release 1.1's figure, but the plan
       quoted it from a release 1.0 run.
     - minor
     - The goal quotes the release 1.1 build of run power-a1 (4.517 mW).
     - idle-power check
   * - P8
     - The plan put all gate-enable logic on the ungated clock, while the
       partition's ``busy_q`` runs on the gated clock. A check written from
       the plan would expect an ungated flop.
     - minor
     - The plan says that ``busy_q`` runs on the gated clock, which is safe
       because ``wake`` rises a cycle ahead of every command or write.
     - bench runs ``test=workload``, ``test=resets``
   * - P9
     - The clock-tree stage hung each SRAM's clock on the nearest register
       leaf, which was an entry branch. The SRAM then took a clock only when
       that entry loaded, and every read after the buffer filled returned
       zeros on the final netlist.
     - serious
     - The SRAM's buffer is fed only from a leaf of the root gate's branch.
       The plan states it.
     - sign-off's workload run on the final netlist (power check), run
       bank-p3
   * - F1
     - A BIST start while a window waits on a claimed tile never finishes.
       The hold keeps ``wr_ready`` low, so the tile's write is never taken,
       the window never issues and the core never goes idle.
     - serious
     - While a window waits on a pending tile, ``wr_ready`` stays open under
       the BIST hold.
     - bench run ``test=tap``
   * - F2
     - A core reset after a BIST run has ended clears the result, or leaves
       done with pass clear when it falls between the TAP's copies, and with
       ``tck`` stopped for the run the result is always lost.
     - serious
     - A core reset alone keeps done, pass and the fail map, and the core
       and TAP resets together clear them.
     - bench runs ``test=resets`` and ``test=bist_resets``, BIST controller
       unit testbench
   * - F3
     - A second start loaded while the core is in reset waits behind the
       first one's handshake and runs after the reset, overwriting every
       tile.
     - serious
     - The ``clk`` side acknowledges starts in reset and never runs them, and
       every new request clears done.
     - bench run ``test=resets``
   * - F4
     - A stale value in the TAP's done synchronizer after power-up makes
       MBIST_STATUS read done with pass clear with no run.
     - serious
     - The copy is armed only from the third ``tck`` edge after ``trst_n``.
     - TAP unit testbench, bench run ``test=resets``
   * - F5
     - A CLAIM riding on a FETCH's last window holds that window while older
       writes wait behind a full bank, and a CLAIM waits for older writes of
       any tile, so FETCH and CLAIM pairs lose their full rate.
     - minor
     - The window issues and the CLAIM waits alone, and only for older writes
       of its own tiles.
     - bench run ``test=hazards``, pipeline model at the stall size
   * - F6
     - ``TIMEOUT`` lowered below a wait already under way never counts it.
     - minor
     - The wait is compared with ``TIMEOUT`` as at least, not equal.
     - bench run ``test=errors``
   * - F7
     - ``bist_en`` was held by case analysis in func and mbist, though the
       BIST controller switches it at speed, so its paths were timed only at
       10 ns.
     - serious
     - The case analysis is removed, and its paths are timed at 1.0 GHz in
       both modes.
     - sign-off timing of both levels, flat timing's BIST enable report
   * - F8
     - A TAP reset that falls during a BIST run and is released at done, or
       up to about four ``tck`` cycles after it, loses the run's result.
       The TAP armed its copy again only on a done seen low, so a done that
       rose during the reset or before the third ``tck`` edge after it was
       taken for an older run's, and MBIST_STATUS never showed done.
     - serious
     - A TAP reset that starts with no run in progress clears done on the
       ``clk`` side, and the TAP arms its copy at the third ``tck`` edge
       after ``trst_n`` whatever done is.
     - bench run ``test=tap``, TAP and BIST controller unit testbenches
