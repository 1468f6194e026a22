# Top clock tree

# Register tree in SLVT with bounded skew, as in the slice
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_root BUFx16f_ASAP7_75t_SL
set tree_max_skew 25
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5

# Repair margins, as in the slice
set setup_margin 10
set hold_margin 5
set sram_hold_uncertainty 28
set route_setup_margin 5
set route_hold_margin 3
set eco_setup_margin 4
set eco_hold_margin 2
# Memory input margins
# The ECO reads the clock nets as sign-off extracts them (clock_parasitics.tcl). On run 47's
# final database sign-off then read the strips' hold at FF at most 3.7 ps below the flow,
# where it had read 13.9 ps below with the flow's own extraction, so the inputs' hold margin
# falls from 14 to 4 ps. A larger one had put hold buffers on the ready paths. Sign-off also
# counts the budgets from another register in each mode: in slices_off at SS the memory
# inputs read 4.1 ps less setup than in func (19 ends short on run 47), so their setup is
# timed 4 ps over the budget, which the constraints' variable named here holds.
set eco_input_hold_margin 4
set eco_input_hold_ports mem*
set eco_input_setup_margin 4
set eco_input_setup_ports mem*
set eco_input_setup_budget memory_port_delay

# Slew in the ECO
# Sign-off read 34 pins over the slew limit at SS on run 47, inverters on long nets left by
# repair before routing, a scan output and the clock gates' test enables of one slice's
# queues, so the ECO repairs slew too, with the test controls freed.
set eco_slew_margin 10
set eco_slew_limit max_transition
set eco_constant_ports {scan_en test_mode}
# Every response register of the strips can be short of hold at FF (1,024 data bits), and
# at 200 the ECO of the first build on the registered ready left 415 ps of hold TNS there.
set eco_hold_ends 2000

# The top goes to detailed routing with setup up to 100 ps short after global routing, and
# the ECO stage repairs it on extracted wires. The misses there are the memory ports'
# budgets and the BIST writes into the output-buffer SRAMs. In run 38 a BIST write read
# -41.4 ps at global route and met after the ECO; in run 39 one read -90.9 ps through an
# INVx1 that global-route repair left driving 18 fF (293 ps of slew).
set route_setup_floor -100.0

# Clock trunk
# The slices' clock pins stay off the register tree. After the tree, a root buffer in the
# band above the middle of the slice row drives a west and an east branch buffer, each
# halfway between the clock pins of its two slices, and a tap buffer in front of the
# register tree's root. The tap stands west of the tree's root so far that the wire from
# the trunk's root through the tap to the tree's root is as long as that to a slice pin.
# Every slice and the top's tree then see one buffer and equal wire behind the root, and
# their latencies scale alike from the slow to the fast corner (with the tap beside the
# root, the top came out 13 ps late at the slow corner and 10 ps early at the fast one).
# The top's registers are then matched to the slices' own registers: delay buffers go in
# front of the tap (or of both branches) until the top's mean clock arrival is within half
# a buffer of a slice pin's arrival plus the slice's internal latency, taken midway
# between the clock tree paths of its slow view.
set hardened_blocks gather_slice
set branch_registers {^u_memory_port([0-3])\.}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_delay_buffer BUFx4_ASAP7_75t_SL
set trunk_corner slow

# Mean arrival over the top's register tree, against the slices' effective arrival
proc trunk_offset {slice_pins slice_latency corner} {
  set top [mean_arrival [tree_register_pins] $corner]
  set slices [lmap iterm $slice_pins {
    expr {[clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner] + $slice_latency}
  }]
  set slice [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  puts [format "clock trunk: top registers %.1f ps, slice registers %.1f ps (pins %s)" $top $slice \
    [join [lmap value $slices {format %.1f [expr {$value - $slice_latency}]}] " "]]
  expr {$top - $slice}
}

# Internal latency of a hardened block, midway between its view's clock tree paths at
# zero clock slew
proc block_latency {master corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *${master}_$corner.lib $library]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      set paths {}
      foreach type {min max} {
        if {![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(\\S+\\) .\\s*values\\(\"(\[-0-9.\]+)" $text -> value]} {
          error "clock trunk: $library gives no $type clock tree path"
        }
        lappend paths $value
      }
      return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
    }
  }
  error "clock trunk: no $corner view of $master"
}

