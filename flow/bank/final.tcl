# ibc_bank fill and final views

source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill the rows
# Only plain fillers of both flavors are used, because decap cells placed after
# routing can break spacing to the wires and a filler must match the implant of
# its neighbors.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Time the extracted layout
source [file dirname [info script]]/../common/cut_resistance.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack_by_corner final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report area, clock tree and hold buffers
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_buffers
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set area [cell_area]
puts [format "final: cell area %.1f um2, %d hold buffers of %.1f um2 (%.1f%%)" \
  $area $hold_buffers $hold_area [expr {100 * $hold_area / $area}]]
report_clock_latency -digits 1
