source [file dirname [info script]]/../flow/setup.tcl

# LIMITS
# LANNER-FBC specification, Clock tree: clk at the slow corner.
set insertion_limit 3.0     ;# ns, latest sink arrival after the clk port edge
set skew_limit      0.6     ;# ns, latest less earliest sink arrival
set sram_lead_min   0.2     ;# ns, planned lead of the SRAM clock pins on the register mean
set sram_lead_max   0.3

set report_lines {}
set failures 0
proc say {line} {
    puts $line
    lappend ::report_lines $line
}
proc verdict {rule ok text} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $rule: $text"
    if {!$ok} { incr ::failures }
}
proc conclude {} {
    if {$::failures} {
        say "check-clock-tree: FAIL ($::failures [expr {$::failures == 1 ? "rule" : "rules"}])"
    } else {
        say "check-clock-tree: PASS"
    }
    set channel [open $::env(FBC_REPORT) w]
    puts $channel [join $::report_lines \n]
    close $channel
    exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
set inputs [list database $::env(FBC_IN) parasitics $::env(FBC_SPEF) constraints $::env(FBC_SDC)]
set missing {}
foreach {what path} $inputs {
    if {![file isfile $path] || [file size $path] == 0} { lappend missing "$what $path" }
}
verdict inputs [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[dict get $inputs database], [dict get $inputs parasitics]"}]
if {[llength $missing]} conclude

load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FBC_SPEF)

# A test case edits the routed design before it is judged.
if {[info exists ::env(FBC_CASE)] && $::env(FBC_CASE) ne ""} {
    say "case: $::env(FBC_CASE)"
    source $::env(FBC_CASE)
}

# TREE WALK
# From the clock port through every cell that passes the clock on, down to
# the register and SRAM clock pins. A clock reaching any other input, such
# as a data pin, is kept apart as a stray load.
proc walk {clock} {
    set tree [dict create registers {} srams {} gates {} cells {} nets {} strays {}]
    set todo [list [get_nets -of_objects [get_ports $clock]]]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict lappend tree nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            if {[get_property $pin is_register_clock]} {
                dict lappend tree [expr {[get_property $cell is_memory] ? "srams" : "registers"}] $pin
            } elseif {[sta::is_clock $pin] && ([get_property $cell is_clock_gate] || ![get_property $cell is_sequential])} {
                dict lappend tree [expr {[get_property $cell is_clock_gate] ? "gates" : "cells"}] $cell
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {$next ne ""} { lappend todo $next }
                }
            } else {
                dict lappend tree strays $pin
            }
        }
    }
    return $tree
}

# ARRIVALS
# The latest arrival of the rising pin edge launched by the clock's rising
# edge, at the slow corner; a pin without one is returned as empty.
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
    return ""
}
proc arrivals {pins clock} {
    set times {}
    foreach pin $pins { lappend times [list [get_full_name $pin] [arrival $pin $clock]] }
    return $times
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The SDC's derates are OCV margins on the timing paths, not tree delay, so
# the limits are judged on the arrivals without them. The derated latest
# arrival is kept for the report.
set derated {}
foreach clock {clk reg_clk} {
    set tree($clock) [walk $clock]
    set sinks [concat [dict get $tree($clock) registers] [dict get $tree($clock) srams]]
    set times [lmap pair [arrivals $sinks $clock] { lindex $pair 1 }]
    dict set derated $clock [expr {[llength $times] && "" ni $times ? [tcl::mathfunc::max {*}$times] : ""}]
}
unset_timing_derate

# COVERAGE
# Every register and SRAM clock pin of the design must be reached by one of
# the two trees and have an arrival from it.
set reached {}
foreach clock {clk reg_clk} {
    foreach kind {registers srams} {
        foreach pin [dict get $tree($clock) $kind] { dict set reached [get_full_name $pin] $clock }
    }
}
set unreached {}
set register_pins 0
foreach pin [all_registers -clock_pins] {
    if {![get_property [$pin instance] is_memory]} { incr register_pins }
    if {![dict exists $reached [get_full_name $pin]]} { lappend unreached [get_full_name $pin] }
}
set macro_clock_pins 0
foreach cell [get_cells -quiet -filter "is_memory"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} continue
        incr macro_clock_pins
        if {![dict exists $reached [get_full_name $pin]]} { lappend unreached [get_full_name $pin] }
    }
}
foreach clock {clk reg_clk} {
    set timed($clock) {}
    foreach kind {registers srams} {
        foreach pair [arrivals [dict get $tree($clock) $kind] $clock] {
            lassign $pair name time
            if {$time eq ""} {
                lappend unreached "$name (no arrival from $clock)"
            } else {
                lappend timed($clock) [list $name $time $kind]
            }
        }
    }
}
set unreached [lsort -unique $unreached]
verdict sinks [expr {[llength $unreached] == 0 && [llength $timed(clk)] > 0}] [expr {[llength $unreached]
    ? "[llength $unreached] clock pins unreached or untimed: [join [lrange $unreached 0 4] {, }]"
    : "all $register_pins register and $macro_clock_pins SRAM clock pins reached from clk or reg_clk"}]

