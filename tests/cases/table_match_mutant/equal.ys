# The table and its mutant, matched register by register, give the same outputs in every cycle
# in which the design's own check definite_miss_sound holds. Run from this folder with
# yosys -s equal.ys. The same script without the assumption leaves 11 points unproven.
read_slang --ignore-assertions ../../../rtl/slice/first_set.sv ../../../rtl/slice/miss_table.sv table_outputs.sv --top table_outputs
proc
flatten
opt_clean
rename table_outputs table_design
design -stash design

read_slang --ignore-assertions -D MUTANT ../../../rtl/slice/first_set.sv miss_table_mutant.sv table_outputs.sv --top table_outputs
proc
flatten
opt_clean
rename table_outputs table_mutant
design -stash mutant

design -copy-from design -as table_design table_design
design -copy-from mutant -as table_mutant table_mutant
async2sync
equiv_make -blacklist unmatched.txt table_design table_mutant equiv
hierarchy -top equiv
add -assume definite_miss_sound
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
