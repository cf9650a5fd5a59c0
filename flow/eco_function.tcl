source [file dirname [info script]]/setup.tcl
source $::env(FBC_HOOKS)
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# START
# Fill comes out, so that new cells find room; the finish stage puts it back.
# Every cell that stays is held: it keeps its place and size, and repair may
# only add buffers and size the cells that the ECO adds.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
extract_corners $out
timing_summary $out/timing_start.rpt "extracted parasitics of the released layout without fill"

# EDITS AND SWEEP
source [file dirname [info script]]/eco_edits.tcl

# PLACEMENT
# A new cell starts at the mean of the placed pins that it connects to, taken
# three times so that chains of new cells close up; nets of more than 24
# pins (clock, reset and scan enable trees, wide selects) are left out, as
# they would pull a cell to the middle of the die. Legalizing then moves only
# new cells, since every cell of the start is locked.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
        set xs 0; set ys 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || (![dict exists $start [$cell getName]] && $round == 0)} continue
                if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
                lassign [$cell getLocation] x y
                incr xs $x; incr ys $y; incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement -verbose
puts "eco: [llength $added] cells added"

# CLOCK LEAVES
# A register that the patch adds took its neighbour's clock leaf. It moves to
# the leaf of the same tree, within 250 um and below the library's fanout
# limit of 8, on which the clock arrives latest. Its next state comes through
# the fail count and the lead sum, a longer path than the released register
# beside it had, and the cells of that path are 1.0's, which repair may not
# size; its output has nanoseconds to spare. So the added registers of each
# leaf also take their clock through one added buffer, which captures their
# next state about 0.1 ns later.
proc eco_leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}
proc eco_leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
}
set delayed [dict create]
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^([^_]+_[^_]+)_.*_register_leaf} [$driver getName] -> tree]} { error "eco: clock leaf [$driver getName] not understood" }
    lassign [$inst getLocation] x y
    set best NULL
    set latest -1
    foreach other [$block getNets] {
        if {![string match "${tree}_*register_leaf*" [$other getName]]} continue
        if {[eco_leaf_sinks $other] >= ($other eq $net ? 9 : 8)} continue
        lassign [[[$other getFirstOutput] getInst] getLocation] ox oy
        if {abs($ox - $x) + abs($oy - $y) > 250 * [$block getDbUnitsPerMicron]} continue
        set arrival [eco_leaf_arrival $other]
        if {$arrival > $latest} { set latest $arrival; set best $other }
    }
    if {$best eq "NULL"} { error "eco: no clock leaf with room near [$inst getName]" }
    if {$best ne $net} { eco_rewire $clock $best }
    dict lappend delayed [$best getName] $inst
    puts [format "eco: %s clocked from %s, arrival %.3f ns" [$inst getName] [$best getName] $latest]
}
set count 0
dict for {leaf registers} $delayed {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_clock_delay_$count]
    set net [odb::dbNet_create $block eco_clock_delay_${count}_net]
    set xs 0; set ys 0
    foreach register $registers {
        eco_rewire [$register findITerm CLK] $net
        lassign [$register getLocation] x y
        incr xs $x; incr ys $y
    }
    eco_rewire [$buffer findITerm A] [$block findNet $leaf]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$xs / [llength $registers]}] [expr {$ys / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "eco: eco_clock_delay_$count drives [llength $registers] added registers from $leaf"
    incr count
}
detailed_placement
check_placement -verbose
set rerouted [dict create]

# REPAIR AND ROUTING
# The cells of the start are held: repair sizes the cells that the ECO adds
# and adds buffers, with the flow's margins. The first pass repairs on wires
# estimated from global routes, the next ones on the routed design's
# extraction, until timing meets the margins and the electrical limits are
# met. Each pass routes again only the nets with a new, moved or resized
# cell on them. Electrical repair keeps to the ECO's own nets, those with a
# pin on an added cell or that lost loads, so that it leaves the rest of the
# released layout as it is.
proc eco_hold_start {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start [$inst getName]]} continue
        $inst setDoNotTouch $held
        if {$held && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        if {!$held && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

proc eco_repair_design {} {
    set block [ord::get_db_block]
    set own [dict create]
    foreach name [dict keys $::lost_loads] { dict set own $name 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $::start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set own [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $own [$net getName]]} { $net setDoNotTouch 1 }
    }
    repair_design
    foreach net [$block getNets] { $net setDoNotTouch 0 }
}

proc eco_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    return [regexp -all {\(VIOLATED\)} $text]
}

