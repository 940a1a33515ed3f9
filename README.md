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
placed layouts of run drc-2.

## Status

The current sources are release 2.0 (commit 8926942) with the repairs that
the design review lists as F1 to F8, and the RTL freeze table below gives
each change. Function, ports, register map, outlines and targets are
otherwise those of release 2.0. Both levels were laid out again from the
current sources, routed from M2 up, with the top's leaf clock trees built
from buffers up to BUFx16f.

The figures below come from one `make signoff` run from a fresh clone of
commit 4a88a19 (run clean-9). Every figure of both sign-off reports equals
that of run drc-2, the sign-off of the same layout that wrote the record, but
the RTL simulation's wall time. Later commits change only documents and run
records.

* `ibc_bank` is signed off: SIGNOFF PASS in run clean-9, with all 29 of its
  checks passed, the lock, the power goal and the record among them.
* `ibc_top` is signed off: SIGNOFF PASS in run clean-9, with all 30 of its
  checks passed, DRC, the timing audit, the level check, the record and the
  power goal among them.
* One target stays open: the partition's utilization, 44.4% against the
  required 54% (49.4% in release 1.1), since the entry gates of release 2.0
  removed each write-buffer register's load mux. Upright SRAMs fix the core's
  height at 84.24 um, and the smallest 2:1 outline then holds more area than
  the function fills. The design specification derives this, and it stands
  in `signoff/pending` for the customer to settle. It is the only failure of
  the project's checks.
* The release bars (`signoff run --release`) were not run on this design.
  Release 2.0 passed them (runs release-2.0 and clean-5).

Releases 1.0 and 1.1 still build from their own commits with `make
RELEASE=1.0` or `make RELEASE=1.1` (see Building).

The breakdown of release 1.1's power by group and unit that led to release
2.0's entry gates is run power-a1, and release 2.0's against it is run
power-a2. Figures that rest on the SRAM's typical-only timing and power views
are estimates.

| Target | Required | Measured in run clean-9 |
|---|---|---|
| Workload power of the block (sign-off) | 160.6 mW at most (release 2.0 goal) | 126.59 mW (127.41 mW in release 2.0, 178.5 mW in release 1.1) |
| Workload power of a partition (sign-off) | 16.7 mW at most (release 2.0 goal) | 12.51 mW (18.94 mW in release 1.1) |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, every mode | partition: setup +12.9 ps, hold +8.0 ps over four modes and three corners (estimate, SRAM typical view); top: setup +75.1 ps, hold +6.3 ps over four modes at SS and FF (estimate, partition views) |
| Flat timing across the hierarchy | every mode at SS and FF | setup +82.3 ps, hold +6.4 ps; inside the partitions hold +9.2 ps at FF; the BIST enable has +314.9 ps of setup slack to the partitions and +274.5 ps from their registers in func and mbist at SS |
| Latency, request to samples | 8 cycles at most | 8 cycles (bench `test=workload`) |
| 16 x 16 FETCH and CLAIM stream | 8 cycles a block | 8.0 cycles (bench `test=workload`); FETCHes with riding CLAIMs keep one window a cycle while a full bank holds older writes (bench `test=hazards`) |
| BIST over all 16 macros | under 10,000 cycles | 3,060 cycles from Update-DR to the first status poll that shows done, in RTL and on the final netlists |
| Core skew across the hierarchy | 100 ps at most | 59.6 ps flat at SS (43.8 ps at FF) |
| Hold buffers | under 8% of cell area | partition 4.6%, top 2.8% of final cell area |
| Idle standard-cell power | 15% of full load at most, and 4.52 mW at most (release 2.0 goal) | 6.25% (4.18 mW idle against 66.91 mW on the workload, TT, estimate) |
| SLVT instances | 32% at most | partition 4.8%, top 2.9% of final logic cells |
| Partition utilization | 54% | 44.4% of the core in the final layout, **not met** |
| Top channels | 12 um at most | 4.32 um |
| Scan chains | 900 flops at most, within 5% | partition 7 x 797 to 798 with 142 lockup latches, top 12 x 780 to 781; all 68 chains shift on the final netlists |
| Static IR drop at 1.25 x workload power | 3% per rail (0.6% partition, 1.8% top) | partition 0.358% on VDD and 0.370% on VSS at the workload's power (estimate); top 0.955% on VDD and 0.960% on VSS |
| Cells per partition | 25,000 estimate | 14,097 synthesized (23,866 in release 1.1) |
| Cells in the top-level logic | 15,000 estimate, about 38,200 planned from trial synthesis | 38,348 synthesized, against the size check's bound of 45,000 |
| DRC | no class beyond a stock block's | partition: none on 36 of 162 windows; top: none on 332 of 1,656 windows; M1 to M3 tip spacing over each whole die (project's check, standing in for sign-off): no marker on either level |
| Mutants caught (bench) | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; partition 29 of 30 and 18 of 20 with the partition bench, and 26 of 30 and 16 of 20 with the top-level bench alone, as a release counts them |

