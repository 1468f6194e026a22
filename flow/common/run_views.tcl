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

# Mean clock latency of the block's registers
# The level above counts port budgets from the mean clock arrival over every register, its
# blocks' included, so each view has a record of the mean early and late latency from the
# block's clk pin at zero slew, over the rising-edge registers that sign-off counts as the
# tree's sinks (no macros, clock gates or dividers). The level above adds the change that the
# view's clock tree paths give for the slew at its pin.
if {[llength [get_clocks -quiet clk]]} {
  set count 0
  set early_sum 0.0
  set late_sum 0.0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "views: no clock arrival at [get_full_name $pin]"
    }
    incr count
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  if {!$count} {
    error "views: no registers on clk"
  }
  set channel [open $views/${top_module}_${corner}_latency.txt w]
  puts $channel "# Mean clock latency of $top_module's registers from its clk pin at zero slew, in ps, at the $corner corner (flow/common/run_views.tcl)"
  puts $channel [format "registers %d early %.3f late %.3f" $count [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
  close $channel
}
