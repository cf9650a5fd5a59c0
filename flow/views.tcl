# Hand-off views of the finished block, one corner a session: with both
# corners loaded the fast model takes the slow clock-to-output and hides hold
# misses at the top.
source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
set corner $::env(FBC_CORNER)
set out $::env(FBC_OUT)
file mkdir $out

foreach lib [set libs_$corner] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(FBC_IN)

# FUNCTIONAL CONSTRAINTS BEHIND THE TREE
# The constraints leave out their input driver for the views.
set ::fbc_views 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FBC_SPEF_DIR)/$corner.spef

if {$corner eq "slow"} {
    write_sdc $out/fbc_top.sdc
    write_abstract_lef $out/fbc_top.lef
    write_verilog $out/fbc_top.v
}

write_timing_model -library_name fbc_top_$corner -cell_name fbc_top $out/fbc_top_$corner.lib
