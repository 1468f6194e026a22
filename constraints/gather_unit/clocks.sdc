# Clocks of the gather unit, in ps and fF
set_units -time ps -capacitance fF

# clk
# The mode file sets clk_period: 714 in func and slices_off, 5000 in shift.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# clk and tck crossings
# The run bit and the acknowledge of done from the test access port enter two-flop synchronizers on clk.
# Their wires are held to one clk period, so the synchronizers' latency stays bounded, and they have no
# hold requirement.
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Both are captured asynchronously, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The done bit enters a two-flop synchronizer on tck, and the FAIL bits are captured only while the
# synchronized done is 1, at least one tck period after they last changed, since they load only while
# done and its acknowledge are both 0. One clk period bounds both.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# done and FAIL are captured asynchronously, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The output-buffer SRAM has a typical timing view only, so it gets 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
