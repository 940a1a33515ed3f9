# Top-level global route

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks on M4 to M7
# The partitions' views block M1 to M6 over their whole outline, so only M7
# crosses them. M1 carries the cell pins and rails only, and M8 and M9 are
# left to the supply mesh. Each layer keeps some of its tracks for the
# detailed router, and M2 the most, because pin access crowds it.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $::env(STAGE_OUT)_congestion.rpt

# Repair timing on the routed estimates
# Slew and load were repaired after placement and after the tree. A further
# repair_design here buffers some 20,000 nets over the partitions for edge
# rates that no limit asks for, so it is left out.
estimate_parasitics -global_routing
report_slack_by_corner global_route
set area_before [cell_area]
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)_congestion.rpt
set area_after [cell_area]

# Report
estimate_parasitics -global_routing -spef_file $::env(STAGE_OUT).spef
puts [format "global_route: cell area %.1f um2, repair %+.1f um2" $area_after [expr {$area_after - $area_before}]]
report_slack_by_corner global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
