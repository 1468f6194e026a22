# Run 73's shift of the port budgets by the difference of the means, part of
# flow/common/run_eco.tcl at commit d411edf, where make runs it. Its shift kept the clock path
# credit of the top's reference register, so flat timing missed on ahb_hrdata[27] (run 73).

# Port budgets against the unit's mean
# Flat timing counts the port budgets from the mean clock arrival over every register of the
# unit, the slices' included, where sign-off counts from the top's own registers. A level that
# names its hardened blocks' netlists times its ports against both means. Where the unit's
# mean comes earlier, outputs lose setup and inputs lose hold by the difference, and where it
# comes later, inputs lose setup and outputs lose hold.
proc block_registers {netlist} {
  set channel [open $netlist]
  set count [regexp -all -line {^\s*(?:\w*DFF\w*|SDF\w*|fake\w+)\s} [read $channel]]
  close $channel
  if {!$count} {
    error "eco: no registers in $netlist"
  }
  return $count
}

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc unit_mean_offset {blocks corner} {
  set top_mean [mean_clock_arrival clk]
  set top_count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property [$pin instance] liberty_cell] name] ni [dict keys $blocks]} {
      incr top_count
    }
  }
  set sum [expr {$top_mean * $top_count}]
  set count $top_count
  dict for {master netlist} $blocks {
    set registers [block_registers $netlist]
    set latency [block_latency $master $corner]
    foreach instance [get_cells -filter "ref_name == $master" *] {
      set sum [expr {$sum + $registers * ([pin_arrival [get_pins [get_full_name $instance]/clk]] + $latency)}]
      incr count $registers
    }
  }
  set unit_mean [expr {$sum / $count}]
  puts [format "eco: mean clock arrival %.1f ps over the top's %d registers, %.1f ps over the unit's %d" \
    $top_mean $top_count $unit_mean $count]
  expr {$top_mean - $unit_mean}
}

proc shift_port_budgets {offset} {
  set file $::reports/eco_budgets_$::round.sdc
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set early [expr {max($offset, 0.0)}]
  set late [expr {max(-$offset, 0.0)}]
  set shifted 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) (.*)$} $line -> kind value side rest]} continue
    set change [dict get [dict create input,max $late input,min [expr {-$early}] output,max $early output,min $late] $kind,$side]
    if {$change == 0} continue
    regsub -- {-add_delay } $rest {} rest
    eval "set_${kind}_delay [expr {$value + $change}] -clock clk -$side $rest"
    incr shifted
  }
  puts [format "eco: %d port delays shifted, unit mean %.1f ps before the top's" $shifted $offset]
}

if {[info exists eco_unit_mean_blocks]} {
  shift_port_budgets [unit_mean_offset $eco_unit_mean_blocks $corner]
}
