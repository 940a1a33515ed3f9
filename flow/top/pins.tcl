# Top-level pins

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the spine between the two rows of partitions
set spine_low 0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
  }
}
puts [format "pins: spine from y = %.2f to %.2f um" $spine_low $spine_high]

# Fix the clock pin in the middle of the south edge
place_pin -pin_name $clock_port -layer $south_pin_layer \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Give each group its edge
# West and east pins keep within the spine, because nothing but M7 may
# cross a partition and M7 runs north and south.
set placed [list $clock_port]
foreach {side patterns} $pin_groups {
  set ports [get_ports $patterns]
  switch $side {
    west  {set region [format "left:%.3f-%.3f" $spine_low $spine_high]}
    east  {set region [format "right:%.3f-%.3f" $spine_low $spine_high]}
    south {set region "bottom:*"}
  }
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    lappend placed [get_full_name $port]
  }
  puts "pins: [llength $ports] ports on the $side edge"
}

# Stop on a port without an edge
set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports without an edge: $missing"
}

place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layer

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
