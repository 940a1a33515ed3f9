# ibc_bank global route

source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Route signals on M2 to M6, clock trunks on M4 to M6
# M1 carries the cell pins and rails only. Each layer keeps a quarter of its tracks
# for the detailed router, and M2 nearly half, because the pin access of the cells crowds it.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25
global_route -verbose -congestion_iterations 100

# Repair timing on the routed estimates
estimate_parasitics -global_routing
report_slack_by_corner global_route
set area_before [cell_area]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
set area_after [cell_area]

# Route again from scratch, which takes seconds here, for a clean overflow count
global_route -verbose -congestion_iterations 100 -congestion_report_file $::env(STAGE_OUT)_congestion.rpt
estimate_parasitics -global_routing

# Repair antennas on the guides
repair_antennas

# Report
puts [format "global_route: cell area %.1f um2, repair %+.1f um2" $area_after [expr {$area_after - $area_before}]]
report_slack_by_corner global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
