Layout of the release 2.0 repairs (repair-1)
=============================================

``make signoff`` ran from a fresh clone of commit fc5bbfa, which holds the
first form of every RTL and constraint repair: the write channel open under
the BIST hold while a window waits, the BIST result kept across a core reset,
starts acknowledged in reset, the TAP's copy armed from the third ``tck``
edge, the riding CLAIM that no longer holds its window, the hold timeout
compared as at least, and ``bist_en`` free of case analysis in func and
mbist. The bench was still release 2.0's. The run took 62 minutes::

  signoff: ibc_bank build took 1 minutes
  signoff: ibc_top build took 4 minutes
  signoff: ibc_bank sign-off took 16 minutes at 6 jobs
  signoff: ibc_bank SIGNOFF FAIL ibc_bank (not signed off): 27 passed; failed: record
  signoff: ibc_top SIGNOFF FAIL ibc_top (not signed off): 27 passed; failed: levels, record

Both levels passed every check but the record, and the top's level check
failed only because the partition's had failed. The record failed on figures
that the change was expected to move::

  fail exceptions: 8, recorded as 12 (within 0.02)              (partition)
  fail cell_area_um2: 7898.4, recorded as 8176.2 (within 164)   (top)
  fail excepted_endpoints: 1036, recorded as 1016 (within 0.02)
  fail exceptions: 14, recorded as 15 (within 0.02)

The four case-analysis commands removed from the partition and the one from
the top account for the exception counts. Timing with ``bist_en`` free was
met at both levels: partition setup +11.9 ps and hold +8.5 ps (+4.9 and +6.1
ps in release 2.0), top setup +62.0 ps and hold +2.1 ps. Flat timing passed
in every mode at SS and FF, func at SS with +72.3 ps of setup and +27.4 ps of
hold.

The project's checks failed on the unit benches, which still expected a
start to wait in a core reset and lacked the tracker's new ports, and on the
partition's utilization (44.4%). The xprop, scan, flat timing, BIST on the
netlists (3,060 cycles) and idle power (6.47%) checks passed.

BIST enable in flat timing
--------------------------

Flat timing was then given a report of the BIST enable's worst paths and run
on this layout. In func at SS the enable had 349.3 ps of setup slack to the
partitions and 275.1 ps from their ``bist_en_q`` registers. With release
2.0's constraints on the same layout the session fails as it must::

  flat_timing: mbist SS fails on no timed path from u_mbist.bist_en*
  flat_timing: mbist SS fails on no timed path from u_bank*/bist_en_q*

Stream of FETCH and CLAIM pairs
-------------------------------

The bench's forty 8 x 32 FETCHes, each with a CLAIM of 4 x 4 tiles, behind a
bank kept full by writes took 446 cycles on this RTL, against 428 in release
2.0 and 320 required. The CLAIM still waited for every older write in the
distributor, now without its window but with the next FETCH behind it.
Commit 7f59af2 lets it wait only for older writes of its own tiles, after
which the stream takes 320 cycles.
