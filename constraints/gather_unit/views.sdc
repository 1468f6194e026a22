# Functional mode of the gather unit without outside drivers, for its timing views
set constraints [file dirname [info script]]
set clk_period 714
set scan_port_delay 100

source [file join $constraints clocks.sdc]

# Test controls
# scan_en is held at 0 outside scan test, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 outside scan test, so the clamps follow the power sequencer and pwr_req its flop.
set_case_analysis 0 [get_ports test_mode]

# Outside load
set_load 5 [all_outputs]

source [file join $constraints interface.sdc]
