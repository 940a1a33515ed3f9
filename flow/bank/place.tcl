# ibc_bank global placement

source [file dirname [info script]]/../common/load.tcl

# Keep flops LVT and away from cells without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}
set_wire_rc -clock -layer M5

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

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
