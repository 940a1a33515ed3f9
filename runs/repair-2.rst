Recorded sign-off of the repaired design (repair-2)
===================================================

Both levels were built from a fresh clone of commit 7f59af2, which adds to
run repair-1's sources the CLAIM that waits only for older writes of its own
tiles, and signed off with ``--record``, so that the record check compares
the figures of the repaired design. The bench was still release 2.0's. The
partition's sign-off ran at six jobs beside the top's build and the
project's checks, the top's at twelve afterwards::

  SIGNOFF PASS ibc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ibc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had no locked files beside this clone, and the record was
written, not compared. The top's sign-off took 60 minutes, 26 of them in the
timing audit of func, mbist and capture.

================================  ===========  ===========
Figure                            release 2.0  repair-2
================================  ===========  ===========
partition setup slack             +4.9 ps      +11.9 ps
partition hold slack              +6.1 ps      +8.5 ps
partition power                   12.506 mW    12.492 mW
partition exceptions              12           8
top setup slack                   +53.5 ps     +54.5 ps
top hold slack                    +3.7 ps      +8.2 ps
block power                       127.41 mW    126.74 mW
top cell area                     8176.2 um2   7957.0 um2
top synthesized cells             38,219       38,303
top exceptions                    15           14
top excepted endpoints            1,016        1,036
================================  ===========  ===========

The project's checks failed on the unit benches, which did not yet connect
the tracker's new ports, and on the partition's utilization (44.4%). Flat
timing passed in every mode, func at SS with +75.6 ps of setup and +17.9 ps
of hold, and the BIST enable with +241.5 ps to the partitions and +275.1 ps
from their registers. Idle power was 6.48% of full load. Which endpoints
moved into the crossing bounds (1,016 to 1,036) was not traced.
