# Gather unit top level: the four slices are hardened blocks
# The bumps' sources for the drop analysis come from the grid script, in their own file
include = ["signoff/gather_unit.limits.toml", "signoff/gather_unit.power.toml"]
design = "designs/gather_unit.json"
patience = 4

[files]
synth = "build/gather_unit/synth/synth.v"
def = "build/gather_unit/final.def"
gds = "build/gather_unit/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gather_unit/func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/gather_unit/slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_unit/shift.sdc"]

# Port budgets of the project's own, derived in the constraints document
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n", "pwr_ack", "pwr_req", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The functional budgets hold in shift too
[[timing.port]]
name = ["idx_*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["elem_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mem*"]
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [8.0, 12.0]             # the tester changes tms and tdi at the falling edge of tck, 2 ns either way
output_ns = [-2.0, 2.0]            # and samples tdo at the rising edge
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]              # 40% of the shift period for the tester on each side
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.1]              # no tester drives them at speed: the outside wire only
output_ns = [0.0, 0.1]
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

[[macro]]
name = "gather_slice"
lef = "build/gather_slice/views/gather_slice.lef"
gds = "build/gather_slice/final.gds"
lib = { slow = "build/gather_slice/views/gather_slice_slow.lib", typical = "build/gather_slice/views/gather_slice_typical.lib", fast = "build/gather_slice/views/gather_slice_fast.lib" }

# Ports the register bus leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register bus never inserts wait states and never answers with an error (interface specification, section Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "the registers are 32 bits wide at word addresses, every access is taken as a 32-bit access, and NONSEQ and SEQ transfers are served alike"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
reason = "the power controller's acknowledge is asynchronous and enters the sequencer's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.bist_run$*"]
reason = "the memory-test run bit leaves a tck flop of the test access port and enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done$*"]
reason = "the memory-test done bit leaves a clk flop and enters a two-flop synchronizer on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.done$*"]
reason = "the test access port's synchronized done leaves a tck flop and returns through a two-flop synchronizer on clk as the acknowledge of done"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.fail*"]
reason = "the FAIL bits load only while done and its acknowledge from tck are both 0, so they hold still from before the synchronized done rises until after it falls, and tck captures them only together with it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "slices_off"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "during scan shift rst_n stays high and the reset synchronizer's flops are off the chains, so it changes nothing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the test access port asynchronously, as IEEE 1149.1 allows, and is released while tms is 1, which holds the port in Test-Logic-Reset whichever tck edge sees the release first"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; scan_en is 0 in functional operation"
