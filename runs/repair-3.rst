Recorded sign-off after the TAP reset mend (repair-3)
=====================================================

A TAP reset that fell during a BIST run and was released at done, or up to
about four ``tck`` cycles after it, lost the run's result: MBIST_STATUS read
0x00000 in every poll. The TAP's status copy was left unarmed by the reset
and armed again only on a done seen low, so a done that rose while
``trst_n`` was low, or before the third ``tck`` edge after it, was taken for
an older run's. On the sources of commit 4923e65 the new sweep of ``test=tap``
fails at every release from done to four ``tck`` cycles after it::

  trst_n low from 47 clk cycles before BIST done, released at done:
    MBIST_STATUS 0x00000, done not set 34 tck cycles after the release

Commit 411c512 lets the ``clk`` side clear done when the synchronized TAP
reset starts with no run in progress, and the TAP arm its copy at the third
``tck`` edge after ``trst_n`` whatever done is (design review case F8). The
top gains one ``clk`` flop and one set/reset flop in the TAP, and the
partition is unchanged.

Both levels were built in the working folder from commit 3aa6b18's sources
(the mend and its tests), and signed off with ``--record`` at 14 jobs, the
partition first, because the top counts the partition's power from its run::

  SIGNOFF PASS ibc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ibc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout and its recorded figures equal run repair-2's. The
partition's sign-off took 24 minutes and the top's 64.

================================  ===========  ===========
Figure                            repair-2     repair-3
================================  ===========  ===========
top setup slack (func, SS)        +54.5 ps     +74.1 ps
top hold slack (FF)               +8.2 ps      +7.5 ps
block power                       126.74 mW    127.55 mW
top cell area                     7957.0 um2   8160.8 um2
top synthesized cells             38,303       38,348
top excepted endpoints            1,036        1,042
top IR drop, VDD and VSS          0.955% and   0.954% and
                                  0.959%       0.960%
top mutants, all and control      30/30,       30/30,
                                  19/20        19/20
top line and branch coverage      98.9%,       98.9%,
                                  95.3%        95.3%
================================  ===========  ===========

Repair at global routing added 401.7 um2 to the top's cells in this build
(the flow's log); the cause of the larger area against repair-2 was not
traced. Which endpoints moved
into the crossing bounds (1,036 to 1,042) was not traced. The project's own
checks were not run on this build, only the unit testbenches, which passed.
