Tip spacing and V0 width with M1 left to the pins (drc-1)
=========================================================

Before
------

The layout of commit aaa9200 (run clean-8), rebuilt here unchanged, routed
both levels from M1 up. The partition's DRC on another draw of windows failed
on one rule::

  signoff run signoff/ibc_bank.toml --only drc --seed 2
  FAIL  drc          3 of 4 items passed, 231 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (100.52, 16.07) in ibc_bank;
            stock blocks have none
          note: the deck ran on 36 of the die's 162 windows; --seed draws others
          note: 19520 markers lie in 12 rules that stock blocks break too, and are not judged

At that place an input pin of an AO21x1 cell has a leg that runs east and west
on M1 over its V0. The net passed through the pin: it came down from M2 by a
VIA12 at y = 16.047 um, ran north on M1 across the leg at x = 100.521 um, and
went up again by a VIA12 at y = 16.083 um. The merged M1 over the V0 was then
a cross, wider than the V0 both ways, which the rule forbids.

The same habit of the router puts M1 wire ends beside the pins' tips. The
kit's design rule manual sets M1 to M3 spacing by the lengths of the facing
edges (ASAP7 DRM, table 3.12.1): 25 nm from a tip to a side and 31 nm between
two tips under 24 nm. The new check of the project (``make short-edges``)
measures those rules over the whole die, and found on this partition::

  short-edges: ibc_bank FAIL, 837 markers: M1.S.2 682, M1.S.4 149, M1.S.5 6

Of these, 27 (22 M1.S.2 at 18 nm, 5 M1.S.4 at 25 nm) lie in the 10 um window
around (100.52, 16.07), which the DRC run above read and in which it flagged
only the V0 rule. Sign-off's DRC does not judge these spacings where lines
end; this stands in ``signoff/pending`` as a fault of the tool, with the
project's check in its place.

The deck's V0.M1.AUX.3 rule alone, run by hand with KLayout over the whole
partition in tiles, found that one marker and no other.

Diagnosis and fix
-----------------

Both levels' detailed routes started at M1 (``-bottom_routing_layer M1``),
while their global routes and the stock flow start at M2. The technology
LEF gives M1 no tip spacing beyond a keep-out, so the router saw nothing
wrong. Both levels now route from M2: M1 holds the cells' pins and rails
alone, and the router reaches a pin by a VIA12 on it.

After
-----

The partition built again from M2 (commit f412896)::

  detail_route: 0 markers, 0 wiring faults
  short-edges: ibc_bank PASS, no marker in 15 rules over the whole die

The V0.M1.AUX.3 rule alone over the whole partition, by hand as above, found
no marker, and the DRC on the windows of ``--seed 2`` passed::

  PASS  drc          3 of 3 items passed, 545 s
          note: the deck ran on 36 of the die's 162 windows; --seed draws others
          note: 19650 markers lie in 10 rules that stock blocks break too, and are not judged

The top built on it, from M2 as well::

  short-edges: ibc_top PASS, no marker in 15 rules over the whole die

The V0.M1.AUX.3 rule alone over the whole top, by hand as above, found no
marker either.

A stock block of the flow (its ``gcd`` design for the same kit, built here
with the flow's defaults) gives 121 markers in this check (M1.S.2 84, M1.S.4
19, M1.S.5 10, M3.S.2 8), so the check is stricter than a stock block, and
the project holds both levels to none.
