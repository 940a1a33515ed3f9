Release 2.0 build, checks and record (top-p5, bank-s3, top-s4)
===============================================================

Both levels were built from commit 195f31b, the entry clock gates with the
write-buffer entries in packed arrays, by ``make bank-final bank-abstract
bank-spef`` and then ``make top-final top-sources`` at four threads (17
minutes under load). ``make checks`` then ran on that build (run top-p5). The
partition's whole sign-off ran with ``--record`` (run bank-s3), and the top's
size, placement, routing, power, slack and bench checks with ``--record``
(run top-s4), so that the main figures of the changed design stand in
``runs/signoff.csv``.

The mutant prover and packed arrays
-----------------------------------

The first top-level mutant run on the entry gates (with the entries still in
unpacked arrays) left control mutant 90 a survivor, which release 1.1 had
proved harmless::

  note: survivors were not tried for equivalence: the design has a loop or a
  cell that the prover cannot model
  Line 772774: Cannot find the model for subcircuit $mem_v2.

With one gated clock an entry, the unpacked arrays read as a memory with 20
write clocks, which the prover cannot map to registers. Packed arrays are
registers to every reader, synthesis gives the same 14,107 cells, and the
top's survivors are again 95 and 102 alone.

The partition's survivors 13, 98 and 110 change an entry gate's enable, the
root gate's busy flag and ``bist_en_q``'s reset value, which no port shows.
The partition's unit testbench now checks each of them from inside, and
``make unit-benches-bad`` sees all three caught.

Figures
-------

====================================  =======================  =======================
Figure                                Release 1.1 (clean-3)    Release 2.0 build
====================================  =======================  =======================
Partition sign-off                    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 28 checks,
                                                               record written (bank-s3)
Partition power                       18.940 mW                12.506 mW
Partition setup, hold (sign-off)      +13.8 ps, +5.4 ps        +4.9 ps, +6.1 ps
Partition static drop                 0.32%                    0.341%
Partition cells (sign-off count)      23,866                   14,105
Partition cell area                   4,250.7 um2              3,542.5 um2
Partition mutants, own benches        30 of 30, 18 of 20       29 of 30, 18 of 20
Top own cells' power                  27.0 mW                  27.4 mW (top-s4)
Top setup, hold (sign-off)            +58.1 ps, +4.2 ps        +53.5 ps, +3.7 ps
Top cell area                         8,018.8 um2              8,176.2 um2
Flat timing, setup and hold           +75.2 ps, +1.9 ps        +53.4 ps, +3.2 ps
Core skew, flat at SS                 50.5 ps                  46.9 ps
Standard cells on the workload, TT    126.26 mW                67.91 mW
Standard cells idle, TT               4.52 mW                  4.27 mW (6.29%)
Partition utilization                 49.4%                    44.5%
====================================  =======================  =======================

The project's checks all passed but the target report, which fails on the
partition's utilization alone: the four-state simulation, the scan shift
through all 68 chains (with 144 lockup latches in each partition), flat
timing in every mode at SS and FF, BIST through the TAP on the final netlists
in 3,060 cycles, idle power and the 20 unit testbench runs.

The partition's setup slack falls from +13.8 to +4.9 ps. Its worst path is
now a port path, ``wb_addr[7]`` into ``wb_addr_q[7]`` in func at SS, whose
800 ps input delay leaves room for the input buffer and the four hold buffers
that the hold repair put on it::

  0.8000    1.0236 v input external delay
  ...
  0.0294    1.1417 v hold2645/Y (BUFx4_ASAP7_75t_L)
                                        0.0049   slack (MET)

The SRAMs' clock buffers now hang on leaves of the root gate's branch, which
drives about 600 registers near the pins, so they sit 89 and 95 um from their
leaf against 47 and 55 um before. By placement wires the SRAM clock arrives
at 270.4 ps against 224.4 ps at the latest entry register.

The first top record (top-s4) ran while the partition's sign-off was still
running, so the top counted its partitions at 0 mW and wrote 27.358 mW for
the block. Its power was recorded again once the partition had passed (run
top-s4, second power run).

Not run on this build: the top's whole sign-off, its DRC and timing audit.
The release bars of both levels were started on it.
