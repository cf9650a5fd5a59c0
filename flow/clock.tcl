# Upper levels of the clk tree, built by hand: a root buffer at the pin, a
# trunk of repeaters to the middle of the sinks, and one H-tree for the
# registers behind the scan clock gate and one for all other sinks. The tree
# builder then makes the local trees below the H-tree leaves.

proc clock_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc clock_box_center {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Places a new buffer or inverter centred on {x y} (DBU), input on net from, output on a
# new net; returns the output net.
proc clock_buffer {name master from x y} {
    set block [ord::get_db_block]
    set cell [clock_master $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} continue
        if {[$pin isInputSignal]} { $pin connect $from } else { $pin connect $net }
    }
    lappend ::clock_hand_cells $inst
    lappend ::clock_hand_nets $net
    return $net
}

proc clock_pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_bounds {pins} {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach pin $pins {
        lassign [clock_pin_point $pin] x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Kind of a clock sink: a macro, a clock gate or a register.
proc clock_sink_kind {pin} {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match *gcp* [$master getName]]} { return gate }
    return register
}

# Hangs pins on a new cell at {x y} driven from net from, true edge out:
# a buffer, or an inverter where the edge comes in inverted. Returns the
# cell's net.
proc clock_hang {name from x y inverted pins} {
    global fbc
    set cell [expr {$inverted ? $fbc(clock_cell) : $fbc(balance_cell)}]
    set net [clock_buffer $name $cell $from $x $y]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return $net
}

# H-tree over box, whose centre net from reaches with the edge inverted or
# not. The box is cut into a grid of child boxes, two by two, or four by two
# along a side that is over twice the other, and an inverter at the centre
# drives each child's branch on its own. At a leaf, registers go on a net of
# their own for the tree builder, and macros on a net behind a short chain
# that puts them ahead of the registers. Clock gates hang on a net with no
# tree, fbc(gate_lift) levels above the leaves, one driver for the gates in
# each square of fbc(gate_cluster), because the trees behind them make up
# for the levels that they skip. Returns the nets for the tree
# builder.
proc clock_htree {name from box levels pins {inverted 0}} {
    global fbc
    lassign [clock_box_center $box] x y
    set kinds [dict create register {} macro {} gate {}]
    foreach pin $pins { dict lappend kinds [clock_sink_kind $pin] $pin }
    set leaves {}
    if {[clock_gates_at_leaves] && $levels > 0} {
        set lifted [lmap pin [dict get $kinds gate] { if {[dict get $::clock_gate_lift $pin] != $levels} continue; set pin }]
        if {[llength $lifted]} {
            clock_hang ${name}_gates $from $x $y $inverted $lifted
            set pins [lmap pin $pins { if {$pin in $lifted} continue; set pin }]
            dict set kinds gate [lmap pin [dict get $kinds gate] { if {$pin in $lifted} continue; set pin }]
        }
    }
    if {$levels == $fbc(gate_lift) && [llength [dict get $kinds gate]] > 0 && ![clock_gates_at_leaves]} {
        set clusters [dict create]
        foreach pin [dict get $kinds gate] {
            lassign [clock_pin_point $pin] px py
            set step [expr {$fbc(gate_cluster) * [[ord::get_db_block] getDbUnitsPerMicron]}]
            dict lappend clusters "[expr {int($px / $step)}]_[expr {int($py / $step)}]" $pin
        }
        dict for {key part} $clusters {
            lappend ::clock_gate_nets [clock_hang ${name}_gate_$key $from $x $y $inverted $part]
        }
        set pins [concat [dict get $kinds register] [dict get $kinds macro]]
    }
    if {$levels == 0} {
        set hung [dict get $kinds register]
        if {[clock_gates_at_leaves]} { lappend hung {*}[dict get $kinds gate] }
        if {[llength $hung] > 0} {
            lappend leaves [clock_hang ${name}_register $from $x $y $inverted $hung]
        }
        if {[llength [dict get $kinds macro]] > 0} {
            set net [clock_hang ${name}_macro $from $x $y $inverted {}]
            for {set i 1} {$i <= $fbc(macro_clock_stages)} {incr i} {
                set net [clock_buffer ${name}_macro_$i $fbc(macro_clock_cell) $net $x $y]
            }
            foreach pin [dict get $kinds macro] {
                $pin disconnect
                $pin connect $net
            }
            lappend ::clock_macro_nets $net
        }
        return $leaves
    }
    lassign $box x0 y0 x1 y1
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
    dict for {key part} $parts {
        lassign $key i j
        set child [list [expr {$x0 + ($x1 - $x0) * $i / $nx}] [expr {$y0 + ($y1 - $y0) * $j / $ny}] \
            [expr {$x0 + ($x1 - $x0) * ($i + 1) / $nx}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $ny}]]
        set branch [clock_buffer ${name}_$i$j $fbc(clock_cell) $from $x $y]
        lappend leaves {*}[clock_htree ${name}_$i$j $branch $child [expr {$levels - 1}] $part [expr {!$inverted}]]
    }
    return $leaves
}

