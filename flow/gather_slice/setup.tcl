# Slice settings

set top_module gather_slice

# Outline: 1:2 wide to tall at 62% of the core
set height_over_width 2.0
set utilization 0.62
set core_margin 1.08

# Signals route on M2 to M6, the slice's supply pins are its M6 straps
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

# Macros: rows stay this far from an SRAM, and the strip along its pin edge
# takes no logic in global placement
set macro_halo 1.08
set pin_edge_keepout 4.32

set tap_pitch 40.0
set scan_clock clk
set scan_chains 8
set repeated_ports test_mode
set repeater_step 60.0
set place_density 0.68
