# Top-level global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
source $platform/setRC.tcl

# Keep flops and clock cells LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}
set_wire_rc -clock -layer M5

# Route no signal on the mesh layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Buffer the ports
buffer_ports

# Place
global_placement -timing_driven -random_seed $place_seed -density $place_density -pad_left 1 -pad_right 1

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
