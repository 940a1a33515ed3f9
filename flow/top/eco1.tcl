# Top-level ECO 1: IEEE 1149.1 update timing of the TAP

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set area_before [cell_area]

# Collect the TAP's cells by name, without the escapes of the database's names
set tap_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match u_tap.* [$inst getName]]} {
    dict set tap_cells [string map {\\ {}} [$inst getName]] $inst
  }
}

# Return the one TAP cell whose name matches, and fail on none or several
proc tap_cell {pattern} {
  set found [dict values [dict filter $::tap_cells key $pattern]]
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] TAP cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Return the cell that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driving cell"
}

# Return the input pins of a cell that a net reaches
proc pins_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Move one pin to another net and remember both nets for rerouting
set changed_nets [dict create]
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$old getName] $old
  dict set ::changed_nets [$net getName] $net
  puts "eco: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
}

# Find the registers that change and the falling-edge clock
# tdo already captures on the falling edge, through the inverter and buffer
# that the clock tree left in front of it.
set instruction [lmap bit {0 1 2 3} {tap_cell "u_tap.instruction\\\[$bit\\\]\$*"}]
set pending [tap_cell {u_tap.start_pending$*}]
set request [tap_cell {u_tap.start_req$*}]
set falling_clock [pin_net [tap_cell {u_tap.tdo$*}] CLK]
set rising_clock [pin_net $request CLK]
puts "eco: falling-edge clock [$falling_clock getName], rising-edge clock [$rising_clock getName]"

# Clock the instruction register and the start request on the falling edge
# These set/reset flops have no falling-edge twin in the kit, so each keeps its
# cell and place and takes the inverted clock, in metal alone.
foreach register [concat $instruction [list $pending $request]] {
  expect_master $register DFFASRHQN*
  if {[pin_net $register CLK] ne $rising_clock} {
    error "eco: [$register getName] is not on [$rising_clock getName]"
  }
  rewire $register CLK $falling_clock
}

# Find the request and pending cones
# The flops store their own polarity and drive QN, so the cones take the
# complements: request next = !ack & (request | pending), from an AOI21, and
# pending next = load | (pending & (request | ack)), from an AO32 and an
# inverter whose A1 and B1 both take !load.
set request_n [pin_net $request QN]
set pending_n [pin_net $pending QN]
set request_gate [driver [pin_net $request D]]
expect_master $request_gate AOI21*
set pending_inverter [driver [pin_net $pending D]]
expect_master $pending_inverter INV*
set pending_gate [driver [pin_net $pending_inverter A]]
expect_master $pending_gate AO32*

set request_pin [pins_on $request_gate $pending_n]
if {$request_pin ni {A1 A2} || [pin_net $request_gate B] eq $pending_n} {
  error "eco: !start_pending reaches [$request_gate getName] on $request_pin"
}
set load_n [pin_net $pending_gate B1]
if {[pin_net $pending_gate B2] ne $pending_n || [pin_net $pending_gate A1] ne $load_n} {
  error "eco: [$pending_gate getName] is not !load & (!pending | !request & !ack)"
}
if {$request_n ni [list [pin_net $pending_gate A2] [pin_net $pending_gate A3]]} {
  error "eco: !start_req does not reach the first term of [$pending_gate getName]"
}

# Drop load from pending's cone
# Pending next becomes (request | ack) & (load | pending), so the first term
# of the AO32 loses !load and takes !request twice, in metal alone.
rewire $pending_gate A1 $request_n

# Add load to the request's cone
# Request next becomes !ack & (request | pending | load). No cell in the cone
# combines !pending with !load, so one new AND2 feeds the AOI21.
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set start_idle [odb::dbInst_create $block $and_master eco1_start_idle]
set start_idle_net [odb::dbNet_create $block eco1_start_idle_n]
[$start_idle findITerm A] connect $pending_n
[$start_idle findITerm B] connect $load_n
[$start_idle findITerm Y] connect $start_idle_net
dict set changed_nets [$load_n getName] $load_n
dict set changed_nets [$start_idle_net getName] $start_idle_net
rewire $request_gate $request_pin $start_idle_net

