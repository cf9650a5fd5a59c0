source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
limit_signal_slew
set_propagated_clock [all_clocks]

proc eco_extract {file title} {
    extract_corners $::out
    timing_summary $file $title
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
    set locked [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked [$inst getName] 1
        }
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locked $name]} { $inst setPlacementStatus PLACED }
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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

    # The router can leave a violation where it stops; those nets lose their
    # wires and are routed again, twice at most, each time with another seed
    # so that the same way into a pin is not taken again.
    for {set round 1} {$round <= 2} {incr round} {
        set nets [drc_nets $drc]
        if {![llength $nets]} break
        puts "eco: [llength $nets] nets with violations routed again, round $round"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc -or_seed $round
    }
}

# Signal nets named in a router's violation report.
proc drc_nets {file} {
    set nets [dict create]
    if {![file exists $file]} { return {} }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    close $channel
    return [dict values $nets]
}

# CLOCK GROUPS
# The tree stage evened the leaf groups out on estimated wires, which miss
# the extraction by up to 0.3 ns from group to group. The groups are evened
# out and routed first, so that the timing repair sees the clock as built.
eco_extract $out/timing_before.rpt "extracted parasitics of the routed design, propagated clocks"
set before [eco_snapshot]
global_route -start_incremental
set clock_nets [clock_rebalance]
eco_route $before [concat $clock_nets [drc_nets [file join [file dirname $::env(FBC_IN)] drc.rpt]]] $out/drc_clock.rpt

# Drivers over their capacitance or slew limit on the extraction take the
# next larger cell but one of their kind; the repair's own estimates of a
# routed net fall short of these.
proc eco_upsize {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set cells {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
            if {[llength $pin] != 1} continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
    set done 0
    dict for {name master} $cells {
        if {![regexp {^(.*)_(\d+)$} $master -> base drive]} continue
        set sizes {}
        foreach lib_cell [get_lib_cells */${base}_*] {
            set other [get_name $lib_cell]
            if {[regexp "^${base}_(\\d+)\$" $other -> size] && $size > $drive && $other ni $::dont_use} { lappend sizes $size }
        }
        set sizes [lsort -integer -unique $sizes]
        if {![llength $sizes]} continue
        replace_cell $name ${base}_[lindex $sizes [expr {min(1, [llength $sizes] - 1)}]]
        incr done
    }
    puts "eco: [dict size $cells] drivers over their limits, $done upsized"
}

# Pins over their slew or capacitance limit.
proc eco_electrical {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    return [regexp -all {\(VIOLATED\)} $text]
}

# TIMING REPAIR
# Each pass repairs on the last extraction and routes the changes; a second
# pass follows where the first left a timing miss or a pin over its limits.
for {set pass 1} {$pass <= 2} {incr pass} {
    eco_extract $out/timing_pass$pass.rpt "extracted parasitics before repair pass $pass"
    if {$pass > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [eco_electrical] == 0} break
    set before [eco_snapshot]
    global_route -start_incremental
    eco_upsize
    repair_design
    repair_timing -setup -setup_margin $fbc(eco_setup_margin)
    repair_timing -hold -hold_margin $fbc(eco_hold_margin)
    eco_route $before {} $out/drc.rpt
}

# CLOCK GATE ANTENNAS
# The router cures no antenna on a dont_touch net. Where the settings ask for
# it, the nets from the H-tree to the lifted clock gates are freed for one
# more detailed route, which keeps their rule and layers, and held again.
# WAYS INTO MACRO PINS
# The router can leave a jog at the corner of a 0.26 um Metal2 pin on the
# banks' turned edge, which its own passes do not see and its last check
# reports (NS Metal, or Metal Spacing to the next pin's jog); it then also
# leaves the antenna cure out. Where the build names an edit file, those
# nets' ways into their pins are rebuilt by the file's edits, each of which
# fails unless the router's paths are there as it left them, and the router
# checks the result before the last detailed route.
proc wire_paths {net} {
    set paths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set current {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $current]} { lappend paths $current }
            set current [list [[$decoder getLayer] getName] {} {}]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset current 1 [concat [lindex $current 1] [list [$decoder getPoint]]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset current 2 [[$decoder getTechVia] getName]
        } else {
            error "eco: [$net getName] has a wire part that the pin edits do not rebuild (op $op)"
        }
    }
    if {[llength $current]} { lappend paths $current }
    return $paths
}

proc edit_wire {name remove add} {
    set tech [ord::get_db_tech]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name for a pin edit" }
    set paths [wire_paths $net]
    foreach path $remove {
        set index [lsearch -exact $paths $path]
        if {$index < 0} { error "eco: $name has no path $path, so its pin edit does not fit this layout" }
        set paths [lreplace $paths $index $index]
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path [concat $paths $add] {
        lassign $path layer points via
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach point $points { $encoder addPoint {*}$point }
        if {$via ne ""} { $encoder addTechVia [$tech findVia $via] }
    }
    $encoder end
    puts "eco: $name rebuilt into its pin, [llength $remove] paths replaced by [llength $add]"
}

if {[info exists ::env(FBC_PIN_EDITS)]} {
    source $::env(FBC_PIN_EDITS)
    detailed_route -check_only -output_drc $out/drc_pins.rpt
}

if {[info exists fbc(gate_antenna_cure)] && $fbc(gate_antenna_cure)} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clk_*_gates*_net [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    detailed_route -output_drc $out/drc.rpt
    foreach net $held { $net setDoNotTouch 1 }
    puts "eco: [llength $held] clock gate nets open to the antenna cure"
}
check_antennas -report_file $out/antenna.rpt

write_db $out/eco.odb