proc build_clock_trunk {slice_pins} {
  global trunk_buffer trunk_delay_buffer trunk_corner
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set tree_inputs [$port_net getITerms]

  set pins [lsort -integer -index 0 [lmap iterm $slice_pins {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm
  }]]
  if {[llength $pins] != 4} {
    error "clock trunk: [llength $pins] slice clock pins, expected 4"
  }
  set y [expr {[lindex $pins 0 1] + round(1.08 * [$block getDbUnitsPerMicron])}]
  set west_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set east_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
  set middle_x [expr {($west_x + $east_x) / 2}]
  set slice_wire [expr {$middle_x - $west_x + [lindex $pins 1 0] - $west_x}]
  lassign [inst_center [[lindex $tree_inputs 0] getInst]] tree_x tree_y
  set tree_wire [expr {abs($tree_x - $middle_x) + abs($tree_y - $y)}]
  set tap_x [expr {min($tree_x, $middle_x) - max(0, ($slice_wire - $tree_wire) / 2)}]

  foreach iterm $tree_inputs {
    $iterm disconnect
  }
  set root [clock_buffer $trunk_buffer trunk_root $port_net "" $middle_x $y]
  set trunk_net [[$root findITerm Y] getNet]
  set west [clock_buffer $trunk_buffer trunk_west $trunk_net "" $west_x $y]
  set east [clock_buffer $trunk_buffer trunk_east $trunk_net "" $east_x $y]
  set tap [clock_buffer $trunk_buffer trunk_top $trunk_net "" $tap_x $y]
  foreach iterm $tree_inputs {
    $iterm connect [[$tap findITerm Y] getNet]
  }
  foreach pin $pins {
    set branch [expr {[lindex $pins 1 0] >= [lindex $pin 0] ? $west : $east}]
    [lindex $pin 2] connect [[$branch findITerm Y] getNet]
  }
  detailed_placement
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock trunk: root, west, east and top tap buffers, %.1f um of wire to a slice pin, tap %.1f um west of the root; %d tree inputs behind the tap" \
    [expr {$slice_wire / double($dbu)}] [expr {($middle_x - $tap_x) / double($dbu)}] [llength $tree_inputs]]

  # Matching the top's registers to the slices'
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set slice_latency [block_latency gather_slice $trunk_corner]
  puts [format "clock trunk: slice internal latency %.1f ps at the %s corner" $slice_latency $trunk_corner]
  set offset [trunk_offset $slice_pins $slice_latency $trunk_corner]
  set added 0
  while {$added < 12} {
    # A delay buffer goes in front of the short side's buffers
    if {$offset < 0} {
      set drivers [list $tap]
    } else {
      set drivers [list $west $east]
    }
    set delays {}
    foreach driver $drivers {
      set input [[$driver findITerm A] getNet]
      set box [$driver getBBox]
      set name [$driver getName]_delay_[incr added]
      set delay [clock_buffer $trunk_delay_buffer $name $input "" [$box xMin] [$box yMin]]
      [$driver findITerm A] connect [[$delay findITerm Y] getNet]
      lappend delays $driver $delay
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $offset
    set offset [trunk_offset $slice_pins $slice_latency $trunk_corner]
    if {($previous < 0) == ($offset < 0)} continue

    # Past the balance: the last buffers come out again if they left a larger offset
    if {abs($offset) > abs($previous)} {
      foreach {driver delay} $delays {
        set output [[$delay findITerm Y] getNet]
        [$driver findITerm A] connect [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr added -1
      }
      detailed_placement
      estimate_parasitics -placement
      set offset [trunk_offset $slice_pins $slice_latency $trunk_corner]
    }
    break
  }
  set other [expr {$trunk_corner eq "slow" ? "fast" : "slow"}]
  set other_offset [trunk_offset $slice_pins [block_latency gather_slice $other] $other]
  puts [format "clock trunk: %d delay buffers, top minus slices %.1f ps at the %s corner and %.1f ps at the %s corner" \
    $added $offset $trunk_corner $other_offset $other]
}

# Strip branches
# The memory-port registers lie in the strip under each slice, 230 um south of the band.
# On the register tree they were clocked about 120 ps after the band's registers, which
# the memory inputs' hold could not absorb, so each strip gets a branch of the trunk of
# its own. The branch leaves the trunk's root net beside the west or east trunk buffer,
# which stand at the top of a channel, runs down that channel in steps of about a third
# of the slice's height and turns to a tap in the strip, which drives leaves at the
# centres of runs of registers taken in x order. Delay buffers at the head of each branch
# then bring its registers' mean arrival close to the register tree's.
# The branches use the register tree's SLVT buffers, so that their delay scales with the
# tree's from corner to corner. In run 35 they were LVT with RVT delay buffers, balanced to
# the tree at the slow corner, and sign-off read the strips 27 ps after the registers' mean
# at SS and 2 ps before it at FF (port skew 40.2 ps against 35.7 ps). The delay buffers now
# go in while the worse of the two corners' offsets from the mean over every register falls.
set branch_buffer BUFx16f_ASAP7_75t_SL
set branch_leaf_buffer BUFx12_ASAP7_75t_SL
set branch_delay_buffer BUFx4_ASAP7_75t_SL
# Leaves drive at most the fanout limit of 32 (at 40, seven leaves drove 38 each)
set branch_leaf_fanout 32
set branch_step 80.0
# From the clock tree to the final extraction each strip comes out earlier against the mean,
# by an amount of its own that repeated within 2 ps in runs 43 and 44: the strips fed down
# the west channel 14 to 17 ps at SS and 11 to 13 ps at FF, the east ones 7 ps and 5 to 6 ps.
# Each branch is balanced that much late at each corner (the mean of the two runs).
set branch_target {
  0 {slow 13.8 fast 11.0}
  1 {slow 16.8 fast 12.8}
  2 {slow 7.3 fast 6.2}
  3 {slow 6.9 fast 4.9}
}
set branch_fine_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Every fifth register clock pin, macros and branch registers included. Sign-off measures
# the port registers' skew from the mean over every register, and the port budgets count
# from the same mean.
proc sink_pins {} {
  set pins {}
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[incr count] % 5 == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay buffers at a branch's head
# They go in while the worse of the branch's offsets from the mean over every register, at
# the slow and fast corners, keeps falling; the call returns the count and the offsets.
proc branch_error {offsets target} {
  lassign $offsets slow fast
  expr {max(abs($slow - [dict get $target slow]), abs($fast - [dict get $target fast]))}
}

proc balance_strip_branch {branch head delay_cell target} {
  set sample {}
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[regexp $::branch_registers [get_full_name [$pin instance]] -> owner] && $owner eq $branch
        && [incr count] % 4 == 0} {
      lappend sample $pin
    }
  }
  if {[llength $sample] == 0} {
    error "clock branch $branch: no registers"
  }
  set offsets [branch_offsets $sample [sink_pins] slow fast]
  set added 0
  while {$added < 20} {
    set input [[$head findITerm A] getNet]
    set box [$head getBBox]
    set delay [clock_buffer $delay_cell [$head getName]_delay_[incr added] $input "" [$box xMin] [$box yMin]]
    [$head findITerm A] connect [[$delay findITerm Y] getNet]
    detailed_placement
    estimate_parasitics -placement
    set previous $offsets
    set offsets [branch_offsets $sample [sink_pins] slow fast]
    set before [branch_error $previous $target]
    set after [branch_error $offsets $target]
    if {$after >= $before} {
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

  # Finer steps
  # One BUFx4 adds about 20 ps at SS, so the loop above left branches up to 10 ps either side
  # of the target (run 43: 0.8 to 20.5 ps at SS). Each delay buffer then tries the other
  # sizes, and one more buffer is tried as well, keeping whatever brings the worse corner
  # closest to the target.
  set block [ord::get_db_block]
  set error [branch_error $offsets $target]
  for {set index 1} {$index <= $added + 1} {incr index} {
    set name [$head getName]_delay_$index
    set delay [$block findInst $name]
    set new_buffer 0
    if {$delay eq "NULL"} {
      set input [[$head findITerm A] getNet]
      set box [$head getBBox]
      set delay [clock_buffer $delay_cell $name $input "" [$box xMin] [$box yMin]]
      [$head findITerm A] connect [[$delay findITerm Y] getNet]
      detailed_placement
      estimate_parasitics -placement
      set new_buffer 1
      set best ""
    } else {
      set best [[$delay getMaster] getName]
    }
    foreach cell $::branch_fine_cells {
      if {$cell eq [[$delay getMaster] getName] && !$new_buffer} continue
      $delay swapMaster [[ord::get_db] findMaster $cell]
      set trial [branch_offsets $sample [sink_pins] slow fast]
      set trial_error [branch_error $trial $target]
      if {$trial_error < $error} {
        set error $trial_error
        set best $cell
        set offsets $trial
      }
    }
    if {$best ne ""} {
      $delay swapMaster [[ord::get_db] findMaster $best]
    } else {
      set output [[$delay findITerm Y] getNet]
      [$head findITerm A] connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
    }
    if {$new_buffer && $best ne ""} {
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set offsets [branch_offsets $sample [sink_pins] slow fast]
  list $added {*}$offsets
}

proc build_register_branches {branch_pins} {
  global branch_buffer branch_leaf_buffer branch_delay_buffer branch_leaf_fanout branch_step branch_target core_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_net [[[$block findInst trunk_root] findITerm Y] getNet]
  set west_x [lindex [inst_center [$block findInst trunk_west]] 0]
  set east_x [lindex [inst_center [$block findInst trunk_east]] 0]
  set heads {}
  dict for {branch pins} $branch_pins {
    set slice [$block findInst u_slice$branch]
    set box [$slice getBBox]
    set strip_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set strip_y [expr {(round($core_margin * $dbu) + [$box yMin]) / 2}]
    set top_y [expr {[$box yMax] + round(1.08 * $dbu)}]
    set channel_x [expr {abs($strip_x - $west_x) < abs($strip_x - $east_x) ? $west_x : $east_x}]

    # Down the channel
    set steps [expr {max(1, round(($top_y - $strip_y) / ($branch_step * $dbu)))}]
    set net $trunk_net
    for {set step 0} {$step <= $steps} {incr step} {
      set y [expr {$top_y - $step * ($top_y - $strip_y) / $steps}]
      set buffer [clock_buffer $branch_buffer trunk_strip${branch}_$step $net "" $channel_x $y]
      set net [[$buffer findITerm Y] getNet]
      if {$step == 0} {
        dict set heads $branch $buffer
      }
    }
    # Leaves over runs of registers in x order, and the tap at their centre
    set runs [register_runs $pins $branch_leaf_fanout]
    set leaves [llength $runs]
    set tap_x [expr {[tcl::mathop::+ {*}[lmap run $runs {lindex $run 0}]] / [llength $runs]}]
    # The strip is a fence of its memory port's cells, so tap and leaves join its group
    set group [$block findGroup mem${branch}_strip]
    set tap [clock_buffer $branch_buffer trunk_strip${branch}_tap $net "" $tap_x $strip_y]
    $group addInst $tap
    set tap_net [[$tap findITerm Y] getNet]
    set leaf 0
    foreach run $runs {
      lassign $run x y items
      set buffer [clock_buffer $branch_leaf_buffer trunk_strip${branch}_leaf_[incr leaf] $tap_net "" $x $y]
      $group addInst $buffer
      set leaf_net [[$buffer findITerm Y] getNet]
      foreach item $items {
        [lindex $item 2] connect $leaf_net
      }
    }
    puts [format "clock branch %s: %d registers, %d steps down the channel at x %.1f um, %d leaves" \
      $branch [llength $pins] $steps [expr {$channel_x / double($dbu)}] $leaves]
  }
  detailed_placement
  estimate_parasitics -placement

  # Balance each branch against the mean over every register
  # The memory inputs into the strip registers count their budgets from that mean, and
  # sign-off holds every port register within 5% of the period of it at each corner.
  dict for {branch pins} $branch_pins {
    set added [balance_strip_branch $branch [dict get $heads $branch] $branch_delay_buffer [dict get $branch_target $branch]]
    puts [format "clock branch %s: %d delay buffers, branch minus every register %.1f ps at the slow corner and %.1f ps at the fast corner" \
      $branch {*}$added]
  }
}

# Port budgets against the unit's mean
# The integration notes count the port budgets from the mean clock arrival over every
# register of the unit. The slices hold four fifths of them, so that mean follows the slices'
# registers. The ECO times each port budget a second time from that mean, with no clock path
# credit, taking each slice's register count and mean latency from its views folder.
set eco_unit_mean_blocks [dict create gather_slice [file join [file dirname $build] gather_slice views]]

# Strip branches against the routed clock
# Targets for a branch's mean arrival against the mean over every register, in the ECO's view
# of the routed clock. On run 69, whose memory inputs passed sign-off with +5.0 ps of setup and
# +5.1 ps of hold, port 3's branch stood at -1.5 ps at SS and +5.2 ps at FF. Run 70 left it 11 ps
# from there, and sign-off read port 3's responses 0.85 ps short of hold at FF. Run 71 trimmed
# branches 2 and 3 to within 4 ps, and sign-off then read hold +5.6 ps but port 2's ready paths
# 6.4 ps short of setup at SS, so branch 2 keeps the tree stage's balance.
set eco_branch_target {
  3 {slow -1.5 fast 5.2}
}
