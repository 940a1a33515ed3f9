Release 1.1 rebuilt from its commit (release-1.1-build)
=======================================================

Release 1.1 (commit 3dee5a3) was built in its own make through the routed
top with ECO 1 applied, from commit cb7a22d of the sources, which first
exported the release to ``build/release-1.1`` with an empty build folder.
Every step ran one at a time with four threads, beside the run fold-1 on the
current sources (four threads more). The first call was the one named for
the ECO::

  make RELEASE=1.1 eco1-final

It took 699 s. It synthesized release 1.0's top (38,173 cells) and
partition (23,868 cells), built the partition to GDS with its SS view, the
top through its final stage, the ECO stage, the ECO's GDS and chain
description, and the synthesis of the patched RTL (38,227 cells). The
partition came out as in runs clean-2 and clean-3::

  final: slow setup WNS 12.8 TNS 0.0, hold WNS 19.9 TNS 0.0 ps
  final: fast setup WNS 82.3 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
  final: cell area 4250.7 um2, 1577 hold buffers of 130.1 um2 (3.1%)

The top did not. Its stages from the clock tree on printed ``views: no fast
view of the partition, the slow view stands in``, because ``eco1-final``
builds only the partition's SS view and the top's stage rules look for the
FF view when make reads them. The top was then repaired against the slow
view at both corners and ended with 716 more hold buffers than the released
top. The ECO stage made the same edit on it and rerouted 47 nets.

The release's own ``make signoff`` builds the partition's TT and FF views
and its parasitics in a first call and the top in a second, so the build was
finished as it does::

  make RELEASE=1.1 signoff-build

This took 852 s. It added the partition's views, rebuilt the top from the
clock tree on with the FF view, and ran the ECO stage again. The top and the
ECO then matched run clean-3 exactly::

  final: cell area 8018.7 um2, 2442 hold buffers of 200.9 um2 (2.5%)
  eco: eco1_start_idle at (109.350, 117.720) um in place of 3 fillers, 0.27 um from the AOI21
  eco: 0 markers, 0 wiring faults, 49 nets rerouted or moved aside
  eco: cell area 8018.8 um2, +0.087 um2
  eco: slow setup WNS 51.3 TNS 0.0, hold WNS 23.5 TNS 0.0 ps
  eco: fast setup WNS 230.5 TNS 0.0, hold WNS 6.8 TNS 0.0 ps
  top_chains: 9359 scan flops of ibc_top and 44648 of its partitions in 68 chains, written to build/eco1/scan_chains.txt

=============================  ====================  ======================  ==========
Top after the ECO              ``eco1-final`` alone  then ``signoff-build``  clean-3
=============================  ====================  ======================  ==========
Setup WNS at SS                +78.2 ps              +51.3 ps                +51.3 ps
Hold WNS at SS                 +14.0 ps              +23.5 ps                +23.5 ps
Hold WNS at FF                 +5.5 ps               +6.8 ps                 +6.8 ps
Cell area                      8,077.3 um2           8,018.8 um2             8,018.8 um2
Hold buffers                   3,158                 2,442                   2,442
Nets rerouted or moved aside   47                    49                      49
=============================  ====================  ======================  ==========

Neither level's sign-off was run, nor the ECO's own checks (timing before and
after, the equivalence proofs and the bench case on both RTLs), the
project's checks or the hand-off. A sign-off in the export would fail its
lock check, since no locked files stand beside it.
