# Clock tree stage: the register tree, the SRAM clock pins hung on its leaves, timing
# repair at the slow and fast corners, and detailed placement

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
file delete $build/reports/cts_tree_summary.txt

read_db $build/place.odb
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock buffers and arrivals for the levels' own trunks and branches
proc clock_buffer {master name input_net output_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block clknet_$name]
    $output_net setSigType CLOCK
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Arrival midway between early and late at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trunk: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Every tenth clock pin of the register tree, without macros, clock gates and branch
# registers. Clock gates sit early in the tree, and counted in they pulled the mean 26 ps
# below the port budgets' reference.
proc tree_register_pins {} {
  set pins {}
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]
        || ([info exists ::branch_registers] && [regexp $::branch_registers [get_full_name $inst]])} continue
    if {[incr count] % 10 == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A branch's mean arrival minus the tree's at two corners
proc branch_offsets {sample tree_pins corner other} {
  list [expr {[mean_arrival $sample $corner] - [mean_arrival $tree_pins $corner]}] \
    [expr {[mean_arrival $sample $other] - [mean_arrival $tree_pins $other]}]
}

# Runs of registers in x order for a branch's leaves, each with its centre
proc register_runs {pins fanout} {
  set sorted [lsort -integer -index 0 [lmap iterm $pins {
    lassign [iterm_center $iterm] x y
    list $x $y $iterm
  }]]
  set leaves [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set size [expr {([llength $sorted] + $leaves - 1) / $leaves}]
  set runs {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set run [lrange $sorted [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $run {lindex $item 0}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $run {lindex $item 1}]] / [llength $run]}]
    lappend runs [list $x $y $run]
  }
  return $runs
}

# Delay buffers at a branch's head
# They go in while the branch's offsets from the tree stay within the limits at the slow
# and fast corners; the call returns the count and the offsets.
proc balance_branch {branch head delay_cell slow_limit fast_limit} {
  set tree_pins [tree_register_pins]
  set sample {}
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[regexp $::branch_registers [get_full_name [$pin instance]] -> owner] && $owner eq $branch
        && [incr count] % 4 == 0} {
      lappend sample $pin
    }
  }
  if {[llength $sample] == 0} {
    set sample [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      expr {[regexp $::branch_registers [get_full_name [$pin instance]] -> owner] && $owner eq $branch ? $pin : [continue]}
    }]
  }
  set offsets [branch_offsets $sample $tree_pins slow fast]
  set added 0
  while {$added < 20} {
    set input [[$head findITerm A] getNet]
    set box [$head getBBox]
    set delay [clock_buffer $delay_cell [$head getName]_delay_[incr added] $input "" [$box xMin] [$box yMin]]
    [$head findITerm A] connect [[$delay findITerm Y] getNet]
    detailed_placement
    estimate_parasitics -placement
    set previous $offsets
    set offsets [branch_offsets $sample $tree_pins slow fast]
    lassign $offsets slow_offset fast_offset
    if {$fast_offset > $fast_limit || $slow_offset > $slow_limit} {
      set output [[$delay findITerm Y] getNet]
      [$head findITerm A] connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      incr added -1
      detailed_placement
      estimate_parasitics -placement
      set offsets $previous
      break
    }
  }
  list $added {*}$offsets
}

