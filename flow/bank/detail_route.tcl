# ibc_bank detailed route

source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# Route on M2 to M6 from the global guides
# M1 carries the cells' pins alone: a router wire on M1 across a pin's leg
# leaves the merged M1 over the V0 below it wider than the V0 (rule
# V0.M1.AUX.3), and meets the pins' tips closer than their spacing rules.
# Nothing may go above M6, because the top crosses the partition on M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUT)_drc.rpt -droute_time_limit 2400
detailed_route -check_only -output_drc $::env(STAGE_OUT)_drc.rpt
set report [open $::env(STAGE_OUT)_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detail_route: $markers markers, [check_wiring] wiring faults"

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