# Place the new cell on the nearest run of LVT fillers that fits it
# Only fillers give way, so no other cell moves, and LVT fillers already match
# the implant of the cells beside them.
set width [$and_master getWidth]
set target_box [$request_gate getBBox]
set target_x [$target_box xMin]
set target_y [$target_box yMin]
set window 20000
set runs [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {abs([$box yMin] - $target_y) > $window || abs([$box xMin] - $target_x) > $window} continue
  dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set best {}
set best_distance Inf
dict for {y fillers} $runs {
  set fillers [lsort -integer -index 0 $fillers]
  set run {}
  foreach filler $fillers {
    lassign $filler x_min x_max inst
    if {[llength $run] && [lindex $run end 1] != $x_min} {
      set run {}
    }
    lappend run $filler
    set start [lindex $run 0 0]
    if {$x_max - $start >= $width} {
      set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $y [lmap item $run {lindex $item 2}]]
      }
      set run [lrange $run 1 end]
    }
  }
}
if {$best eq ""} {
  error "eco: no run of LVT fillers within [expr {$window / 1000.0}] um of [$request_gate getName]"
}
lassign $best place_x place_y fillers
set orient [[lindex $fillers 0] getOrient]
foreach filler $fillers {
  odb::dbInst_destroy $filler
}
$start_idle setOrient $orient
$start_idle setLocation $place_x $place_y
$start_idle setPlacementStatus PLACED
puts [format "eco: eco1_start_idle at (%.3f, %.3f) um in place of %d fillers, %.2f um from the AOI21" \
  [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] [llength $fillers] [expr {$best_distance / 1000.0}]]

# Keep a copy of every net's routing
# The router also reshapes patches and short wires of nets far from the edit,
# so each net that the ECO does not reroute takes its copy back afterwards.
# Each copy hangs detached from a net of its own with no pins, so the router
# neither sees it nor has anything to route there.
proc keep_routing {} {
  set saved [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set holder [odb::dbNet_create $::block eco1_copy_[incr ::copies]]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    dict set saved [$net getName] [list $holder $copy]
  }
  return $saved
}
set copies 0

# Give every net that was not rerouted its copy back
proc take_back {saved rerouted} {
  set restored 0
  dict for {name kept} $saved {
    lassign $kept holder copy
    if {[dict exists $rerouted $name]} {
      odb::dbWire_destroy $copy
    } else {
      $copy attach [$::block findNet $name]
      incr restored
    }
    odb::dbNet_destroy $holder
  }
  return $restored
}

# Drop copies that are no longer needed, with their holders
proc drop_copies {saved} {
  dict for {name kept} $saved {
    lassign $kept holder copy
    odb::dbWire_destroy $copy
    odb::dbNet_destroy $holder
  }
}

# Route nets afresh from their pins, then check the whole layout
proc reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)_congestion.rpt
  detailed_route -bottom_routing_layer M1 -top_routing_layer $::max_signal_layer \
    -output_drc $::env(STAGE_OUT)_drc.rpt -droute_time_limit $::route_time_limit
  detailed_route -check_only -output_drc $::env(STAGE_OUT)_drc.rpt
}

# Return the router's markers as place (database units) and nets, once each
# Every violation must give its box, or the report is not understood.
proc markers {} {
  set report [open $::env(STAGE_OUT)_drc.rpt]
  set text [read $report]
  close $report
  set count [regexp -all -line {^\s*violation type} $text]
  set found [dict create]
  foreach entry [lrange [split [regsub -all -line {^\s*violation type} $text \x01] \x01] 1 end] {
    if {![regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $entry match x y]} {
      error "eco: a violation without a box in $::env(STAGE_OUT)_drc.rpt"
    }
    set nets [regexp -all -inline {net:(\S+)} $entry]
    dict set found [expr {round($x * 1000)}],[expr {round($y * 1000)}] [lmap {match name} $nets {set name}]
  }
  if {$count != 0 && [dict size $found] == 0} {
    error "eco: $count violations but no box read in $::env(STAGE_OUT)_drc.rpt"
  }
  set points {}
  dict for {point nets} $found {
    lappend points [concat [split $point ,] [list $nets]]
  }
  return $points
}

