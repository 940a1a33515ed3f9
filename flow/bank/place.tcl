# ibc_bank global placement

source [file dirname [info script]]/../common/load.tcl

# Keep flops LVT and away from cells without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}
set_wire_rc -clock -layer M5

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the inputs that buffer_ports leaves out (bist_en and scan_en)
# Later repairs remove buffers that a script inserts itself, so these are kept by dont_touch.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] eq "clk" || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {![llength $loads] || ([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name [$term getName]_buffer -net_name [$term getName]_buffered]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts "place: buffered input [$term getName]"
}

# Place
# The logic band between the SRAMs is about 40% full, so a density of 0.65 keeps it compact near the pins.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Repair slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
