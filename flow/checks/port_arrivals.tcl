# Clock arrival at the top's port registers by group, one corner a session

set corner $::env(CORNER)
set out $::env(OUT)
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "port arrivals: $name $::env($name) is missing"
  }
}
set_thread_count $::env(THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Sign-off measures port skew on the plain arrival, without the OCV derates
unset_timing_derate

# Port registers
# Those whose D pin an input with a budget reaches, or whose output reaches such an output,
# through logic alone
set budget_ports {mem* idx_* elem_* ahb_*}
set registers {}
proc add_register {inst} {
  set name [get_full_name $inst]
  if {$name eq "" || [get_property $inst is_macro] || ![llength [get_pins -quiet $name/CLK]]
      || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
    return
  }
  dict set ::registers $name $inst
}
foreach pin [get_fanout -from [get_ports -filter "direction == input" $budget_ports] -endpoints_only] {
  add_register [get_cells -of_objects $pin]
}
foreach inst [get_fanin -to [get_ports -filter "direction == output" $budget_ports] -startpoints_only -only_cells] {
  add_register $inst
}
if {![dict size $registers]} {
  error "port arrivals: no port registers found"
}

# Arrival at each clock pin, early and late averaged
set block [ord::get_db_block]
set die_x [[$block getDieArea] xMax]
set groups {}
set sinks [open [file rootname $out].tsv w]
dict for {name inst} $registers {
  set clock_pin [get_pins $name/CLK]
  with_output_to_variable text {report_arrival -digits 3 $clock_pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port arrivals: no clock arrival at $name/CLK"
  }
  puts $sinks "$name\t$early\t$late"
  if {[regexp {^u_memory_port([0-3])\.} $name -> port]} {
    set group strip$port
  } else {
    set box [[$block findInst $name] getBBox]
    set group [expr {[$box xMin] > 0.9 * $die_x ? "east" : "band"}]
  }
  dict lappend groups $group [list [expr {($early + $late) / 2}] $name]
}

close $sinks
# Reference: the mean over every register clock pin, from which the port budgets count
set sinks_total 0.0
set sink_count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set sinks_total [expr {$sinks_total + ($early + $late) / 2}]
    incr sink_count
  }
}
set mean [expr {$sinks_total / $sink_count}]
set all [concat {*}[dict values $groups]]
set report [open $out w]
puts $report [format "corner %s, %d port registers, mean arrival over %d registers %.1f ps" $corner [llength $all] $sink_count $mean]
puts $report [format "%-7s %6s %8s %8s %8s %11s %11s" group count min mean max "min-mean" "max-mean"]
foreach group [lsort [dict keys $groups]] {
  set values [lmap item [dict get $groups $group] {lindex $item 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-7s %6d %8.1f %8.1f %8.1f %11.1f %11.1f" $group [llength $values] $low $average $high \
    [expr {$low - $mean}] [expr {$high - $mean}]]
}
set worst [lindex [lsort -real -index 0 -decreasing [lmap item $all {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
puts $report [format "worst %.1f ps from the mean at %s" {*}$worst]
close $report
puts "port arrivals: [exec cat $out]"
