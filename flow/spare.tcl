# Spare cells for later metal changes, in groups on a regular grid over the
# core. Every group holds one cell of each kind below, and one tie-low and
# one tie-high cell that hold all of the group's inputs; each tie drives at
# most 8 pins, the Liberty fanout limit.
set spare_kinds {
    nand sg13g2_nand2_2
    nor  sg13g2_nor2_2
    mux  sg13g2_mux2_2
    flop sg13g2_sdfrbpq_2
    buf  sg13g2_buf_4
    inv  sg13g2_inv_4
}
set spare_ties {
    nand {A high B high}
    nor  {A low B low}
    mux  {A0 low A1 low S high}
    flop {D low RESET_B high}
    buf  {A low}
    inv  {A high}
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# The flops join the scan chains and the clock tree: their scan enable is
# scan_en, their clock clk and their scan input open, so they are stitched
# and clocked as every other flop. Returns the spare cells.
proc spare_cells {pitch report} {
    global fbc
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round(($fbc(macro_halo) + 5.0) * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set step [expr {round($pitch * $dbu)}]
    set columns [expr {int([$core dx] / $step)}]
    set rows [expr {int([$core dy] / $step)}]
    set left [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
    set bottom [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
    set clock [$block findNet clk]
    set enable [port_net scan_en]
    set cells {}
    set groups 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$left + $column * $step}]
            set y [expr {$bottom + $row * $step}]
            if {[spare_inside $x $y $macros]} continue
            set ties [dict create]
            foreach {level master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_tie${level}_${column}_$row]
                set net [odb::dbNet_create $block spare_tie${level}_${column}_${row}_net]
                [$tie findITerm $pin] connect $net
                dict set ties $level $net
                lappend cells $tie
            }
            foreach {kind master} $::spare_kinds {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${kind}_${column}_$row]
                foreach {pin level} [dict get $::spare_ties $kind] {
                    [$inst findITerm $pin] connect [dict get $ties $level]
                }
                if {$kind eq "flop"} {
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm SCE] connect $enable
                }
                lappend cells $inst
            }
            set offset 0
            foreach inst [lrange $cells end-7 end] {
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                incr offset [[$inst getMaster] getWidth]
            }
            incr groups
        }
    }

    # Only the flops can be touched, so that the tree builder can clock
    # them.
    foreach inst $cells {
        if {![string match spare_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [string match spare_tie* [$net getName]]} { $net setDoNotTouch 1 }
        }
    }

    set counts [dict create]
    foreach inst $cells { dict incr counts [[$inst getMaster] getName] }
    set channel [open $report w]
    puts $channel [format "%d groups on a %.0f um grid (%d columns, %d rows), %d cells" $groups $pitch $columns $rows [llength $cells]]
    dict for {master count} $counts { puts $channel [format "%-18s %5d" $master $count] }
    close $channel
    puts "spare: $groups groups, [llength $cells] cells"
    return $cells
}
