# Tool command lines

TOOLS_MK := 1
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Synthesis: gatesyn runs tools/synth.tcl with top, folder, constraints and sources
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk

# Place and route: laypnr runs an OpenROAD Tcl script and exits
LAYOUT = laypnr -exit

# Equivalence: gatesyn writes the RTL reference, eqcheck proves a netlist against it
ASAP7_LIBS = $(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
comma := ,
empty :=
space := $(empty) $(empty)

# Prove a netlist equal to its RTL
# Words: top, folder, netlist, synthesis stages, sources.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input copied one level below. Scan enable is held low, since the chains are not
# stitched yet and the scan outputs are still tied low as in the RTL.
define prove_equal
	@rm -rf $(2)/in
	@mkdir -p $(2)/in
	@cp $(3) $(2)/in/net.v
	@cp -r $(4) $(2)/in/stages
	@gatesyn ref --top $(1) $(addprefix --lib ,$(ASAP7_LIBS)) -o $(2)/in/ref.v --findings $(2)/in/ref.found $(5) > $(2)/ref.log 2>&1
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
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" > $(2)/job.yaml
	@cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 3 eqcheck.log; exit $$status
endef
