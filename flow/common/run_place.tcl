# Placement stage: a first global placement, scan chains by place, timing-driven global
# placement, repair, detailed placement and setup repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl

read_db $build/floorplan.odb
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

global_placement -density $place_density
set enables [scan_stitch $scan_chains]
scan_enable_tree $enables 24 8 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 80.0
if {[info exists repeated_ports]} {
  foreach port $repeated_ports {
    port_repeaters $port BUFx4_ASAP7_75t_R $repeater_step
  }
}
global_connect

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# test_mode is a constant in every mode's constraints, so repair would leave the logic that
# it feeds alone. At the top an INVx1 from it drove 290 um to a clamp enable's gate (1.6 ns
# of slew at sign-off), so repair runs with the constant lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Long wires across the top's band come out of repair_design with slow chains of slew
# buffers; setup repair rebuilds them (at the top 714 ps of WNS fell to 200).
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
