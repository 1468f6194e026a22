# Top settings

set top_module gather_unit

# Four slices in a row on the south edge, a strip under them for the clamps and the
# memory-port buffers, and a band across the north for the top's own logic and SRAMs
set slice_master gather_slice
set channel 11.664
set west_margin 6.048
set east_margin 12.096
set strip_height 7.56
set band_utilization 0.40
set core_margin 1.08

# Signals route on M2 to M7; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

set macro_halo 1.08
set pin_edge_keepout 4.32

set tap_pitch 40.0
set scan_clock clk
set scan_chains 4
set place_density 0.62
set buffer_port_cell BUFx4_ASAP7_75t_R
