# ibc_bank timing report

source [file dirname [info script]]/../common/load.tcl
set mode $::env(SIGNOFF_MODE)
estimate_parasitics -placement

# Report the worst paths
puts "timing: mode $mode at SS, placement parasitics, ideal clocks"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Report the worst internal paths, through the SRAMs and between registers
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
puts "timing: worst paths from the SRAMs"
report_checks -path_delay max -from $srams -group_path_count 2 -digits 1
puts "timing: worst paths into the SRAMs"
report_checks -path_delay max -to $srams -group_path_count 2 -digits 1
puts "timing: worst paths between registers"
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fail on an unconstrained endpoint
set found [with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -verbose}]
if {[string trim $text] ne ""} {
  puts $text
  error "timing: unconstrained or unclocked endpoints in mode $mode"
}
puts "timing: every endpoint is constrained in mode $mode"
