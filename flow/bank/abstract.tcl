# ibc_bank abstract

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set lib $platform/lib/NLDM
set_thread_count 4

# Read the cells with one corner's timing views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib/fakeram_256x128.lib
read_db $::env(STAGE_IN)

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top adds its own drivers, so the commands are dropped here.
source [file dirname [info script]]/../common/read_constraints.tcl
rename set_driving_cell real_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename real_set_driving_cell set_driving_cell

# Estimate wires from the placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the timing view
set name ibc_bank_[string tolower $corner]
write_timing_model -library_name $name -cell_name ibc_bank $::env(STAGE_OUT)_[string tolower $corner].lib
puts "abstract: $name.lib from the placed partition"

# Write the LEF once, with the slow view
# Every layer that the partition uses is blocked over its whole outline,
# so the top can cross it only above M6.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "abstract: ibc_bank.lef, %.3f x %.3f um, %d pins" \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [llength [$block getBTerms]]]
}
