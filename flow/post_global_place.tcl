set hooks [file dirname [file normalize [info script]]]
source $hooks/scan_stitch.tcl
source $hooks/spares.tcl
