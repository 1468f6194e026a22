# ECO stage: timing repair on the routed database, then an incremental route

# Rounds
# Each session loads one corner, as sign-off does, because the port budgets count from the
# register nearest the mean clock arrival of the session's corners. With both corners loaded
# that register was 10 ps early against sign-off's at the fast corner on the routed top (2 ps
# late in a fast-only session), and the routed slice read setup 6.5 ps below sign-off (3.4 ps
# in a slow-only session).
# The fast and typical rounds try the hold changes at each end short of hold and write
# their slack. The slow round repairs setup and hold, chooses those ends' changes with every
# corner's figures, routes and writes the database. The check rounds time it at the fast
# and typical corners and write the summary. Hold is timed at TT too, because sign-off read
# the strips' response registers short of hold at TT on run 35 where the flow, timing SS
# and FF alone, read them as met.
# A level may run the fast, typical and slow rounds again on the ECO's own database (round
# names second_fast, third_fast and so on), because the slow round's setup repair can speed
# up paths that met hold at the fast corner before it, and its incremental route can take
# an untouched net the long way round a congested SRAM (an INVx1 at 300 ps of slew, run 56).
# Every such pass works as the second.
set round $::env(ECO_ROUND)
set second_pass [regexp {^(second|third)_(.*)$} $round -> pass base]
set third_pass [expr {$second_pass && $pass eq "third"}]
if {$second_pass} {
  set round $base
  set database eco
} else {
  set database [dict get {branches route trim route fast route typical route slow route slew eco slew_apply eco check eco check_typical eco} $round]
}
set corner [dict get {branches slow trim slow fast fast typical typical slow slow slew slow slew_apply slow check fast check_typical typical} $round]
set corners [expr {$round eq "branches" ? {slow fast} : [list $corner]}]

define_corners {*}$corners
source [file join [file dirname [info script]] setup.tcl]
foreach name $corners {
  foreach library $::env([string toupper $name]_LIB_FILES) {
    read_liberty -corner $name $library
  }
}
source $flow_dir/common/report.tcl
source $flow_dir/$level/clock.tcl

# A level with strip branches runs its first pass on the database of the trim round
if {$database eq "route" && $round in {fast typical slow} && [info exists eco_branch_target]} {
  set database trim
}
read_db $build/$database.odb

# Branch trims of the branches round
# Removed delay buffers leave their input net to the next cell, and the rest take the chosen
# sizes. The trim round makes them on the routed database and routes their nets again.
set trim_file $build/reports/eco_branch_trims.txt
proc apply_branch_trims {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set trims [string trim [read $channel]]
  close $channel
  foreach {name action master} $trims {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name for the branch trims"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$action eq "remove"} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch $held
    }
    puts "eco: branch trim $name $action $master"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Margins at the memory inputs
# A level may time some inputs against a lower minimum and a higher maximum input delay,
# because sign-off counts their budgets from another register in another mode.
if {[info exists eco_input_hold_margin]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_margin}] \
    [get_ports -filter "direction == input" $eco_input_hold_ports]
}
if {[info exists eco_input_setup_margin]} {
  set_input_delay {*}[at_mean_arrival clk] -max [expr {[set ::$eco_input_setup_budget] + $eco_input_setup_margin}] \
    [get_ports -filter "direction == input" $eco_input_setup_ports]
}
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Slack at the session's corner
proc corner_lines {corner} {
  set lines {}
  lappend lines [format "setup_wns_${corner}_ps %.1f" [worst_slack -max -corner $corner]]
  lappend lines [format "setup_tns_${corner}_ps %.1f" [total_negative_slack -max -corner $corner]]
  lappend lines [format "hold_wns_${corner}_ps %.1f" [worst_slack -min -corner $corner]]
  lappend lines [format "hold_tns_${corner}_ps %.1f" [total_negative_slack -min -corner $corner]]
  with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
  regexp {(\S+)\s+(\S+) latency\n\s*(\S+) skew} $latency -> earliest latest spread
  lappend lines "clock_latency_${corner}_ps $earliest $latest" "clock_latency_spread_${corner}_ps $spread"
  return $lines
}