# Builds the upper levels of clk and returns the nets that the tree builder
# is to continue from.
proc clock_build_upper {} {
    global fbc
    set block [ord::get_db_block]
    set ::clock_hand_cells {}
    set ::clock_hand_nets {}
    set ::clock_gate_nets {}
    set ::clock_macro_nets {}
    set ::clock_local_nets {}
    set clk [$block findNet clk]
    set gate [$block findInst u_scan_clock_gate.u_cell]

    # SINKS
    # The scan-gated registers go on their own H-tree behind the gate; every
    # other clock pin of clk (registers, macros and the other clock gates)
    # on the free H-tree.
    set free {}
    foreach pin [$clk getITerms] {
        if {[$pin getInst] ne $gate} { lappend free $pin }
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    set free_box [clock_bounds $free]
    set gated_box [clock_bounds $gated]

    # ROOT AND TRUNK
    # The root buffer sits at the clk pin; repeaters at even steps carry the
    # trunk to the point between the two H-tree roots.
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set px [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
    set py [expr {min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    set root [clock_buffer clk_root $fbc(clock_cell) $clk [expr {$px + 4000}] [expr {$py - 4000}]]
    foreach pin [concat $free [list [$gate findITerm CLK]]] {
        $pin disconnect
    }
    lassign [clock_box_center $free_box] fx fy
    lassign [clock_box_center $gated_box] gx gy
    set tx [expr {($fx + $gx) / 2}]
    set ty [expr {($fy + $gy) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {(abs($tx - $px) + abs($ty - $py)) / double($dbu)}]
    # The root and an odd count of repeaters, all inverters, give the gate
    # the true edge.
    set steps [expr {max(1, int(ceil($length / $fbc(trunk_step))))}]
    if {$steps % 2 == 0} { incr steps }
    set net $root
    for {set i 1} {$i <= $steps} {incr i} {
        set net [clock_buffer clk_trunk_$i $fbc(clock_cell) $net \
            [expr {$px + ($tx - $px) * $i / $steps}] [expr {$py + ($ty - $py) * $i / $steps}]]
    }
    set trunk_end $net

    # SCAN-GATED H-TREE
    # The gate moves to the end of the trunk. Its cell has the drive of one
    # inverter, so the H-tree's first node sits beside it.
    set gate_cell [$gate getMaster]
    $gate setLocation [expr {round($tx - [$gate_cell getWidth] / 2)}] [expr {round($ty - [$gate_cell getHeight] / 2)}]
    [$gate findITerm CLK] connect $trunk_end
    foreach pin $gated { $pin disconnect }
    set drive [clock_buffer clk_gated $fbc(balance_cell) $gated_net $tx $ty]
    set leaves [clock_htree clk_gated_h $drive $gated_box $fbc(gated_levels) $gated]

    # FREE H-TREE
    # One buffer stands in for the gate's delay on this side.
    set balance [clock_buffer clk_free $fbc(balance_cell) $trunk_end $tx $ty]
    lappend leaves {*}[clock_htree clk_free_h $balance $free_box $fbc(free_levels) $free]

    puts "clock: trunk of $steps repeaters over [format %.0f $length] um, [llength $leaves] H-tree leaves, [llength $::clock_hand_cells] cells by hand"
    return $leaves
}

# Arrival of clk at its sinks by kind: count, earliest, mean and latest, ns.
proc clock_report {file} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && !([$master isBlock] && [string match *CLK [$mterm getName]])} continue
            if {![$pin isInputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            set sta_pin [get_pins -quiet [$inst getName]/[$mterm getName]]
            if {$sta_pin eq ""} continue
            set clocks [get_property $sta_pin clocks]
            if {[llength $clocks] != 1} continue
            set arrival [get_property $sta_pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            set kind [get_name [lindex $clocks 0]]/[expr {[$master isBlock] ? "macro" : [string match *gcp* [$master getName]] ? "gate" : "register"}]
            if {![dict exists $sums $kind]} { dict set sums $kind [list 0 0.0 1e9 -1e9] }
            lassign [dict get $sums $kind] count total low high
            dict set sums $kind [list [incr count] [expr {$total + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        }
    }
    set report [open $file w]
    puts $report [format "%-20s %7s %8s %8s %8s" sinks count earliest mean latest]
    dict for {kind figures} $sums {
        lassign $figures count total low high
        puts $report [format "%-20s %7d %8.3f %8.3f %8.3f" $kind $count $low [expr {$total / $count}] $high]
    }
    close $report
}

# Net of the hand-built cell above a clock pin, found by walking up through
# the tree builder's cells and the clock gates; empty if there is none.
proc clock_group_of {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact $::clock_group_nets $net] >= 0} { return $net }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq {}} { return {} }
        set net NULL
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
        }
    }
    return {}
}

# Mean late arrival, ns, at the register and macro clock pins below each
# group net.
proc clock_group_arrivals {} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pins {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [string match *CLK [[$pin getMTerm] getName]]} { lappend pins $pin }
            }
        } elseif {[string match sg13g2_sdf* [$master getName]]} {
            set pins [list [$inst findITerm CLK]]
        } else {
            continue
        }
        foreach pin $pins {
            set group [clock_group_of $pin]
            if {$group eq {}} continue
            set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            dict lappend sums $group $arrival
        }
    }
    set means [dict create]
    dict for {group values} $sums {
        set total 0.0
        foreach value $values { set total [expr {$total + $value}] }
        dict set means $group [expr {$total / [llength $values]}]
    }
    return $means
}

