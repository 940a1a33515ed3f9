# Reopen a saved stage

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/read_constraints.tcl
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
source $platform/setRC.tcl
