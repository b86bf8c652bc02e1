# Placement repair of the speed grade: the 1.05 GHz grade's settings, then the bus plan's layers
source [file join [file dirname [info script]] resize_pre.tcl]
source [file join [file dirname [info script]] bus_layers.tcl]
