Top sign-off, first whole run (top-s1)
======================================

The first whole sign-off of the top ran on the build of commit 15af34f (the
routed and merged top of run top-p3, with the partition of run bank-s1). It
was still running when these lines were written, and the checks below are
the ones it had finished. Excerpt::

  PASS  lock, size, design, structure, bench (17 of 17), rtl, equiv
  FAIL  crossings    6 of 10 items passed
  PASS  placement, coverage, lvs, power, grid
  FAIL  ir           0 of 2 items passed
          error drop/VDD: power.sources: ['M9', 43.9, 220.48] lies on no wire of VDD
          fail drop/VSS: 1.8951 % (at most 1.8), 13.3 mV at u_bank4 (90.72, 48.357)
  PASS  parasitics, electrical (25 of 25), slack (81 of 81), corners, macros
  PASS  gatesim (24 of 24)

Timing, parasitics and electrical rules pass in every mode at every corner on
the extracted top. Four items fail.

The crossing check first listed 97 crossings without an entry. The
configuration now lists them by scheme (seven synchronized levels and three
kinds of qualified data), and a rerun of the crossing check alone then passed
12 of 14 items. Two faults are left. The raw ``rst_n`` reaches the registered
output of the reset synchronizer through its test-mode bypass, so the check
sees a chain of one stage that feeds 2,351 flops. The top's scan stitching
put lockup latches behind the first stages of two synchronizers, which then
feed a second load. Both need a change and a rebuild of the top.

The static drop on VSS is 1.895% against the top's share of 1.8%, at the
south-west partition. VSS has 52 bumps against the 65 of VDD. The VDD drop
was not computed, because one source point of the bump list lies beyond the
end of its M9 strap.

Not finished when this was written: drc, mutants, clocks, sdc,
constrained, exceptions, levels and record. Each failing item stands in
signoff/pending.
