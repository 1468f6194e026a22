# Final stage: fill, the final database with its DEF, netlist and parasitics, and the
# signed-off view of its slack at each corner

define_corners slow fast
source [file join [file dirname [info script]] setup.tcl]
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source $flow_dir/common/report.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set block [ord::get_db_block]

# Fill
# Filler cells only, since decap cells placed after routing can touch the wires over them. Each
# threshold voltage has its own, so that a gap beside a cell takes that cell's implant.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, DEF and netlist
# The netlist leaves out taps and fill, which have no pins.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] $build/final.v

# Parasitics and slack
# The kit has one set of extraction rules, so one SPEF serves both corners.
set_cut_resistance
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
# The slack reads the clock nets as sign-off extracts them, where the level has them; the
# SPEF keeps the flow's own.
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
}
report_stage final
set lines {}
foreach corner {slow fast} {
  lappend lines [format "setup_wns_${corner}_ps %.1f" [worst_slack -max -corner $corner]]
  lappend lines [format "setup_tns_${corner}_ps %.1f" [total_negative_slack -max -corner $corner]]
  lappend lines [format "hold_wns_${corner}_ps %.1f" [worst_slack -min -corner $corner]]
  lappend lines [format "hold_tns_${corner}_ps %.1f" [total_negative_slack -min -corner $corner]]
}
set file [open $build/reports/final_summary.txt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