# The leaf trees differ in depth with their sink counts, and the trees
# behind clock gates are deeper still, so each group below a hand-built
# cell that arrives early is delayed by cells put in after that cell, up to
# the latest group of the first round; macro groups aim fbc(macro_lead)
# ahead of it. A round adds few cells to a group, as their delay is known
# only once they are placed.
proc clock_balance {} {
    global fbc
    set cells {}
    for {set round 1} {$round <= $fbc(balance_rounds)} {incr round} {
        estimate_parasitics -placement
        set means [clock_group_arrivals]
        if {$round == 1} {
            set target -1e9
            set order {}
            dict for {group mean} $means {
                if {![string match *_macro* [$group getName]]} { set target [expr {max($target, $mean)}] }
                lappend order [list $mean [$group getName]]
            }
            foreach item [lrange [lsort -real -decreasing -index 0 $order] 0 7] {
                puts [format "clock: late group %-50s %.3f ns" [lindex $item 1] [lindex $item 0]]
            }
        }
        set added 0
        dict for {group mean} $means {
            set aim $target
            if {[string match *_macro* [$group getName]]} { set aim [expr {$target - $fbc(macro_lead)}] }
            set stages [expr {min($fbc(balance_most), int(($aim - $mean) / $fbc(balance_step)))}]
            for {set i 0} {$i < $stages} {incr i} {
                set loads {}
                foreach pin [$group getITerms] {
                    if {[$pin isInputSignal]} { lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] }
                }
                foreach load $loads { unset_dont_touch [get_cells -of_objects $load] }
                lappend cells [insert_buffer -buffer_cell $fbc(balance_delay_cell) -load_pins $loads \
                    -buffer_name clk_balance -net_name clk_balance]
                foreach load $loads { set_dont_touch [get_cells -of_objects $load] }
                incr added
            }
        }
        puts "clock: balance round $round, target [format %.3f $target] ns, $added cells"
        detailed_placement
        if {$added == 0} break
    }
    foreach cell $cells { set_dont_touch [get_full_name $cell] }
}

# Splits pins into runs of at most size along the longer side of their
# bounding box.
proc clock_runs {pins size} {
    lassign [clock_bounds $pins] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set keyed {}
    foreach pin $pins { lappend keyed [list [lindex [clock_pin_point $pin] $axis] $pin] }
    set sorted {}
    foreach item [lsort -real -index 0 $keyed] { lappend sorted [lindex $item 1] }
    set runs {}
    for {set i 0} {$i < [llength $sorted]} {incr i $size} {
        lappend runs [lrange $sorted $i [expr {$i + $size - 1}]]
    }
    return $runs
}