proc append_summary {stage lines} {
  global reports
  set file [open $reports/${stage}_summary.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

proc read_summary {stage} {
  global reports
  set channel [open $reports/${stage}_summary.txt]
  set values {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $values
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

# Wires of the named nets taken out, so that the router takes them from new guides
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Clock nets as sign-off extracts them, where the level has them (clock_parasitics.tcl).
# The clock nets are held through the ECO's repair, so from the trim round on those of the
# trim round's database serve.
proc extract {} {
  set_cut_resistance
  extract_parasitics -for_timing -ext_model_file $::kit/rcx_patterns.rules
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  }
}

# Slew after the last route
# The last incremental route can take nets that no pass touched the long way round the SRAM
# pairs, and each pass's route moved such misses to other nets (seven up to 232 ps on run 58).
# The slew round gives the drivers of nets over the limit, less the margin, a faster
# threshold voltage, whose cells have the same outline and pins, so that nothing is routed
# again. The apply round makes those swaps before any extraction, which drops the router's
# patches, and writes the slow corner's summary again.
set swap_file $reports/eco_slew_swaps.txt
if {$round eq "slew_apply"} {
  set channel [open $swap_file]
  set swaps [string trim [read $channel]]
  close $channel
  foreach {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts "eco: [dict size $swaps] drivers at a faster threshold voltage for their slew"
  if {[info exists eco_last_swaps]} {
    foreach {name master} $eco_last_swaps {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name for the last swaps"
      }
      puts "eco: $name [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  set slow [read_summary eco_slow]
  write_db $build/eco.odb
  write_def $build/eco.def
  extract
  report_stage eco_slow
  append_summary eco_slow [list "router_violations [dict get $slow router_violations]" {*}[corner_lines slow] \
    "eco_slew_swaps [dict size $swaps]"]
  exit
}

# Branch trims, routed
# A trim changes a delay buffer's master or removes it, and the router takes the nets at its
# pins again, the trunk's wire from its root among them. The ECO reads the clock nets as
# sign-off extracts them from a routed database, so the trims are routed in a round of their
# own, and the clock nets are extracted again from its database for every round after it.
# Read on the wires of the database before the trims, port 3's branch came out 5.7 ps later
# at SS than sign-off read it on the final database (run 74), and the ECO closed the memory
# ready's paths against that clock.
if {$round eq "trim"} {
  set touched {}
  set channel [open $trim_file]
  foreach {name action master} [string trim [read $channel]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name for the branch trims"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  close $channel
  global_route -start_incremental
  apply_branch_trims $trim_file
  puts "eco: wires of [destroy_wires [dict keys $touched]] nets taken out for the branch trims"
  global_route -end_incremental
  set violations $reports/eco_trim_drc.rpt
  detailed_route -output_drc $violations -verbose 1
  set drc [count_markers $violations]
  if {$drc} {
    error "eco: the branch trims' route has $drc violations ($violations)"
  }
  puts "eco: branch trims routed, no router violation"
  write_db $build/trim.odb
  write_def $build/trim.def
  exit
}

extract

# Strip branches against the routed clock
# The tree stage balances each strip's branch on estimated wires, and the routed branches then
# came out up to 10 ps earlier against the mean over every register (run 69) or up to 7 ps
# later (run 70), where port 3's memory inputs missed hold at FF by 8.5 ps. This round times
# the routed database at both corners and brings each branch toward its target: it removes
# delay buffers from the end of the chain while that brings the worse corner closer, then
# tries the other sizes on the rest. The rounds after it make the same changes.
proc corner_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_at {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {corner_arrival $pin $corner}]] / [llength $pins]}
}

proc trim_error {pins means target} {
  set worst 0.0
  foreach corner {slow fast} {
    set offset [expr {[mean_at $pins $corner] - [dict get $means $corner]}]
    set worst [expr {max($worst, abs($offset - [dict get $target $corner]))}]
  }
  return $worst
}

if {$round eq "branches"} {
  set trims {}
  if {[info exists eco_branch_target]} {
    set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
    set sample {}
    set count 0
    foreach pin $registers {
      if {[incr count] % 5 == 0} {
        lappend sample $pin
      }
    }
    set means [dict create slow [mean_at $sample slow] fast [mean_at $sample fast]]
    dict for {branch target} $eco_branch_target {
      set pins {}
      foreach pin $registers {
        if {[regexp $branch_registers [get_full_name [$pin instance]] -> owner] && $owner eq $branch} {
          lappend pins $pin
        }
      }
      set delays {}
      for {set index 1} {[set inst [$block findInst trunk_strip${branch}_0_delay_$index]] ne "NULL"} {incr index} {
        lappend delays $inst
      }
      set error [trim_error $pins $means $target]
      set before $error
      set removed 0
      while {$removed < [llength $delays]} {
        set inst [lindex $delays end-$removed]
        set offsets {}
        foreach corner {slow fast} {
          set pin_delay [expr {[corner_arrival [get_pins [$inst getName]/Y] $corner] - [corner_arrival [get_pins [$inst getName]/A] $corner]}]
          set offset [expr {[mean_at $pins $corner] - [dict get $means $corner] - $pin_delay}]
          dict set offsets $corner [expr {abs($offset - [dict get $target $corner])}]
        }
        set trial [expr {max([dict get $offsets slow], [dict get $offsets fast])}]
        if {$trial >= $error} break
        set error $trial
        incr removed
      }
      set kept [lrange $delays 0 end-$removed]
      if {$removed} {
        foreach inst [lrange $delays end-[expr {$removed - 1}] end] {
          set name [$inst getName]
          set input [[$inst findITerm A] getNet]
          set output [[$inst findITerm Y] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $input
            }
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          lappend trims $name remove -
        }
      }

      # Sizes on the buffers that stay
      foreach inst $kept {
        set original [[$inst getMaster] getName]
        set best $original
        set best_error [trim_error $pins $means $target]
        foreach cell $branch_fine_cells {
          if {$cell eq $best} continue
          set previous [[$inst getMaster] getName]
          $inst swapMaster [[ord::get_db] findMaster $cell]
          set trial [trim_error $pins $means $target]
          if {$trial < $best_error} {
            set best $cell
            set best_error $trial
          } else {
            $inst swapMaster [[ord::get_db] findMaster $previous]
          }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
          lappend trims [$inst getName] size $best
        }
      }
      puts [format "eco: branch %s, %d delay buffers removed, %.1f ps from the target at the worse corner before and %.1f ps after (target %s)" \
        $branch $removed $before [trim_error $pins $means $target] $target]
    }
  }
  set channel [open $trim_file w]
  puts $channel [join [lmap {name action master} $trims {list $name $action $master}] \n]
  close $channel
  exit
}

# Port budgets as the chip times them
# The integration notes count each port budget from the unit's mean clock arrival over every
# register, the slices' included, and the chip's register at the far end of a port shares no
# clock path with the unit's registers. Sign-off counts the budgets from the register nearest
# the top's own mean and credits the clock path that this register shares with the port's
# register, which a register outside the top does not share. A level that names its hardened
# blocks therefore times every port budget a second time, from the unit's mean and with no clock
# path credit: an output's setup from the mean early arrival and its hold from the mean late
# arrival, an input's setup from the mean late arrival and its hold from the mean early arrival.
# Sign-off's budgets stay as well, so each port meets the worse of the two.

# A view's clock tree path (min or max) at the slew of the block's clock pin, from its table
proc view_clock_path {library type slew} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\((\\S+)\\) .\\s*values\\(\"(\[^\"\]+)\"" \
        $text -> template values]} {
    error "eco: $library gives no $type clock tree path"
  }
  if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> slews]} {
    error "eco: $library has no template $template"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
    error "eco: $library has a $type clock tree path of [llength $values] values on [llength $slews] slews"
  }
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews end])}]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The block's register count and mean latency from its clk pin, as its views stage measured
# them at zero slew
proc block_latency_record {directory master corner} {
  set file [file join $directory ${master}_${corner}_latency.txt]
  if {![file readable $file]} {
    error "eco: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^registers (\d+) early ([-0-9.]+) late ([-0-9.]+)$} $text -> count early late] || !$count} {
    error "eco: $file gives no register count and latency"
  }
  list $count $early $late
}

