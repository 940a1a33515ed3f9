# Top-level timing of a routed layout in one mode

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl

# Extract the routed wires as the final stage does
source $flow_dir/../common/cut_resistance.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Report each corner, and the worst paths into the TAP's registers
set mode $::env(SIGNOFF_MODE)
set report $::env(STAGE_OUT).rpt
file delete $report
set tap_pins [get_pins -quiet {u_tap.*/D}]
puts "timing: [llength $tap_pins] data pins of the TAP's registers"
if {![llength $tap_pins]} {
  error "timing: no data pin of the TAP's registers found"
}
set failed 0
foreach corner [sta::corners] {
  set name [$corner name]
  set setup [worst_slack -corner $name -max]
  set hold [worst_slack -corner $name -min]
  report_checks -corner $name -path_delay max -group_path_count 1 >> $report
  report_checks -corner $name -path_delay min -group_path_count 1 >> $report
  report_checks -corner $name -path_delay max -to $tap_pins -group_path_count 3 -format end >> $report
  report_checks -corner $name -path_delay min -to $tap_pins -group_path_count 3 -format end >> $report
  puts [format "timing: mode %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $mode $name $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "timing: FAIL, negative slack in mode $mode"
  exit 1
}
puts "timing: PASS in mode $mode"
