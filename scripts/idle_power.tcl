# Power of one bench window on the final netlists

set flow_dir [file dirname [info script]]/../flow
set ::env(CORNERS) typical
source $flow_dir/common/platform.tcl
source $flow_dir/common/read_constraints.tcl

proc fail {reason} {
  puts "idle-power: FAIL, $reason"
  exit 1
}

# Estimate one level's wires from its placement, then stop
if {[info exists ::env(POWER_SPEF_OUT)]} {
  set database $::env(POWER_DATABASE)
  if {![file exists $database]} {
    fail "no database $database"
  }
  puts "idle-power: wires of $database estimated from placement"
  read_db $database
  source $platform/setRC.tcl
  file mkdir [file dirname $::env(POWER_SPEF_OUT)]
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF_OUT)
  puts "idle-power: wrote $::env(POWER_SPEF_OUT)"
  exit 0
}

# Check the inputs
set run $::env(POWER_RUN)
set log $::env(POWER_LOG)
set vcd $::env(POWER_VCD)
foreach file [list $::env(POWER_TOP_NETLIST) $::env(POWER_BANK_NETLIST) $::env(POWER_TOP_SPEF) \
  $::env(POWER_BANK_SPEF) $log $vcd] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# Take the window that the run marks
set file [open $log]
set text [read $file]
close $file
if {![regexp -line "^FIGURE ${run}_start_ns (\[0-9.\]+)" $text -> start_ns]
    || ![regexp -line "^FIGURE ${run}_end_ns (\[0-9.\]+)" $text -> end_ns]} {
  fail "$log marks no $run window"
}
if {$end_ns <= $start_ns} {
  fail "the $run window in $log is empty ($start_ns to $end_ns ns)"
}
puts "idle-power: $run window $start_ns to $end_ns ns from $log"

# Check that the dump reaches the end of the window
# Only the tail of the file is read, since a dump of the workload runs to several hundred megabytes.
set file [open $vcd]
regexp -line {^\$timescale\s*(\d+)\s*(ps|ns)} [read $file 4096] -> scale unit
seek $file [expr {max(0, [file size $vcd] - 65536)}]
set tail [read $file]
close $file
if {![info exists scale]} {
  fail "$vcd has no timescale in ps or ns"
}
set steps_per_ns [expr {$unit eq "ps" ? 1000.0 / $scale : 1.0 / $scale}]
set last_step [lindex [regexp -all -inline -line {^#(\d+)$} $tail] end]
if {$last_step eq "" || $last_step / $steps_per_ns < $end_ns} {
  fail "$vcd ends before the $run window does"
}

# Link the top with every partition copy flat below it
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_BANK_NETLIST)
link_design -hier ibc_top
read_constraints $::env(SDC)

# Find the partition copies
# Linking keeps the hierarchy and names a master for each copy after the first (ibc_bank_u_bank1 and so on).
set partitions [get_cells -filter "ref_name =~ ibc_bank*" *]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
puts "idle-power: [llength $partitions] partition copies, [llength $srams] SRAM macros"
if {[llength $partitions] != 8 || [llength $srams] != 16} {
  fail "expected 8 partition copies and 16 SRAM macros"
}

# Read the parasitics of the top and of each partition copy
puts "idle-power: ibc_top wires $::env(POWER_TOP_WIRES), $::env(POWER_TOP_SPEF)"
puts "idle-power: ibc_bank wires $::env(POWER_BANK_WIRES), $::env(POWER_BANK_SPEF)"
read_spef $::env(POWER_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(POWER_BANK_SPEF)
}

# Read the activity of the window
# The dump holds nets only, so each pin takes the activity of its net.
read_vcd -scope ibc_tb/dut -nets -begin_time [expr {int($start_ns * $steps_per_ns)}] \
  -end_time [expr {int($end_ns * $steps_per_ns)}] $vcd

# Count the pins that the dump covers
sta::redirect_string_begin
report_activity_annotation
set counts [sta::redirect_string_end]
set from_dump 0
set pins 0
foreach {source count} $counts {
  incr pins $count
  if {$source eq "vcd"} {
    set from_dump $count
  }
}
if {$pins == 0} {
  fail "no pins to annotate"
}
set share [expr {100.0 * $from_dump / $pins}]
puts [format "idle-power: %s activity on %d of %d pins (%.2f%%)" $run $from_dump $pins $share]

# Split the power into standard cells and SRAM macros
sta::redirect_string_begin
report_power -format json -digits 5
set design [sta::redirect_string_end]
sta::redirect_string_begin
report_power -instances $srams -format json -digits 5
set macros [sta::redirect_string_end]
if {![regexp {"Total": \{[^\}]*"total": ([-+.e0-9]+)} $design -> total]} {
  fail "no total power in the report"
}
set macro_power 0.0
foreach {match value} [regexp -all -inline {"total": ([-+.e0-9]+)} $macros] {
  set macro_power [expr {$macro_power + $value}]
}
set cell_power [expr {$total - $macro_power}]
puts [format "idle-power: %s standard cells %.3f mW, SRAM macros %.3f mW, total %.3f mW" $run \
  [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}] [expr {1e3 * $total}]]

# Keep the figures for the comparison of the windows
set file [open $::env(POWER_RESULT) w]
puts $file [format "%s %.6f %.6f %.2f %s %s" $run [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}] \
  $share $start_ns $end_ns]
close $file

# Fail on a dump that leaves pins without activity
set minimum $::env(POWER_MIN_SHARE)
if {$share < $minimum} {
  fail [format "the %s activity covers %.2f%% of the pins, under %s%%" $run $share $minimum]
}

# Break the power down by group and unit when asked
if {[info exists ::env(POWER_BREAKDOWN)]} {
  source [file dirname [info script]]/power_breakdown.tcl
}
