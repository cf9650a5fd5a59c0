source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/scan.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

set failures 0
proc verdict {rule ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $text"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc cell_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    list $cells $macros
}

# A chain runs from scan_in[i] through SCD and Q of each flop, through any
# buffers, inverters and delay cells that repair put on the way, to
# scan_out[i].
proc scan_loads {net} {
    set flops {}
    set ports {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    list $flops $ports
}

# OUTLINE AND STARTING UTILIZATION
# Both are judged on the floorplan, where the netlist stands as synthesized,
# before repair adds any cell. The aspect may stray 1% from the target, the
# utilization one point.
set aspect_tolerance 0.01
set utilization_tolerance 0.01
set scope [expr {[info exists ::env(FBC_SCOPE)] ? $::env(FBC_SCOPE) : "all"}]
set summary [expr {$scope eq "outline" ? "check-outline" : "check-floorplan"}]
proc conclude {} {
    if {$::failures} {
        puts "$::summary: FAIL ($::failures [expr {$::failures == 1 ? "rule" : "rules"}])"
        exit 1
    }
    puts "$::summary: PASS"
    exit 0
}
if {![file isfile $::env(FBC_FLOORPLAN)]} {
    verdict outline 0 "no floorplan at $::env(FBC_FLOORPLAN)"
    conclude
}
read_def $::env(FBC_FLOORPLAN)
set block [ord::get_db_block]
# A test case edits the floorplan before it is judged.
if {[info exists ::env(FBC_FLOORPLAN_CASE)] && $::env(FBC_FLOORPLAN_CASE) ne ""} {
    puts "case: $::env(FBC_FLOORPLAN_CASE)"
    source $::env(FBC_FLOORPLAN_CASE)
}
# The core is the bounding box of the rows, as the DEF gives it.
proc row_box {block} {
    set rows [$block getRows]
    if {![llength $rows]} { return {0 0 0 0} }
    set boxes [lmap row $rows { box_um [$row getBBox] }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}
set outline {}
set sizes {}
foreach name {die core} box [list [box_um [$block getDieArea]] [row_box $block]] {
    lassign $box x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    dict set outline $name [list $x1 $y1 $x2 $y2]
    lappend sizes [format "%-4s %9.2f x %9.2f um, %12.0f um2, %6.3f mm2" $name $width $height \
        [expr {$width * $height}] [expr {$width * $height / 1e6}]]
}
foreach line $sizes { puts "INFO $line" }
lassign [dict get $outline core] x1 y1 x2 y2
if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} {
    verdict outline 0 "the floorplan has no core rows"
    verdict utilization 0 "no core area"
} else {
    set aspect [expr {($x2 - $x1) / ($y2 - $y1)}]
    verdict outline [expr {abs($aspect / $fbc(aspect) - 1) <= $aspect_tolerance}] \
        [format "core aspect %.4f, target %.2f within %.0f%%" $aspect $fbc(aspect) [expr {100 * $aspect_tolerance}]]
    lassign [cell_area] cells macros
    set start [expr {($cells + $macros) / (($x2 - $x1) * ($y2 - $y1))}]
    verdict utilization [expr {$cells > 0 && $macros > 0 && abs($start - $fbc(utilization)) <= $utilization_tolerance}] \
        [format "%.2f%% of the core at the floorplan (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f point" \
            [expr {100 * $start}] $cells $macros [expr {100 * $fbc(utilization)}] [expr {100 * $utilization_tolerance}]]
}
if {[info exists ::env(FBC_OUTLINE_REPORT)]} {
    set report [open $::env(FBC_OUTLINE_REPORT) w]
    puts $report "floorplan $::env(FBC_FLOORPLAN)"
    puts $report [join $sizes \n]
    if {[info exists aspect]} {
        puts $report [format "core aspect %.4f, target %.2f" $aspect $fbc(aspect)]
        puts $report [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $fbc(utilization)}]]
    }
    puts $report "$::failures failed rules"
    close $report
}
if {$scope eq "outline"} conclude
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $::env(FBC_PLACED)
set block [ord::get_db_block]
# A test case edits the placed design before it is judged.
if {[info exists ::env(FBC_CASE)] && $::env(FBC_CASE) ne ""} {
    puts "case: $::env(FBC_CASE)"
    source $::env(FBC_CASE)
}
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# OUTLINE KEPT
# Placement must leave the floorplan's die and core as they were.
set moved {}
foreach name {die core} box [list $die $core] {
    foreach now $box then [dict get $outline $name] {
        if {abs($now - $then) > 0.001} { lappend moved $name; break }
    }
}
verdict outline_kept [expr {[llength $moved] == 0}] [expr {[llength $moved] ? "[join $moved { and }] differ from the floorplan"
    : [format "die and core as at the floorplan, core %.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]}]
lassign [cell_area] cells macros
set placed [expr {($cells + $macros) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
verdict placed_utilization [expr {$placed <= $fbc(place_density) + 0.05}] \
    [format "%.1f%% after placement and repair" [expr {100 * $placed}]]

# MACROS
# The pin edge of a macro is the side of its box nearest to its signal pins.
proc pin_edge {inst} {
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
        set x [expr {($px1 + $px2) / 2}]
        set y [expr {($py1 + $py2) / 2}]
        set near [lindex [lsort -real -index 1 [list [list west [expr {$x - $x1}]] [list east [expr {$x2 - $x}]] \
            [list south [expr {$y - $y1}]] [list north [expr {$y2 - $y}]]]] 0 0]
        dict incr sums $near
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0
}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
verdict macro_count [expr {[llength $macro_insts] == 14}] "[llength $macro_insts] macros"
set wrong {}
set bank_row_left $core_right
foreach inst $macro_insts {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set edge [pin_edge $inst]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    switch -glob $master {
        *_1P_512x64_* {
            if {$orient ni {R90 R270 MXR90 MYR90} || $edge ni {west east}} { lappend wrong "[$inst getName] $orient pins $edge" }
            if {abs($y2 - $core_top) > 0.01} { lappend wrong "[$inst getName] not on the north edge" }
            set bank_row_left [expr {min($bank_row_left, $x1)}]
        }
        *_2P_256x32_* {
            if {$orient ni {R0 MX MY R180} || $edge ne "north"} { lappend wrong "[$inst getName] $orient pins $edge" }
            if {abs($y1 - $core_bottom) > 0.01} { lappend wrong "[$inst getName] not on the south edge" }
        }
        *_2P_256x16_* {
            if {$orient ni {R0 MX MY R180} || $edge ni {north south}} { lappend wrong "[$inst getName] $orient pins $edge" }
        }
    }
}
foreach inst $macro_insts {
    if {[string match *_2P_256x16_* [[$inst getMaster] getName]]} {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$x2 > $bank_row_left} { lappend wrong "[$inst getName] east of the bank row" }
    }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "banks turned on the north edge, 2P macros native, edge buffer pins north"}]

# CHANNELS AND HALOS
# In front of every pin edge a channel of the set depth holds no other macro
# and stays inside the core. No cell comes within the halo of a macro.
set crowded {}
foreach inst $macro_insts {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set depth $fbc(pin_channel)
    switch [pin_edge $inst] {
        west  { set channel [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
        east  { set channel [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
        south { set channel [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
        north { set channel [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
    }
    lassign $channel cx1 cy1 cx2 cy2
    if {$cx1 < $core_left || $cy1 < $core_bottom || $cx2 > $core_right || $cy2 > $core_top} {
        lappend crowded "[$inst getName] channel leaves the core"
    }
    foreach other $macro_insts {
        if {$other ne $inst && [overlap $channel [box_um [$other getBBox]]]} {
            lappend crowded "[$inst getName] channel meets [$other getName]"
        }
    }
}
verdict pin_channels [expr {[llength $crowded] == 0}] [expr {[llength $crowded] ? [join [lrange $crowded 0 5] "; "] : "at least $fbc(pin_channel) um in front of every pin edge"}]
set intruders 0
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($fbc(macro_halo) - 0.01) * $dbu)}]
set keepouts [lmap inst $macro_insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} { incr intruders; break }
    }
}
verdict halos [expr {$intruders == 0}] "$intruders cells within $fbc(macro_halo) um of a macro"

# SUPPLY OF THE TURNED BANKS
# Each supply net has the set number of TopMetal1 straps across every bank,
# and vias inside the bank, which can only be the stacks down to its Metal4
# pins.
set starved {}
foreach inst $macro_insts {
    if {![string match *_1P_512x64_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set straps 0
        set vias 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                set inside_x [expr {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]}]
                if {[$wire isVia]} {
                    if {$inside_x && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { incr vias }
                } elseif {[[$wire getTechLayer] getName] eq "TopMetal1" && $inside_x
                          && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                    incr straps
                }
            }
        }
        if {$straps < $fbc(bank_straps) || $vias == 0} { lappend starved "[$inst getName] $name: $straps straps, $vias vias" }
    }
}
verdict bank_straps [expr {[llength $starved] == 0}] [expr {[llength $starved] ? [join [lrange $starved 0 5] "; "] : "at least $fbc(bank_straps) TopMetal1 straps with stacked vias across every bank"}]

# PIN SIDES
proc side {bterm} {
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    upvar die die
    lassign $die left bottom right top
    if {abs($x1 - $left) < 0.01} { return west }
    if {abs($x2 - $right) < 0.01} { return east }
    if {abs($y1 - $bottom) < 0.01} { return south }
    if {abs($y2 - $top) < 0.01} { return north }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        clk - fail_* - rst_n { set want west }
        rec_* { set want east }
        reg_* { set want south }
        test_mode - scan_* { set want north }
        default { set want unknown }
    }
    set got [side $bterm]
    if {$got ne $want} { lappend misplaced "$name on $got, wanted $want" }
}
set clock [$block findBTerm clk]
lassign [box_um [$clock getBBox]] x1 y1 x2 y2
if {$y1 < $die_bottom + 0.75 * ($die_top - $die_bottom)} { lappend misplaced "clk not at the north end of the west edge" }
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "every port on its edge"}]

# ROUTING LAYERS
set layers {}
lassign $fbc(signal_layers) low high
if {$low ne "Metal1" || $high ne "TopMetal1"} { lappend layers "signals on $low to $high" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { lappend layers "[$bterm getName] pin on $layer" }
            } elseif {$layer eq "TopMetal2"} {
                lappend layers "[$bterm getName] pin on TopMetal2"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend layers "[$net getName] strap on TopMetal2"
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $layers] == 0}] [expr {[llength $layers] ? [join [lrange $layers 0 5] "; "] : "Metal1 to TopMetal1, supply pins on TopMetal1"}]

