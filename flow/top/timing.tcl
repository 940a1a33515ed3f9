# Top-level timing at placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
if {![file exists $::env(BANK_LIB)]} {
  error "timing: no timing view of $bank_master"
}
read_db $::env(STAGE_IN)

# Propagate the clocks once the tree stands
set block [ord::get_db_block]
set built [expr {[$block findInst clock_root] ne "NULL"}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Take the slow corner's global route estimates where the stage wrote them
set spef [file rootname $::env(STAGE_IN)]_slow.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}

# Report the slow corner
set mode $::env(SIGNOFF_MODE)
set report $::env(STAGE_OUT).rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [format "timing: mode %s at SS on %s wires, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $mode $wires \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Fail on an unconstrained endpoint
# Input ports that the RTL never reads are listed too, and are left out here.
set found [with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -verbose}]
set open {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
  lappend open $name
}
if {[llength $open] > 0} {
  puts "timing: [llength $open] unconstrained endpoints: [join [lrange $open 0 9] {, }]"
  error "timing: unconstrained or unclocked endpoints in mode $mode"
}
puts "timing: every endpoint is constrained in mode $mode"
