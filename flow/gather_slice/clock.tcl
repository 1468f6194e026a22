# Slice clock tree

# Tree cells in SLVT, sized by their loads. A port path gets no pessimism removal between
# the register that the port budgets count from and its own register, so it pays the 5%
# derates on both latencies, about a tenth of the tree. SLVT took the tree from about
# 272 to 229 ps, which closed the memory port paths. Skew is bounded, or the builder
# spends it on data paths and the port registers drift from the mean arrival.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_root BUFx16f_ASAP7_75t_SL
set tree_max_skew 25

# Each SRAM's clock pins load its own buffer with about 25 to 50 fF, twice a leaf's
# registers, so that buffer is larger than the leaves'
set sram_clock_buffer BUFx16f_ASAP7_75t_SL

# Clock wires are estimated as M5, where the tree routes, not at the kit's default
set clock_wire_layer M5

# Repair margins
# The SRAMs' hold times come from a typical view only, so hold into them is repaired
# against 28 ps of clock uncertainty, 20 more than the SDC's.
set setup_margin 10
set hold_margin 5
set sram_hold_uncertainty 28

# Repair on the global routes, before detailed routing
set route_setup_margin 5
set route_hold_margin 3

# ECO repair on extracted wires
# Only the nets that the ECO routes again move after its repair, so its margins are smaller
# than the route's
set eco_setup_margin 4
set eco_hold_margin 2

# The slice's extracted setup has come out better than its repaired global route, so a
# route 15 ps short at that point still goes to the detailed router
set route_setup_floor -15.0
