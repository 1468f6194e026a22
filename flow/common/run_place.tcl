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
scan_enable_tree $enables 24 8 BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R
if {[info exists repeated_ports]} {
  foreach port $repeated_ports {
    port_repeaters $port BUFx4_ASAP7_75t_R $repeater_step
  }
}
global_connect

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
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
