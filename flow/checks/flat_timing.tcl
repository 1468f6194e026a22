# Flat timing of the top with its slices linked in, one mode and one corner a session

set top $::env(TOP)
set slice $::env(SLICE)
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
set prefix $results/${mode}_$corner
file mkdir $results
file delete $prefix.txt

# Inputs
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) is missing"
  }
}
if {![llength $::env(LIB_FILES)]} {
  error "flat timing: no libraries for corner $corner"
}
foreach library $::env(LIB_FILES) {
  if {![file readable $library]} {
    error "flat timing: library $library is missing"
  }
}

# OpenSTA has no thread setting of its own, and links the hierarchy without -hier
set layout_tool [expr {[info commands ord::get_db] ne ""}]
if {$layout_tool} {
  set_thread_count $::env(THREADS)
}

# Design
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$layout_tool} {
  link_design -hier $top
} else {
  link_design $top
}

# Parasitics, the top's and each slice copy's
read_spef $::env(TOP_SPEF)
set slice_instances [get_cells -filter "ref_name == $slice" *]
if {![llength $slice_instances]} {
  error "flat timing: $top has no instance of $slice"
}
foreach instance $slice_instances {
  read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
}

# Constraints
# The SDC measures the port budgets from the mean clock arrival, which it finds only once
# it knows the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM derate
# The top's constraints give 10% only to its own SRAM. The slices' SRAMs also have a
# typical view only, so every such macro gets the 10% here, as in the slice's constraints.
foreach macro $::env(TYPICAL_ONLY_CELLS) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Annotation
# A loaded net without parasitics is timed as a bare pin load and looks fast, so any such
# driver stops the run. Drivers with no load (the full adders' unused carry outputs) and
# constant drivers (tie cells and what they feed) have nothing to time and are left out.
proc needs_parasitics {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set pin [get_ports -quiet $name]
    if {![llength $pin]} {
      error "flat timing: the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    return 0
  }
  with_output_to_variable value [list report_constant $pin]
  expr {![regexp {^\S+\s+[01]\M} $value]}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open ${prefix}_annotation.txt w]
puts $report $annotation
set missing {}
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
  # Deeper lines list the loads that a partly annotated driver does not reach
  if {[string match "  *" $line]} continue
  set name [string trim $line]
  if {$kind eq "" || $name eq ""} continue
  if {$kind eq "partially unannotated" || [needs_parasitics $name]} {
    lappend missing "$kind $name"
  }
}
if {$kind eq ""} {
  error "flat timing: the annotation report of $mode $corner could not be read"
}
puts $report "loaded drivers without full parasitics: [llength $missing]"
puts $report [join $missing \n]
close $report
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded drivers lack parasitics in $mode $corner, the first [lindex $missing 0] (${prefix}_annotation.txt)"
}

# Paths
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > ${prefix}_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay min -group_path_count 40 -sort_by_slack -format end > ${prefix}_hold_ends.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > ${prefix}_hold_paths.txt

# Paths across each slice's boundary, into it and out of it
set lines {}
set crossing_setup 1e30
set crossing_hold 1e30
file delete ${prefix}_crossing_paths.txt
foreach instance $slice_instances {
  set name [get_full_name $instance]
  foreach direction {input output} {
    set boundary [get_pins -of_objects $instance -filter "direction == $direction"]
    foreach {side delay} {setup max hold min} {
      # In slices_off the held clamps leave no path out of a slice
      set worst [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack]
      if {![llength $worst]} {
        lappend lines "crossing_${side}_${name}_${direction}_ps none"
        continue
      }
      set slack [get_property [lindex $worst 0] slack]
      set crossing_$side [expr {min([set crossing_$side], $slack)}]
      lappend lines [format "crossing_%s_%s_%s_ps %.1f" $side $name $direction $slack]
      report_checks -path_delay $delay -through $boundary -fields {fanout cap slew} -digits 1 >> ${prefix}_crossing_paths.txt
    }
  }
}

# Summary
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  error "flat timing: $mode $corner has no checked path"
}
set summary [open $prefix.txt.new w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "slices [llength $slice_instances]"
puts $summary [format "setup_wns_ps %.2f" $setup_wns]
puts $summary [format "setup_tns_ps %.2f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.2f" $hold_wns]
puts $summary [format "hold_tns_ps %.2f" [total_negative_slack -min]]
foreach side {setup hold} {
  set slack [set crossing_$side]
  puts $summary "crossing_${side}_wns_ps [expr {$slack > 1e20 ? "none" : [format %.1f $slack]}]"
}
puts $summary [join $lines \n]
close $summary
file rename -force $prefix.txt.new $prefix.txt
puts [read [set file [open $prefix.txt]]][close $file]