proc pin_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# {early late}: the unit's mean clock arrival over every register at this session's corner
proc unit_arrival {blocks corner} {
  set count 0
  set early_sum 0.0
  set late_sum 0.0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    lassign [pin_arrivals $pin] early late
    incr count
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  set top_count $count
  dict for {master directory} $blocks {
    lassign [block_latency_record $directory $master $corner] registers inner_early inner_late
    set library [file join $directory ${master}_$corner.lib]
    foreach instance [get_cells -filter "ref_name == $master" *] {
      set pin [get_pins [get_full_name $instance]/clk]
      lassign [pin_arrivals $pin] early late
      set slew [get_property $pin slew_max]
      set early [expr {$early + $inner_early + [view_clock_path $library min $slew] - [view_clock_path $library min 0]}]
      set late [expr {$late + $inner_late + [view_clock_path $library max $slew] - [view_clock_path $library max 0]}]
      incr count $registers
      set early_sum [expr {$early_sum + $registers * $early}]
      set late_sum [expr {$late_sum + $registers * $late}]
    }
  }
  set early [expr {$early_sum / $count}]
  set late [expr {$late_sum / $count}]
  puts [format "eco: mean clock arrival over the unit's %d registers (%d of the top's) %.1f ps early, %.1f ps late" \
    $count $top_count $early $late]
  list $early $late
}

