# Scan: plain flops swapped for the kit's scan flops, then chains stitched by place

# The scan twin of a plain rising-edge flop, or "" for a cell that has none.
# SDFHxN stores !(SE ? SI : D) on QN, as DFFHQNxN stores !D, so the swap keeps D, CLK and QN.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Flops of the scan clock with a twin get it, under the same name and in the same
# placement group. Flops of other clocks
# (the test access port) and flops with an asynchronous clear (the rst_n synchronizer)
# have none and stay plain.
proc scan_swap {clock} {
  set block [ord::get_db_block]
  set swapped 0
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $term] connect $net
      }
    }
    incr swapped
  }
  set plain [expr {[llength [all_registers -edge_triggered -cells]] - $swapped}]
  puts "scan swap: $swapped flops swapped, $plain registers stay plain"
  return $swapped
}

# The flop that a synchronizer's first stage feeds, through buffers and inverters only
proc sync_follower {inst} {
  set net [[$inst findITerm QN] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  while {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      return $next
    }
    set out [lmap iterm [$next getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $out] != 1} break
    set net [[lindex $out 0] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  error "synchronizer first stage [$inst getName] feeds no single flop"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains by place
# The scan flops are cut into as many strips as chains, across the edge that holds the
# scan pins, with equal flop counts. Each chain runs away from its pins along one half of
# its strip and back along the other, and takes the pins over its strip. A synchronizer's
# first stage is stitched together with the flop it feeds, so that no chain ends on it and
# it drives only its second stage.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set follower {}
  foreach inst $flops {
    if {[string match *stage1* [$inst getName]]} {
      dict set follower $inst [sync_follower $inst]
    }
  }
  set followers [dict values $follower]
  set units {}
  foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [list {*}[inst_xy $inst] $members]
  }

  # The pins' edge sets the direction of the strips
  set first_pin [[$block findBTerm scan_in\[0\]] getBBox]
  set pin_x [expr {([$first_pin xMin] + [$first_pin xMax]) / 2}]
  set pin_y [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
  set to_edge [list [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}] \
    [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}]]
  set edge [lindex {south north west east} [lsearch $to_edge [tcl::mathfunc::min {*}$to_edge]]]
  if {$edge in {north south}} {
    set along 0
    set across 1
  } else {
    set along 1
    set across 0
  }
  set outward [expr {$edge in {north east} ? "-decreasing" : "-increasing"}]
  set inward [expr {$edge in {north east} ? "-increasing" : "-decreasing"}]

  # Pins of each chain in their order along the edge
  set pin_order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    lappend pin_order [list $chain [expr {$along == 0 ? [$box xMin] : [$box yMin]}]]
  }
  set pin_order [lmap pair [lsort -real -index 1 $pin_order] {lindex $pin_order [lsearch -exact $pin_order $pair] 0}]

  set units [lsort -integer -index $along $units]
  set total [llength $flops]
  set start 0
  set scan_en [port_net scan_en]
  set lengths {}
  set enables {}
  for {set strip 0} {$strip < $chains} {incr strip} {
    set goal [expr {($strip + 1) * $total / $chains}]
    set strip_units {}
    set count [expr {$start}]
    while {[llength $units] > 0 && ($count < $goal || $strip == $chains - 1)} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend strip_units $unit
      incr count [llength [lindex $unit 2]]
    }
    set start $count

    # Out along the half nearer the strip's low side, back along the other
    set split [lindex [lsort -integer [lmap unit $strip_units {lindex $unit $along}]] [expr {[llength $strip_units] / 2}]]
    set out_half {}
    set back_half {}
    foreach unit $strip_units {
      if {[lindex $unit $along] < $split} {
        lappend out_half $unit
      } else {
        lappend back_half $unit
      }
    }
    set order [concat [lsort -integer $outward -index $across $out_half] [lsort -integer $inward -index $across $back_half]]

    set chain [lindex $pin_order $strip]
    set previous [port_net scan_in\[$chain\]]
    set length 0
    foreach unit $order {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        lappend enables [$inst findITerm SE]
        set previous [[$inst findITerm QN] getNet]
        incr length
      }
    }

    # The chain's last QN takes over the scan output from the RTL's constant, through a buffer
    # of its own, because that QN also drives logic and every port needs a buffer (two slice
    # chains ended on a flop beside the pin in run 39, and sign-off's electrical check found no
    # buffer there).
    set out_term [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_term getNet]
    $out_term disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $out_term connect $out_net
    $buffer setLocation {*}[inst_xy $inst]
    $buffer setPlacementStatus PLACED
    # Held, since repair rebuilt the QN net's inverters in one chain and inverted its output
    $previous setDoNotTouch 1
    $out_net setDoNotTouch 1
    $buffer setDoNotTouch 1
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
    lappend lengths $length
  }
  puts "scan stitch: [llength $lengths] chains from the $edge edge, lengths $lengths, [dict size $follower] synchronizer pairs"
  return $enables
}

