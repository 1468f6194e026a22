# Drop estimate of each rail at 1.25 times a guessed power, before the workload's power exists

# Typical corner, at which sign-off takes the workload's power
set ::env(LIB_FILES) [lmap library $::env(LIB_FILES) {
  regsub {_slow\.lib$} [regsub {_SS_} $library {_TT_}] {_typical.lib}
}]
source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "place"}]
read_db $build/$database.odb
read_sdc $::env(SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# M8 and M9 at the resistance that sign-off gives them
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Parts of the floorplan
# The top is split into its band, strip, channels (channel0 is the west margin) and
# slices, so that each rail's worst drop can be read by part.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gather_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set slice_boxes [lsort -real -index 1 $slice_boxes]

proc floorplan_part {x y} {
  global slice_boxes
  if {[llength $slice_boxes] == 0} {
    return core
  }
  lassign [lindex $slice_boxes 0] - - - slice_y0 slice_y1
  if {$y >= $slice_y1} {
    return band
  }
  if {$y < $slice_y0} {
    return strip
  }
  set index 0
  foreach box $slice_boxes {
    lassign $box name x0 x1
    if {$x < $x0} {
      return channel$index
    }
    if {$x <= $x1} {
      return $name
    }
    incr index
  }
  return channel$index
}

# Powers
# Cells at an activity of 0.2 on every net, each SRAM at its estimated power, and each
# slice at the power of the slice's own estimate (or SLICE_MW). Every instance is then
# taken 1.25 times, the power at which the specification sets the drop limit.
set scale 1.25
set slice_mw [expr {[info exists ::env(SLICE_MW)] ? $::env(SLICE_MW) : ""}]
set slice_report [file join [file dirname $build] gather_slice reports drop_estimate.txt]
if {$slice_mw eq "" && [file exists $slice_report]} {
  set file [open $slice_report]
  regexp -line {^\s+all\s+([0-9.]+)} [read $file] -> slice_mw
  close $file
}
if {$slice_mw eq "" && [llength $slice_boxes]} {
  error "drop estimate: no slice power; run the slice's estimate first or set SLICE_MW"
}
set macro_mw [dict create fakeregfile_128x64 3.0 fakeram7_64x256 5.0 gather_slice $slice_mw]
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set corner [sta::cmd_corner]
set part_mw {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
  } else {
    set mw [expr {1e3 * [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]}]
  }
  set box [$inst getBBox]
  set part [floorplan_part [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  if {![dict exists $part_mw $part]} {
    dict set part_mw $part 0.0
  }
  dict set part_mw $part [expr {[dict get $part_mw $part] + $mw}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $mw * 1e-3}]
}
set report [open $build/reports/drop_estimate.txt w]
puts $report "power of $level ($database) in mW at 1.00 times, analysed at $scale times"
foreach part [lsort -dictionary [dict keys $part_mw]] {
  puts $report [format "  %-10s %6.1f" $part [dict get $part_mw $part]]
}
puts $report [format "  %-10s %6.1f" all [tcl::mathop::+ {*}[dict values $part_mw]]]

# Sources
# The top is fed at its bumps, each a square source the size of its pad on the M9
# straps, and the slice over its M6 supply pins, as sign-off feeds each level.
set supply 0.70
set pad 16.0
set nets {}
foreach net {VDD VDD_SW VSS} {
  if {[$block findNet $net] eq "NULL"} continue
  lappend nets $net
  set source_args($net) {}
  if {[file exists $build/reports/bumps.csv]} {
    set sources [open $build/reports/sources_$net.csv w]
    set bumps [open $build/reports/bumps.csv]
    gets $bumps
    while {[gets $bumps line] >= 0} {
      lassign [split $line ,] bump_net x y
      if {$bump_net eq $net} {
        puts $sources "$x, $y, $pad, [expr {$net eq "VSS" ? 0.0 : $supply}]"
      }
    }
    close $bumps
    close $sources
    set source_args($net) [list -vsrc $build/reports/sources_$net.csv]
  }
}

# Drop maps
# Each rail's worst drop by part, its worst pins and its worst pin in each bin
set bin [expr {[llength $slice_boxes] ? 25.0 : 10.0}]
foreach net $nets {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  set voltages $build/reports/drop_$net.csv
  analyze_power_grid -net $net {*}$source_args($net) -voltage_file $voltages
  set parts {}
  set bins {}
  set pins {}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-3 end] layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    lappend pins [list $drop [lindex $fields 0] $x $y]
    set part [floorplan_part $x $y]
    if {![dict exists $parts $part] || [dict get $parts $part] < $drop} {
      dict set parts $part $drop
    }
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    if {![dict exists $bins $key] || [dict get $bins $key] < $drop} {
      dict set bins $key $drop
    }
  }
  close $file

  puts $report "drop of $net at $scale times power, percent of $supply V, worst pin of each part"
  foreach part [lsort -dictionary [dict keys $parts]] {
    puts $report [format "  %-10s %5.2f%%" $part [expr {100.0 * [dict get $parts $part] / $supply}]]
  }
  puts $report "worst pins of $net"
  foreach pin [lrange [lsort -real -decreasing -index 0 $pins] 0 4] {
    lassign $pin drop name x y
    puts $report [format "  %5.2f%% at %.1f %.1f  %s" [expr {100.0 * $drop / $supply}] $x $y $name]
  }
  puts $report "drop map of $net, percent, [format %.0f $bin] um bins, north at the top"
  set columns [expr {int([$core xMax] / $dbu / $bin)}]
  for {set row [expr {int([$core yMax] / $dbu / $bin)}]} {$row >= 0} {incr row -1} {
    set cells {}
    for {set column 0} {$column <= $columns} {incr column} {
      if {[dict exists $bins [list $column $row]]} {
        lappend cells [format %4.1f [expr {100.0 * [dict get $bins [list $column $row]] / $supply}]]
      } else {
        lappend cells "   ."
      }
    }
    puts $report [format "  %3.0f %s" [expr {$row * $bin}] [join $cells " "]]
  }
}
close $report
set file [open $build/reports/drop_estimate.txt]
puts [read $file]
close $file
