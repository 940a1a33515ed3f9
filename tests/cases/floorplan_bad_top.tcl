# Broken top floorplan

source flow/common/platform.tcl
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn a south partition to face the die edge
set bank [$block findInst u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient R0

# Drop a north partition into the spine, widening its outer channel
set bank [$block findInst u_bank0]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation $x [expr {$y - 10 * $dbu}]

# Move a request pin to the east edge
set die [$block getDieArea]
set bterm [$block findBTerm req_valid]
set old [lindex [$bterm getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 24}]
$pin setPlacementStatus PLACED

# Add a flop without scan
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spare_flop]
set row [lindex [$block getRows] 0]
$flop setLocation [[$row getBBox] xMin] [[$row getBBox] yMin]
$flop setPlacementStatus PLACED

write_def $::env(STAGE_OUT).def