# Return the small nets of the logic cells within reach of a place
proc nets_near {x y reach} {
  set nearby [dict create]
  foreach inst $::logic_cells {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 40} continue
      dict set nearby [$net getName] $net
    }
  }
  return $nearby
}

set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  lappend logic_cells $inst
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Bound the edit by the pins of the changed nets, with 5 um around them
# Markers outside it lie on nets that take their copies back anyway.
set edit_box {}
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $edit_box]} {
      set edit_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $edit_box x0 y0 x1 y1
    set edit_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $edit_box x0 y0 x1 y1
set edit_box [list [expr {$x0 - 5000}] [expr {$y0 - 5000}] [expr {$x1 + 5000}] [expr {$y1 + 5000}]]
puts [format "eco: edit window (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $edit_box {expr {$value / 1000.0}}]]

proc edit_markers {} {
  lassign $::edit_box x0 y0 x1 y1
  set points {}
  foreach point [markers] {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend points $point
    }
  }
  return $points
}

# Reroute the changed nets, then the small nets near any pin left open
# Nets of the cells within 0.5, 1.0 and 1.5 um of such a pin are rerouted
# with it, so that the router can move them aside.
set saved [keep_routing]
puts "eco: kept the routing of [dict size $saved] nets, rerouting [join [lsort [dict keys $changed_nets]] {, }]"
set rerouted $changed_nets
reroute [dict values $changed_nets]
foreach reach {500 1000 1500} {
  set points [edit_markers]
  if {![llength $points]} break
  set nearby [dict create]
  foreach point $points {
    lassign $point x y
    set nearby [dict merge $nearby [nets_near $x $y $reach]]
  }
  puts "eco: [llength $points] markers, rerouting [dict size $nearby] nets within [expr {$reach / 1000.0}] um of them"
  set rerouted [dict merge $rerouted $nearby]
  reroute [dict values $nearby]
}
if {[llength [edit_markers]] > 0} {
  error "eco: the router left [llength [edit_markers]] markers within the edit"
}

# Give the other nets their routing back
# Where a net's old routing meets a new wire, the router had moved that net
# aside, so it takes the router's routing instead, until no marker is left.
set routed [keep_routing]
set restored [take_back $saved $rerouted]
detailed_route -check_only -output_drc $::env(STAGE_OUT)_drc.rpt
puts "eco: $restored nets took their routing back, [llength [markers]] markers"
set moved [dict create]
for {set round 1} {[llength [markers]] > 0 && $round <= 10} {incr round} {
  set aside [dict create]
  foreach point [markers] {
    foreach name [lindex $point 2] {
      if {![dict exists $rerouted $name] && ![dict exists $moved $name] && [dict exists $routed $name]} {
        dict set aside $name 1
      }
    }
  }
  if {![dict size $aside]} break
  foreach name [dict keys $aside] {
    lassign [dict get $routed $name] holder copy
    $copy attach [$block findNet $name]
    odb::dbNet_destroy $holder
    dict unset routed $name
    dict set moved $name 1
  }
  detailed_route -check_only -output_drc $::env(STAGE_OUT)_drc.rpt
  puts "eco: round $round, [dict size $aside] nets took the router's routing, [llength [markers]] markers"
}
drop_copies $routed
foreach name [dict keys $moved] {
  dict set rerouted $name [$block findNet $name]
}
set open [llength [markers]]
puts "eco: $open markers, [check_wiring] wiring faults, [dict size $rerouted] nets rerouted or moved aside"
if {$open > 0} {
  error "eco: $open markers are left"
}

# Fill the gap beside the new cell as the final stage does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
puts [format "eco: cell area %.1f um2, %+.3f um2" [cell_area] [expr {[cell_area] - $area_before}]]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Time the extracted layout at SS and FF
source $flow_dir/../common/cut_resistance.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack_by_corner eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
