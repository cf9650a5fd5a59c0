source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

# Extracts the routed design at both corners and writes the timing summary.
proc eco_extract {file title} {
    foreach {corner rules} [list slow $::rcx_slow fast $::rcx_fast] {
        extract_parasitics -ext_model_file $rules
        write_spef $::out/$corner.spef
        read_spef -corner $corner $::out/$corner.spef
    }
    set report [open $file w]
    puts $report $title
    puts $report "setup wns [format %.3f [sta::worst_slack -corner slow -max]] ns, tns [format %.3f [sta::total_negative_slack -corner slow -max]] ns (slow)"
    puts $report "hold wns [format %.3f [sta::worst_slack -corner fast -min]] ns, tns [format %.3f [sta::total_negative_slack -corner fast -min]] ns (fast)"
    close $report
}

# Cells as they stand, by name: location and master.
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $before
}

# Cells that stay are locked, so that legalizing moves only new and resized
# ones; every net on a moved or new cell, and each net in nets, loses its
# wires and is routed again.
proc eco_route {before nets drc} {
    set block [ord::get_db_block]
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
    foreach net $nets { dict set touched [$net getName] $net }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc
}

# CLOCK GROUPS
# The tree stage evened the leaf groups out on estimated wires, which miss
# the extraction by up to 0.3 ns from group to group. The groups are evened
# out and routed first, so that the timing repair sees the clock as built.
eco_extract $out/timing_before.rpt "extracted parasitics of the routed design, propagated clocks"
set before [eco_snapshot]
global_route -start_incremental
set clock_nets [clock_rebalance]
eco_route $before $clock_nets $out/drc_clock.rpt

# TIMING REPAIR
eco_extract $out/timing_clock.rpt "extracted parasitics after the clock groups were evened out"
set before [eco_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $fbc(eco_setup_margin)
repair_timing -hold -hold_margin $fbc(eco_hold_margin)
eco_route $before {} $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

write_db $out/eco.odb