# Every budget on clk again, without its reference register, moved by the unit's mean arrival
proc add_unit_budgets {early late} {
  set file $::reports/eco_budgets_$::round.sdc
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set change [dict create input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]]
  set added 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] (.*)$} $line -> kind value rest]} continue
    if {![regexp {(?:^| )-(min|max)(?: |$)} $rest -> side]} {
      error "eco: a port delay without -min or -max: $line"
    }
    regsub -- {-add_delay } $rest {} rest
    if {![regsub -- {-reference_pin \[get_pins \{[^\}]*\}\] } $rest {} rest]} {
      error "eco: a port delay without a reference register: $line"
    }
    eval "set_${kind}_delay -add_delay [expr {$value + [dict get $change $kind,$side]}] -clock clk $rest"
    incr added
  }
  if {!$added} {
    error "eco: no port delay on clk"
  }
  puts "eco: $added port delays added against the unit's mean, without clock path credit"
}

if {[info exists eco_unit_mean_blocks]} {
  add_unit_budgets {*}[unit_arrival $eco_unit_mean_blocks $corner]
}

if {$round eq "slew"} {
  set held_ports [get_ports $eco_constant_ports]
  unset_case_analysis $held_ports
  set_max_transition [expr {[set ::$eco_slew_limit] * (1 - $eco_slew_margin / 100.0)}] [current_design]
  set swaps {}
  foreach step {1 2} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set swapped {}
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $violators] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"
          || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[dict exists $swapped [$driver getName]] || [$driver isDoNotTouch]} continue
      dict set swapped [$driver getName] 1
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> stem flavor]} continue
      set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavor]]
      if {$faster ne "NULL"} {
        puts "eco: [$driver getName] [[$driver getMaster] getName] to [$faster getName] for the slew at $name"
        $driver swapMaster $faster
        dict set swaps [$driver getName] [$faster getName]
      }
    }
  }
  set channel [open $swap_file w]
  dict for {name master} $swaps {
    puts $channel "$name $master"
  }
  close $channel
  exit
}

