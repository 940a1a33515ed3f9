# Top-level detailed route

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Route on M2 to M7 from the global guides
# M1 carries the cells' pins alone: a router wire on M1 across a pin's leg
# leaves the merged M1 over the V0 below it wider than the V0 (rule
# V0.M1.AUX.3), and meets the pins' tips closer than their spacing rules.
# M8 and M9 hold the supply mesh alone.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STAGE_OUT)_drc.rpt -droute_time_limit $route_time_limit
detailed_route -check_only -output_drc $::env(STAGE_OUT)_drc.rpt
set report [open $::env(STAGE_OUT)_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detail_route: $markers markers, [check_wiring] wiring faults"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
