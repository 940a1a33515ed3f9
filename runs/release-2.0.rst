Release bars of release 2.0 (release-2.0)
=========================================

``signoff run --release`` ran on both levels of the build of run top-p5
(RTL, constraints and layout scripts of commit 195f31b, the same as those of
the release commit 053eb7b), whose final layouts equal those of run clean-4
byte for byte. The partition's
ran at three jobs into its own folder, so that the top's level check kept the
partition's passed run of bank-s3. The top's ran at six jobs, for most of its
time at a lower priority than run clean-4 beside it.

A first start of the top's release was stopped after ten minutes, because it
had started while the partition's sign-off of run bank-s3 was still running,
and its power check would have counted each partition at 0 mW. It was started
again once bank-s3 had passed.

Partition
---------

SIGNOFF PASS in 73 minutes, with all 29 checks passed::

  PASS  mutants      2 of 2 items passed, 4386 s
          note: survivor 1 (all): rtl/ibc_sram.sv:11: u_sram_high.ce stuck at 1 at pin ce_in of u_sram_low.u_macro
          note: survivor 13 (all): rtl/ibc_bank.sv:212: wb_valid_q stuck at 1 in 'wb_valid_q & (tail == SLOT_BITS'(slot))', in the logic of entry_load
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ibc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts, here the top-level bench.
It catches 26 of 30 mutants and 16 of 20 in control logic, against bars of 85%
and 70%, and covers all lines and branches. Its survivors are 1, 13, 14, 21,
94, 96, 98 and 110: an SRAM select held high, an entry gate opened without a
write, the root gate's busy flag held or inverted, reset values of
``busy_q``, ``read_q`` and ``bist_en_q``. They cost power or act only during
reset, and no port shows them. The partition's unit testbench catches 13,
98 and 110 from inside (``make unit-benches-bad``).

Top
---

SIGNOFF FAIL in 163 minutes, on the record check alone, as in run clean-4::

  PASS  mutants      2 of 2 items passed, 6518 s
  PASS  drc          3 of 3 items passed, 9732 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       21 of 22 items passed, 0 s
          fail excepted_endpoints: 1016, recorded as 1034 (within 0.02)
  SIGNOFF FAIL ibc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every release bar that the top has passed: mutants 30 of 30 and 18 of 20,
coverage 98.9% of lines and 95.0% of branches, DRC on 332 windows, the timing
audit, the power goal at 127.41 mW and the level check on bank-s3's run. The
record still held release 1.0's count of excepted endpoints, which run top-s5
then renewed. The top's release bars must run again on the recorded figures.