Run clean-9 is recorded in `runs/clean-9.rst` with the wall time of each
build and sign-off. Besides sign-off, `make signoff`
runs the project's own checks (`make checks`): the four-state simulation
after reset, the scan shift through all 68 chains, flat timing, BIST and idle
power on the final netlists, the unit benches, the tip spacing check and the
target report. In run clean-9, all passed except the
target report, which fails on the partition's utilization alone, so `make
signoff` ends with a failing status until that target is settled. `make
handoff` gathers the views that chip integration needs, as the integration
notes describe. In run clean-9 it built 26 views of 648.2 MB, none missing or
empty, and listed each with its size and checksum.

After the top's sign-off, `make signoff` also compares the tables that the
integration notes take from the layout as built (the pins, the core clock's
insertion delay, skew, mean arrival and Liberty arcs, and the scan chains)
with the final layout, flat timing, views and sign-off report of the same
run (`make doc-figures`), and fails when one is stale. In run clean-9 all
three generated blocks matched. The check covers only those blocks: other
figures of the documents, such as the README's table of targets and the
design specification's results, are still copied by hand from the run that
names them, and the check reads the functional mode alone.

Sign-off's DRC runs the kit's deck on 36 of the partition's 162 windows of
10 um and on 332 of the top's 1,656, and judges none of the M1 to M3
spacings that the kit's design rule manual sets by edge length (ASAP7 DRM,
table 3.12.1) where lines end. That stands open in `signoff/pending` as a
fault of the tool (`drc_tip_spacing`), and the project's own check stands in:
`make short-edges` (run by `make checks`) measures those five rules over the
whole die of each level's GDS, cells and wires merged, and fails on any
marker. It does not measure corner-to-corner spacing (S.6), nor any other rule
of the deck in the windows that sign-off leaves out. Both levels route from
M2, so that no router wire on M1 meets a pin's tip or crosses a pin's leg over
its V0 (rule V0.M1.AUX.3), and the check finds no marker on either level (run
clean-9). The deck's V0.M1.AUX.3 rule alone ran once over the whole die of each
level, by hand, and found no marker (run drc-1); no project check repeats it.

The synthesized partition is proved equal to release 1.1's partition RTL by
the equivalence check (`make bank-equiv-release`, on every landing), so the
entry gates keep the partition's cycle-by-cycle behaviour at its ports.

Some faults stay out of the bench's reach, and are listed here. At the top, control mutant 101
survives, as the same fault did in releases 1.0 to 2.0. It keeps the ring's
request enable from being reset with the core, and it never reaches a port,
because every use of the enable is qualified by a reset flag.
In the partition, mutants 13, 98 and 110 survive the sign-off benches. They
open an entry's clock gate while no write lands in its slot, hold the root
gate open, and set `bist_en_q` during reset, which costs power but is not
seen at the ports. The partition's unit testbench checks each of them from
inside, and `make unit-benches-bad` sees all three caught. The top bench's line coverage
is 98.9% and its branch coverage 95.3%: no run loads a second BIST start
while the handshake of the first is still in progress, so the branch of the
TAP that holds such a start in `start_pending` is not reached.

Other known weaknesses of the tests: the core resets after a BIST run are
timed from the latest cycle at which done can be set, because done is not
seen at the ports, so a reset meant 2 cycles after done may fall 3 after it;
the top-level bench imitates a power-up state of the TAP's synchronizer
through legal inputs only, and the real random start is covered by the TAP
unit testbench and the gate-level runs from random starts; the bench checks
that `req_ready` stays low while BIST waits behind a window, not the cycle at
which `wr_ready` opens; the test of the shortest `ring_rst_n` pulse still
uses 2 `ring_clk` cycles, below the 4 that the interface now requires; and
the TAP resets around the end of a BIST run are timed from the BIST length
with this bench's clock phases, so on other phases a release can fall one
`clk` cycle early, and each is read back once.

Two limits of the BIST result across a TAP reset follow from the design and
are stated in the interface, section Resets. A run whose done rises within
about 3 `clk` cycles after `trst_n` falls is taken as ended before the reset,
so its result is cleared, because the `clk` side sees the TAP reset only
through its synchronizer. With `clk` stopped while `trst_n` is low, the
`clk` side does not see the reset, and MBIST_STATUS shows the result of a run
that had already ended again after the reset. Neither case is in the bench.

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
| 195f31b | the write-buffer entries are held in packed arrays | with one gated clock an entry, the mutant prover read the unpacked arrays as a memory of 20 write clocks that it could not model, so a harmless top-level mutant stayed a survivor (run top-p5) |
| d48fef9 | `wr_ready` stays open under the BIST hold while a window waits on a pending tile | a BIST start behind such a window never ran, because the hold kept out the write that the window waited for (design review F1) |
| e21b0c2, 7f59af2 | a riding CLAIM that waits for older writes lets its window issue, and waits only for older writes of its own tiles | a full bank buffer held the FETCH's last window and every FETCH after a CLAIM, below the peak rate (F5) |
| 90a9832 | the hold timeout compares the wait with `TIMEOUT` as at least | a `TIMEOUT` lowered below a wait under way never counted it (F6) |
| d76c022 | the BIST result survives a core reset alone, starts are acknowledged in reset and never run, and every new request clears done | a reset after a run lost or falsified its result, and a second start loaded in reset ran after it (F2, F3) |
| dbfa539 | the TAP arms its status copy only from the third `tck` edge after `trst_n` | a stale done in the synchronizer read as a failed run after power-up (F4) |
| fc5bbfa | `bist_en` is free of case analysis in func and mbist | the controller switches it at speed, so its paths must be timed at 1.0 GHz (F7) |
| 411c512 | a TAP reset that starts with no run in progress clears done on the `clk` side, and the TAP arms its status copy at the third `tck` edge after `trst_n` whatever done is | a TAP reset during a run, released at done or up to about four `tck` cycles after it, lost the run's result (F8) |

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
| `make signoff` | every level from a clean checkout to GDS, the partition's sign-off beside the top's build, the project's checks and the hand-off views, then the top's sign-off, which counts each partition with the power of the partition's finished run (`SIGNOFF_JOBS`, 12 by default, sets the top's jobs), and last the check of the integration notes' tables (`make doc-figures`) |
| `make handoff` | the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, per-mode SDC and chain description of both levels, with a checked manifest |
| `make doc-figures` | the integration notes' pin, core clock and scan chain tables written again from the final layout, flat timing, the top's views and its sign-off report, and compared with the notes; it reads the report of a finished sign-off of the top |
| `make doc-figures-update` | the same tables written into the integration notes |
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
| `make checks` | the project's own checks beside sign-off: four-state simulation after reset, scan shift through every chain, the targets that sign-off does not measure, the unit testbenches, the tip spacing check, flat timing, BIST and idle power on the final netlists |
| `make short-edges` | the M1 to M3 spacing rules that depend on edge length, measured over the whole die of both levels' GDS; it fails on any marker |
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
against release 1.1's partition and its failing case, the unit testbenches on
their planted faults (the partition's surviving mutants among them), the
top's synthesis and early sign-off, and the floorplan and scan check on the
placed partition and on a layout broken on purpose, which must fail, and the
hand-off and sign-off summaries on bad inputs, which must fail too, the
check of the integration notes' tables on made-up inputs, which must pass on
notes written from them and fail on a changed figure, a missing table, a
stray pin and a sign-off report without a figure, and the tip spacing check
on small layouts written at run time, which must pass on a clean one and
fail on a breach of each of its five rules and on a layout without M2. It prints each check as it starts and ends, and a count of
passes and failures.

### Testbench

The self-checking testbench (`tb/ibc_tb.sv`) drives the top level against a
reference model (`tb/ibc_ref.sv`). Each run is named by its plusargs.

| Plusargs | What it checks |
|---|---|
| `+test=workload` | sustained decoder traffic, latency, the 16 x 16 block rate and the activity for power |
| `+test=sizes` | every block size and alignment, wrap-around at 256 and 128 |
| `+test=hazards` | CLAIMs queued behind long or held fetches, 4-wide blocks, riding CLAIMs, invalid regions, repeated writes and CLAIMs, and the full rate of FETCHes with riding CLAIMs while a full bank holds older writes |
| `+test=stress +seed=N` | random decoder traffic with random back-pressure |
| `+test=errors` | invalid regions, malformed requests and the hold timeout, also with `TIMEOUT` changed during a wait |
| `+test=resets` | each reset alone in mid-traffic, an access in the first cycle after it, the core reset with `test_mode` high, MBIST_STATUS after power-up, BIST starts loaded in a core reset, and core resets after a run with `tck` held low |
| `+test=ring` | register ring reads, writes, enables, counters and frames of other nodes |
| `+test=tap` | TAP instructions, BIST through the TAP under traffic, BIST started while a window waits on claimed tiles, the status after BIST, and TAP resets that fall during a run and are released from four `tck` cycles before its end to four after it |
| `+test=bist_resets +sram_fault=LIST +sram_fault_ns=32000` | TAP and core resets before, during and after a BIST run, with one SRAM bit held at 0 in one macro of every partition (the list is in `design.json`), which every BIST run must report exactly, and a clean run once the faults are gone |
| `+test=idle` | no traffic, for idle power |
| `+test=cases` | the protocol models' twelve counterexamples as directed cases, with exact cycles and the write each tile must hold |
| `+test=tap_update` | a BIST start with `tck` held low after its falling edge in Update-DR, read back at the first MBIST_STATUS poll, a second start, and the shortest `trst_n` and `ring_rst_n` pulses; it also runs at the end of `+test=tap`, which is how the bench runs it |

Unit testbenches of the bank, the front end and tracker, the crossbar and
the ring, TAP and BIST controller are in `tests/unit/`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the shared constants in `ibc_pkg.sv`, as in release 2.0 |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the top-level testbench, its reference model and its make include |
| `tests/` | unit testbenches, and test inputs in `tests/cases/` |
| `model/` | Murphi models of the hazard protocol and the pipeline |
| `constraints/` | one SDC file for each level, covering the four modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree and routing scripts for each level |
| `scripts/` | the CI driver, the floorplan and scan check, the chain description writer, flat timing, idle power and its breakdown by group and unit, and the tip spacing check |
| `signoff/` | sign-off configuration and locked limits of each level |
| `design.json`, `designs/` | the design descriptions that sign-off reads for the top and the partition |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
| `doc/` | the documents above |