# PARASITICS
# Every net of both trees must carry the extracted parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    verdict parasitics 0 "annotation report not understood"
} else {
    set bare {}
    foreach line [split $text \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
    set missing {}
    foreach clock {clk reg_clk} {
        foreach net [dict get $tree($clock) nets] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[dict exists $bare [get_full_name $driver]]} { lappend missing [get_full_name $net] }
            }
        }
    }
    set nets [expr {[llength [dict get $tree(clk) nets]] + [llength [dict get $tree(reg_clk) nets]]}]
    verdict parasitics [expr {[llength $missing] == 0 && $nets > 0}] [expr {[llength $missing]
        ? "[llength $missing] of $nets clock nets unannotated: [join [lrange $missing 0 4] {, }]"
        : "all $nets clock nets annotated from [file tail $::env(FBC_SPEF)]"}]
}

# FIGURES BY CLOCK
proc figures {clock} {
    set sinks [lsort -real -index 1 $::timed($clock)]
    set times [lmap sink $sinks { lindex $sink 1 }]
    set registers [lmap sink $sinks { if {[lindex $sink 2] ne "registers"} continue; lindex $sink 1 }]
    set srams [lmap sink $sinks { if {[lindex $sink 2] ne "srams"} continue; lindex $sink }]
    set tree $::tree($clock)
    say [format "INFO %s: %d register and %d SRAM clock pins, %d clock gates and %d tree cells passed, %d stray loads" \
        $clock [llength $registers] [llength $srams] [llength [lsort -unique [dict get $tree gates]]] \
        [llength [lsort -unique [dict get $tree cells]]] [llength [dict get $tree strays]]]
    if {![llength $times]} { return {} }
    set low [lindex $times 0]
    set high [lindex $times end]
    say [format "INFO %s: arrival min %.3f, mean %.3f, max %.3f ns" $clock $low [mean $times] $high]
    set figures [dict create min $low max $high skew [expr {$high - $low}] sinks [llength $times]]
    if {[llength $registers]} {
        set register_mean [mean $registers]
        dict set figures register_mean $register_mean
        say [format "INFO %s: register arrival min %.3f, mean %.3f, max %.3f ns" $clock \
            [tcl::mathfunc::min {*}$registers] $register_mean [tcl::mathfunc::max {*}$registers]]
    }
    lappend ::details "" "$clock, latest sinks (ns)"
    foreach sink [lreverse [lrange $sinks end-4 end]] { lappend ::details [format "  %8.3f  %s" [lindex $sink 1] [lindex $sink 0]] }
    lappend ::details "$clock, earliest sinks (ns)"
    foreach sink [lrange $sinks 0 4] { lappend ::details [format "  %8.3f  %s" [lindex $sink 1] [lindex $sink 0]] }
    dict set figures srams $srams
    return $figures
}
set details {}
set clk_figures [figures clk]
set reg_clk_figures [figures reg_clk]

# LIMITS ON clk
if {[dict size $clk_figures] == 0} {
    verdict insertion 0 "no arrival at any clk sink"
    verdict skew 0 "no arrival at any clk sink"
} else {
    set latest [dict get $clk_figures max]
    set late_text [expr {[dict get $derated clk] ne "" ? [format ", %.3f ns with the SDC's late derate" [dict get $derated clk]] : ""}]
    verdict insertion [expr {$latest <= $insertion_limit}] \
        [format "clk latest sink arrival %.3f ns, limit %.1f ns%s" $latest $insertion_limit $late_text]
    verdict skew [expr {[dict get $clk_figures skew] <= $skew_limit}] \
        [format "clk skew %.3f ns over %d sinks (%.3f to %.3f ns), limit %.1f ns" [dict get $clk_figures skew] \
            [dict get $clk_figures sinks] [dict get $clk_figures min] $latest $skew_limit]
}
if {[dict size $reg_clk_figures]} {
    say [format "INFO reg_clk: latest %.3f ns, skew %.3f ns over %d sinks, no limit" [dict get $reg_clk_figures max] \
        [dict get $reg_clk_figures skew] [dict get $reg_clk_figures sinks]]
}

# EARLY SRAM CLOCK
# The plan sets the SRAM clock pins 0.2 to 0.3 ns ahead of the register
# mean; the lead is reported for each pin, and not judged here.
if {[dict exists $clk_figures register_mean]} {
    set register_mean [dict get $clk_figures register_mean]
    set inside 0
    set srams [dict get $clk_figures srams]
    lappend details "" [format "clk SRAM clock pins against the register mean of %.3f ns (planned lead %.1f to %.1f ns)" \
        $register_mean $sram_lead_min $sram_lead_max]
    foreach sram [lsort -index 0 $srams] {
        lassign $sram name time
        set lead [expr {$register_mean - $time}]
        set planned [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max}]
        incr inside $planned
        lappend details [format "  %8.3f  lead %+.3f %-7s %s" $time $lead [expr {$planned ? "planned" : "outside"}] $name]
    }
    if {[llength $srams]} {
        set leads [lmap sram $srams { expr {$register_mean - [lindex $sram 1]} }]
        say [format "INFO clk SRAM lead on the register mean: %+.3f to %+.3f ns, %d of %d pins within the planned %.1f to %.1f ns" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $inside [llength $srams] $sram_lead_min $sram_lead_max]
    }
}

# REPORT
say "arrivals: slow corner, extracted parasitics, propagated clocks, late arrival of the rising edge, OCV derates off"
foreach line $details { lappend report_lines $line }
conclude
