# Views of a placed block for the level above: an abstract LEF and one corner's Liberty.
# Each corner has a session of its own, because with several corners loaded every view gets
# the slow clock-to-output. The SDC has no set_driving_cell, whose cell would count into
# every arc.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set views $build/views
file mkdir $views

# A routed block is timed on extracted wires with its clock tree propagated, so that its
# views carry the tree's latency (the clock tree paths) for the level above to match
set database $::env(VIEWS_DATABASE)
read_db $build/$database.odb
if {$database in {route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$database in {route final}} {
  set_propagated_clock [all_clocks]
  set_cut_resistance
  extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top_module}_$corner $views/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
