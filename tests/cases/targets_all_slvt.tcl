# Partition turned all SLVT

read_db $::env(STAGE_IN)
set db [ord::get_db]

# Swap every LVT logic cell for its SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "all_slvt: $swapped cells swapped to SLVT"

write_db $::env(STAGE_OUT).odb
