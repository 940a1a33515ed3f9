# ASAP7 libraries and wire values

set platform $::env(PLATFORM_DIR)
set_thread_count 4

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Read one corner's timing views
proc read_views {name {corner ""}} {
  set lib $::platform/lib/NLDM
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scene $lib/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    read_liberty {*}$scene $lib/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
    read_liberty {*}$scene $lib/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
  }
  read_liberty {*}$scene $lib/fakeram_256x128.lib
}

# Read the slow corner, or every corner named in CORNERS
# The SRAM has a typical view only, which serves every corner.
set corner_views {slow SS typical TT fast FF}
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_views [dict get $corner_views $corner] $corner
  }
} else {
  read_views [dict get $corner_views $corners]
}

# Sum the standard-cell area in um2, without SRAMs, taps and fill
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / 1e6}
}

# Print setup and hold slack at every corner
proc report_slack_by_corner {stage} {
  foreach corner [sta::corners] {
    set name [$corner name]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $name \
      [worst_slack -corner $name -max] [total_negative_slack -corner $name -max] \
      [worst_slack -corner $name -min] [total_negative_slack -corner $name -min]]
  }
}
