# Broken top scan chains

source flow/common/platform.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Take out the first lockup latch, joining its input to its output
set latch [$block findInst scan_lockup_0]
$latch setDoNotTouch 0
set in [[$latch findITerm D] getNet]
set out [[$latch findITerm Q] getNet]
foreach iterm [$out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $in
  }
}
odb::dbInst_destroy $latch

# End a chain on a synchronizer's first stage
set net [[$block findBTerm "scan_out\[56\]"] getNet]
while 1 {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {![string match BUF* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
$driver rename u_spare_sync.metastable\[0\]

write_def $::env(STAGE_OUT).def
