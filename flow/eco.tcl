source [file dirname [info script]]/setup.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]
set in_dir [file dirname $::env(FBC_IN)]
foreach corner {slow fast} {
    read_spef -corner $corner $in_dir/$corner.spef
}

# EDITS
# Cells that stay are locked, so that legalizing moves only new and resized
# ones; every net on a moved or new cell loses its wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $fbc(hold_margin)
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
