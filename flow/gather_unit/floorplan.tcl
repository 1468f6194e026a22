# Top floorplan: slices, band, strip, SRAMs, pins and the memory-request clamps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices go on a grid common to the sites, the rows and the M4 to M6 tracks, so that the
# pins of every copy lie on the top's tracks
set macro_grid_x 0.432
set macro_grid_y 8.64

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances by kind
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}
}]]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $slices] != 4 || [llength $srams] != 8} {
  error "top: found [llength $slices] slices and [llength $srams] SRAMs"
}
set slice_master_db [[$block findInst [lindex $slices 0]] getMaster]
set slice_w [microns [$slice_master_db getWidth]]
set slice_h [microns [$slice_master_db getHeight]]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_w [microns [$sram_master getWidth]]
set sram_h [microns [$sram_master getHeight]]

# Band height
# The band holds the top's cells, flops counted at their scan twins' size, and its SRAMs
# at the band's utilization, and is never lower than an SRAM with its halo and a row of
# logic above and below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set width [snap_up [expr {$west_margin + 4 * $slice_w + 3 * $channel + $east_margin}] $macro_grid_x]
set band_area [expr {($cell_area + 8 * $sram_w * $sram_h) / $band_utilization}]
set band [expr {max($band_area / ($width - 2 * $core_margin), $sram_h + 2 * $macro_halo + 4.32)}]
set slice_y [snap_up [expr {$core_margin + $strip_height}] $macro_grid_y]
set height [snap_up [expr {$slice_y + $slice_h + $band + $core_margin}] $macro_grid_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
set band_y0 [expr {$slice_y + $slice_h}]
set band_y1 [expr {$height - $core_margin}]
puts [format "die %.3f x %.3f um, band %.2f um over the slices, top cells %.1f um2" $width $height [expr {$band_y1 - $band_y0}] $cell_area]

# Slices
foreach name $slices {
  set index [lsearch $slices $name]
  set x [expr {$west_margin + $index * ($slice_w + $channel)}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "slice $name at $x $slice_y"
}

# Output-buffer SRAMs
# Two above each slice's release pins, with their pins facing each other across the
# release-collect logic between them, which spreads the SRAMs' power along the band.
proc pin_span {inst_name pattern} {
  set xs {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set sram_y [snap_up [expr {$band_y0 + $macro_halo + 2.16}] 2.16]
set pair_gap 8.64
foreach name $slices {
  set index [lsearch $slices $name]
  lassign [pin_span $name rel_*] rel_x0 rel_x1
  set centre [expr {($rel_x0 + $rel_x1) / 2}]
  set left [lindex $srams [expr {2 * $index}]]
  set right [lindex $srams [expr {2 * $index + 1}]]
  set left_x [expr {floor(($centre - $pair_gap / 2 - $sram_w) / $macro_grid_x) * $macro_grid_x}]
  set right_x [snap_up [expr {$centre + $pair_gap / 2}] $macro_grid_x]
  place_macro -macro_name $left -location [list $left_x $sram_y] -orientation MY -exact
  place_macro -macro_name $right -location [list $right_x $sram_y] -orientation R0 -exact
  [$block findInst $left] setPlacementStatus FIRM
  [$block findInst $right] setPlacementStatus FIRM
}

# Keep-outs at the SRAM pin edges, as in the slice
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set y1 [expr {[microns [$box yMax]] + $macro_halo}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [microns [$box xMax]]
    create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $macro_halo + $pin_edge_keepout}] $y1]
  } else {
    set x1 [microns [$box xMin]]
    create_blockage -soft -region [list [expr {$x1 - $macro_halo - $pin_edge_keepout}] $y0 $x1 $y1]
  }
}

# Memory-port pins
# Each memN pin goes on the south edge straight under the slice pin of the same name,
# which its port register serves.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^mem([0-3])_(.*)$} $name -> port pin]} continue
  set slice [$block findInst [lindex $slices $port]]
  set iterm [$slice findITerm mem_$pin]
  if {$iterm eq "NULL"} {
    error "top: $name has no slice pin mem_$pin"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# Clamps untouched
# Every slice output must reach the top through its clamp alone, since a buffer on VDD with
# its input on an unpowered slice would float. Repair buffered those nets and merged some
# clamps into wider gates, so the nets are kept as synthesized. The clamps themselves stay
# free, because repair leaves the net that a dont_touch cell drives unbuffered, and the
# clamps' outputs cross the band.
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    $net setDoNotTouch 1
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set clamp [$load getInst]
      if {![regexp {^(AND2|OR2)x2_} [[$clamp getMaster] getName]]} {
        error "top: [$net getName] from $name reaches [$clamp getName], which is no clamp"
      }
    }
  }
}

