# Broken partition floorplan

source flow/common/platform.tcl
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Turn the east SRAM's pins to the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
$sram setPlacementStatus PLACED
$sram setOrient MY

# Push a logic cell onto that SRAM
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2700}]
    break
  }
}

# Move a tile output pin to the north edge
set die [$block getDieArea]
set bterm [$block findBTerm {tile_data[0]}]
set old [lindex [$bterm getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

# Add a flop without scan
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spare_flop]
set row [lindex [$block getRows] 0]
$flop setLocation [[$row getBBox] xMin] [[$row getBBox] yMin]
$flop setPlacementStatus PLACED

write_def $::env(STAGE_OUT).def
