# ASAP7 libraries and wire values

set platform $::env(PLATFORM_DIR)
set_thread_count 4

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Read the SS timing views
set lib $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib/fakeram_256x128.lib
