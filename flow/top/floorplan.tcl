# Top-level floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_lef $::env(BANK_LEF)
read_verilog $::env(NETLIST)
link_design ibc_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the partition
set bank_lib [[ord::get_db] findMaster $bank_master]
if {$bank_lib eq "NULL"} {
  error "no LEF for $bank_master"
}
set bank_width [expr {[$bank_lib getWidth] / double($dbu)}]
set bank_height [expr {[$bank_lib getHeight] / double($dbu)}]
puts "floorplan: $bank_master is $bank_width x $bank_height um"

# Size the die
# Columns step on a 0.432 um grid, which holds the cell site and the M3 and
# M5 tracks, so that every partition sees its pins on the top's tracks.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set edge_x [snap_up $channel $x_grid]
set edge_y [snap_up $channel $row_height]
set column_pitch [snap_up [expr {$bank_width + $channel}] $x_grid]
set spine [snap_up $spine_width $row_height]
set die_width [expr {2 * $edge_x + ($bank_columns - 1) * $column_pitch + $bank_width}]
set die_height [expr {2 * $edge_y + 2 * $bank_height + $spine}]
puts [format "floorplan: die %.3f x %.3f um, spine %.2f um, channels %.3f um" \
  $die_width $die_height $spine [expr {$column_pitch - $bank_width}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions
# Bank b sits in column b mod 4, the north row (R0) for b < 4 and the south
# row mirrored about x (MX), so that both rows face the spine with their pins.
set south_y $edge_y
set north_y [expr {$edge_y + $bank_height + $spine}]
set banks [lsort -dictionary [get_cells -filter "ref_name == $bank_master" *]]
if {[llength $banks] != 2 * $bank_columns} {
  error "expected [expr {2 * $bank_columns}] instances of $bank_master, found [llength $banks]"
}
foreach bank $banks {
  set name [get_full_name $bank]
  if {![regexp {u_bank(\d+)$} $name -> index]} {
    error "partition $name does not follow u_bankN"
  }
  set column [expr {$index % $bank_columns}]
  set x [expr {$edge_x + $column * $column_pitch}]
  if {$index < $bank_columns} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep rows to the spine
# The row halo covers the channels between partitions, so the only rows
# left are in the spine, a few rows clear of the partitions' pins.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x [expr {$column_pitch - $bank_width}] -halo_width_y $bank_keepout

# Hold register groups to their place in the spine
set spine_low [expr {$south_y + $bank_height + $bank_keepout}]
set spine_high [expr {$north_y - $bank_keepout}]
foreach {group pattern centre length} $logic_groups {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $pattern [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} {
    error "region $group matches no instance"
  }
  set x0 [snap_up [expr {$centre * $die_width - $length / 2}] $x_grid]
  set x1 [expr {$x0 + $length}]
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($spine_low * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($spine_high * $dbu)}]
  set members_group [odb::dbGroup_create $region $group]
  foreach inst $members {
    $members_group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells (%.0f um2) from x = %.1f to %.1f um" \
    $group [llength $members] $area $x0 $x1]
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
