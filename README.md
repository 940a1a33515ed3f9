# Greybull-IBC

Greybull-IBC is the intra block copy predictor of a VVC decoder, built in
ASAP7 for 1.0 GHz. It holds the IBC virtual buffer (256 x 128 luma samples
with 4:2:0 chroma, 10 bits) in 16 SRAM macros spread over eight identical
bank partitions (`ibc_bank`) under one top level (`ibc_top`). For every
block-vector fetch it returns one unaligned 8 x 4 luma window with its Cb and
Cr samples per cycle, eight cycles after the request, and it takes
reconstructed tiles back on a second channel. It has full scan, March C-
memory BIST and an IEEE 1149.1 TAP.

![Placed top level: eight bank partitions in two rows around the spine](doc/images/top_place.png)

The partition, with its two SRAMs standing at the short ends, is pictured in
`doc/images/bank_place.png`. Both pictures come from `make pictures` on the
placed layouts of runs bank-p2 and top-p4, which the clean runs rebuilt with
the same cell areas.

## Status

Release 1.1 is the design of commit 3dee5a3: release 1.0 (commit 502e7a1)
with ECO 1, which moves the TAP's instruction update and BIST start to the
falling edge of `tck` in Update-IR and Update-DR, as IEEE 1149.1 requires.
In that release the ECO was a patch that make applied to a copy of the frozen
RTL and bench, and a scripted stage on the routed top of release 1.0, which
added one gate and moved six clock pins and one gate input in metal. The
figures below come from one `make signoff` run from a fresh clone of that
commit (run clean-3), which rebuilt release 1.0, applied the ECO and signed
off both levels. `make RELEASE=1.1` still builds release 1.1 in this way
(run release-1.1-build).

The sources now hold ECO 1: the TAP, the testbench and the TAP and BIST unit
benches are those of the patch, and make rebuilds both levels from them with
no ECO stage. The top rebuilt from these sources went through its final
stage in run fold-1, where the shift simulation passed through all 68 chains
and BIST through the TAP passed on its final netlist in 3,060 cycles. Its
extracted hold at FF was -0.5 ps on one scan input of the crossbar's output
queue, and it has not been signed off.

* `ibc_bank` is signed off: SIGNOFF PASS in run clean-3, with all 29 of its
  checks passed. The partition is the same as in release 1.0.
* The ECO top of release 1.1 is signed off: SIGNOFF PASS in run clean-3,
  with all 31 of its checks passed, DRC and the timing audit among them. Its
  `[frozen]` check against release 1.0's routed top passed, with 1 cell
  added, none moved or removed, and 39 nets rerouted, within the goals of the
  design specification, and its record check held every main figure within
  2% of release 1.0's.
* One target stays open: the partition's utilization, 49.4% against the
  required 54%. Upright SRAMs fix the core's height at 84.24 um, the smallest
  2:1 outline then holds more area than the function fills, and reaching 54%
  would take about 16% more cell area than the logic has. The design
  specification derives this, and it stands in `signoff/pending` for the
  customer to settle. It is the only failure of the project's checks.

Release 1.0 is built from its own commit by `make RELEASE=1.0`. Run clean-3
rebuilt its databases with the figures of run clean-2, where its sign-off is
recorded, and its whole sign-off was not run again. The release bars
(`signoff run --release`) passed on release 1.0 and were not run on release
1.1.

Figures that rest on the SRAM's typical-only timing and power views are
estimates.

