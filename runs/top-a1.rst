Top timing audit cost (top-a1)
==============================

The four checks that share the timing audit (clocks, sdc, constrained and
exceptions) never finished at the top. The audit runs one timer session a
mode on one thread. It searches from each of the top's 967 ports once with
the path exceptions held back and once with them applied, and once for each
exception. In run top-s2 the functional audit at SS had written both
searches of every port before the first time-out, 967 and 770 ports, so each
search took about 1.9 s on a loaded machine.

Each search was timed alone, in a timer session that loads the top as
sign-off does (partition views, the SS parasitics of run top-s2) and reads
the constraints in the functional mode. Eight ports were searched in each
session, with the machine loaded by other runs, so the figures are relative.

=======================================  ===============  ====================
Crossing bounds in the constraints       Constraints      Search from a port
=======================================  ===============  ====================
every data pin of the capture clock      111 to 143 s     5.6 to 7.1 s
(commit f09522c and earlier)
none                                     147 s            3.8 to 6.0 s
whole clocks (-from and -to clocks)      150 s            4.8 to 6.8 s
capture pins that the launch reaches     98 to 116 s      4.5 to 6.8 s
(commit 715d999)
=======================================  ===============  ====================

The crossing bounds named each data pin of the capturing clock, about 18,800
pins for ``clk``, in six bounds a mode. Leaving them out altogether saved
about a third of a search, and no form of them made the search as cheap as
that. The cost of the audit therefore lies in the number of searches and in
the size of the top that each one walks, not in the bounds. A search from a
port that names no clock's reference pin (``at_mean_arrival`` replaced by a
plain clock) took 6.2 to 7.0 s, so the port budgets' reference pins are not
the cause either.

The bounds were still narrowed. Where the launching clock has fewer
registers than the capturing one, the capture list keeps only the data pins
that those registers reach, so the bounds into ``clk`` name a few dozen pins
instead of 18,800. The paths bounded are the same: the endpoint report of
every register and port, with its slack, and the report of every crossing
were compared in all four modes at SS, 43,356 to 43,383 endpoints a mode,
and were identical before and after. Loading the constraints took 98 to 143
s in every form, and 30 s when the port budgets' clock arrival was left out,
so their load time is that of the arrival lookup, not of the bounds.

The time-outs of the top's sign-off were raised from six to ten times the
tool's own (200 minutes), because a mode's audit takes about 70 minutes on a
loaded machine and four of them run side by side with DRC.