# Groups of at most limit loads, by halving the set across its longer side
proc spatial_groups {loads limit} {
  set count [llength $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set points [lmap iterm $loads {list {*}[inst_xy [$iterm getInst]] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  set sorted [lmap point $points {lindex $point 2}]
  concat [spatial_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [spatial_groups [lrange $sorted $cut end] $limit]
}

# Path of a branch from its driver to its load, as corner points. A branch that would cross
# a hardened block runs along the channel between blocks (or the core's edge) that is
# nearest, since the top has no room for cells over the slices.
proc branch_path {x0 y0 x1 y1 obstacles channels} {
  set crossed 0
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
      set crossed 1
    }
  }
  if {!$crossed || ![llength $channels]} {
    return [list $x0 $y0 $x1 $y1]
  }
  set best {}
  foreach channel $channels {
    set length [expr {abs($x0 - $channel) + abs($x1 - $channel)}]
    if {$best eq "" || $length < $best} {
      set best $length
      set x $channel
    }
  }
  list $x0 $y0 $x $y0 $x $y1 $x1 $y1
}

# Point at a distance along a path of corner points
proc path_point {points distance} {
  foreach {xa ya} [lrange $points 0 end-2] {xb yb} [lrange $points 2 end] {
    if {$xb eq ""} break
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $length && $length > 0} {
      set fraction [expr {double($distance) / $length}]
      return [list [expr {round($xa + ($xb - $xa) * $fraction)}] [expr {round($ya + ($yb - $ya) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  lrange $points end-1 end
}

# Repeaters on every branch of the tree longer than the hop, along its path from the driver
proc enable_repeaters {nets hop cell obstacles channels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [inst_xy [$driver getInst]] x0 y0
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [inst_xy [$load getInst]] x1 y1
      set points [branch_path $x0 $y0 $x1 $y1 $obstacles $channels]
      set length 0
      foreach {xa ya} [lrange $points 0 end-2] {xb yb} [lrange $points 2 end] {
        if {$xb ne ""} {
          incr length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        }
      }
      set hops [expr {int(ceil($length / double($dbu) / $hop))}]
      set input $net
      for {set step 1} {$step < $hops} {incr step} {
        set buffer [odb::dbInst_create $block $master scan_en_tree_hop_$added]
        set output [odb::dbNet_create $block scan_en_branch_hop_$added]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[path_point $points [expr {$length * $step / $hops}]]
        $buffer setPlacementStatus PLACED
        set input $output
        incr added
      }
      if {$input ne $net} {
        $load disconnect
        $load connect $input
      }
    }
  }
  return $added
}

# scan_en tree
# The enable reaches every scan flop. Its loads are grouped by place, each group with a
# buffer at its centre, and the buffers are grouped again until the port drives no more
# than the fanout. Groups in chain order failed at the top, where a chain runs through the
# band and a strip (24 far loads on one leaf took 1.7 ns of slew). The upper levels'
# buffers drive loads spread over a larger area, so they are larger and drive fewer: at
# the leaves' size and fanout they left 220 ps of slew in the slice, and at 24 BUFx12f
# loads still 210 ps. A hardened block's scan_en pin gets a leaf buffer of its own beside
# the pin (left on the port's net, the slices' pins at the top took 2.85 ns of slew), and
# every branch longer than the hop gets repeaters.
proc scan_enable_tree {loads fanout branch_fanout leaf_cell branch_cell hop} {
  set block [ord::get_db_block]
  set net [port_net scan_en]
  set blocks [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  set tree_nets {}
  set level 0
  while {[llength $loads] > [expr {$level == 0 ? $fanout : $branch_fanout}]} {
    set limit [expr {$level == 0 ? $fanout : $branch_fanout}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
    set next {}
    set group 0
    foreach pins [spatial_groups $loads $limit] {
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [inst_xy [$iterm getInst]] px py
        incr x $px
        incr y $py
      }
      # A buffer and its net are named apart, because the netlist declares both in one scope
      set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$group]
      set branch [odb::dbNet_create $block scan_en_branch_${level}_$group]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      lappend tree_nets $branch
      incr group
    }
    if {$level == 0} {
      set index 0
      foreach pin $blocks {
        set box [$pin getBBox]
        set buffer [odb::dbInst_create $block $master scan_en_tree_pin_$index]
        set branch [odb::dbNet_create $block scan_en_branch_pin_$index]
        $pin disconnect
        $pin connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr index
      }
    }
    set loads $next
    incr level
  }
  # Hardened blocks and the channels beside them, for the repeaters' paths
  set obstacles {}
  foreach pin $blocks {
    set box [[$pin getInst] getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  if {[llength $obstacles]} {
    set core [$block getCoreArea]
    set edges [lsort -integer -index 0 $obstacles]
    lappend channels [expr {([$core xMin] + [lindex $edges 0 0]) / 2}]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      lappend channels [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    }
    lappend channels [expr {([lindex $edges end 2] + [$core xMax]) / 2}]
  }
  set repeaters [enable_repeaters [concat [list $net] $tree_nets] $hop $branch_cell $obstacles $channels]

  # Timing-driven placement rebuilds buffer trees by its own measure, and the enable is
  # a constant there; held untouched, the tree stays as built.
  set_dont_touch [get_nets {scan_en scan_en_branch_*}]
  set_dont_touch [get_cells scan_en_tree_*]
  puts "scan_en tree: $level levels, [llength $loads] loads on the port, [llength $blocks] block pins, $repeaters repeaters"
}

# Repeaters on a test port
# A test control that is a constant in the functional constraints gets no repair, and in
# the slice test_mode runs from its pin on the north edge to clock gates near the south
# edge (283 ps of slew at SS). A chain of buffers along the line from the pin to the
# loads' centre keeps each hop to the step.
proc port_repeaters {port cell step} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set loads [$net getITerms]
  if {![llength $loads]} {
    error "port_repeaters: $port drives nothing"
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [inst_xy [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set box [[$block findBTerm $port] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {hypot($x - $x0, $y - $y0) / double([$block getDbUnitsPerMicron])}]
  set hops [expr {max(1, int(ceil($length / $step)))}]

  set master [[ord::get_db] findMaster $cell]
  set input $net
  for {set hop 0} {$hop < $hops} {incr hop} {
    set buffer [odb::dbInst_create $block $master ${port}_repeater_$hop]
    set output [odb::dbNet_create $block ${port}_hop_$hop]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set fraction [expr {double($hop) / $hops}]
    $buffer setLocation [expr {round($x0 + ($x - $x0) * $fraction)}] [expr {round($y0 + ($y - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set_dont_touch [get_nets "$port ${port}_hop_*"]
  set_dont_touch [get_cells ${port}_repeater_*]
  puts [format "port repeaters: %s, %d buffers over %.1f um to %d loads" $port $hops $length [llength $loads]]
}

# Memory-port strips, each as {port group box slice}, the slice being the hardened block
# whose south edge is the strip's north edge
proc port_strips {} {
  set block [ord::get_db_block]
  set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set strips {}
  foreach group [$block getGroups] {
    if {![regexp {^mem([0-9]+)_strip$} [$group getName] -> port]} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set slice NULL
    foreach inst $blocks {
      set slice_box [$inst getBBox]
      if {[$slice_box yMin] == [$box yMax] && [$slice_box xMin] < [$box xMax] && [$slice_box xMax] > [$box xMin]} {
        set slice $inst
      }
    }
    if {$slice eq "NULL"} {
      error "strip [$group getName] has no block above it"
    }
    lappend strips [list $port $group $box $slice]
  }
  lsort -integer -index 0 $strips
}

# Cells between a strip and its slice join the strip's group
# A cell outside the group may not stand in the strip, so an inverter or a repair buffer
# between a strip register and the slice pin above it went to the nearest channel, up to
# 60 um away, and both its wires broke the slew limit. A cell whose every net reaches only
# one strip's cells, its slice, its memory port's pins or other such cells joins that strip.
# Gates that feed each other join together, so the search goes depth nets out from the strips
# and then drops every candidate that touches anything else, until none does (1,021 more
# cells joined on run 65). Port 3's ready fan-out still stays out at the die's east edge,
# because synthesis shares its inverted request valid with the strips' busy gate in the band.
# Joined on run 66, it left the ready's hold at FF 11 ps short, since its wires supply the
# delay that the hold needs. A net with more than wide_net loads (the synchronized reset)
# reaches every part of the die and binds no cell to the band; a gate that joined the reset
# with a skid buffer's next state stood in a channel 80 um from its register on run 42.
proc strip_nets {cell wide_net} {
  set nets {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > $wide_net} continue
    lappend nets $net
  }
  return $nets
}

proc strip_attach {strips {wide_net 64} {depth 8}} {
  set owner {}
  set frontier {}
  foreach strip $strips {
    lassign $strip port group box slice
    foreach inst [$group getInsts] {
      dict set owner [$inst getName] $port
      lappend frontier $inst
    }
    dict set owner [$slice getName] $port
  }

  # Free cells near a strip, each with the port that reaches it, or none if two do
  set candidate {}
  set cells {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      set name [$inst getName]
      set port [expr {[dict exists $owner $name] ? [dict get $owner $name] : [dict get $candidate $name]}]
      if {$port eq ""} continue
      foreach net [strip_nets $inst $wide_net] {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set other_name [$cell getName]
          if {[dict exists $owner $other_name]} continue
          if {[dict exists $candidate $other_name]} {
            if {[dict get $candidate $other_name] ne $port} {
              dict set candidate $other_name ""
            }
            continue
          }
          if {[$cell getGroup] ne "NULL" || [$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isBlock]} continue
          dict set candidate $other_name $port
          dict set cells $other_name $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }

  # Drop every candidate that touches anything else, until none does
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name port} $candidate {
      if {$port eq ""} continue
      set ok 1
      foreach net [strip_nets [dict get $cells $name] $wide_net] {
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} continue
          if {[dict exists $owner $other_name]} {
            set other_port [dict get $owner $other_name]
          } elseif {[dict exists $candidate $other_name]} {
            set other_port [dict get $candidate $other_name]
          } else {
            set other_port ""
          }
          if {$other_port ne $port} {
            set ok 0
            break
          }
        }
        foreach bterm [$net getBTerms] {
          if {![regexp {^mem([0-9]+)_} [$bterm getName] -> pin_port] || $pin_port ne $port} {
            set ok 0
          }
        }
        if {!$ok} break
      }
      if {!$ok} {
        dict set candidate $name ""
        set changed 1
      }
    }
  }

  set joined 0
  dict for {name port} $candidate {
    if {$port eq ""} continue
    foreach strip $strips {
      if {[lindex $strip 0] == $port} {
        [lindex $strip 1] addInst [dict get $cells $name]
      }
    }
    incr joined
  }
  puts "strip attach: $joined cells joined their strip"
  return $joined
}

# One buffer of the enable tree and the net that it drives, named apart because the
# netlist declares both in one scope
proc tree_buffer {cell name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master scan_en_tree_$name]
  set output [odb::dbNet_create $block scan_en_branch_$name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc mean_xy {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [inst_xy [$iterm getInst]] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# scan_en tree of a level with hardened blocks and memory-port strips
# Each strip is fed by a spine of repeaters at fixed steps down the channel east of its
# slice, which ends in a head buffer in the middle of the strip and leaves in the strip,
# each with leaf_load loads in order along it. With the head at the strip's end, the far
# leaves' inputs read 240 ps. The band gets leaves by place, each slice pin a
# buffer of its own, and the leaves, pin buffers and spine tops are grouped by place up to
# the port as before. Every cell is legalized and FIXED here, before timing-driven
# placement, which had pulled the repeaters and leaves of the earlier tree off their paths.
proc scan_enable_plan {loads strips leaf_load branch_fanout leaf_cell branch_cell hop} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set net [port_net scan_en]
  set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

  # Loads by strip
  set band_loads {}
  set strip_loads {}
  foreach iterm $loads {
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [regexp {^mem([0-9]+)_strip$} [$group getName] -> port]} {
      dict lappend strip_loads $port $iterm
    } else {
      lappend band_loads $iterm
    }
  }

  # Strips: leaves along the strip, the head, and the spine up the channel
  set upper {}
  foreach strip $strips {
    lassign $strip port group box slice
    set slice_box [$slice getBBox]
    set channel_east [$core xMax]
    foreach other $blocks {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$slice_box xMax] && [$other_box yMin] < [$slice_box yMax]
          && [$other_box yMax] > [$slice_box yMin]} {
        set channel_east [expr {min($channel_east, [$other_box xMin])}]
      }
    }
    set channel_x [expr {([$slice_box xMax] + $channel_east) / 2}]
    set strip_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set top_y [expr {[$slice_box yMax] + $dbu}]

    set spine_top [tree_buffer $branch_cell strip${port}_top $net $channel_x $top_y]
    [$spine_top findITerm A] disconnect
    lappend upper [$spine_top findITerm A]
    set input [[$spine_top findITerm Y] getNet]
    set length [expr {$top_y - $strip_y}]
    set steps [expr {max(1, int(ceil($length / double($dbu) / $hop)))}]
    for {set step 1} {$step < $steps} {incr step} {
      set repeater [tree_buffer $branch_cell strip${port}_spine_$step $input $channel_x [expr {$top_y - $length * $step / $steps}]]
      set input [[$repeater findITerm Y] getNet]
    }
    set head [tree_buffer $branch_cell strip${port}_head $input [expr {([$box xMin] + [$box xMax]) / 2}] $strip_y]
    $group addInst $head
    set head_net [[$head findITerm Y] getNet]

    set members [lsort -integer -index 0 [lmap iterm [expr {[dict exists $strip_loads $port] ? [dict get $strip_loads $port] : {}}] {list [lindex [inst_xy [$iterm getInst]] 0] $iterm}]]
    set count [llength $members]
    set leaves [expr {max(1, ($count + $leaf_load - 1) / $leaf_load)}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
      set pins [lmap pair [lrange $members [expr {$leaf * $count / $leaves}] [expr {($leaf + 1) * $count / $leaves - 1}]] {lindex $pair 1}]
      if {![llength $pins]} continue
      set buffer [tree_buffer $leaf_cell strip${port}_leaf_$leaf $head_net [lindex [mean_xy $pins] 0] $strip_y]
      $group addInst $buffer
      set branch [[$buffer findITerm Y] getNet]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts [format "scan_en strip %s: %d loads on %d leaves, spine of %d buffers at x %.1f um" $port $count $leaves [expr {$steps + 1}] [expr {$channel_x / double($dbu)}]]
  }

  # Band leaves and the slices' pins
  set leaf 0
  foreach pins [spatial_groups $band_loads $leaf_load] {
    lassign [mean_xy $pins] x y
    set buffer [tree_buffer $leaf_cell leaf_$leaf $net $x $y]
    [$buffer findITerm A] disconnect
    set branch [[$buffer findITerm Y] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend upper [$buffer findITerm A]
    incr leaf
  }
  set index 0
  foreach pin [$net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} continue
    set box [$pin getBBox]
    set buffer [tree_buffer $leaf_cell pin_$index $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$buffer findITerm A] disconnect
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
    lappend upper [$buffer findITerm A]
    incr index
  }

  # Upper levels by place
  set level 1
  set tree_nets {}
  while {[llength $upper] > $branch_fanout} {
    set next {}
    set group 0
    foreach pins [spatial_groups $upper $branch_fanout] {
      lassign [mean_xy $pins] x y
      set buffer [tree_buffer $branch_cell ${level}_$group $net $x $y]
      [$buffer findITerm A] disconnect
      set branch [[$buffer findITerm Y] getNet]
      foreach iterm $pins {
        $iterm connect $branch
      }
      lappend next [$buffer findITerm A]
      lappend tree_nets $branch
      incr group
    }
    set upper $next
    incr level
  }
  foreach iterm $upper {
    $iterm connect $net
  }
  set obstacles [lmap inst $blocks {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set repeaters [enable_repeaters [concat [list $net] $tree_nets] $hop $branch_cell $obstacles {}]
  puts "scan_en tree: [expr {$level + 1}] levels above the band leaves, [llength $upper] loads on the port, $index block pins, $repeaters repeaters"
}

# Loads back to the nearest leaf
# Timing-driven placement moves the registers after the leaves are fixed, by up to 100 um
# in the band. Each load then goes to the nearest leaf of its own strip, or of the band,
# that has room, nearest pairs first. Loads still farther than reach from their leaf get
# new leaves among them, fed from the nearest spine or branch buffer.
proc scan_enable_reassign {capacity leaf_load reach leaf_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin [expr {20 * $dbu}]
  set feeds {}
  set classes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match scan_en_tree_* $name]} continue
    if {[regexp {^scan_en_tree_(strip[0-9]+_)?leaf_[0-9]+$} $name -> class]} {
      dict lappend classes $class $inst
    } elseif {![string match scan_en_tree_pin_* $name]} {
      lappend feeds $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_en_branch_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  set moved 0
  set far {}
  dict for {class leaves} $classes {
    # Leaves in bins, and every load with its leaf
    set bins {}
    set spare {}
    set leaf_xy {}
    set loads {}
    foreach leaf $leaves {
      lassign [inst_xy $leaf] x y
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $leaf
      dict set leaf_xy $leaf [list $x $y]
      dict set spare $leaf $capacity
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }

    # Candidate pairs from the bins around each load
    set pairs {}
    foreach iterm $loads {
      lassign [inst_xy [$iterm getInst]] x y
      set bx [expr {$x / $bin}]
      set by [expr {$y / $bin}]
      set found {}
      for {set ring 0} {[llength $found] < 6 && $ring < 30} {incr ring} {
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
          for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
            if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"]} continue
            lappend found {*}[dict get $bins "$i $j"]
          }
        }
      }
      foreach leaf $found {
        lassign [dict get $leaf_xy $leaf] lx ly
        lappend pairs [list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm $leaf]
      }
    }
    set chosen {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance iterm leaf
      if {[dict exists $chosen $iterm] || [dict get $spare $leaf] == 0} continue
      dict set chosen $iterm [list $leaf $distance]
      dict incr spare $leaf -1
    }
    foreach iterm $loads {
      if {[dict exists $chosen $iterm]} continue
      lassign [inst_xy [$iterm getInst]] x y
      set best {}
      dict for {leaf room} $spare {
        if {$room == 0} continue
        lassign [dict get $leaf_xy $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf $distance]
        }
      }
      dict set chosen $iterm $best
      dict incr spare [lindex $best 0] -1
    }

    dict for {iterm choice} $chosen {
      lassign $choice leaf distance
      if {$distance > $reach} {
        dict lappend far $class $iterm
        continue
      }
      set branch [[$leaf findITerm Y] getNet]
      if {[$iterm getNet] ne $branch} {
        $iterm disconnect
        $iterm connect $branch
        incr moved
      }
    }
  }

  # New leaves among the far loads, in the strip's group for a strip's loads
  set added 0
  set far_count 0
  dict for {class pins_far} $far {
    incr far_count [llength $pins_far]
    foreach pins [spatial_groups $pins_far $leaf_load] {
      lassign [mean_xy $pins] x y
      set best {}
      foreach feed $feeds {
        lassign [inst_xy $feed] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $feed $distance]
        }
      }
      set buffer [tree_buffer $leaf_cell extra_$added [[[lindex $best 0] findITerm Y] getNet] $x $y]
      set group [[[lindex $pins 0] getInst] getGroup]
      if {$class ne "" && $group ne "NULL"} {
        $group addInst $buffer
      }
      set branch [[$buffer findITerm Y] getNet]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
  }
  puts "scan_en reassign: $moved loads moved to a nearer leaf, $far_count beyond reach on $added new leaves"
}

# Tree cells fixed in place, and cells and nets kept from repair
proc hold_enable_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  set_dont_touch [get_nets {scan_en scan_en_branch_*}]
  set_dont_touch [get_cells scan_en_tree_*]
}