# Copies the driver of every net in nets that has more loads than the
# Liberty fanout limit allows, each copy beside a run of at most limit
# loads. A copy adds no level to the tree, as a buffer would, so the
# balance is kept. Returns a dict of each split net and its new nets.
proc clock_split_fanout {nets limit} {
    set split [dict create]
    foreach net $nets {
        set driver {}
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin } elseif {[$pin isInputSignal]} { lappend loads $pin }
        }
        if {$driver eq {} || [llength $loads] <= $limit} continue
        set cell [$driver getInst]
        set input {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL"} { set input [$pin getNet] }
        }
        set count [expr {int(ceil([llength $loads] / double($limit)))}]
        set runs [clock_runs $loads [expr {int(ceil([llength $loads] / double($count)))}]]
        set name [$cell getName]
        set copies {}
        for {set i 1} {$i < [llength $runs]} {incr i} {
            set run [lindex $runs $i]
            lassign [clock_box_center [clock_bounds $run]] x y
            if {[string match *_register $name]} {
                set copy [string range $name 0 end-9]_${i}_register
            } else {
                set copy ${name}_$i
            }
            set copy_net [clock_buffer $copy [[$cell getMaster] getName] $input $x $y]
            foreach pin $run {
                $pin disconnect
                $pin connect $copy_net
            }
            lappend copies $copy_net
        }
        dict set split $net $copies
    }
    puts "clock: [dict size $split] nets over the fanout limit of $limit split by copies of their drivers"
    return $split
}

# Splits pins into runs of at most size: columns across the longer side of
# their bounding box, then runs along each column, so that a run covers a
# patch rather than a strip.
proc clock_patches {pins size} {
    set count [expr {int(ceil([llength $pins] / double($size)))}]
    lassign [clock_bounds $pins] x0 y0 x1 y1
    set wide [expr {max(1, $x1 - $x0)}]
    set high [expr {max(1, $y1 - $y0)}]
    set columns [expr {max(1, min($count, round(sqrt($count * $wide / double($high)))))}]
    set keyed {}
    foreach pin $pins { lappend keyed [list {*}[clock_pin_point $pin] $pin] }
    set keyed [lsort -real -index 0 $keyed]
    set runs {}
    set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
    # Columns hold whole runs, so that no run is cut short but the last.
    set per_column [expr {int(ceil($per_column / double($size))) * $size}]
    for {set i 0} {$i < [llength $keyed]} {incr i $per_column} {
        set column [lsort -real -index 1 [lrange $keyed $i [expr {$i + $per_column - 1}]]]
        for {set j 0} {$j < [llength $column]} {incr j $size} {
            set run {}
            foreach item [lrange $column $j [expr {$j + $size - 1}]] { lappend run [lindex $item 2] }
            lappend runs $run
        }
    }
    return $runs
}

# Halves every run whose box is over span um round, along its longer side,
# until each is within it or holds one pin. The registers behind a clock
# gate can lie in clusters far apart, and one leaf cell between them drove
# its clock pins with edges of over 200 ps.
proc clock_split_spread {runs span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set done {}
    while {[llength $runs]} {
        set runs [lassign $runs run]
        lassign [clock_bounds $run] x0 y0 x1 y1
        if {[llength $run] < 2 || ($x1 - $x0 + $y1 - $y0) <= $span * $dbu} {
            lappend done $run
            continue
        }
        lappend runs {*}[clock_runs $run [expr {int(ceil([llength $run] / 2.0))}]]
    }
    return $done
}