# Latency and skew of the tree and slack at each corner, into the stage's clock report
# and summary
proc report_tree {stage} {
  global build
  set text ""
  set lines {}
  foreach corner {slow fast} {
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    with_output_to_variable setup_skew {report_clock_skew -corner $corner -digits 1}
    with_output_to_variable hold_skew {report_clock_skew -hold -corner $corner -digits 1}
    append text "corner $corner\n" $latency $setup_skew $hold_skew
    regexp {(\S+)\s+(\S+) latency\n\s*(\S+) skew} $latency -> earliest latest spread
    lappend lines "clock_latency_${corner}_ps $earliest $latest" "clock_latency_spread_${corner}_ps $spread"
    regexp {(\S+) setup skew} $setup_skew -> skew
    lappend lines "clock_setup_skew_${corner}_ps $skew"
    regexp {(\S+) hold skew} $hold_skew -> skew
    lappend lines "clock_hold_skew_${corner}_ps $skew"
    lappend lines [format "setup_wns_${corner}_ps %.1f" [worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_${corner}_ps %.1f" [total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_wns_${corner}_ps %.1f" [worst_slack -min -corner $corner]]
    lappend lines [format "hold_tns_${corner}_ps %.1f" [total_negative_slack -min -corner $corner]]
  }
  set file [open $build/reports/${stage}_clock.txt w]
  puts $file $text
  close $file
  set file [open $build/reports/${stage}_summary.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Input port buffers
# Placement leaves some inputs, such as mem_req_ready, wired straight into logic, and every
# switching port needs a buffer of its own. Repair keeps these buffers.
buffer_ports -inputs

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the registers,
# which clocks the SRAMs well before or after the logic around them. Their clock pins
# leave the clock net while the tree is built and join its leaves afterwards.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
# The clock pins of blocks hardened below this level leave the clock net too, for the
# level's own trunk after the tree.
if {![info exists hardened_blocks]} {
  set hardened_blocks {}
}
set sram_clock_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      if {[[$inst getMaster] getName] in $hardened_blocks} {
        lappend block_clock_pins $iterm
      } else {
        lappend sram_clock_pins $iterm
      }
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# Registers of the level's own clock branches
# A level can name groups of registers (branch_registers, a pattern whose first match
# names the branch) that hang on branches of its trunk instead of the register tree.
set branch_clock_pins {}
if {[info exists branch_registers]} {
  foreach inst [$block getInsts] {
    if {![regexp $branch_registers [$inst getName] -> branch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] in $clock_nets} {
        dict lappend branch_clock_pins $branch $iterm
        $iterm disconnect
      }
    }
  }
  dict for {branch pins} $branch_clock_pins {
    puts "clock tree: [llength $pins] register clock pins of branch $branch taken off the clock net"
  }
}

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_max_skew

# SRAM clock pins on their own leaves
# An SRAM's clock pins load a leaf more than its 32 registers do, so each SRAM gets a
# buffer of its own, fed from the same net as the nearest leaf buffer and placed between
# it and the SRAM's pins. A leaf is a tree buffer that drives register clock pins
# directly and reaches the clock port through buffers alone. The tree also buffers the
# nets behind clock gates, and an SRAM hung there stopped with its gate (an output-buffer
# SRAM on a release-queue gate lost its reads).
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
  }
  return 0
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated_buffer [$driver getInst]]} continue
  dict set leaves $net [$driver getInst]
}
set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set sram_count 0
dict for {sram pins} $srams {
  lassign [iterm_center [lindex $pins 0]] x y
  set best ""
  set best_distance 0
  dict for {net leaf} $leaves {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name clkbuf_sram_[incr sram_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block clknet_sram_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [inst_center $best] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, beside leaf %s (%s) %.1f um away" [$sram getName] $name \
    [$best getName] [[$best getMaster] getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Hardened blocks on the level's trunk
if {[llength $block_clock_pins]} {
  build_clock_trunk $block_clock_pins
}
if {[dict size $branch_clock_pins]} {
  build_register_branches $branch_clock_pins
}

# Port budgets follow the tree
# The SDC is read again now that the tree stands, so that its port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree cts_tree

# Setup and hold together at both corners
# Paths from mem_req_ready and rel_ready must meet setup at the slow corner and hold at
# the fast one within a narrow window, so both are repaired in one call. Hold into the
# SRAMs is repaired against a larger uncertainty on their clock pins, which is taken off
# again before the reports.
set sram_pins [lmap iterm $sram_clock_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_pins
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_pins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_tree cts
write_db $build/cts.odb
write_def $build/cts.def
