# Top-level views

source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/read_constraints.tcl

# Read the partition's timing view once it has one
if {[info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)]} {
  read_liberty $::env(BANK_LIB)
} else {
  puts "views: no timing view of the partition, paths through it are not timed"
}
