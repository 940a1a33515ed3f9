Partition mutants with the top-level bench alone (bank-m1)
==========================================================

At a release the partition bench, an extra bench of the partition's sign-off
configuration, no longer counts, and the design's own bench must catch 26 of
30 mutants and 14 of 20 in control logic. The mutants check of the partition
was run with the extra bench taken out of a copy of its configuration, on
the same draw as run bank-s1::

  before  all      80 % (at least 85), 24 of 30 caught
          control  70 % (at least 70), 14 of 20 caught

Six mutants of the first draw and four of the control draw were caught only
by the partition bench. Three of the first (10, 15 and 28) and one of the
control draw (97) change what BIST reports or leaves behind, which the top's
ports can show:

====  =======  ==============================================  ==================
No.   Draw     Mutant                                          Caught by
====  =======  ==============================================  ==================
10    all      reset value of ``clear_late_q`` inverted        ``test=bist_resets``
15    all      ``clear_late_q`` stuck at 0                     ``test=bist_resets``
28    all      bit 1 of the low macro's group compare stuck    ``test=bist_resets``
97    control  ``bist_busy`` stuck at 0                        ``test=tap``, ``test=bist_resets``
====  =======  ==============================================  ==================

The SRAM model can now hold one bit of one word at 0 on reads
(``+sram_fault=BANK.MACRO.WORD.BIT``, off by default), until
``+sram_fault_ns``. Bench run ``test=bist_resets`` plants bit 49 of word 165
in the low macro of bank 6, expects exactly done, no pass and fail bit 14 of
MBIST_STATUS from every whole BIST run, and after the fault has gone expects
a clean run and zero data. The reference model now also knows that a whole
March C- run leaves every tile at zero, which the runs ``test=tap`` and
``test=bist_resets`` check. The limit of 12 bench runs in a design made the
planted fault part of an existing run rather than a new one::

  after   all      90 % (at least 85), 27 of 30 caught
          control  75 % (at least 70), 15 of 20 caught

The check was seen to fail: with the fault ended at 1 ns the run reports
``MBIST_STATUS 0x00003, expected 0x04001``, and mutants 10, 15, 28 and 97
are caught.

Eight mutants remain out of reach of the top's ports. Five (13, 22, 95, 100,
108) only change how long the partition's clock gate stays open. At the top
``wake`` is registered from ``req_valid | wr_valid | any_busy``, which covers
every access, so the partition's own busy flag changes no port or status.
One (96, the reset value of ``read_q``) loads a stale tile during reset that
no request can reach before the ring configuration arrives. Two (1 and 110)
add SRAM reads in idle cycles that nothing compares or returns. The
partition bench, which drives ``wake`` as sparingly as the partition's port
rules allow, catches all but 100 and 108.

The bench (12 runs in Verilator) took 17.1 to 17.5 s on a loaded machine,
against 11.8 s before. Sign-off design and bench passed on both levels with
the new bench, and ``make bench`` passed all 12 runs.
