# Top power grid, rebuilt on the placed cells with the SRAMs' own straps

set block [ord::get_db_block]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}
}]]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]

foreach name {VDD VDD_SW VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

set sram_straps placed
source $flow_dir/$level/grid.tcl

foreach name {VDD VDD_SW VSS} {
  check_power_grid -net $name -floorplanning -dont_require_terminals
}
