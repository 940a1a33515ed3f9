# Top settings with signals on the mesh

source flow/top/settings.tcl
set max_signal_layer M8
