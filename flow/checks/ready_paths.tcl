# Worst setup path from each memory port's ready pin, stage by stage, at one corner

set out $::env(OUT)
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "ready paths: $name $::env($name) is missing"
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {name} {
  global block dbu
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  error "ready paths: no location for $name"
}

proc net_fanout {name} {
  global block
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set report [open $out w]
for {set port 0} {$port < 4} {incr port} {
  set ready [get_ports mem${port}_req_ready]
  set paths [find_timing_paths -path_delay max -from $ready -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "ready paths: no path from mem${port}_req_ready"
  }
  set failing [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
  set worst [lindex $paths 0]
  set points [get_property $worst points]
  set endpoint [get_full_name [get_property $worst endpoint]]
  lassign [pin_location mem${port}_req_ready] pin_x pin_y
  puts $report [format "mem%d_req_ready at (%.1f, %.1f) um: %d ends reached, %d short of setup" $port $pin_x $pin_y [llength $paths] $failing]
  puts $report [format "worst %.1f ps at %s" [get_property $worst slack] $endpoint]
  puts $report [format "  %-44s %-26s %7s %7s %7s %8s" pin cell fanout wire_ps cell_ps distance_um]
  set previous ""
  set wire_total 0.0
  set cell_total 0.0
  set port_total 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set previous $arrival
      set previous_output 1
      continue
    }
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    set is_output [expr {[get_property $pin direction] eq "output"}]
    set cell ""
    set fanout ""
    if {[string first / $name] >= 0} {
      set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    }
    if {$is_output} {
      set fanout [net_fanout $name]
      set cell_total [expr {$cell_total + $delay}]
      set kind cell
    } else {
      set wire_total [expr {$wire_total + $delay}]
      set kind wire
    }
    if {[string match input* [lindex [split $name /] 0]] && $is_output} {
      set port_total [expr {$port_total + $delay}]
    }
    lassign [pin_location $name] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    puts $report [format "  %-44s %-26s %7s %7s %7s %8.1f" $name $cell $fanout \
      [expr {$kind eq "wire" ? [format %.1f $delay] : ""}] [expr {$kind eq "cell" ? [format %.1f $delay] : ""}] $distance]
  }
  puts $report [format "  total: wire %.1f ps, cells %.1f ps, of which the port buffer %.1f ps" $wire_total $cell_total $port_total]
  puts $report ""
}
close $report
puts "ready paths: [exec cat $out]"
