# Libraries, wire values and the level's settings, read at the start of every stage

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}

source $flow_dir/$level/setup.tcl

# Via resistance for extraction
# The technology LEF gives the cut layers no resistance, so extraction left every via at
# zero ohms, where sign-off's extraction takes the kit's values. The strips' clock branches
# then read 12 to 17 ps earlier at SS than sign-off read them (run 35). The values come
# from the kit's RC settings, in kilohms.
proc set_cut_resistance {} {
  set channel [open $::kit/setRC.tcl]
  set text [read $channel]
  close $channel
  set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
  if {![llength $cuts]} {
    error "via resistance: none found in $::kit/setRC.tcl"
  }
  foreach {-> layer value} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
  }
}
