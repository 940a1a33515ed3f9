# Equivalence with an earlier release

ifndef TOOLS_MK
include tools/tools.mk
endif

# Prove a partition's netlist equal to an earlier release of its RTL
# Words: top, folder, netlist, sources of the release.
# The proof takes no synthesis stages as hints, because they describe the
# netlist's own RTL and not the release's. With them the checker's hint
# ladder ran out of its budget with 34,040 points undecided before the search
# went on without it, and a broken netlist took 36 s to fail against 6 s.
# Clock gates are read as library cells and registers are free, so a load enable of the release may become a clock gate of the
# netlist without any clock-gating key. The budget stays at 1800 s, because
# with 600 s or less the broken netlist took 30 s to fail.
define prove_equal_release
	@rm -rf $(2)/in $(2)/eqcheck.log $(2)/eqcheck_report.json
	@mkdir -p $(2)/in
	@cp $(3) $(2)/in/net.v
	@gatesyn ref --top $(1) $(addprefix --lib ,$(ASAP7_LIBS)) -o $(2)/in/ref.v --findings $(2)/in/ref.found $(4) \
	  > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(ASAP7_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 1800" > $(2)/job.yaml
	@cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 3 eqcheck.log; echo "equiv: eqcheck exit $$status after $$SECONDS s"; exit $$status
endef

# Succeed when the last proof in a folder found a difference
# Words: folder.
proof_differs = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log

# Print where the last proof in a folder found its first difference
# Words: folder.
proof_difference = sed -n 's/^.*Found difference for [A-Z]*: /equiv: first difference at /p' $(1)/eqcheck.log | head -n 1