# Summary of the final database
# The fast corner's figures are this session's and the slow corner's come from the slow
# round, which wrote the database. The level's slack is the worse of the two corners.
if {$round eq "check_typical"} {
  set lines {}
  set typical [corner_lines typical]
  set channel [open $reports/eco_summary.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "hold_wns_ps"} {
      set line [format "hold_wns_ps %.1f" [expr {min([lindex $line 1], [worst_slack -min -corner typical])}]]
    }
    lappend lines $line
  }
  close $channel
  lappend lines {*}$typical
  set file [open $reports/eco_summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit
}
if {$round eq "check"} {
  report_stage eco
  set slow [read_summary eco_slow]
  set fast [corner_lines fast]
  set worst [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min]]
  foreach {key slow_key} {setup_wns_ps setup_wns_slow_ps setup_tns_ps setup_tns_slow_ps hold_wns_ps hold_wns_slow_ps} {
    dict set worst $key [expr {min([dict get $worst $key], [dict get $slow $slow_key])}]
  }
  set channel [open $reports/eco_summary.txt]
  set lines {}
  foreach line [split [string trim [read $channel]] \n] {
    set key [lindex $line 0]
    if {[dict exists $worst $key]} {
      set line [format "%s %.1f" $key [dict get $worst $key]]
    }
    lappend lines $line
  }
  close $channel
  lappend lines "router_violations [dict get $slow router_violations]"
  foreach key {setup_wns setup_tns hold_wns hold_tns clock_latency clock_latency_spread} {
    lappend lines "${key}_slow_ps [dict get $slow ${key}_slow_ps]"
  }
  lappend lines {*}$fast
  set file [open $reports/eco_summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit
}

set stage eco_$round
# Ends short of hold taken into the trials and the repair, a level may ask for more
if {![info exists eco_hold_ends]} {
  set eco_hold_ends 200
}
report_stage ${stage}_before
append_summary ${stage}_before [corner_lines $corner]

# SRAM clock pins, for the hold margin into the SRAMs
if {![info exists hardened_blocks]} {
  set hardened_blocks {}
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened_blocks} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "eco: [llength $sram_pins] SRAM clock pins"
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_pins

# Hold changes tried at one end
# An end short of hold gets a buffer in front of its pin, or a new size of the buffer that
# drives it if that drives the pin alone. Each is tried in place, timed and taken out again
# by hand. The slack of an end with no path is taken as large.
set hold_cells {}
foreach size {x2 x3 x4} {
  foreach vt {SL L R} {
    lappend hold_cells BUF${size}_ASAP7_75t_$vt
  }
}

proc end_slack {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

proc end_driver {load} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# A logic gate that drives the end alone, for a slower threshold voltage of the same size
proc end_gate {load} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [string match BUF* [$master getName]]
      || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    return NULL
  }
  return $inst
}

