Workload power of release 2.0 against release 1.1 (power-a2)
============================================================

``make power-breakdown`` ran on the final netlists of the release 2.0 build
of run top-p5 (commit 195f31b), in the same way as run power-a1 on release
1.1: the flow's power report at TT, each level's extracted wires, and the
activity of the workload window (2,220 to 6,319 ns) of the gate-level
workload run, which annotates all 897,675 pins::

  idle-power: workload standard cells 67.908 mW, SRAM macros 45.570 mW, total 113.478 mW

Sign-off measures 127.41 mW for the block against 178.5 mW in release 1.1
(run top-s4), and 12.506 mW for a partition against 18.94 mW (run bank-s3).

By group and level
------------------

The partition's figures are for one copy. The flow's figures differ from
sign-off's, as run power-a1 explains.

====================================  ===========  ===========  =========
Group                                 Release 1.1  Release 2.0  Change
                                      (mW)         (mW)         (mW)
====================================  ===========  ===========  =========
``ibc_bank`` registers                6.863        2.180        -4.683
``ibc_bank`` clock network            3.296        0.667        -2.629
``ibc_bank`` combinational            1.448        1.297        -0.151
``ibc_bank`` hold buffers             0.314        0.427        +0.113
``ibc_bank`` SRAM macros (Liberty)    5.704        5.696        -0.008
``ibc_bank`` total                    17.625       10.267       -7.358
``ibc_top`` registers                 11.801       11.821       +0.020
``ibc_top`` clock network             6.573        6.648        +0.075
``ibc_top`` combinational             12.056       12.310       +0.254
``ibc_top`` hold buffers              0.464        0.561        +0.097
``ibc_top`` total                     30.894       31.340       +0.446
Block, standard cells                 126.256      67.908       -58.348
====================================  ===========  ===========  =========

The write buffer's unit falls from 5.895 to 1.191 mW a copy and the
partition's clock tree from 3.256 to 0.612 mW. The top's own cells are within
1.5% of release 1.1, since the top's logic did not change.

What remains in the entries
---------------------------

The 4,800 entry data registers of one copy (``u_bank0``) still draw 1.43 mW
of internal power, against 5.61 mW in release 1.1. Their clocks now stop
between loads, but their data pins hang straight on the write port register
``wb_data_q``, which loads every cycle and draws 0.63 mW itself. Before the
change each pin sat behind its load mux. A port register that loads only
with ``wb_valid`` would remove most of both, about 1.5 mW a partition. It is
left for a later release, because the goal is met with a wide margin and the
change touches the write port, whose input path is already the partition's
worst setup path (run top-p5).

Hold buffers rose at both levels (0.113 mW a partition, 0.097 mW at the
top), which was not traced further. They stay under 2% of the block's
standard-cell power.
