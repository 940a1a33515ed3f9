# ibc_bank scan flop swap

source [file dirname [info script]]/../common/platform.tcl
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

# Swap every flop for its scan twin
# The twin has the same D, CLK and QN pins plus SI and SE, so the cell is rebuilt under its own name.
# SI is tied to the flop's own QN until the chains are stitched after placement, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Stop on any flop left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^DFF} [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: swapped $swapped flops"

# Join the new cells' supply pins
global_connect

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
