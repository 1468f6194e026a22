# Gather slice, a hardened block tested where it stands by the top's testbench
include = "signoff/gather_slice.limits.toml"
design = "designs/gather_slice.json"
patience = 3

[files]
synth = "build/gather_slice/synth/synth.v"
def = "build/gather_slice/final.def"
gds = "build/gather_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gather_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_slice/shift.sdc"]

# Port budgets, derived from the top's in the constraints document
[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_valid", "req_slot*", "req_line*", "req_word*", "req_wide", "req_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rel_valid", "rel_slot*", "rel_data*", "rel_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mem_req_valid", "mem_req_addr*", "mem_req_tag*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.400]           # into the skid buffer in the top's strip, through the clamp
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mem_req_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]            # from the skid buffer's ready register in the top's strip
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mem_rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]            # from the top's response register in the strip below
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "bist_run", "idle", "stall_pulse", "drop_pulse", "bist_done", "bist_fail*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.400]            # the top's 2,000 ps in shift plus its wire to the east edge
output_ns = [0.0, 2.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; scan_en is 0 in functional operation"
