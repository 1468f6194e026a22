# Power intent of the gather unit
upf_version 2.1

set_design_top gather_unit
set_scope .

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is switched outside the unit by the chip's power controller, at pwr_req, so no power
# switch is created here.

# Slice output clamps
# The clamps are already instantiated in the top's RTL as kit AND2 and OR2 cells on VDD, one set
# per slice with its own control bit. These strategies describe them and must not add cells.
# Timing repair resizes the clamps and changes their threshold voltage, so every AND2 and OR2 of
# drive 2 to 6 counts as a clamp. The control signals are the RTL's nets, which the final netlist
# buffers under other names.
set clamp_low_cells {}
set clamp_high_cells {}
foreach drive {2 4 6} {
  foreach vt {R L SL} {
    lappend clamp_low_cells AND2x${drive}_ASAP7_75t_$vt
    lappend clamp_high_cells OR2x${drive}_ASAP7_75t_$vt
  }
}

foreach slice {0 1 2 3} {
  set_isolation ISO_SLICE${slice}_LOW -domain PD_SLICE \
    -elements [list u_slice${slice}] \
    -applies_to outputs \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal "clamp_pass\[$slice\]" -isolation_sense low \
    -location parent

  set_isolation ISO_SLICE${slice}_IDLE -domain PD_SLICE \
    -elements [list u_slice${slice}/idle] \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 1 \
    -isolation_signal "clamp_set\[$slice\]" -isolation_sense high \
    -location parent

  use_interface_cell CLAMP_LOW${slice} -domain PD_SLICE \
    -strategy [list ISO_SLICE${slice}_LOW] -lib_cells $clamp_low_cells
  use_interface_cell CLAMP_HIGH${slice} -domain PD_SLICE \
    -strategy [list ISO_SLICE${slice}_IDLE] -lib_cells $clamp_high_cells
}

# Level shifters
# VDD and VDD_SW are at the same voltage.
set_level_shifter LS_NONE -domain PD_SLICE -applies_to both -no_shift

# Power states
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_GATHER -supplies {VDD VDD_SW VSS}
add_pst_state SLICES_ON -pst PST_GATHER -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_GATHER -state {ON OFF GND}