set touched [dict create]
foreach name [dict keys $lost_loads] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
}
set before $start
for {set pass 0} {$pass <= 3} {incr pass} {
    if {$pass > 0} {
        extract_corners $out
        timing_summary $out/timing_pass$pass.rpt "extracted parasitics before repair pass $pass"
        if {[sta::worst_slack -max] >= $fbc(eco_setup_margin) && [sta::worst_slack -min] >= $fbc(eco_hold_margin) && [eco_violations] == 0} break
        if {$pass == 3} break
        set before [eco_snapshot]
        set touched [dict create]
    } else {

        # The new nets and the kept nets on added cells are routed globally
        # first. Every wire is then estimated from global routes by the
        # kit's extraction rules, with the capacitance scaled for the slow
        # corner as extract_corners scales the extraction (record eco-3).
        # The released flow's per-layer table reads the wires of short nets
        # about half again too heavy, and the new logic's paths are deep:
        # with it, global routing's estimate and the extraction of the first
        # ECO layout parted by up to 0.48 ns. One rules file serves every
        # corner, so wires read heavy at the fast corner in this pass, and
        # the extraction passes judge hold.
        global_route -start_incremental
        foreach inst $added {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
        }
        foreach net [dict values $touched] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        set scale [dict get $rc_scale slow]
        set input [open $rcx_rules]
        set output [open $out/slow.rules w]
        set table ""
        while {[gets $input line] >= 0} {
            if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
            } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
                lassign $line distance coupling fringe resistance
                set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            }
            puts $output $line
        }
        close $input
        close $output
        use_extraction_rules $out/slow.rules
        estimate_parasitics -global_routing
        timing_summary $out/timing_global.rpt "global route parasitics before repair pass 0"
    }
    eco_hold_start 1
    global_route -start_incremental
    eco_repair_design

    # After the first pass, only what misses a margin is repaired: hold
    # repair otherwise pads endpoints that meet it, each with a new buffer
    # and a rerouted net.
    if {$pass == 0 || [sta::worst_slack -max] < $fbc(eco_setup_margin)} {
        repair_timing -setup -setup_margin $fbc(eco_setup_margin)
    }
    if {$pass == 0 || [sta::worst_slack -min] < $fbc(eco_hold_margin)} {
        repair_timing -hold -hold_margin $fbc(eco_hold_margin)
    }
    detailed_placement
    check_placement -verbose
    eco_hold_start 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: pass $pass, [dict size $touched] nets routed again"
    dict for {name net} $touched { dict set rerouted $name 1 }
    global_route -end_incremental

    # The router loads the wires that stay, but moves them to make way for
    # the new ones: on the first layout of 1.1 it changed 1,013 kept nets
    # whose pins had not changed, all within 10 um of a new wire. Every kept
    # net with wires is named as one that gives way last, so that the new
    # nets go round them; that left 329 such nets on this netlist.
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        lappend kept [$net getName]
    }
    puts "eco: pass $pass, [llength $kept] kept nets give way last"
    detailed_route -output_drc $out/drc.rpt -first_nets $kept
}
timing_summary $out/timing.rpt "extracted parasitics after the functional ECO"
check_antennas -report_file $out/antenna.rpt

# RECORD
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
set channel [open $out/eco_changes.txt w]
foreach name [lsort $swept] { puts $channel "removed $name" }
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach net [lsort [dict keys $rerouted]] { puts $channel "rerouted $net" }
close $channel

write_db $out/eco.odb
