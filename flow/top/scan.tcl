# Top-level scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

# Swap the top's own flops for their scan twins
# SI is tied to the flop's own QN until the chains are stitched after
# placement, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: swapped $swapped flops"

# Stop on a flop left without a twin
# The TAP's flops with asynchronous set and reset stay, because they already
# sit behind scan muxes in the RTL.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^DFF} [$master getName]]} {
    continue
  }
  if {[regexp {^DFFASRHQN} [$master getName]] && [regexp {^u_tap[./]} [$inst getName]]} {
    incr kept
    continue
  }
  error "scan: [$inst getName] ([$master getName]) has no scan twin"
}
puts "scan: kept $kept TAP flops with asynchronous reset"

global_connect

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
