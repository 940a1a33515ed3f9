# ibc_bank floorplan

source [file dirname [info script]]/../common/platform.tcl
read_verilog $::env(NETLIST)
link_design ibc_bank
set block [ord::get_db_block]

# Sum the cell area, counting each flop at its scan twin's size
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams [$inst getName]
    continue
  }
  set scan_name [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells [format %.1f $cell_area] um2 with scan flops, SRAMs [format %.1f $sram_area] um2"

# Size the core
# The unrotated SRAM is 84 um tall, so the core needs at least 312 rows of 0.27 um.
# The die is a 2:1 rectangle with a margin of 1.08 um, and grows only if 54% utilization needs it.
set row_height 0.270
set site_width 0.054
set margin 1.080
set utilization 0.54
set rows 312
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set sites [expr {int(round((2 * $die_height - 2 * $margin) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  if {$cell_area + $sram_area <= $utilization * $core_width * $core_height} break
  incr rows 2
}
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, $rows rows of $sites sites"
puts "floorplan: utilization before taps [format %.1f [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]%"
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

# Place the SRAMs at the short ends with their pins facing the logic
# The macro's pins lie on its west edge, so the west copy is mirrored (MY).
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / 1000.0}]
set core_lly [expr {[$core yMin] / 1000.0}]
set core_urx [expr {[$core xMax] / 1000.0}]
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "floorplan: expected two SRAMs, found [llength $srams]"
}
lassign $srams west east
set sram_width [expr {[[[$block findInst $east] getMaster] getWidth] / 1000.0}]
place_macro -macro_name $west -location [list $core_llx $core_lly] -orientation MY
place_macro -macro_name $east -location [list [expr {$core_urx - $sram_width}] $core_lly] -orientation R0
foreach name $srams {
  set sram [$block findInst $name]
  $sram setPlacementStatus FIRM
  puts "floorplan: $name at [$sram getLocation] [$sram getOrient]"
}

# Cut rows and place taps
# Keep 2.16 um between the SRAMs' pin edges and the rows for pin access.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 0

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