# Local tree below the driver pin out, built by hand: leaf cells drive
# patches of at most fbc(cts_cluster) sinks, and an upper level is added
# while there are more cells than one cell may drive. Two or three levels
# of strong cells serve a few hundred sinks, where the tree builder's binary
# branching took four or five. With top set, a single run still gets a cell
# beside the driver, for a driver as weak as a clock gate.
proc clock_local_tree {out name top} {
    global fbc
    set net [$out getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $out]
    if {[clock_gates_at_leaves]} {
        set sinks [lmap pin $sinks { if {[clock_sink_kind $pin] eq "gate"} continue; set pin }]
    }
    foreach pin $sinks { $pin disconnect }
    set level 0
    while {[llength $sinks] > 0} {
        set runs [clock_patches $sinks $fbc(cts_cluster)]
        if {$level == 0 && $top && [info exists fbc(leaf_span)]} { set runs [clock_split_spread $runs $fbc(leaf_span)] }
        set master [expr {$level == 0 ? $fbc(gate_leaf_cell) : $fbc(balance_cell)}]
        if {[llength $runs] == 1 && $top && [info exists fbc(gate_load)] \
            && [clock_load [lindex $runs 0] [clock_pin_point $out]] <= $fbc(gate_load)} {
            foreach pin [lindex $runs 0] { $pin connect $net }
            break
        }
        if {[llength $runs] == 1 && $top} {
            lassign [clock_pin_point $out] x y
            set cell_net [clock_buffer ${name}_$level $master $net $x $y]
            lappend ::clock_local_nets $cell_net
            foreach pin [lindex $runs 0] { $pin connect $cell_net }
            break
        }
        if {[llength $runs] == 1} {
            foreach pin [lindex $runs 0] { $pin connect $net }
            break
        }
        set drivers {}
        set i 0
        foreach run $runs {
            lassign [clock_box_center [clock_bounds $run]] x y
            set cell_net [clock_buffer ${name}_${level}_$i $master $net $x $y]
            lappend ::clock_local_nets $cell_net
            foreach pin $run { $pin connect $cell_net }
            set cell [lindex $::clock_hand_cells end]
            lappend drivers [$cell findITerm A]
            [$cell findITerm A] disconnect
            incr i
        }
        set sinks $drivers
        incr level
    }
}

# Clock gates hang on the H-tree's leaf nets beside the local trees, where
# the settings ask for it, rather than on clusters of their own higher up.
proc clock_gates_at_leaves {} {
    expr {[info exists ::fbc(gates_at_leaves)] && $::fbc(gates_at_leaves)}
}

# Load in pF that a driver at point sees from pins: their capacitance at the
# slow corner and the half perimeter of the box round them and the driver,
# at fbc(clock_wire_cap) a um.
proc clock_load {pins point} {
    set load 0.0
    foreach pin $pins {
        set cell [[$pin getInst] getMaster]
        set lib_pin [lindex [get_lib_pins -quiet */[$cell getName]/[[$pin getMTerm] getName]] 0]
        set load [expr {$load + [get_property $lib_pin capacitance]}]
    }
    lassign [clock_bounds $pins] x0 y0 x1 y1
    lassign $point x y
    set span [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$load + $span / double($dbu) * $::fbc(clock_wire_cap)}]
}

# Output nets of the clock gates at leaves, each a group of its own for the
# balance, so that a gate's registers are evened out apart from the others
# on its leaf net.
proc clock_gate_groups {} {
    if {![clock_gates_at_leaves]} { return {} }
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *gcp* [[$inst getMaster] getName]] || [$inst getName] eq "u_scan_clock_gate.u_cell"} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { lappend groups $net }
    }
    return $groups
}

# Levels of cells that the tree behind a clock gate will take, as
# clock_local_tree builds it: none where the gate can drive its sinks
# itself, one for the leaf cells, more while one cell would drive over the
# fanout limit, and a cell beside the gate where it can't drive the top
# level.
proc clock_gate_depth {sinks} {
    global fbc
    set point [clock_box_center [clock_bounds $sinks]]
    if {[llength $sinks] <= $fbc(cts_cluster) && [clock_load $sinks $point] <= $fbc(gate_load)} { return 0 }
    set count [expr {int(ceil([llength $sinks] / double($fbc(cts_cluster))))}]
    set master $fbc(gate_leaf_cell)
    set depth 1
    while {$count > $fbc(cts_cluster)} {
        set count [expr {int(ceil($count / double($fbc(cts_cluster))))}]
        set master $fbc(balance_cell)
        incr depth
    }
    lassign [clock_bounds $sinks] x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set input [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
    set load [expr {$count * $input + (($x1 - $x0) + ($y1 - $y0)) / double($dbu) * $fbc(clock_wire_cap)}]
    if {$load > $fbc(gate_load)} { incr depth }
    return $depth
}

# Moves every clock gate but the scan gate to the middle of the sinks that
# it drives, and sets how many H-tree levels above the leaves it hangs. At a
# leaf net a gate stands in for the two levels of a local tree, so a gate
# whose own tree is deeper hangs one level higher for each level more than
# one, on a cell shared by the gates of that H-tree node.
proc clock_gates_to_sinks {} {
    global fbc
    set ::clock_gate_lift [dict create]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *gcp* [[$inst getMaster] getName]] || [$inst getName] eq "u_scan_clock_gate.u_cell"} continue
        set out [$inst findITerm GCLK]
        set sinks [lsearch -all -inline -not -exact [[$out getNet] getITerms] $out]
        dict set ::clock_gate_lift [$inst findITerm CLK] 0
        if {![llength $sinks]} continue
        lassign [clock_box_center [clock_bounds $sinks]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
        set lift [expr {min($fbc(free_levels), max(0, [clock_gate_depth $sinks] - 1))}]
        dict set ::clock_gate_lift [$inst findITerm CLK] $lift
        dict incr counts $lift
    }
    foreach lift [lsort -integer [dict keys $counts]] {
        puts "clock: [dict get $counts $lift] clock gates $lift H-tree levels above the leaves"
    }
}