| Target | Required | Measured in run clean-3 |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, every mode | partition: setup +13.8 ps, hold +5.4 ps over four modes and three corners (estimate, SRAM typical view); top: setup +58.1 ps, hold +4.2 ps over four modes at SS and FF (estimate, partition views) |
| Flat timing across the hierarchy | every mode at SS and FF | setup +75.2 ps, hold +1.9 ps (a scan input against the flat mean clock arrival); inside the partitions hold +10.0 ps at FF |
| Latency, request to samples | 8 cycles at most | 8 cycles (bench `test=workload`) |
| 16 x 16 FETCH and CLAIM stream | 8 cycles a block | 8.0 cycles (bench `test=workload`) |
| BIST over all 16 macros | under 10,000 cycles | 3,060 cycles from Update-DR to the first status poll that shows done, in RTL and on the ECO's netlist (2,580 from the synchronized start, BIST unit bench) |
| Core skew across the hierarchy | 100 ps at most | 50.5 ps flat at SS (29.0 ps at FF) |
| Hold buffers | under 8% of cell area | partition 3.1%, top 2.5% of final cell area |
| Idle standard-cell power | 15% of full load at most | 3.58% (4.52 mW idle against 126.26 mW on the workload, TT, estimate) |
| SLVT instances | 32% at most | partition 2.5%, top 9.2% of final logic cells |
| Partition utilization | 54% | 49.4% of the core in the final layout, **not met** |
| Top channels | 12 um at most | 4.32 um |
| Scan chains | 900 flops at most, within 5% | partition 7 x 797 to 798, top 12 x 779 to 780; all 68 chains shift on the final netlists |
| Static IR drop at 1.25 x workload power | 3% per rail (0.6% partition, 1.8% top) | partition 0.294% on VDD and 0.32% on VSS at the workload's power (estimate); top 1.437% on VDD and 1.447% on VSS |
| Cells per partition | 25,000 estimate | 23,866 synthesized |
| Cells in the top-level logic | 15,000 estimate, about 38,200 planned from trial synthesis | 38,165 synthesized in release 1.0, with one gate added by ECO 1; 38,206 counted by sign-off in the resynthesized patched RTL against its bound of 45,000 |
| DRC | no class beyond a stock block's | partition: none on 36 of 162 windows; ECO top: none on 332 of 1,656 windows |
| Mutants caught (bench) | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20; partition 30 of 30 and 18 of 20 with the partition bench, and 27 of 30 and 15 of 20 with the top-level bench alone, as a release counts them (release 1.0, run clean-2) |

