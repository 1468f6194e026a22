# Top power grid
# The top's rows and SRAMs are on VDD, the slices' VDD pins on VDD_SW, and VSS is shared.
# M1 and M2 follow the rows, M5 and M6 straps serve the band, strip and channels, and M7,
# M8 and M9 form the mesh from the bumps. Over each slice the mesh carries VDD_SW and VSS
# and meets the slice's M6 supply pins from M7; elsewhere it carries VDD and VSS.
# The vias between M6 and M7 and between M8 and M9 go at a wider cut pitch than pdngen's
# own, which breaks the kit's via spacing.

foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD_SW -inst_pattern {u_slice[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Zones of the upper mesh
# pdngen cannot change a strap's net part way, so the M7, M8 and M9 straps are drawn here
# by zone and pdngen then joins them. VSS runs unbroken over the whole core, so the
# ground is one net in metal. A power strap carries VDD_SW over the slices and VDD over
# the band, the strip and the channels, parted by a gap at each zone edge.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set zone_gap 1.6
set slice_spans [lmap name $slices {
  set box [[$block findInst $name] getBBox]
  list [microns [$box xMin]] [microns [$box xMax]]
}]
set slice_y0 [microns [[[$block findInst [lindex $slices 0]] getBBox] yMin]]
set slice_y1 [microns [[[$block findInst [lindex $slices 0]] getBBox] yMax]]
set first_x [lindex $slice_spans 0 0]
set last_x [lindex $slice_spans end 1]

proc strap {net layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db_net [$block findNet $net]
  set wires [$db_net getSWires]
  if {[llength $wires] == 0} {
    set wire [odb::dbSWire_create $db_net ROUTED]
  } else {
    set wire [lindex $wires 0]
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbSBox_create $wire $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

proc over_slice {x0 x1} {
  global slice_spans
  foreach span $slice_spans {
    lassign $span sx0 sx1
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      return 1
    }
  }
  return 0
}

# M7 pairs
# Pairs at a wide pitch, VSS first, to leave M7 to the top's signals. The power strap is
# split at the slice edges. Over the slices, where the top routes nothing, a second pair
# halves the pitch, which halves the run of current along the slices' M6 pins. The
# channels and margins get one pair each at their middle in place of the regular pitch,
# so that every channel carries VDD from the band to the strip.
set m7_width 0.544
set m7_pitch 10.8
set gaps {}
set from $core_x0
foreach span $slice_spans {
  lappend gaps [list $from [lindex $span 0]]
  set from [lindex $span 1]
}
lappend gaps [list $from $core_x1]
for {set x [expr {$core_x0 + 2.7}]} {$x + 3 * $m7_width < $core_x1} {set x [expr {$x + $m7_pitch}]} {
  set power_x [expr {$x + 2 * $m7_width}]
  set pair_x1 [expr {$power_x + $m7_width}]
  set in_gap 0
  foreach gap $gaps {
    lassign $gap gx0 gx1
    if {$pair_x1 > $gx0 - $zone_gap && $x < $gx1 + $zone_gap} {
      set in_gap 1
    }
  }
  if {$in_gap} continue
  strap VSS M7 $x $core_y0 [expr {$x + $m7_width}] $core_y1
  strap VDD M7 $power_x $core_y0 $pair_x1 [expr {$slice_y0 - $zone_gap}]
  strap VDD_SW M7 $power_x $slice_y0 $pair_x1 $slice_y1
  strap VDD M7 $power_x [expr {$slice_y1 + $zone_gap}] $pair_x1 $core_y1
  set half_x [expr {$x + $m7_pitch / 2}]
  if {[over_slice $half_x [expr {$half_x + 3 * $m7_width}]]} {
    strap VSS M7 $half_x $slice_y0 [expr {$half_x + $m7_width}] $slice_y1
    strap VDD_SW M7 [expr {$half_x + 2 * $m7_width}] $slice_y0 [expr {$half_x + 3 * $m7_width}] $slice_y1
  }
}
foreach gap $gaps {
  lassign $gap gx0 gx1
  set x [expr {($gx0 + $gx1) / 2 - 1.5 * $m7_width}]
  strap VSS M7 $x $core_y0 [expr {$x + $m7_width}] $core_y1
  strap VDD M7 [expr {$x + 2 * $m7_width}] $core_y0 [expr {$x + 3 * $m7_width}] $core_y1
}

# Bumps
# The chip's bump array has a 50 um pitch, and each site carries one rail. The array is
# centred on the die, which puts one row in the middle of the band, five over the slices
# and none across a zone edge. Over a slice the sites alternate VDD_SW and VSS as a
# checkerboard, with three VDD_SW bumps in the column nearer the slice's middle, where the
# slice's supply pins have their centres. The two columns that fall on channels carry VDD
# at their ends, next to the strip and to the channels' mouths, and VSS between. The
# band's row alternates VDD and VSS.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set columns [expr {int(floor(([microns [$die xMax]] - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(([microns [$die yMax]] - $pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {([microns [$die xMax]] - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {([microns [$die yMax]] - ($rows - 1) * $bump_pitch) / 2}]
set band_vss_columns {1 3 5 7 9}

proc near_centre {x} {
  global slice_spans bump_pitch
  foreach span $slice_spans {
    lassign $span sx0 sx1
    if {$x > $sx0 && $x < $sx1} {
      return [expr {abs($x - ($sx0 + $sx1) / 2) <= $bump_pitch / 2}]
    }
  }
  return 0
}

set bump_sites {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$y > $slice_y1} {
      set net [expr {$column in $band_vss_columns ? "VSS" : "VDD"}]
    } elseif {![over_slice [expr {$x - $pad / 2}] [expr {$x + $pad / 2}]]} {
      set net [expr {$row == 0 || $y + $bump_pitch > $slice_y1 ? "VDD" : "VSS"}]
    } else {
      set net [expr {($row + [near_centre $x]) % 2 ? "VDD_SW" : "VSS"}]
    }
    lappend bump_sites [list $net $x $y]
  }
}

# VSS under a VDD-fed SRAM pair
# Each pair of output-buffer SRAMs draws about 30 mA from each rail. Where the band's bump
# over a pair carries VDD, the pair's VSS came 45 um along the band (2.26% at sign-off on
# the first grid), so the bump below it, over the slice's north end, carries VSS, and the
# slice's other bump in that row takes its VDD_SW.
set band_row_y [expr {$bump_y0 + ($rows - 1) * $bump_pitch}]
set slice_row_y [expr {$band_row_y - $bump_pitch}]
foreach span $slice_spans {
  lassign $span sx0 sx1
  set centres {}
  foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    if {$centre > $sx0 && $centre < $sx1} {
      lappend centres $centre
    }
  }
  if {![llength $centres]} continue
  set pair_x [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  set above_x ""
  foreach site $bump_sites {
    lassign $site net x y
    if {$net eq "VDD" && abs($y - $band_row_y) < 1 && abs($x - $pair_x) < $pad / 2} {
      set above_x $x
    }
  }
  if {$above_x eq ""} continue
  set under -1
  set other -1
  set index 0
  foreach site $bump_sites {
    lassign $site net x y
    if {abs($y - $slice_row_y) < 1 && $x > $sx0 && $x < $sx1} {
      if {abs($x - $above_x) < 1} {
        set under $index
      } else {
        set other $index
      }
    }
    incr index
  }
  if {$under < 0 || $other < 0} continue
  lset bump_sites $under 0 VSS
  lset bump_sites $other 0 VDD_SW
}

# VDD at the strip's east end
# The strip draws its VDD from the row-0 bumps over the channels, so its east end, under
# slice 3, lay 100 um from the nearest one and read 2.09% at sign-off (run 55). The row-0
# site nearest that end carries VDD, and the M9 straps under it bring VDD down to the
# strip, as at the channels.
set east_index -1
set east_x 0
set index 0
foreach site $bump_sites {
  lassign $site net x y
  if {abs($y - $bump_y0) < 1 && $x > $east_x} {
    set east_index $index
    set east_x $x
  }
  incr index
}
if {$east_index >= 0} {
  lset bump_sites $east_index 0 VDD
}

# M8 and M9 straps
# Both layers carry power alone, so their straps alternate VSS and power, just over the
# kit's 1 um spacing for wide metal. M9 straps are 1.44 um wide at a 2.5 um step, which
# divides the bump pitch, so every pad lies over the same M9 straps: three of VSS centred
# on it and four of the power net beside them. M8 carries the band's current sideways
# between the bumps, so its straps are near the kit's 2 um limit of width.
set strap_width 1.44
set strap_step 2.5
set m8_width 1.96
set m8_step 3.0

# M8 runs east to west. Over the slices' height every other power strap carries VDD_SW
# from the first slice to the last, which joins the four slices' supply in metal. The
# others carry VDD_SW over each slice and VDD over the channels and margins, so that the
# channels' cells reach the M9 straps over them. The strip's straps are all VDD: its
# memory-port registers take their VDD along it from the channels, and their VSS from
# the first VSS strap over the slices, a few microns away. In the band three of every five
# straps carry VDD, because the band's VDD comes only from its own bumps and the channels'
# ends, while its VSS also rises on M9 from the VSS bumps over the slices.
foreach {zone_y0 zone_y1 power nets width step} [list \
    $core_y0 [expr {$slice_y0 - $zone_gap / 2}] VDD P $strap_width $strap_step \
    [expr {$slice_y0 + $zone_gap / 2}] [expr {$slice_y1 - $zone_gap / 2}] VDD_SW SP $m8_width $m8_step \
    [expr {$slice_y1 + $zone_gap / 2}] $core_y1 VDD SPSPP $m8_width $m8_step] {
  set space [expr {$step - $width}]
  set count [expr {int(($zone_y1 - $zone_y0 + $space) / $step)}]
  set y [expr {($zone_y0 + $zone_y1 - $count * $step + $space) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    if {[string index $nets [expr {$i % [string length $nets]}]] eq "S"} {
      strap VSS M8 $core_x0 $y $core_x1 [expr {$y + $width}]
    } elseif {$power eq "VDD_SW" && $i % 4 == 1} {
      strap VDD_SW M8 $first_x $y $last_x [expr {$y + $width}]
    } elseif {$power eq "VDD_SW"} {
      foreach gap $gaps {
        lassign $gap gx0 gx1
        set vdd_x0 [expr {$gx0 > $core_x0 ? $gx0 + $zone_gap / 2 : $core_x0}]
        set vdd_x1 [expr {$gx1 < $core_x1 ? $gx1 - $zone_gap / 2 : $core_x1}]
        strap VDD M8 $vdd_x0 $y $vdd_x1 [expr {$y + $width}]
      }
      foreach span $slice_spans {
        lassign $span sx0 sx1
        strap VDD_SW M8 [expr {$sx0 + $zone_gap / 2}] $y [expr {$sx1 - $zone_gap / 2}] [expr {$y + $width}]
      }
    } else {
      strap VDD M8 $core_x0 $y $core_x1 [expr {$y + $width}]
    }
    set y [expr {$y + $step}]
  }
}

# M9 runs north to south. Its power straps carry VDD_SW over a slice, parted from VDD
# above and below it, and VDD over the channels and margins. A VDD pad at a channel's
# south end reaches over the slices' edges, and the straps under it carry VDD up to the
# pad's north edge, so that the strip has more of them. Over a channel or margin
# every strap carries VDD unless it lies under a VSS pad, because the channels' VDD
# comes down from the band and up from the strip, and their VSS from the slices' sides.
proc under_pad {net x0 x1} {
  global bump_sites pad
  foreach site $bump_sites {
    lassign $site site_net x
    if {$site_net eq $net && $x1 > $x - $pad / 2 && $x0 < $x + $pad / 2} {
      return 1
    }
  }
  return 0
}

set first [expr {int(ceil(($core_x0 - $bump_x0 + $strap_width / 2) / $strap_step))}]
for {set i $first} {$bump_x0 + $i * $strap_step + $strap_width / 2 <= $core_x1} {incr i} {
  set x [expr {$bump_x0 + $i * $strap_step - $strap_width / 2}]
  set x1 [expr {$x + $strap_width}]
  set over [over_slice $x $x1]
  if {$i % 2 == 0 && ($over || [under_pad VSS $x $x1])} {
    strap VSS M9 $x $core_y0 $x1 $core_y1
  } elseif {$over} {
    set strip_y1 [expr {$slice_y0 - $zone_gap}]
    set switched_y0 $slice_y0
    foreach site $bump_sites {
      lassign $site site_net site_x site_y
      if {$site_net eq "VDD" && $site_y < $slice_y1 && $x1 > $site_x - $pad / 2 && $x < $site_x + $pad / 2} {
        set strip_y1 [expr {$site_y + $pad / 2}]
        set switched_y0 [expr {$strip_y1 + $zone_gap}]
      }
    }
    strap VDD M9 $x $core_y0 $x1 $strip_y1
    strap VDD_SW M9 $x $switched_y0 $x1 $slice_y1
    strap VDD M9 $x [expr {$slice_y1 + $zone_gap}] $x1 $core_y1
  } else {
    strap VDD M9 $x $core_y0 $x1 $core_y1
  }
}

# Rails and the lower straps of the band, strip and channels, then the joins
# M5 and M6 straps stand at 2.16 and 4.32 um, because clusters of clock gates in the band
# draw up to 7 W/mm2 and their current runs along the thin rails to the nearest M5 strap.
# Over each SRAM a denser M5 meets all of its M4 supply rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Placed SRAMs get wider M5 straps and M7 pairs of their own, which take each pair's 30 mA
# straight up to M8. Drawn at the floorplan they moved the placement (runs 49, 51 and 53),
# so the placement stage rebuilds the grid with them once the cells are placed.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
if {[info exists sram_straps] && $sram_straps eq "placed"} {
  add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.408 -pitch 1.44 -offset 0.2
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid sram -layers {M7 M8}
} else {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# M8 and M9 get the resistance of the extraction rules, which the kit's technology file
# leaves at zero, so that drop analysis can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sign-off sources
# A bump feeds every M9 strap of its net under its pad. The sources are points 2 um
# apart along each such strap, written with the bump map for the sign-off configuration.
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set sources {VDD {} VDD_SW {} VSS {}}
file mkdir $build/reports
set bumps [open $build/reports/bumps.csv w]
puts $bumps "net,x,y,straps"
foreach site $bump_sites {
  lassign $site net x y
  set pad_x0 [expr {$x - $pad / 2}]
  set pad_x1 [expr {$x + $pad / 2}]
  set pad_y0 [expr {$y - $pad / 2}]
  set pad_y1 [expr {$y + $pad / 2}]
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {max($pad_y0, [$box yMin] / double($dbu))}]
      set y1 [expr {min($pad_y1, [$box yMax] / double($dbu))}]
      if {$strap_x < $pad_x0 || $strap_x > $pad_x1 || $y1 <= $y0} continue
      incr straps
      for {set point_y [expr {ceil($y0)}]} {$point_y <= $y1} {set point_y [expr {$point_y + 2.0}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  if {$straps == 0} {
    error "grid: the $net bump at $x $y has no $net strap under its pad"
  }
  puts $bumps [format "%s,%.3f,%.3f,%d" $net $x $y $straps]
}
close $bumps
set toml [open $build/reports/power_sources.toml w]
puts $toml "# Sign-off power sources of the top: points on the M9 straps under each bump's pad."
puts $toml "# Generated by flow/gather_unit/grid.tcl at the floorplan stage, from the bump map in"
puts $toml "# build/gather_unit/reports/bumps.csv. Do not edit; flow/gather_unit/power_sources.sh"
puts $toml "# copies it into the sign-off configuration."
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \["
  foreach point $points {
    puts $toml "  $point,"
  }
  puts $toml "\]"
}
close $toml
