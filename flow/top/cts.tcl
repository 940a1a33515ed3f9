# Top-level clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the partitions' insertion delay from their view
# The table is indexed by the slew at the clock pin, and its first entry, for
# the sharpest edge, is taken.
set file [open $::env(BANK_LIB)]
set view [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)[,"]} $view -> insertion]} {
  error "cts: the view of $bank_master gives no insertion delay"
}
puts [format "cts: %s inserts %.1f ps behind its clock pin" $bank_master $insertion]
if {$insertion == 0} {
  puts "cts: the view has no tree, so the partitions are taken as ideal inside"
}

# Sort the loads of the core clock
set clock_net [[$block findBTerm $clock_port] getNet]
set bank_pins {}
set gate_pins {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set bank_pins [$inst getName] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated $iterm
  }
}
if {[dict size $bank_pins] != 2 * $bank_columns || [llength $gate_pins] != 1} {
  error "cts: $clock_port drives [dict size $bank_pins] partitions and [llength $gate_pins] root gates"
}
set root_gate [[lindex $gate_pins 0] getInst]

# Size up the root gate
# The gate is clocked a whole subtree ahead of the registers that drive its
# enable, so its enable path loses that much of the cycle. A stronger gate
# makes the tree below it shallower.
$root_gate swapMaster [[ord::get_db] findMaster $root_gate_cell]
puts "cts: $clock_port drives [dict size $bank_pins] partitions, [$root_gate getName] and [llength $ungated] ungated pins"

# Find the middle of the spine
set spine_low 0
set spine_high [expr {[[$block getDieArea] yMax]}]
foreach inst [dict keys $bank_pins] {
  set box [[$block findInst $inst] getBBox]
  if {[[$block findInst $inst] getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]

# Build a trunk cell and the net that it drives
# Lockup latches are kept from repair, and are freed only while they move.
proc trunk_cell {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
  }
  [$inst findITerm Y] connect $net
  return $inst
}

# Tap each column between its two partitions
# The trunk is an H-tree along the spine: the root at its middle, one branch
# buffer each side halfway between two columns, and a tap in each column
# that feeds the clock pins of its north and south partition, 24 um away.
set taps {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set pins [list [dict get $bank_pins u_bank$column] [dict get $bank_pins u_bank[expr {$column + $bank_columns}]]]
  set x 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
  }
  set x [expr {$x / 2}]
  lappend taps [trunk_cell clock_tap_$column $trunk_buffer $x $spine_y $pins]
}

# Join the taps in pairs under the branch buffers
set half [expr {$bank_columns / 2}]
set branches {}
foreach {side first} [list west 0 east $half] {
  set pair [lrange $taps $first [expr {$first + $half - 1}]]
  set x 0
  foreach tap $pair {
    incr x [lindex [$tap getLocation] 0]
  }
  set x [expr {$x / [llength $pair]}]
  lappend branches [trunk_cell clock_branch_$side $trunk_buffer $x $spine_y [lmap tap $pair {$tap findITerm A}]]
}

# Put the root, the root gate and the ungated branch at the middle
# At the west end, beside the registers of its enable, the tree below the
# gate was 130 ps deeper, which is more than the shorter enable path gained.
set root_x [expr {([lindex [[lindex $branches 0] getLocation] 0] + [lindex [[lindex $branches 1] getLocation] 0]) / 2}]
set ungated_buffer [trunk_cell clock_ungated $trunk_buffer $root_x [expr {$spine_y + 2 * $dbu}] $ungated]
$root_gate setLocation [expr {round($root_x)}] [expr {round($spine_y - 2 * $dbu)}]
set root_loads [concat [lmap branch $branches {$branch findITerm A}] [list [$ungated_buffer findITerm A]] $gate_pins]
set root [trunk_cell clock_root $root_buffer $root_x $spine_y $root_loads]
[$root findITerm A] connect $clock_net
puts [format "cts: trunk root at x = %.1f um, branches at %s um, taps at %s um, y = %.2f um" \
  [expr {$root_x / $dbu}] \
  [join [lmap cell $branches {format %.1f [expr {[lindex [$cell getLocation] 0] / double($dbu)}]}] ", "] \
  [join [lmap cell $taps {format %.1f [expr {[lindex [$cell getLocation] 0] / double($dbu)}]}] ", "] \
  [expr {$spine_y / double($dbu)}]]