# SCAN CHAINS
set on_chain [dict create]
set lengths [dict create]
set faults {}
set index 0
while {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {
    set net [$port getNet]
    set length 0
    set domain ""
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        lassign [scan_loads $net] flops ports
        if {"scan_out\[$index\]" in $ports} { set end "scan_out\[$index\]" }
        if {[llength $flops] == 0} break
        if {[llength $flops] > 1} { lappend faults "chain $index forks"; break }
        set flop [lindex $flops 0]
        if {[dict exists $on_chain [$flop getName]]} { lappend faults "chain $index meets a flop twice"; break }
        dict set on_chain [$flop getName] $index
        set clock [lindex [clock_source [$flop findITerm CLK]] 0]
        if {$domain eq ""} { set domain $clock }
        if {$clock ne $domain} { lappend faults "chain $index mixes $domain and $clock" }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { lappend faults "chain $index ends at '$end'" }
    if {$last ne "" && [first_stage $last $domain]} { lappend faults "chain $index ends on a synchronizer's first stage" }
    dict lappend lengths $domain $length
    incr index
}
set flops [scan_flops]
set loose [expr {[llength $flops] - [dict size $on_chain]}]
if {$loose} { lappend faults "$loose scan flops on no chain" }
set counts {}
foreach {domain wanted} [list clk $fbc(chains_clk) reg_clk $fbc(chains_reg_clk)] {
    set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    if {[llength $found] != $wanted} { lappend faults "[llength $found] chains in $domain, wanted $wanted" }
    if {[llength $found] > 1} {
        set longest [tcl::mathfunc::max {*}$found]
        set shortest [tcl::mathfunc::min {*}$found]
        if {$shortest == 0 || double($longest) / $shortest - 1 > $fbc(chain_balance)} {
            lappend faults "chains in $domain from $shortest to $longest flops"
        }
    }
    lappend counts "$domain [llength $found] of [join [lsort -unique $found] /]"
}
verdict scan_chains [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : [join $counts ", "]}]

conclude
