# Mode constraints as the timer holds them

set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
set started [clock seconds]

# Read the slow views
# The top reads each partition by its own slow timing view.
set ::env(CORNERS) slow
if {$level eq "ibc_top"} {
  source [file dirname [info script]]/../flow/top/libraries.tcl
} elseif {$level eq "ibc_bank"} {
  source [file dirname [info script]]/../flow/common/platform.tcl
  source [file dirname [info script]]/../flow/common/read_constraints.tcl
} else {
  error "handoff_sdc: unknown level $level"
}

# Load the routed level and its wires
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
puts "handoff_sdc: $level $mode, read [file tail $::env(STAGE_IN)] and [file tail $::env(SPEF)]"

# Read the constraints in the mode and corner that sign-off sets
# The port budgets count from the mean arrival of the built tree, so the
# written delays carry the reference pin that this corner picks.
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Propagate every clock
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the constraints in ps, the unit of the libraries
write_sdc -no_timestamp $::env(HANDOFF_SDC)
set lines 0
set file [open $::env(HANDOFF_SDC)]
while {[gets $file line] >= 0} {
  incr lines
}
close $file
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)], $lines lines, [expr {[clock seconds] - $started}] s"
