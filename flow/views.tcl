# Hand-off views of the finished block, one corner and mode a session: with
# several corners loaded the fast model takes the slow clock-to-output and
# hides hold misses at the top.
source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
set corner $::env(FBC_CORNER)
set mode $::env(FBC_MODE)
set out $::env(FBC_OUT)
file mkdir $out

foreach lib [set libs_$corner] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(FBC_IN)
read_spef $::env(FBC_SPEF_DIR)/$corner.spef

# CONSTRAINTS BEHIND THE TREE
# The constraints leave out their input driver for the views, since the
# chip charges its own driver into every arc of the model. They are read
# after the parasitics, so that the register that stands for the mean clock
# arrival is chosen on the extracted tree.
set ::fbc_views 1
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

# Port budgets are written as numbers against a register clock pin of the
# netlist, so the file needs no helper of the sign-off to be read.
if {$corner eq "slow"} {
    write_sdc -digits 4 $out/fbc_top_$mode.sdc
}

if {$mode eq "func"} {
    write_timing_model -library_name fbc_top_$corner -cell_name fbc_top $out/fbc_top_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $out/fbc_top.lef
    write_verilog $out/fbc_top.v
}
