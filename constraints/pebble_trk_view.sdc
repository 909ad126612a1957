# The chip drives and loads the ports with its own cells and wires, so a timing view written
# with the mode's driving cell and port loads would count them twice. The functional mode's SDC
# is read whole with those two commands turned off, and the rest stays as signed off.
set view_boundary {set_driving_cell set_load}
foreach command $view_boundary {
  rename $command view_kept_$command
  proc $command {args} {}
}

source [file join [file dirname [file normalize [info script]]] pebble_trk_func.sdc]

foreach command $view_boundary {
  rename $command {}
  rename view_kept_$command $command
}