Run clean-3 is recorded in `runs/clean-3.rst` with the wall time of each
build and sign-off (130 minutes in all), the ECO's frozen figures and its
timing before and after. The trial runs of the ECO stage are in
`runs/eco1-t1.rst`, and release 1.0's clean run in `runs/clean-2.rst`.
Besides sign-off, `make signoff` runs the project's own checks (`make
checks`): the four-state simulation after reset, the scan shift through all
68 chains, flat timing, BIST and idle power on the final netlists, the unit
benches and the target report. In run clean-3 they ran on the ECO top,
together with the ECO's own checks (its timing before and after, its
equivalence proofs and the new bench case on the patched and frozen RTL).
All passed except the target report, which fails on the partition's
utilization alone, so `make signoff` ends with a failing status until that
target is settled. `make handoff` gathers the views that chip integration
needs, as the integration notes describe; in run clean-3 it built 26 views of 679.0 MB, the top's from the
ECO, none missing or empty, and listed each with its size and checksum.

Some faults stay out of the bench's reach, and are listed here. At the top,
control mutants 95 and 102 survive, in release 1.0 and in release 1.1. They change the BIST fail map while a run
is still draining and the ring's request enable after reset, and neither
reaches a port, since the status is copied only once done rises and every
use of the enable is qualified by a reset flag. With the top-level bench
alone, partition mutants 1, 13, 22, 95, 96, 100, 108 and 110 survive. They
add idle SRAM reads, keep a partition's clock gate open longer, or change a
reset value that the configuration handshake masks, which costs power but is
not seen at the ports. In release 1.1 the top bench's line coverage is 98.9%
and its branch coverage 95.0% (99.3% and 95.5% in release 1.0): no run loads a
second BIST start while the handshake of the first is still in progress, so
the branch of the TAP that holds such a start in `start_pending` is not
reached.

## RTL freeze

The RTL was frozen at commit 0359c65, with `WB_DEPTH` 20, seven scan chains a
partition and twelve in the top. A partition synthesizes to 23,866 cells
against the 25,000 estimate, and the top's own logic to 38,173 against
15,000. The partition outline is 172.8 x 86.4 um (core 84.24 um tall) at
49.4% utilization, and the top die is 712.8 x 228.96 um. From there an RTL
change needs a reason from a report, a review or a failing test.

| Commit | Change | Reason |
|---|---|---|
| ef8cd88 | the reset synchronizer gates its test bypass through an AND cell of its own | the crossing check of run top-s1 found the raw `rst_n` in the reset register's cone with `test_mode` low |
| 3dee5a3 | ECO 1, as a patch that make applied to a copy of the frozen RTL: the TAP's instruction register and start request change on the falling edge of `tck` | IEEE 1149.1 update timing, design review case E1 (release 1.1) |
| 9d5cd08 | ECO 1's patch applied to `rtl/ibc_tap.sv`, the testbench and the unit benches | both levels are rebuilt from RTL after release 1.1, so the ECO becomes the sources |
| b85de1f | each write-buffer entry of the partition clocks on a gate of its own behind the root gate, in place of a load enable | run power-a1: the entries' registers drew 5.9 mW of each partition's 18.94 mW on the workload, clocked in every active cycle though an entry loads only on a write to its slot (release 2.0) |

## Documents

| Document | Contents |
|---|---|
| [Greybull-IBC interface](doc/interface.rst) | ports, request and write formats, ordering, register ring, TAP, resets |
| [Greybull-IBC design specification](doc/plan.rst) | units, pipelines, clocking, floorplan, power, test, sizes and margins |
| [Greybull-IBC integration notes](doc/integration.rst) | what the block needs around it, pins, bumps and hand-off views |
| [Design review](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [Tools](tools/README.rst) | tool versions and which tool runs each step |

## Required tools

The project's sign-off is the installed `signoff` command, and every build
and check needs it. Synthesis, the router, the simulator and the equivalence
check are named, with their versions, in [tools/README.rst](tools/README.rst),
which is also where you change them. Besides these you need the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, OpenROAD for the layout pictures, KLayout
for the GDS merge, Verilator for the testbench, Rumur for the protocol models
(`make model`), GNU make and Python 3.

## Building

Every target writes under `build/`, which is not kept in the repository.
Stages rebuild when the content of their inputs changes.

| Target | What it builds |
|---|---|
| `make ci` | the checks that run on every landing |
| `make signoff` | every level from a clean checkout to GDS, the partition's sign-off beside the top's build, the project's checks and the hand-off views, then the top's sign-off, which counts each partition with the power of the partition's finished run (`SIGNOFF_JOBS`, 12 by default, sets the top's jobs) |
| `make handoff` | the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, per-mode SDC and chain description of both levels, with a checked manifest |
| `make RELEASE=1.0 TARGET...`, `make RELEASE=1.1 TARGET...` | the targets of an earlier release, in that release's own make (see below) |
| `make bank-synth` | synthesis of the partition |
| `make bank-place` | the partition through global placement, with its timing reports in every mode and its placement checks |
| `make bank-route` | the partition through clock tree, global and detailed routing |
| `make bank-final` | the partition's fill, final netlist and GDS, and its chain description |
| `make bank-abstract` | the partition's LEF and Liberty views for the top |
| `make bank-equiv` | equivalence of the placed partition netlist with its RTL |
| `make bank-equiv-release` | equivalence of the synthesized partition netlist with release 1.1's partition RTL, which has a load enable where the partition now has a clock gate for each write-buffer entry |
| `make bank-equiv-release-bad` | the same proof for a copy of the RTL with `tests/cases/entry_gate_wrong_slot.patch`, which must find a difference |
| `make bank-early`, `make top-early` | the early sign-off of each level |
| `make top-synth` | synthesis of the top with the partitions as black boxes |
| `make top-floorplan`, `make top-place` | the top's floorplan, pins, grid and placement, with pictures and timing reports |
| `make top-check` | the floorplan and scan check of the placed top |
| `make bench` | the testbench runs listed below |
| `make checks` | the project's own checks beside sign-off: four-state simulation after reset, scan shift through every chain, the targets that sign-off does not measure, and the unit testbenches |
| `make idle-power` | standard-cell power of the idle and workload runs on the final netlists, held to 15% of full load and to 4.52 mW idle |
| `make power-breakdown` | the workload's power on the final netlists by group (clock network, registers, combinational, hold buffers, SRAMs) and by unit, at TT |
| `make model` | the protocol models, outside CI |

The hand-off views and the targets that build them are listed in the
integration notes.

### Earlier releases

Release 1.0 is commit 502e7a1 and release 1.1 is commit 3dee5a3. With
`RELEASE=1.0` or `RELEASE=1.1`, make exports that commit with `git archive`
to `build/release-1.0/` or `build/release-1.1/`, unless the folder already
holds it, and runs the release's own make there on the targets you give. That
make builds in its own `build/` folder inside the export, so the current
sources and their builds are not touched. The commit must be in your clone,
which a shallow clone may not be, or make stops and names the missing commit.
Without `RELEASE`, make works on the current sources.

For example, `make RELEASE=1.1 signoff-build` builds release 1.0's partition
with its views, then its top, and applies ECO 1 to the routed top. Note that
`make RELEASE=1.1 eco1-final` in an empty folder builds the top before the
partition's fast view exists, so its top is not the released one (run
release-1.1-build). A sign-off run in an export fails its lock check, because
the locked files do not stand beside the export.

## Testing

Run the landing checks with

```
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the partition flow through global placement with its
equivalence check and early sign-off, the proof of the synthesized partition
against release 1.1's partition and its failing case, the top's synthesis and early sign-off, and the floorplan
and scan check on the placed partition and on a layout broken on purpose,
which must fail, and the hand-off and sign-off summaries on bad inputs, which
must fail too. It prints each check as it starts and ends, and a count of
passes and failures.

