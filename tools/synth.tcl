# Synthesis of one level

# Take top, output folder, constraints and sources from the words
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib $platform/lib/NLDM
file mkdir $out

# Read the SS libraries, LVT first so that flops and clock gates come from it
puts "synth: reading SS libraries"
foreach vt {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Bar cells the flow cannot use
# DFFHQx4 and DFFLQx4 have no scan twin, and every sequential cell stays LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
flow_source $platform/setRC.tcl

# Keep every register of the RTL, storing its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Read the design and its constraints
# Hardened partitions named in SYNTH_BLACKBOX are kept as boxes with their ports alone.
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach box $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# Time ports from the registers' clock edge
# The port budgets count from the mean clock arrival, so the tree's depth must not be charged to them here.
set_clock_latency 0 [all_clocks]

# Build
puts "synth: building $top"
synthesize -effort medium -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
