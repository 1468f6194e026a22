# Port budgets of the gather slice, from the mean clock arrival at the port registers
set_load 5 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Requests from the top
set_input_delay {*}$clk_outside -max 400 [get_ports {req_valid req_slot* req_line* req_word* req_wide}]
set_input_delay {*}$clk_outside -min 0 [get_ports {req_valid req_slot* req_line* req_word* req_wide}]
set_output_delay {*}$clk_outside -max 400 [get_ports req_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports req_ready]

# Releases to the top
set_output_delay {*}$clk_outside -max 400 [get_ports {rel_valid rel_slot* rel_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rel_valid rel_slot* rel_data*}]
set_input_delay {*}$clk_outside -max 400 [get_ports rel_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rel_ready]

# Memory port
# The top registers requests, ready and beats in its strip under the slice, so the memory
# port faces top flops like the other ports.
set_output_delay {*}$clk_outside -max 400 [get_ports {mem_req_valid mem_req_addr* mem_req_tag*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {mem_req_valid mem_req_addr* mem_req_tag*}]
set_input_delay {*}$clk_outside -max 400 [get_ports mem_req_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports mem_req_ready]
set_input_delay {*}$clk_outside -max 400 [get_ports mem_rsp_*]
set_input_delay {*}$clk_outside -min 0 [get_ports mem_rsp_*]

# Reset, status and memory test
set_input_delay {*}$clk_outside -max 400 [get_ports {rst_n bist_run}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n bist_run}]
set_output_delay {*}$clk_outside -max 400 [get_ports {idle stall_pulse drop_pulse bist_done bist_fail*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {idle stall_pulse drop_pulse bist_done bist_fail*}]

# Scan
# The mode file sets scan_port_delay: the top's scan port budget plus its wire to the east edge.
set_input_delay {*}$clk_outside -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
