# Port budgets of the gather unit, from the mean clock arrival at the port registers
set max_transition 200
set_max_transition $max_transition [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# Index stream
set_input_delay {*}$clk_outside -max 285 [get_ports -filter "direction == input" idx_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" idx_*]
set_output_delay {*}$clk_outside -max 285 [get_ports -filter "direction == output" idx_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" idx_*]

# Element stream
set_input_delay {*}$clk_outside -max 320 [get_ports -filter "direction == input" elem_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" elem_*]
set_output_delay {*}$clk_outside -max 320 [get_ports -filter "direction == output" elem_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" elem_*]

# Memory ports
set memory_port_delay 465
set_input_delay {*}$clk_outside -max $memory_port_delay [get_ports -filter "direction == input" mem*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" mem*]
set_output_delay {*}$clk_outside -max $memory_port_delay [get_ports -filter "direction == output" mem*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" mem*]

# AHB-Lite
set_input_delay {*}$clk_outside -max 355 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$clk_outside -max 355 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan
# The mode file sets scan_port_delay: the tester's share in shift, the outside wire alone in the other modes.
set_input_delay {*}$clk_outside -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Test access port
# The tester changes tms and tdi at the falling edge of tck, 2 ns either way, and samples tdo at the rising edge.
set_input_delay {*}$tck_outside -max 12000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 8000 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 2000 [get_ports tdo]
set_output_delay {*}$tck_outside -min -2000 [get_ports tdo]

# trst_n resets the test access port asynchronously and is released while tms is 1, which keeps the port in
# Test-Logic-Reset whichever tck edge sees the release first. We bound its wire to half a tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# A release of trst_n at any tck edge is safe for the same reason, so removal is not checked.
set_false_path -hold -from [get_ports trst_n]

# Reset
# rst_n clears the two flops of its reset synchronizer asynchronously and is released through them, so we
# only bound its wire to one clk period.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's second flop holds the reset for a cycle after any release, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]

# Power handshake
# pwr_ack is asynchronous and enters a two-flop synchronizer. Its wire is held to one clk period.
set_max_delay 714 -ignore_clock_latency -from [get_ports pwr_ack]
# pwr_ack is captured asynchronously, so hold has no meaning.
set_false_path -hold -from [get_ports pwr_ack]
# pwr_req leaves a sequencer flop through one gate to a controller that samples it asynchronously.
set_max_delay 714 -ignore_clock_latency -to [get_ports pwr_req]
# The power controller samples pwr_req asynchronously, so hold has no meaning.
set_false_path -hold -to [get_ports pwr_req]