proc apply_change {kind cell pin load} {
  global dbu
  if {$kind in {size vt}} {
    set driver [expr {$kind eq "size" ? [end_driver $load] : [end_gate $load]}]
    $driver swapMaster [[ord::get_db] findMaster $cell]
    return $driver
  }
  set box [$load getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name eco_hold -net_name eco_hold
  return [[[$load getNet] getFirstOutput] getInst]
}

# A trial takes the router's wires off every net it touches, even one that is put back, so
# those nets are routed again with the changed ones.
set tried_nets {}
proc hold_trials {pin} {
  global block hold_cells tried_nets
  set load [$block findITerm [get_full_name $pin]]
  set net [$load getNet]
  set driver [end_driver $load]
  dict set tried_nets [$net getName] 1
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set tried_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set trials [list [list none - [end_slack $pin min] [end_slack $pin max]]]
  foreach kind {insert size} {
    foreach cell $hold_cells {
      if {$kind eq "size" && ($driver eq "NULL" || $cell eq [[$driver getMaster] getName])} continue
      if {$kind eq "size"} {
        set master [$driver getMaster]
      }
      set instance [apply_change $kind $cell $pin $load]
      lappend trials [list $kind $cell [end_slack $pin min] [end_slack $pin max]]
      if {$kind eq "size"} {
        $instance swapMaster $master
      } else {
        set new_net [$load getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $instance
        odb::dbNet_destroy $new_net
      }
    }
  }

  # A buffer is a step of 8 ps or more at FF, and of about 1.6 times that at SS. The gate
  # that drives the end can take a slower threshold voltage in place, a finer step, where a
  # ready path had no room for a buffer (run 54: -0.3 ps setup in sign-off after one).
  set gate [end_gate $load]
  if {$gate ne "NULL"} {
    set master [$gate getMaster]
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem vt
    foreach other [dict get {SL {L R} L R R {}} $vt] {
      set variant [[ord::get_db] findMaster ${stem}_ASAP7_75t_$other]
      if {$variant eq "NULL"} continue
      $gate swapMaster $variant
      lappend trials [list vt [$variant getName] [end_slack $pin min] [end_slack $pin max]]
      $gate swapMaster $master
    }
  }
  return $trials
}

# Hold changes at the fast and typical corners
# The ends are written with every change's hold slack, for the slow round to choose from.
if {$round in {fast typical}} {
  set file [open $reports/eco_${corner}_hold_trials.txt w]
  set count 0
  # Ends by name, because each trial changes the netlist, which makes the timer's path
  # objects stale, which stopped the first try of run 47
  set names [lmap path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count $eco_hold_ends -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $names {
    if {[$block findITerm $name] eq "NULL"} continue
    set pin [get_pins $name]
    foreach trial [hold_trials $pin] {
      puts $file [list [get_full_name $pin] {*}$trial]
    }
    incr count
  }
  close $file
  puts "eco: $count ends short of hold at the $corner corner, with their changes in $reports/eco_${corner}_hold_trials.txt"
  exit
}

# Hold of the changes at the fast and typical corners, the worse of the two where an end
# was tried at both
set fast_trials {}
foreach trial_corner {fast typical} {
  set channel [open $reports/eco_${trial_corner}_hold_trials.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name kind cell hold
    if {[dict exists $fast_trials $name "$kind $cell"]} {
      set hold [expr {min($hold, [dict get $fast_trials $name "$kind $cell"])}]
    }
    dict set fast_trials $name "$kind $cell" $hold
  }
  close $channel
}

# Clock tree held
# Repair may resize or bypass the cells of a clock net near a miss, which would undo the
# balance of the trunk and the strip branches, so every clock net and its drivers are held
# while it runs. Cells and nets held before, such as the scan-enable tree, stay held.
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    lappend held_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend held_cells [$iterm getInst]
    }
  }
}

# The fast round's ends held from repair as well, so that its figures still hold for them
set end_objects {}
foreach name [dict keys $fast_trials] {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
  if {$path eq ""} continue
  foreach point [get_property $path points] {
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if {$iterm eq "NULL"} continue
    foreach object [list [$iterm getInst] [$iterm getNet]] {
      if {$object ne "NULL" && ![$object isDoNotTouch] && $object ni $end_objects} {
        lappend end_objects $object
      }
    }
  }
}
foreach object [concat $held_nets $held_cells $end_objects] {
  $object setDoNotTouch 1
}

# Placement and connections before repair
proc instance_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $records
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

set instances_before [instance_records]
set nets_before [net_pins]

