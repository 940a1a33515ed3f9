# ibc_bank placement checks

source [file dirname [info script]]/../common/platform.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set faults {}

# Check the SRAMs
# Each must be placed inside the core, on the grid, unrotated, clear of the other, and face the logic.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend faults "SRAM $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "SRAM $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "SRAM $name is off the manufacturing grid"
  }
  set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "MY" : "R0"}]
  if {[$macro getOrient] ne $facing} {
    lappend faults "SRAM $name is [$macro getOrient], its place needs $facing"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "SRAM $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 2} {
  lappend faults "expected two SRAMs, found [llength $macros]"
}

# Check that every supply pin is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid of $net: $message"
  }
}

# Report utilization and the SLVT share
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "check: utilization %.1f%% (cells, taps and SRAMs %.1f um2 over a core of %.1f um2)" \
  [expr {100 * $used / $core_area}] $used $core_area]
puts [format "check: SLVT %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
  lappend faults "SLVT share [format %.1f $slvt_share]% is over 32%"
}

# Stop on any fault
foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults"
}
puts "check: SRAMs legal, every supply pin connected"
