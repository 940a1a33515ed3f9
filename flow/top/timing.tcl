# Top-level timing at placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
if {![file exists $::env(BANK_LIB)]} {
  error "timing: no timing view of $bank_master"
}
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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
puts "timing: mode $mode at SS, [join [split [exec head -2 $report] \n] {, }]"

# Fail on an unconstrained endpoint
set found [with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -verbose}]
if {[string trim $text] ne ""} {
  puts $text
  error "timing: unconstrained or unclocked endpoints in mode $mode"
}
puts "timing: every endpoint is constrained in mode $mode"
