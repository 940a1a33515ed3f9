# Top-level global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
source $platform/setRC.tcl

set_dont_use $dont_use
set_wire_rc -clock -layer M5

# Route no signal on the mesh layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Buffer the ports and keep each buffered port to its buffer
# The later rounds of timing-driven placement repair for real, and they hung
# logic straight on wr_valid beside its buffer. Clocks and the test controls
# have no port buffer and stay free for the tree and the scan stitch.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# Place
# The spine rows are only a quarter full, so a low target density spreads the
# cells along the whole spine instead of leaving dense clumps that the east and
# west buses cannot pass.
global_placement -timing_driven -routability_driven -random_seed $place_seed -density $place_density \
  -pad_left 1 -pad_right 1

# Repair slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Stop on a cell that the grid does not reach
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
