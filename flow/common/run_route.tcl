# Routing stage: global route, judged on its overflow and slack, then detailed route

define_corners slow fast
source [file join [file dirname [info script]] setup.tcl]
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source $flow_dir/common/report.tcl
source $flow_dir/$level/clock.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set reports $build/reports
file mkdir $reports

# Slack at each corner and the summary's extra lines
proc report_corners {stage lines} {
  global reports
  foreach corner {slow fast} {
    lappend lines [format "setup_wns_${corner}_ps %.1f" [worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_${corner}_ps %.1f" [total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_wns_${corner}_ps %.1f" [worst_slack -min -corner $corner]]
    lappend lines [format "hold_tns_${corner}_ps %.1f" [total_negative_slack -min -corner $corner]]
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    regexp {(\S+)\s+(\S+) latency\n\s*(\S+) skew} $latency -> earliest latest spread
    lappend lines "clock_latency_${corner}_ps $earliest $latest" "clock_latency_spread_${corner}_ps $spread"
  }
  set file [open $reports/${stage}_summary.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Markers in a report of the router's, one for each violation
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# SRAM clock pins, for the hold margin into the SRAMs
if {![info exists hardened_blocks]} {
  set hardened_blocks {}
}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened_blocks} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "route: [llength $sram_pins] SRAM clock pins"

# SRAM pins reached on M4 alone
# The kit's SRAM pins are 24 nm squares at the macro's edge, with the macro's own M4
# supply rails 24 nm inside them. At the east waiter and entry stores the router came
# down onto the pins from M5 and left 655 spacing and end-of-line faults against those
# rails. A strip of M5 blockage over each SRAM's pin column keeps it to M4 there.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_width [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened_blocks} continue
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  odb::dbObstruction_create $block $m5 [expr {$x0 - $pin_width}] $y0 [expr {$x1 + $pin_width}] $y1
}

# Global route
# A route that keeps overflow after its own rounds is taken again with the congestion
# allowed, so that its report can be read; the gate below keeps it from detailed routing.
proc route_globally {congestion} {
  file delete $congestion
  if {[catch {global_route -verbose -congestion_report_file $congestion} message]} {
    puts "global route: $message"
    global_route -verbose -congestion_report_file $congestion -allow_congestion
    return 0
  }
  return 1
}

set clean [route_globally $reports/groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage groute
report_corners groute [list "groute_clean $clean"]

# Repair on the global routes, then route again
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_pins
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
unset_clock_uncertainty -hold $sram_pins
detailed_placement
check_placement -verbose
set clean [route_globally $reports/grepair_congestion.rpt]
estimate_parasitics -global_routing
report_stage grepair
report_corners grepair [list "groute_clean $clean"]
write_db $build/groute.odb

# Detailed route only from a clean global route near timing
if {![info exists route_setup_floor]} {
  set route_setup_floor [expr {-0.015 * 714}]
}
set setup_floor $route_setup_floor
set setup [worst_slack -max]
if {!$clean || $setup < $setup_floor} {
  error [format "global route not fit for detailed routing: clean %d, setup WNS %.1f ps" $clean $setup]
}

set violations $reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1
set drc [count_markers $violations]
write_db $build/route.odb
write_def $build/route.def

# Timing on extracted wires
# The database is written first, because extraction drops the router's patches.
set_cut_resistance
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_stage route
report_corners route [list "router_violations $drc"]