### Testbench

The self-checking testbench (`tb/ibc_tb.sv`) drives the top level against a
reference model (`tb/ibc_ref.sv`). Each run is named by its plusargs.

| Plusargs | What it checks |
|---|---|
| `+test=workload` | sustained decoder traffic, latency, the 16 x 16 block rate and the activity for power |
| `+test=sizes` | every block size and alignment, wrap-around at 256 and 128 |
| `+test=hazards` | CLAIMs queued behind long or held fetches, 4-wide blocks, riding CLAIMs, invalid regions, repeated writes and CLAIMs |
| `+test=stress +seed=N` | random decoder traffic with random back-pressure |
| `+test=errors` | invalid regions, malformed requests and the hold timeout |
| `+test=resets` | each reset alone in mid-traffic, an access in the first cycle after it, and the core reset with `test_mode` high |
| `+test=ring` | register ring reads, writes, enables, counters and frames of other nodes |
| `+test=tap` | TAP instructions, BIST through the TAP under traffic, and the status after BIST |
| `+test=bist_resets +sram_fault=LIST +sram_fault_ns=32000` | TAP and core resets before and during a BIST run, with one SRAM bit held at 0 in one macro of every partition (the list is in `design.json`), which every BIST run must report exactly, and a clean run once the faults are gone |
| `+test=idle` | no traffic, for idle power |
| `+test=cases` | the protocol models' twelve counterexamples as directed cases, with exact cycles and the write each tile must hold |
| `+test=tap_update` | a BIST start with `tck` held low after its falling edge in Update-DR, read back at the first MBIST_STATUS poll, a second start, and the shortest `trst_n` and `ring_rst_n` pulses; it also runs at the end of `+test=tap`, which is how the bench runs it |

Unit testbenches of the bank, the front end and tracker, the crossbar and
the ring, TAP and BIST controller are in `tests/unit/`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the shared constants in `ibc_pkg.sv`, as in release 1.1 |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the top-level testbench, its reference model and its make include |
| `tests/` | unit testbenches, and test inputs in `tests/cases/` |
| `model/` | Murphi models of the hazard protocol and the pipeline |
| `constraints/` | one SDC file for each level, covering the four modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts for each level |
| `scripts/` | the CI driver, the floorplan and scan check, the chain description writer |
| `signoff/` | sign-off configuration and locked limits of each level |
| `design.json`, `designs/` | the design descriptions that sign-off reads for the top and the partition |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
| `doc/` | the documents above |
