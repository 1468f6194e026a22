# Picture of a placed level, from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, SRAMs and pins only: the grid would hide them
set controls {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names Tracks/Pref Tracks/Non\ Pref}
# A routed level shows its signal and clock wires instead of the fill that covers its rows
if {[info exists ::env(ROUTED)]} {
  set controls {Nets/Power Nets/Ground Misc/Instances/Names Tracks/Pref Tracks/Non\ Pref Instances/Physical/Fill\ cell}
}
set options {}
foreach control $controls {
  lappend options -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
