# The clock source of a pin: the port reached back through buffers,
# inverters and clock gates, with the gates passed on the way. Results are
# kept by net, since a clock net holds thousands of pins.
set clock_sources [dict create]
proc clock_source {iterm} {
    set first [$iterm getNet]
    if {$first ne "NULL" && [dict exists $::clock_sources [$first getName]]} {
        return [dict get $::clock_sources [$first getName]]
    }
    set gates {}
    set inverted 0
    set port {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            lappend gates [$inst getName]
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    set result [list $port $gates $inverted]
    if {$first ne "NULL"} { dict set ::clock_sources [$first getName] $result }
    return $result
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

proc scan_prepare {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]

    # FLOP ENABLES
    # The scan enable is the same for every flop, so it is joined now; the
    # scan data pins are left open until the chains are stitched by place.
    foreach flop [scan_flops] {
        set pin [$flop findITerm SCE]
        $pin disconnect
        $pin connect $enable
        [$flop findITerm SCD] disconnect
    }

    # CLOCK GATE TEST ENABLES
    # Gates that synthesis added have their test enable tied low; in shift
    # every gate must be open, so each one gets scan_en.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set pin [$inst findITerm SCE]
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getName] eq [$enable getName]} continue
        $pin disconnect
        $pin connect $enable
    }

    # TIE CELLS LEFT WITHOUT LOADS
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} { odb::dbInst_destroy $inst }
    }
}

# A synchronizer's first stage samples another clock or a constant behind
# an asynchronous reset. A chain never ends on one, since the scan output
# would then launch into a crossing.
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[string match sg13g2_sdf* $master]} {
            if {[lindex [clock_source [$driver findITerm CLK]] 0] ne $domain} { return 1 }
        }
    }
    return [string match -nocase *sync* [$flop getName]]
}

proc chain_net {flop} {
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        $pin connect $net
    }
    return $net
}

# Flops in a serpentine over bands of the given height, so that each link
# of a chain is short.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 2 }]
}

proc split_even {items parts} {
    set count [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

proc by_coordinate {flops index} {
    set keyed [lmap flop $flops { list [lindex [$flop getLocation] $index] $flop }]
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set data [port_net scan_in\[$index\]]
    foreach flop $flops {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $data
        set data [chain_net $flop]
    }

    # The scan output leaves the tie that held it low and joins the last Q.
    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    $port disconnect
    $port connect $data
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
}

proc scan_stitch {chains_clk chains_reg_clk report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    # DOMAINS
    # A chain keeps to one clock port, since no lockup latch is in the cell
    # list. Gated flops of clk share a chain with free ones: every gate is
    # opened by scan_en in shift, and all branches come from the same root.
    set domains [dict create]
    foreach flop [scan_flops] {
        lassign [clock_source [$flop findITerm CLK]] port gates inverted
        if {$port eq "" || $inverted} { error "scan: [$flop getName] has no rising clock from a port" }
        dict lappend domains $port $flop
    }
    if {[lsort [dict keys $domains]] ne {clk reg_clk}} {
        error "scan: flops in clocks [dict keys $domains], expected clk and reg_clk"
    }

    # CHAINS BY LOCATION
    # The flops of clk are cut into equal shares, first by x into four
    # columns, then each column by y; each share is run as a serpentine.
    set plan {}
    set columns [expr {int(sqrt($chains_clk))}]
    foreach column [split_even [by_coordinate [dict get $domains clk] 0] $columns] {
        foreach share [split_even [by_coordinate $column 1] [expr {$chains_clk / $columns}]] {
            lappend plan clk $share
        }
    }
    foreach share [split_even [by_coordinate [dict get $domains reg_clk] 1] $chains_reg_clk] {
        lappend plan reg_clk $share
    }
    if {[llength $plan] / 2 != $chains_clk + $chains_reg_clk} { error "scan: chain plan is incomplete" }

    set channel [open $report w]
    puts $channel [format "%-6s %-8s %7s %s" chain clock flops "last flop"]
    set index 0
    foreach {domain share} $plan {
        set chain [serpentine $share [expr {50 * $dbu}]]

        # The chain must not end on a synchronizer's first stage: the last
        # flop that is not one takes the end.
        set end [expr {[llength $chain] - 1}]
        while {$end >= 0 && [first_stage [lindex $chain $end] $domain]} { incr end -1 }
        if {$end < 0} { error "scan: chain $index holds only synchronizer stages" }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

        stitch_chain $index $chain
        puts $channel [format "%-6d %-8s %7d %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
        incr index
    }
    close $channel
}
