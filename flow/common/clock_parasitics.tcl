# Clock nets' parasitics as sign-off extracts them, run in openroad on a level's DEF
#
# Sign-off extracts the layout with OpenROAD's extractor, which makes one resistor of each
# straight wire and puts its capacitance at the far end. The router's own extraction spreads
# it along the wire. On run 47 the 1.5 kilohm wire from the trunk's root to the east strips'
# first buffer read 35.8 ps (Elmore) in sign-off's SPEF against 26.4 ps in the flow's, and
# sign-off read hold at FF on port 2's strip 9 ps worse than the flow. The ECO and the final
# stage read these clock nets over their own extraction.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistance
# As in the flow, from the kit's RC settings in kilohms
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set text [read $channel]
close $channel
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
if {![llength $cuts]} {
  error "clock parasitics: no via resistance in the kit's RC settings"
}
foreach {-> layer value} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set whole $::env(SPEF).all
write_spef $whole

# Clock nets only
# write_spef -nets stops on a list this long, so the whole file is cut down here. The
# header and name map stay whole, since the nets' entries use its indices. The date goes,
# so that the ECO's stamp sees the same file for the same layout.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [string map {\\ {}} [$net getName]] 1
  }
}
set names {}
set in [open $whole]
set out [open $::env(SPEF).new w]
set kept 0
set keep 1
while {[gets $in line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index $name
  } elseif {[string match {\*D_NET *} $line]} {
    set name [lindex $line 1]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set keep [dict exists $clock_nets [string map {\\ {}} $name]]
    incr kept $keep
  }
  if {$keep && ![string match {\*DATE *} $line]} {
    puts $out $line
  }
}
close $in
close $out
file delete $whole
if {$kept != [dict size $clock_nets]} {
  error "clock parasitics: $kept of [dict size $clock_nets] clock nets found in the SPEF"
}
file rename -force $::env(SPEF).new $::env(SPEF)
puts "clock parasitics: $kept clock nets in $::env(SPEF)"
