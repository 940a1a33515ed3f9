# Top-level views

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/read_constraints.tcl

# Read the partition's timing views once it has them
# Each corner takes the view of its own name beside the slow one, and the
# slow view stands in where that is missing.
if {![info exists ::env(BANK_LIB)] || ![file exists $::env(BANK_LIB)]} {
  puts "views: no timing view of the partition, paths through it are not timed"
} elseif {[llength $corners] == 1} {
  read_liberty $::env(BANK_LIB)
} else {
  foreach corner $corners {
    set suffix [dict get {slow ss typical tt fast ff} $corner]
    set view [string map [list _ss.lib _$suffix.lib] $::env(BANK_LIB)]
    if {![file exists $view]} {
      puts "views: no $corner view of the partition, the slow view stands in"
      set view $::env(BANK_LIB)
    }
    read_liberty -corner $corner $view
  }
}