# Legalize the trunk
global_connect
detailed_placement

# Build the leaf trees
# Every net that clocks registers directly gets a tree: the root gate's
# output, the ungated branch, the ring and test clocks, and the inverted
# test clock of the TAP's falling-edge flops.
set leaf_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[lsearch -exact $leaf_nets [$net getName]] < 0} {
    lappend leaf_nets [$net getName]
  }
}
puts "cts: leaf trees on [join $leaf_nets {, }]"
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew $leaf_skew -sink_clustering_size $leaf_cluster_size -apply_ndr none

# Time the built tree
# The SDC is read again so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Measure the mean arrival of each group of the core clock
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc leaf_pins {root_inst} {
  set pins {}
  set frontier [list [[$root_inst findITerm [expr {[string match ICG* [[$root_inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
set bank_clock_pins [lmap inst [lsort [dict keys $bank_pins]] {string cat $inst /clk}]
set gated_pins [leaf_pins $root_gate]
set ungated_pins [leaf_pins $ungated_buffer]
proc group_latencies {} {
  global bank_clock_pins gated_pins ungated_pins insertion
  return [dict create \
    partitions [expr {[mean_arrival $bank_clock_pins] + $insertion}] \
    gated [mean_arrival $gated_pins] \
    ungated [mean_arrival $ungated_pins]]
}

# Delay the early groups to the latest one
# A group that arrives more than one delay buffer ahead of the latest gets
# a delay buffer in front of its branch, and the groups are measured again.
set branch_input [dict create \
  partitions [lmap branch $branches {$branch findITerm A}] \
  gated [list [$root_gate findITerm CLK]] \
  ungated [list [$ungated_buffer findITerm A]]]
set delays {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set latencies [group_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest_group ""
  set earliest $latest
  dict for {group latency} $latencies {
    if {$latency < $earliest} {
      set earliest $latency
      set earliest_group $group
    }
  }
  puts [format "cts: round %d, mean latency %s ps" $round \
    [join [lmap {group latency} $latencies {format "%s %.1f" $group $latency}] ", "]]
  if {$latest - $earliest < $balance_step} break
  foreach iterm [dict get $branch_input $earliest_group] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    lappend delays [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_[llength $delays] -net_name clock_delay_[llength $delays]]
  }
  estimate_parasitics -placement
}
puts "cts: [llength $delays] delay buffers put ahead of the early groups"

# Keep the trunk and its delays as built
foreach inst [concat $taps $branches [list $root $ungated_buffer $root_gate]] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $delays {
  set_dont_touch $inst
}
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report the skew across the hierarchy
# A partition's registers count with the view's insertion delay behind its pin.
set arrivals {}
foreach pin [concat $gated_pins $ungated_pins] {
  lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
}
foreach pin $bank_clock_pins {
  lappend arrivals [expr {[get_property [get_pins $pin] arrival_max_rise] + $insertion}]
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "cts: core clock latency %.1f to %.1f ps, skew across the hierarchy %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew]
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1

# Repair slew and load
# The root gate has moved away from the scan enable leaf that fed it.
repair_design

# Keep every port behind its own buffer
# Timing repair would otherwise hang logic straight on the nets of the ports.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

# Repair setup, then hold at both corners
set area_before [cell_area]
repair_timing -setup -setup_margin $setup_margin
set area_setup [cell_area]
repair_timing -hold -hold_margin $hold_margin
set area_hold [cell_area]
detailed_placement
check_placement
estimate_parasitics -placement

# Report
puts [format "cts: cell area %.1f um2, setup repair %+.1f um2, hold repair %+.1f um2 (%.1f%% of cell area)" \
  $area_hold [expr {$area_setup - $area_before}] [expr {$area_hold - $area_setup}] \
  [expr {100 * ($area_hold - $area_setup) / $area_hold}]]
report_slack_by_corner cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