# Repair
# A level may repair slew and load first. Its test controls are freed for it, because sign-off
# reports the slew of nets that they hold constant too (the clock gates' test enables).
global_route -start_incremental
if {[info exists eco_slew_margin]} {
  set held_ports [get_ports $eco_constant_ports]
  unset_case_analysis $held_ports

  # Only nets within the margin of the limit are repaired. Unbounded, repair also buffered a
  # thousand nets into and over the slices for their edges, which no limit asks for. The
  # second pass adds no buffers, since a new buffer's own input net had come out 6.7 ps over
  # the limit once routed (run 52). The third pass buffers again, for nets that its sizes
  # cannot mend (an OAI21x1_SL, of no larger size or faster flavor, at 209 ps on run 59),
  # and the slew rounds after it take what is left.
  set limit [set ::$eco_slew_limit]
  if {!$second_pass || $third_pass} {
    set_max_transition [expr {$third_pass ? $limit : $limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
    with_output_to_variable near {report_check_types -max_slew -violators}
    set_max_transition $limit [current_design]
    set repaired {}
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $near] {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set repaired [[$iterm getNet] getName] 1
      }
    }
    set slew_held {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $repaired [$net getName]]} {
        $net setDoNotTouch 1
        lappend slew_held $net
      }
    }
    if {$third_pass} {
      puts "eco: [dict size $repaired] nets over the slew limit"
    } else {
      puts "eco: [dict size $repaired] nets within $eco_slew_margin% of the slew limit"
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    foreach net $slew_held {
      $net setDoNotTouch 0
    }
  }

  # Repair leaves held nets alone (the scan outputs), so their drivers go up a size at a
  # time, to the margin, and in the second pass so do the drivers of every net left over it
  set_max_transition [expr {$limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
  for {set step 0} {$step < 3} {incr step} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set resized {}
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $violators] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || !($second_pass || [[$iterm getNet] isDoNotTouch])
          || [[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[dict exists $resized [$driver getName]]} continue
      dict set resized [$driver getName] 1
      if {![regexp {^(.*x)(\d+)(_ASAP7_75t_.*)$} [[$driver getMaster] getName] -> stem size flavor]} continue
      set bigger [[ord::get_db] findMaster $stem[expr {$size + 1}]$flavor]
      if {$bigger ne "NULL"} {
        puts "eco: [$driver getName] [[$driver getMaster] getName] to [$bigger getName] for the slew at $name"
        # The scan enable's tree buffers are held against repair, not against this sizing
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster $bigger
        $driver setDoNotTouch $held
      }
    }
  }

  # A block's output cannot take a faster driver, so in the third pass its one load moves
  # beside the pin. The slices' north clamps share a row across the slice, and slice 3's
  # req_ready clamp stood 42 um from its pin, 203 ps of slew at sign-off on run 71. Moved in
  # the first pass with the whole repair, two clamps took the router 17 minutes and left setup
  # 12 ps short (run 72).
  set moved {}
  if {$third_pass} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
  } else {
    set violators ""
  }
  foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $violators] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} continue
    set loads [lmap load [$net getITerms] {expr {$load eq $source ? [continue] : $load}}]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {[dict exists $moved [$load getName]]} continue
    dict set moved [$load getName] 1
    set pin_box [$source getBBox]
    lassign [$load getLocation] x y
    set new_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$load getMaster] getWidth] / 2}]
    puts [format "eco: %s moved %.1f um toward its block pin %s for the slew" [$load getName] \
      [expr {abs($new_x - $x) / double($dbu)}] [[$source getMTerm] getName]]
    $load setLocation $new_x $y
  }
  set_max_transition $limit [current_design]
  set_case_analysis 0 $held_ports
}
# The second pass repairs setup by sizes and thresholds alone, a few cells at a time, and
# leaves hold to the ends' own changes below. Its full repair had resized 4,713 cells and
# sped up the strips' hold buffers for a 0.9 ps setup miss (run 52).
if {$second_pass} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -few_cells -skip_size_down
} else {
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
}
foreach object $end_objects {
  $object setDoNotTouch 0
}

