Design review
=============

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it. A second reading of the plan added
cases S1 to S3, and the comparison of release 1.0 with IEEE 1149.1 added E1
and E2, which release 1.1 fixes. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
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
     - The interface gives 10 ns for ``trst_n`` and 2 ``ring_clk`` cycles
       for ``ring_rst_n``.
     - bench run ``test=tap_update``
