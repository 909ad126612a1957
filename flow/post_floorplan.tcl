set hooks [file dirname [file normalize [info script]]]
source $hooks/macros.tcl
source $hooks/scan_swap.tcl
source $hooks/regions.tcl
