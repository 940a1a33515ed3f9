# ibc_bank pins

source [file dirname [info script]]/../common/platform.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Set the pin pitch and group gap
# Pins sit on M5 along the south edge, which faces the spine, and the groups
# run west to east with the clock in the middle of the die.
set pitch 0.192
set gap 0.960
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2000.0}]

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  lsort -dictionary $names
}

# Snap to the M5 track grid
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x [lmap x [lrange [$tracks getGridX] 0 1] {expr {$x / 1000.0}}]
set track_origin [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - $track_origin}]

proc on_track {x} {
  expr {$::track_origin + round(($x - $::track_origin) / $::track_pitch) * $::track_pitch}
}

proc place_row {names x} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0] -force_to_die_boundary
    set x [expr {$x + $::pitch}]
  }
  return $x
}

# Collect the groups
set west_groups [list \
  [port_names bist_*] \
  [concat [port_names wb_valid] [port_names wb_addr*] [port_names wb_data*] [port_names wb_credit]] \
  [port_names cmd_*] \
  [concat [port_names rst_n] [port_names wake]]]
set east_groups [list \
  [port_names tile_data*] \
  [concat [port_names scan_en] [port_names test_mode] [port_names scan_in*] [port_names scan_out*]]]

# Check that every port has a place
set placed [concat clk {*}$west_groups {*}$east_groups]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed} {
    error "pins: port [$term getName] is in no group"
  }
}

# Place the clock, then the groups outward from it
place_pin -pin_name clk -layer M5 -location [list [on_track $middle] 0] -force_to_die_boundary
set width 0.0
foreach group $west_groups {
  set width [expr {$width + [llength $group] * $pitch + $gap}]
}
set x [expr {$middle - $width}]
foreach group $west_groups {
  set x [expr {[place_row $group $x] + $gap}]
}
set x [expr {$middle + $gap}]
foreach group $east_groups {
  set x [expr {[place_row $group $x] + $gap}]
}
puts "pins: [llength $placed] pins from [format %.2f [expr {$middle - $width}]] to [format %.2f $x] um"

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
