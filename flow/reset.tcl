source [file dirname [info script]]/clock.tcl

proc reset_buffer {name master from x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $net
    lappend ::reset_cells $inst
    lappend ::reset_nets $net
    return $net
}

# Local tree below net at an H-tree leaf: leaf cells drive patches of at most
# fbc(reset_fanout) sinks, and upper cells patches of as many cells, until
# few enough are left for the net itself.
proc reset_local {net name pins} {
    global fbc
    set level 0
    while {[llength $pins] > $fbc(reset_fanout)} {
        set master [expr {$level == 0 ? $fbc(reset_leaf_cell) : $fbc(reset_local_cell)}]
        set drivers {}
        set i 0
        foreach run [clock_patches $pins $fbc(reset_fanout)] {
            lassign [clock_box_center [clock_bounds $run]] x y
            set cell_net [reset_buffer ${name}_${level}_$i $master $net $x $y]
            foreach pin $run { $pin connect $cell_net }
            set input [[lindex $::reset_cells end] findITerm A]
            $input disconnect
            lappend drivers $input
            incr i
        }
        set pins $drivers
        incr level
    }
    foreach pin $pins { $pin connect $net }
    return $level
}

# H-tree over box from net from, as the clock's: a cell at the centre drives
# each child box's branch on its own.
proc reset_htree {name from box levels pins} {
    if {$levels == 0} {
        return [reset_local $from ${name}_leaf $pins]
    }
    lassign $box x0 y0 x1 y1
    lassign [clock_box_center $box] x y
    set nx 2
    set ny 2
    if {$x1 - $x0 > 2 * ($y1 - $y0)} { set nx 4 }
    if {$y1 - $y0 > 2 * ($x1 - $x0)} { set ny 4 }
    set parts [dict create]
    foreach pin $pins {
        lassign [clock_pin_point $pin] px py
        set i [expr {min($nx - 1, max(0, int(($px - $x0) * $nx / max(1, $x1 - $x0))))}]
        set j [expr {min($ny - 1, max(0, int(($py - $y0) * $ny / max(1, $y1 - $y0))))}]
        dict lappend parts "$i $j" $pin
    }
    set depth 0
    dict for {key part} $parts {
        lassign $key i j
        set child [list [expr {$x0 + ($x1 - $x0) * $i / $nx}] [expr {$y0 + ($y1 - $y0) * $j / $ny}] \
            [expr {$x0 + ($x1 - $x0) * ($i + 1) / $nx}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $ny}]]
        set branch [reset_buffer ${name}_$i$j $::fbc(reset_cell) $from $x $y]
        set depth [expr {max($depth, [reset_htree ${name}_$i$j $branch $child [expr {$levels - 1}] $part])}]
    }
    return $depth
}

# Core reset tree: a root beside the synchronizer's output cell, a trunk of
# repeaters to the middle of the sinks, an H-tree and local trees below it.
# Every net of it stays within the fanout limit, so repair finds nothing to
# buffer, and the tree is held against repair from then on.
proc reset_tree {driver report} {
    global fbc
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::reset_cells {}
    set ::reset_nets {}
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} { error "reset: no cell $driver" }
    set output {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output $pin }
    }
    set net [$output getNet]

    # The buffers that placement put on the net come out first.
    set sinks {}
    set doomed {}
    set front [list $net]
    set removed 0
    while {[llength $front]} {
        set front [lassign $front here]
        foreach pin [$here getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend sinks $pin
                continue
            }
            set below [[$cell findITerm X] getNet]
            lappend front $below
            odb::dbInst_destroy $cell
            lappend doomed $below
            incr removed
        }
    }
    foreach pin $sinks { $pin disconnect }
    foreach doomed_net $doomed { odb::dbNet_destroy $doomed_net }

    # ROOT AND TRUNK
    lassign [clock_pin_point $output] px py
    set root [reset_buffer reset_root $fbc(reset_cell) $net $px $py]
    set box [clock_bounds $sinks]
    lassign [clock_box_center $box] tx ty
    set length [expr {(abs($tx - $px) + abs($ty - $py)) / double($dbu)}]
    set steps [expr {int(ceil($length / $fbc(reset_step)))}]
    set trunk $root
    for {set i 1} {$i <= $steps} {incr i} {
        set trunk [reset_buffer reset_trunk_$i $fbc(reset_cell) $trunk \
            [expr {$px + ($tx - $px) * $i / $steps}] [expr {$py + ($ty - $py) * $i / $steps}]]
    }

    # H-TREE AND LEAVES
    set local [reset_htree reset_h $trunk $box $fbc(reset_levels) $sinks]
    foreach cell $::reset_cells { $cell setDoNotTouch 1 }
    foreach tree_net $::reset_nets { $tree_net setDoNotTouch 1 }

    set counts [dict create]
    foreach cell $::reset_cells { dict incr counts [[$cell getMaster] getName] }
    set levels [expr {1 + $steps + $fbc(reset_levels) + $local}]
    set channel [open $report w]
    puts $channel [format "reset tree from %s: %d sinks, %d cells, %d levels (root, %d trunk, %d H-tree, %d local)" \
        $driver [llength $sinks] [llength $::reset_cells] $levels $steps $fbc(reset_levels) $local]
    puts $channel [format "trunk %.0f um" $length]
    dict for {master count} $counts { puts $channel [format "%-16s %5d" $master $count] }
    close $channel
    puts "reset: $removed buffers removed, [llength $::reset_cells] cells in $levels levels over [llength $sinks] sinks"
}

# Cells, levels and the worst recovery and removal slack at each corner of
# the tree below driver. A buffer on it that is not the tree's own is one
# that repair put in.
proc reset_report {driver report} {
    set block [ord::get_db_block]
    set output {}
    foreach pin [[$block findInst $driver] getITerms] {
        if {[$pin isOutputSignal]} { set output $pin }
    }
    set front [list [$output getNet]]
    set cells 0
    set foreign {}
    set levels 0
    set sinks 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { incr sinks; continue }
                incr cells
                if {![string match reset_* [$inst getName]]} { lappend foreign [$inst getName] }
                lappend next [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            }
        }
        if {[llength $next]} { incr levels }
        set front $next
    }
    set channel [open $report w]
    puts $channel [format "reset tree from %s: %d cells in %d levels, %d sinks, %d cells not of the tree%s" \
        $driver $cells $levels $sinks [llength $foreign] [expr {[llength $foreign] ? ": [join [lrange $foreign 0 9] {, }]" : ""}]]
    foreach corner {slow typ fast} {
        foreach {check kind} {recovery max removal min} {
            set ends [find_timing_paths -through [get_pins reset_root/X] -corner $corner -path_delay $kind -group_path_count 1]
            set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
            puts $channel [format "%-8s %-5s worst slack %s ns" $check $corner $slack]
        }
    }
    close $channel
}
