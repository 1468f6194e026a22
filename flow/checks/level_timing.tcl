# Setup and hold of one level's final database, one mode and one corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "level timing: $name $::env($name) is missing"
  }
}
set_thread_count $::env(THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $::env(OUT) w]
puts $file [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $file
report_checks -path_delay max -digits 1 > [file rootname $::env(OUT)]_setup.txt
report_checks -path_delay min -digits 1 > [file rootname $::env(OUT)]_hold.txt
