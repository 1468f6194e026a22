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
set strips [port_strips]
if {[llength $strips]} {
  strip_attach $strips
  scan_enable_plan $enables $strips 16 8 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 60.0

  # The tree is legalized with the other cells, which timing-driven placement then moves
  # again, and held fixed from here on
  detailed_placement
  hold_enable_tree
} else {
  scan_enable_tree $enables 24 8 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 80.0
}
if {[info exists repeated_ports]} {
  foreach port $repeated_ports {
    port_repeaters $port BUFx4_ASAP7_75t_R $repeater_step
  }
}
global_connect

global_placement -timing_driven -density $place_density
if {[file exists $flow_dir/$level/after_global_place.tcl]} {
  source $flow_dir/$level/after_global_place.tcl
}
if {[llength $strips]} {
  scan_enable_reassign 24 16 40.0 BUFx6f_ASAP7_75t_R
}

# test_mode is a constant in every mode's constraints, so repair would leave the logic that
# it feeds alone. At the top an INVx1 from it drove 290 um to a clamp enable's gate (1.6 ns
# of slew at sign-off), so repair runs with the constant lifted. The top lifts scan_en as
# well, and estimates the wires after the lift, because a net that is constant when the
# estimate runs gets no wire: an enable leaf with 24 loads over 120 um read 64 ps at
# placement and 0.9 ns after routing.
proc repair_lifted {ports} {
  unset_case_analysis [get_ports $ports]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports $ports]
}
if {[llength $strips]} {
  repair_lifted {scan_en test_mode}
} else {
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
strip_attach $strips
detailed_placement
if {[llength $strips]} {
  hold_enable_tree
}

# Long wires across the top's band come out of repair_design with slow chains of slew
# buffers; setup repair rebuilds them (at the top 714 ps of WNS fell to 200).
estimate_parasitics -placement
repair_timing -setup
if {[llength $strips]} {
  # Setup repair leaves some nets over the slew limit (37 at the top, up to 370 ps), and no
  # later stage repairs slew, so the lifted repair runs again, and setup repair after it
  repair_lifted {scan_en test_mode}
  strip_attach $strips
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
}
strip_attach $strips
detailed_placement
check_placement -verbose

# Grid work that the placer must not see
# Placement and repair read the supply drop of the grid, so straps added at the floorplan
# moved the whole placement (runs 49, 51 and 53).
if {[file exists $flow_dir/$level/grid_after_place.tcl]} {
  source $flow_dir/$level/grid_after_place.tcl
}

estimate_parasitics -placement
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
