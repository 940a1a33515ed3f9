# ibc_bank clock tree

source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}

# Put the root clock gate next to the clock pin, and the entry gates beside it
# The root gate's net runs in every active cycle, while an entry's branch runs
# only when the entry loads. With the entry gates at the root, the long wires
# of the tree lie below them.
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
set entry_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend root_gates $inst
  } else {
    lappend entry_gates $inst
  }
}
if {[llength $root_gates] != 1} {
  error "cts: [llength $root_gates] clock gates on the clk port, expected one root gate"
}
set root_gate [lindex $root_gates 0]
set gate_height [[$root_gate getMaster] getHeight]
set gate_width [[$root_gate getMaster] getWidth]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax] - $gate_width) / 2}]
set y [expr {[$core yMin] + 2 * $gate_height}]
$root_gate setLocation $x $y
set index 0
foreach name [lsort -dictionary [lmap inst $entry_gates {$inst getName}]] {
  set inst [$block findInst $name]
  set column [expr {$index % 10 - 5 + ($index % 10 >= 5)}]
  set row [expr {$index / 10 + 1}]
  $inst setLocation [expr {$x + $column * 2 * $gate_width}] [expr {$y + $row * $gate_height}]
  incr index
}
puts "cts: root gate and [llength $entry_gates] entry gates placed at the clock pin"
detailed_placement

# Take the SRAM clock pins off the gated clock
# The tree builder would give the SRAMs a branch of their own, balanced apart from the
# registers. Hung on the register tree afterwards, they see the registers' latency.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# Build the tree with LVT buffers, wires estimated on M5
# Sign-off allows 60 ps of clock slew at the registers at TT, about 85 ps at SS,
# where the tree is built. A limit of 60 ps at SS leaves room for the routed wires.
set_wire_rc -clock -layer M5
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 -max_sink_slew 60 -apply_ndr none

# Find the root of a clock net through buffers and inverters
proc clock_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the register tree
# The SRAM gets a buffer of its own beside its pin, fed from the net that feeds the
# nearest leaf buffer of the root gate's tree, so that it sees the registers'
# latency. On the leaf net itself, its 25 fF and the wire to it would slow the
# edge at that leaf's registers. Leaves below an entry gate stop between loads.
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0 || [clock_root $net] ne $root_gate} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf [$driver getInst]
      set best_distance $distance
    }
  }
  set sram_name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${sram_name}_clock_buffer]
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2500}] [expr {$pin_y - 1000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set sram_clock [odb::dbNet_create $block ${sram_name}_clock]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  puts "cts: $sram_name/clk buffered beside [$leaf getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Time the built tree
# The SDC is read again so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup, then hold at both corners
set area_before [cell_area]
repair_timing -setup -setup_margin 10
set area_setup [cell_area]
repair_timing -hold -hold_margin 8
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

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