# North-edge clamps in a row over their pins
# Every slice output but the memory requests leaves the north edge, and the placer drew
# clamps far from their pins: the scan outputs' clamps toward the east edge (32 fF and 308 ps
# of slew on the untouched net, run 26), and some of slice 0's release-data clamps toward the
# band (261 ps at SS, run 37). Every clamp of a north-edge output is therefore held in a row
# just above its slice, across the span of those pins, and the paths beyond are buffered
# after the clamps.
set clamp_box_half_width 2.16
set north_row_height 2.16
foreach name $slices {
  set slice [$block findInst $name]
  set top_y [[$slice getBBox] yMax]
  set clamps {}
  set xs {}
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[regexp {^mem_req_} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {[$box yMax] < $top_y} continue
    lappend xs [$box xMin] [$box xMax]
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend clamps [$load getInst]
      }
    }
  }
  if {![llength $clamps]} {
    error "top: $name has no north-edge outputs"
  }
  set region [odb::dbRegion_create $block ${name}_north_clamps]
  odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$xs] - round($clamp_box_half_width * $dbu)}] $top_y \
    [expr {[tcl::mathfunc::max {*}$xs] + round($clamp_box_half_width * $dbu)}] \
    [expr {$top_y + round(($macro_halo + $north_row_height) * $dbu)}]
  set group [odb::dbGroup_create $region ${name}_north_clamps]
  foreach clamp [lsort -unique $clamps] {
    $group addInst $clamp
  }
  puts "$name: [llength [lsort -unique $clamps]] north-edge clamps in a row over their pins"
}

# Memory-port cells
# Every port gets a buffer. Between each slice and the south edge, a strip holds its
# memory port's buffers, its registers and the slice's request clamps, so that every
# path from a memory pin ends at a flop beside it (DR-10). The clamps' pass input stays
# free: its flop also feeds the north clamps and the release logic, and held in the strip
# it missed those by 440 ps.
buffer_ports -buffer_cell $buffer_port_cell

set strip_groups {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mem([0-3])_} [$bterm getName] -> port]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    dict lappend strip_groups $port [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_memory_port([0-3])\.} [$inst getName] -> port]
      || [regexp {^g_clamps\\?\[([0-3])\\?\]\.u_clamps\.u_mem_req_} [$inst getName] -> port]} {
    dict lappend strip_groups $port $inst
  }
}
dict for {port cells} $strip_groups {
  set slice [$block findInst [lindex $slices $port]]
  set box [$slice getBBox]
  set region [odb::dbRegion_create $block mem${port}_strip]
  odb::dbBox_create $region [$box xMin] [expr {round($core_margin * $dbu)}] [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region mem${port}_strip]
  set cells [lsort -unique $cells]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "mem$port strip: [llength $cells] cells"
}

# Registers behind the memory ready pins
# memN_req_ready leaves about 160 ps at SS for its port buffer, the logic and the register's
# setup, and the RVT flop's setup took 39 ps of it on run 41, so every register that the
# ready reaches takes the SLVT flop of the same drive.
set fast_registers 0
foreach port {0 1 2 3} {
  foreach pin [get_fanout -from [get_ports mem${port}_req_ready] -endpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![regexp {^(DFFHQNx[123]_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr fast_registers
  }
}
puts "memory ready: $fast_registers registers moved to SLVT"

# Other pins
# The clock and the index stream at the middle of the north edge, the element stream
# west of them, and the register bus, test access, power handshake and scan on the east
# edge, each top chain's pins level with the quarter of the band that it covers.
set mid_x [expr {$width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $mid_x $height] -force_to_die_boundary
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {$band_y0 + ($chain + 0.5) * ($band_y1 - $band_y0) / $scan_chains}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_horizontal -location [list $width [expr {$y - 0.48}]] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_horizontal -location [list $width [expr {$y + 0.48}]] -force_to_die_boundary
}
set_io_pin_constraint -region top:[expr {$mid_x - 30}]-[expr {$mid_x + 30}] -pin_names [get_ports {idx_*}]
set_io_pin_constraint -region top:[expr {$mid_x - 110}]-[expr {$mid_x - 34}] -pin_names [get_ports {elem_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {rst_n ahb_* tck trst_n tms tdi tdo pwr_* scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