# Tree behind a clock gate other than the scan gate: these gates drive at
# most a few dozen registers in a row beside a macro or a unit.
proc clock_gate_tree {gate} {
    # The database keeps the escapes of bus brackets in a name, which a
    # parasitics file can't carry, so they go with the brackets.
    set name [string map [list "\\" "" . _ / _ "\[" _ "\]" _] [$gate getName]]
    clock_local_tree [$gate findITerm GCLK] clk_gate_$name 1
}

# Group nets of a built tree, found by name in a later stage.
proc clock_find_groups {} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[string match clk_*_register_net $name] || [string match clk_free_h_gate_*_net $name] \
            || [string match {clk_*_macro_[0-9]*_net} $name]} {
            lappend groups $net
        }
    }
    lappend groups {*}[clock_gate_groups]
    return $groups
}

# Takes a delay cell out of the tree: its loads move to its input net. The
# resizer's own removal refuses buffers on clock nets.
proc clock_unbuffer {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach pin [$out getITerms] {
        set load [$pin getInst]
        if {$load eq $inst} continue
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $pin disconnect
        $pin connect $in
        $load setDoNotTouch $held
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# Evens the groups out once more on the routed design's extraction: a group
# later than the aim loses delay cells that the tree stage put after it, and
# an earlier one gets more. The aim is the median group arrival, so that the
# latest groups come down where they have cells to lose. Returns the nets
# whose wires no longer fit.
proc clock_rebalance {} {
    global fbc
    set ::clock_group_nets [clock_find_groups]
    set means [clock_group_arrivals]
    set registers {}
    dict for {group mean} $means {
        if {![string match *_macro* [$group getName]]} { lappend registers $mean }
    }
    set registers [lsort -real $registers]
    set aim [lindex $registers [expr {[llength $registers] / 2}]]
    set touched {}
    set kept {}
    set added 0
    set removed 0
    dict for {group mean} $means {
        set target $aim
        if {[string match *_macro* [$group getName]]} { set target [expr {$aim - $fbc(macro_lead)}] }
        set excess [expr {round(($mean - $target) / $fbc(balance_step_routed))}]
        set driver {}
        foreach pin [$group getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        while {$excess > 0} {
            set first {}
            foreach pin [$group getITerms] {
                if {[$pin isInputSignal] && [string match clk_balance* [[$pin getInst] getName]]} { set first [$pin getInst] }
            }
            if {$first eq {}} break
            clock_unbuffer $first
            set group [$driver getNet]
            incr removed
            incr excess -1
        }
        if {$excess < 0} {
            set loads {}
            foreach pin [$group getITerms] {
                if {[$pin isInputSignal]} { lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] }
            }
            set held $loads
            foreach load $loads { unset_dont_touch [get_cells -of_objects $load] }
            for {set i 0} {$i < -$excess} {incr i} {
                set cell [insert_buffer -buffer_cell $fbc(balance_delay_cell) -load_pins $loads \
                    -buffer_name clk_balance -net_name clk_balance]
                set loads [get_pins [get_full_name $cell]/A]
                lappend kept $cell
                incr added
            }
            foreach load $held { set_dont_touch [get_cells -of_objects $load] }
        }
        if {$excess != 0} { lappend touched $group }
    }
    foreach cell $kept { set_dont_touch $cell }
    puts "clock: rebalanced on the routed extraction around [format %.3f $aim] ns, $added delay cells added and $removed removed"
    return $touched
}