# Hold ends that repair leaves, and those of the fast round
# The memory-ready inputs into the slices have a window of a few ps between setup at the
# slow corner and hold at both, and repair's own steps overshoot it. Each end short of hold
# here or in the fast round takes the change that meets both margins with the most setup
# slack left, hold taken at the worse corner. Where none does, it takes the change that
# comes closest to both margins, and the end stays short. No change takes a met setup
# below zero. A new buffer joins its driver's group, because the strips under the slices
# are fences.
set ends [dict keys $fast_trials]
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count $eco_hold_ends -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[$block findITerm $name] ne "NULL" && $name ni $ends} {
    lappend ends $name
  }
}
foreach name $ends {
  set pin [get_pins $name]
  set load [$block findITerm $name]
  set choice {}
  foreach trial [hold_trials $pin] {
    lassign $trial kind cell hold setup
    if {[dict exists $fast_trials $name]} {
      if {![dict exists $fast_trials $name "$kind $cell"]} continue
      set hold [expr {min($hold, [dict get $fast_trials $name "$kind $cell"])}]
    }
    if {$kind eq "none"} {
      set setup_floor [expr {min($setup, 0.0)}]
      set start [list $hold $setup]
    }
    if {$setup < $setup_floor} continue
    set score [expr {min($hold - $eco_hold_margin, $setup - $eco_setup_margin)}]
    set candidate [list $kind $cell $hold $setup $score]
    if {$choice eq ""} {
      set choice $candidate
      continue
    }
    lassign $choice - - - best_setup best_score
    if {$score >= 0 ? ($best_score < 0 || $setup > $best_setup) : $score > $best_score} {
      set choice $candidate
    }
  }
  lassign $choice kind cell hold setup
  puts [format "eco: %s, hold %.1f to %.1f ps at the worse corner, setup %.1f to %.1f ps, change %s %s" \
    $name [lindex $start 0] $hold [lindex $start 1] $setup $kind $cell]
  if {$kind eq "none"} continue
  set driver [end_driver $load]
  set instance [apply_change $kind $cell $pin $load]
  if {$kind eq "insert" && $driver ne "NULL" && [$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $instance
  }
}
unset_clock_uncertainty -hold $sram_pins

# Only new, resized and moved cells are legalized, so that the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
  if {[dict get $instances_before $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 0
}

# Changed cells and the nets to route again
set instances_after [instance_records]
set changed {}
dict for {name record} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $record} {
    lappend changed $name
  }
}
set removed [llength [lmap name [dict keys $instances_before] {
  expr {[dict exists $instances_after $name] ? [continue] : $name}
}]]
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set touched [dict merge $touched $tried_nets]
set clock_changes [llength [lmap inst $held_cells {
  expr {[$inst getName] in $changed ? $inst : [continue]}
}]]
puts [format "eco: %d cells new, resized or moved, %d removed, %d nets to route again, %d clock tree cells changed" \
  [llength $changed] $removed [dict size $touched] $clock_changes]

# Routing
# The wires of every touched net go, so that the router takes it from its new guides.
# A routed block can stop the router with DRT-1231 (a pin without an access point) on a net
# next to a patch that was not touched; that net's wires go too and the route runs again.
set violations $reports/${stage}_drc.rpt
if {[dict size $touched]} {
  puts "eco: wires of [destroy_wires [dict keys $touched]] nets taken out"
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $violations -verbose 1} message]} break
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error "eco: detailed route failed: $message"
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;'\"]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL"} {
        lappend stuck [$net getName]
      }
    }
    if {![llength $stuck]} {
      error "eco: detailed route stopped with DRT-1231 and names no net: $message"
    }
    puts "eco: DRT-1231, wires of [destroy_wires $stuck] more nets taken out"
  }
  set drc [count_markers $violations]
} else {
  global_route -end_incremental
  puts "eco: repair changed nothing, the database is written as read"
  set drc [dict get [read_summary route] router_violations]
}

# Database
# The database is written before extraction, because extraction drops the router's patches.
write_db $build/eco.odb
write_def $build/eco.def

# Timing on extracted wires
extract
report_stage $stage
append_summary $stage [list "router_violations $drc" {*}[corner_lines $corner] \
  "eco_cells_changed [llength $changed]" "eco_cells_removed $removed" "eco_nets_routed [dict size $touched]"]
