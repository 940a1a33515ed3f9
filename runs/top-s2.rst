Top sign-off, second whole run (top-s2)
=======================================

The second whole sign-off of the top ran on the build of run top-p4 (commit
33bd020, the layout of commit 8138441), with the partition of run bank-s1,
at four jobs. It took 3 hours and 16 minutes, most of it in DRC. Excerpt::

  PASS  lock, size, structure, design, placement
  PASS  crossings    14 of 14 items passed
  PASS  equiv, grid, rtl, lvs, macros
  PASS  bench        17 of 17 items passed
  PASS  coverage, power
  PASS  ir           2 of 2 items passed
  PASS  parasitics, corners, routing
  PASS  electrical   25 of 25 items passed
  PASS  slack        81 of 81 items passed
  PASS  gatesim      24 of 24 items passed
  ERROR sdc, exceptions, clocks, constrained
        error run: openroad had not finished after 60 minutes (patience = 3 ...)
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 11539 s
        note: the deck ran on 332 of the die's 1656 windows; --seed draws others
        note: 316431 markers lie in 16 rules that stock blocks break too, and are not judged
  FAIL  levels       0 of 1 items passed
        fail ibc_bank: build/signoff/ibc_bank/report.json says PASS, but changed since: rtl/ibc_rst_sync.sv
  PASS  goals        3 of 3 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ibc_top: run once with --record, and commit it
  SIGNOFF FAIL ibc_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels, record

Every item that failed in run top-s1 passes, and so does DRC on the merged
GDS, which had not finished then. Three things are left. The timing audit
ran out of time (below). The level check found the partition's sign-off
older than the reset change, because the partition's bench reads every RTL
file, so the partition was signed off again (run bank-s2). The record had no
row for the top yet, so the top's main figures were recorded in run top-s3.

The crossing check finds the reset synchronizer and every other synchronizer
in the listed schemes, and the static drop is 1.437% on VDD (10.1 mV at
``u_bank3``) and 1.447% on VSS (10.1 mV at ``u_bank4``) against the top's
1.8% share, at 178.4 mW for the whole block on the workload run.

Timing
------

Setup and hold pass in every mode at SS and FF on the extracted top, timed
with the partition's views:

========  ==========  ==========  ==========  ==========
Mode      Setup, SS   Hold, SS    Setup, FF   Hold, FF
========  ==========  ==========  ==========  ==========
func      +58.1 ps    +24.4 ps    +233.1 ps   +4.2 ps
mbist     +58.1 ps    +24.4 ps    +233.1 ps   +4.2 ps
shift     +699.5 ps   +24.4 ps    +805.8 ps   +4.2 ps
capture   +571.8 ps   +24.4 ps    +738.9 ps   +4.2 ps
========  ==========  ==========  ==========  ==========

The worst setup path runs from ``wr_valid`` into ``u_wdist.entry[0][30]``
(func at SS), and the worst hold path from ``scan_in[41]`` into a chain of
``u_bank5`` (FF). Setup is 39 ps below run top-s1, which had +97.4 ps on
the same port into ``u_wdist.entry[1][12]``. The flow's final stage read
51.3 ps.

The four checks that share the timing audit (clocks, sdc, constrained and
exceptions) did not finish. The audit runs on one thread for each mode, and
at SS it had covered 770 of the top's 967 ports when the default time-out of
60 minutes ended it, with DRC, mutants and other runs loading the machine.
The configuration now gives the top's tools six times their time-outs
(``patience = 6``). A rerun of the four checks with the record's checks
began the audit of func and mbist at SS 40 minutes in, reached 828 of the 967
ports of its first pass after another 28 minutes, and was stopped, because
the audits of the four modes would have run past the end of the session. The
four checks stand open in signoff/pending. The top's main figures were then
recorded on their own in run top-s3.

Mutants
-------

The run counted with the bench of commit 33bd020: 28 of 30 and 18 of 20
caught. The bench of commit 8ab9601, which plants an SRAM fault for BIST to
report (run bank-m1), was run through design, bench, coverage, gate-level
simulation and mutants on both levels on the same build, and all passed: the
top again catches 28 of 30 and 18 of 20, the partition 30 of 30 and 18 of 20
with its extra bench. The survivors at the top are:

====  =======  ==============================================================
No.   Draw     Mutant
====  =======  ==============================================================
14    all      ``u_rst_sync.rst_n_in`` stuck at 0 at the bypass AND cell
27    all      bit 3 of a group compare of ``u_bank6``'s low macro stuck at 0
95    control  ``state == FINISH`` stuck at 1 for ``u_mbist.fail_map``
102   control  the core reset lost for ``u_ring.cfg_req_en``
====  =======  ==============================================================

Mutant 14 changes only the test-mode reset path, which no bench run drives.
A run with ``test_mode`` high that pulses ``rst_n`` and expects the ready
outputs to fall within two cycles would catch it. It is listed as a known
weakness of the bench.
