set core_period 7.30
set ring_period 50.0
source [file join [file dirname [file normalize [info script]]] pebble_trk_clocks.sdc]

source /opt/signoff/sdc.tcl
set scan_input_delay 3.3
set scan_output_delay 3.65
source [file join $constraints_dir pebble_trk_ports.sdc]

# The layout is built for all three modes at once, so the test pins stay free and are timed
# as slow inputs. Shift paths then get hold repair, and the test logic stays bounded.
set test_pins [get_ports {scan_en test_mode mbist_en}]
set_input_delay {*}$core_outside -max 1.0 $test_pins
set_input_delay {*}$core_outside -min 0.0 $test_pins
set_input_delay {*}$ring_outside -max 1.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# scan_en reaches scan_out through the gate that holds scan_out low in function, a path that
# only shift mode uses, where both clocks run at 40 ns with 10 ns port budgets. The layout
# therefore bounds it by that mode's 20 ns rather than by the 7.30 ns crossing bound.
set_max_delay 20.0 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Data nets are held to 1.0 ns of transition in the layout. Weak cells left on long wires
# reached 1.6 ns, and such a path lost 0.5 ns between the flow's nominal extraction and the
# sign-off's slow corner with its larger wire resistance. The ECO round's setup margin now
# covers that loss; at 0.75 ns the repair buffers took about 8,000 um2 more.
set_max_transition 1.0 [current_design]
