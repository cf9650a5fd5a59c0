source [file dirname [info script]]/../flow/setup.tcl

# The check runs in parts, one session each, since every sign-off mode needs
# its own reading of the SDC: layout (route.odb), func and shift (route.odb
# and the layout part's extraction), and supply (final.odb).
set part $::env(FBC_PART)
set out $::env(FBC_OUT)
set parts {
    layout {placement wiring drc antenna parasitics}
    func   {sdc-func constrained-func slack-func}
    shift  {sdc-shift constrained-shift slack-shift}
    supply {supply}
}
if {![dict exists $parts $part]} { error "check-route: no part $part" }

set report_lines {}
set judged {}
proc say {line} {
    puts $line
    lappend ::report_lines $line
}
proc verdict {rule state text} {
    if {$state eq "1"} { set state PASS } elseif {$state eq "0"} { set state FAIL }
    say "$state $rule: $text"
    dict set ::judged $rule $state
}
proc conclude {} {
    foreach rule [dict get $::parts $::part] {
        if {![dict exists $::judged $rule]} { verdict $rule 0 "not judged, the part ended early" }
    }
    set failures [llength [lsearch -all [dict values $::judged] FAIL]]
    say "part $::part: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
    set channel [open [file join $::out $::part.rpt] w]
    puts $channel [join $::report_lines \n]
    close $channel
    exit [expr {$failures ? 1 : 0}]
}
proc cannot_run {reason} {
    foreach rule [dict get $::parts $::part] {
        if {![dict exists $::judged $rule]} { verdict $rule 0 $reason }
    }
    conclude
}
proc usable {path} { expr {[file isfile $path] && [file size $path] > 0} }
proc first {items {count 5}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} { append text ", ..." }
    return $text
}

# The tool's own checks that have no OpenROAD command come from tools/.
if {[info exists ::env(FBC_HOOKS)] && $::env(FBC_HOOKS) ne ""} { source $::env(FBC_HOOKS) }

# INPUTS
set database [expr {$part eq "supply" ? $::env(FBC_FINAL) : $::env(FBC_ROUTE)}]
if {![usable $database]} { cannot_run "database $database missing or empty" }
read_db $database
set block [ord::get_db_block]
say "database: $database"

# A test case edits the design before it is judged.
if {[info exists ::env(FBC_CASE)] && $::env(FBC_CASE) ne ""} {
    say "case: $::env(FBC_CASE)"
    source $::env(FBC_CASE)
    say "case applied: $::env(FBC_CASE)"
}

# REPORT FILES
# Reports of the router and the antenna checker list one violation per
# block; an empty file means none. A file with text but no block is not
# understood, so it fails.
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc count_blocks {path pattern} {
    set text [read_file $path]
    if {[string trim $text] eq ""} { return 0 }
    set count [llength [regexp -all -inline -line $pattern $text]]
    return [expr {$count ? $count : ""}]
}
set drc_pattern {^\s*violation type:}
set antenna_pattern {^Net:}

# LAYOUT PART
proc placement_rule {} {
    set block $::block
    set faults {}

    # Legality of every instance, as the placer sees it.
    set placement_report [file join $::out placement.rpt]
    file delete $placement_report
    with_output_to_variable text {
        set status [catch {check_placement -verbose -report_file_name $placement_report} message]
    }
    if {[file isfile $placement_report]} {
        set text [read_file $placement_report]
        set kinds [lmap {whole kind} [regexp -all -inline {"(\w+)": \{"description"} $text] { set kind }]
        set count [llength [regexp -all -inline {"sources"} $text]]
        if {![llength $kinds] || !$count} {
            lappend faults "check_placement report not understood"
        } else {
            lappend faults "check_placement: $count faults ([join $kinds {, }])"
        }
    } elseif {$status} {
        lappend faults "check_placement: [lindex [split $message \n] 0]"
    }

    # Standard cells on a row and on a site of it.
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend rows $y [list $x [[$row getSite] getWidth] [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    }
    set cells 0
    set off_site {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        incr cells
        lassign [$inst getLocation] x y
        if {![dict exists $rows $y]} {
            lappend off_site [$inst getName]
            continue
        }
        set on_site 0
        foreach segment [dict get $rows $y] {
            lassign $segment start width end
            if {$x >= $start && $x + [$master getWidth] <= $end && ($x - $start) % $width == 0} { set on_site 1 }
        }
        if {!$on_site} { lappend off_site [$inst getName] }
    }
    if {[llength $off_site]} { lappend faults "[llength $off_site] cells off their site ([first $off_site 3])" }

    # Macros placed and fixed inside the core, and apart.
    set core [$block getCoreArea]
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $macros] == 0} { lappend faults "no macro in the design" }
    verdict placement [expr {[llength $faults] == 0}] [expr {[llength $faults]
        ? [first $faults]
        : "check_placement clean, $cells cells on their sites, [llength $macros] macros fixed inside the core without overlap"}]
}

proc wiring_rule {} {
    set unrouted {}
    set routed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
    }
    if {[info procs wiring_faults] eq ""} {
        verdict wiring 0 "no check of the routed metal in this tool set (FBC_HOOKS)"
        return
    }
    lassign [wiring_faults] faults listed
    if {![string is integer -strict $faults]} {
        verdict wiring 0 "the wiring check gave no fault count"
        return
    }
    set problems {}
    if {$faults} {
        lappend problems "$faults wiring faults ([first $listed 2])"
    }
    if {[llength $unrouted]} { lappend problems "[llength $unrouted] nets without wire ([first $unrouted 3])" }
    verdict wiring [expr {[llength $problems] == 0}] [expr {[llength $problems]
        ? [join $problems {; }]
        : "$routed nets of two or more pins routed, 0 opens or dead ends in their metal"}]
}

proc drc_rule {} {
    set router_report $::env(FBC_DRC_REPORT)
    set problems {}
    if {![file isfile $router_report]} {
        lappend problems "router report $router_report missing"
        set router ""
    } else {
        set router [count_blocks $router_report $::drc_pattern]
        if {$router eq ""} {
            lappend problems "router report $router_report not understood"
        } elseif {$router} {
            lappend problems "router report: $router violations"
        }
    }

    # The routed database is checked once more, so that an edit made after
    # the router's report is seen too.
    set fresh_report [file join $::out drc.rpt]
    file delete $fresh_report
    if {[catch {drt::check_drc -output_file $fresh_report} message]} {
        lappend problems "check_drc: [lindex [split $message \n] 0]"
    } elseif {![file isfile $fresh_report]} {
        lappend problems "check_drc wrote no report"
    } else {
        set fresh [count_blocks $fresh_report $::drc_pattern]
        if {$fresh eq ""} {
            lappend problems "check_drc report not understood"
        } elseif {$fresh} {
            set kinds [regexp -all -inline -line {violation type:\s*(.*)$} [read_file $fresh_report]]
            set kinds [lsort -unique [lmap {whole kind} $kinds { string trim $kind }]]
            lappend problems "check_drc: $fresh violations ([first $kinds 3])"
        }
    }
    verdict drc [expr {[llength $problems] == 0}] [expr {[llength $problems]
        ? [join $problems {; }]
        : "router report [file tail $router_report] empty, check_drc on the routed database 0 violations"}]
}

proc antenna_rule {} {
    set stage_report $::env(FBC_ANTENNA_REPORT)
    set problems {}
    if {![file isfile $stage_report]} {
        lappend problems "report $stage_report missing"
    } else {
        set listed [count_blocks $stage_report $::antenna_pattern]
        if {$listed eq ""} {
            lappend problems "report $stage_report not understood"
        } elseif {$listed} {
            lappend problems "routing stage report: $listed nets"
        }
    }
    set fresh_report [file join $::out antenna.rpt]
    if {[catch {check_antennas -report_file $fresh_report} count]} {
        lappend problems "check_antennas: [lindex [split $count \n] 0]"
    } elseif {![string is integer -strict $count]} {
        lappend problems "check_antennas gave no count"
    } elseif {$count} {
        lappend problems "check_antennas: $count violations"
    }
    verdict antenna [expr {[llength $problems] == 0}] [expr {[llength $problems]
        ? [join $problems {; }]
        : "routing stage report [file tail $stage_report] empty, check_antennas on the routed database 0 violations"}]
}

# One extraction at nominal, scaled for each corner as at the finish stage;
# the files are read by the func and shift parts.
proc parasitics_rule {} {
    set nominal [file join $::out nominal.spef]
    file delete $nominal
    set start [clock milliseconds]
    if {[catch {extract_parasitics -ext_model_file $::rcx_rules} message] || [catch {write_spef $nominal} message]} {
        verdict parasitics 0 "extraction failed: [lindex [split $message \n] 0]"
        return
    }
    if {![usable $nominal]} {
        verdict parasitics 0 "no SPEF written"
        return
    }
    set sizes {}
    foreach {corner scale} $::rc_scale {
        set spef [file join $::out $corner.spef]
        file delete $spef
        if {[catch {exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $spef} message]
                || [catch {exec grep -c "^\\*C_UNIT $scale PF" $spef} count] || $count != 1} {
            verdict parasitics 0 "$corner: capacitance unit not scaled to $scale in $spef"
            return
        }
        lappend sizes [format "%s x%s" $corner $scale]
    }
    verdict parasitics 1 [format "extracted from the routed database with %s (%.0f MB, %.0f s), capacitance scaled %s" \
        [file tail $::rcx_rules] [expr {[file size $nominal] / 1e6}] [expr {([clock milliseconds] - $start) / 1000.0}] \
        [join $sizes {, }]]
    file delete $nominal
}

proc instance_list {} {
    set channel [open [file join $::out instances.txt] w]
    set open_supply 0
    foreach inst [$::block getInsts] {
        puts $channel [list [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supply
                break
            }
        }
    }
    close $channel
    say "INFO route.odb: $open_supply instances with a supply pin on no net before the finish stage's global_connect"
}

# SIGN-OFF MODE PARTS
# Every object query of the SDC that matches nothing is recorded, and any
# warning printed while it is read counts against it.
proc read_constraints {mode} {
    set ::queries 0
    set ::empty {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        rename $command ::fbc_unchecked_$command
        proc $command {args} [string map [list COMMAND $command] {
            incr ::queries
            set found [::fbc_unchecked_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::empty "COMMAND $args" }
            return $found
        }]
    }
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    with_output_to_variable text { set status [catch {read_sdc $::env(FBC_SDC)} message] }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        rename $command {}
        rename ::fbc_unchecked_$command ::$command
    }
    set warnings [lmap line [split $text \n] { if {![regexp -nocase {warning} $line]} continue; string trim $line }]
    set problems {}
    if {$status} { lappend problems "read_sdc stopped: [lindex [split $message \n] 0]" }
    if {[llength $::empty]} { lappend problems "[llength $::empty] queries match nothing ([first $::empty 3])" }
    if {[llength $warnings]} { lappend problems "[llength $warnings] warnings ([first $warnings 2])" }
    set clocks {}
    foreach clock {clk reg_clk} {
        set found [get_clocks -quiet $clock]
        if {$found eq ""} {
            lappend problems "no clock $clock"
        } else {
            lappend clocks [format "%s %.3f ns" $clock [get_property $found period]]
        }
    }
    verdict sdc-$mode [expr {[llength $problems] == 0}] [expr {[llength $problems]
        ? [join $problems {; }]
        : "SIGNOFF_MODE=$mode, $::queries object queries all matched, no warning, clocks [join $clocks {, }]"}]
    return [expr {!$status}]
}

# check_setup lists its findings under one warning line each. An endpoint
# that is an input port with no load is an unused input and ends no path;
# an input without an input delay passes if a set_max_delay times a path
# from it.
proc constrained_rule {mode} {
    with_output_to_variable text { check_setup -verbose }
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
            set heading $what
            dict set findings $heading {}
        } elseif {$heading ne "" && [string match "  *" $line]} {
            dict lappend findings $heading [string trim $line]
        } else {
            dict lappend findings "not understood" [string trim $line]
        }
    }
    set problems {}
    set notes {}
    dict for {what items} $findings {
        switch -glob -- $what {
            "unconstrained endpoint*" {
                set unused {}
                set open {}
                foreach item $items {
                    set port [get_ports -quiet $item]
                    if {$port ne "" && [get_property $port direction] eq "input"
                        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
                        lappend unused $item
                    } else {
                        lappend open $item
                    }
                }
                if {[llength $open]} { lappend problems "[llength $open] unconstrained endpoints ([first $open])" }
                if {[llength $unused]} { lappend notes "[llength $unused] unused inputs ([first $unused 3])" }
            }
            "input port* missing set_input_delay" {
                set open {}
                set bounded {}
                foreach item $items {
                    set ends [find_timing_paths -from [get_ports $item] -path_delay max -group_path_count 1]
                    set timed [expr {[llength $ends] && [get_property [lindex $ends 0] slack] ne "INFINITY"}]
                    foreach end $ends { if {![sta::PathEnd_is_path_delay $end]} { set timed 0 } }
                    if {$timed} { lappend bounded $item } else { lappend open $item }
                }
                if {[llength $open]} { lappend problems "[llength $open] inputs untimed ([first $open])" }
                if {[llength $bounded]} { lappend notes "[llength $bounded] inputs timed by set_max_delay alone ([first $bounded 3])" }
            }
            default {
                lappend problems "[llength $items] $what ([first $items 3])"
            }
        }
    }
    set registers {}
    foreach clock {clk reg_clk} {
        set count [llength [all_registers -clock [get_clocks -quiet $clock]]]
        if {$count == 0} { lappend problems "no register clocked by $clock" }
        lappend registers "$clock $count"
    }
    set text [expr {[llength $problems] ? [join $problems {; }] : "check_setup finds no unconstrained endpoint or unclocked register"}]
    verdict constrained-$mode [expr {[llength $problems] == 0}] [join [list $text "registers [join $registers {, }]" {*}$notes] {; }]
}

# PENDING
# signoff/pending may list the sign-off's slack check, whole (fbc:slack) or
# by item (fbc:slack:setup/func/slow); a negative slack so listed is shown
# as OPEN and not counted.
proc pending_slack {} {
    set rows {}
    set path $::env(FBC_PENDING)
    if {![file isfile $path]} { return $rows }
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*([^\s#]\S*)} $line -> key]} continue
        set fields [split $key :]
        if {[llength $fields] < 2 || [lindex $fields 1] ne "slack" || ![string match [lindex $fields 0] fbc]} continue
        lappend rows [list $key [expr {[llength $fields] > 2 ? [join [lrange $fields 2 end] :] : "*"}]]
    }
    close $channel
    return $rows
}

proc slack_rule {mode} {
    set problems {}
    foreach corner {slow typ fast} {
        set spef [file join $::out $corner.spef]
        if {![usable $spef]} {
            verdict slack-$mode 0 "no extraction for the $corner corner ($spef)"
            return
        }
        if {[catch {read_spef -corner $corner $spef} message]} {
            verdict slack-$mode 0 "SPEF of the $corner corner not read: [lindex [split $message \n] 0]"
            return
        }
    }

    # Drivers without parasitics must have no load.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        verdict slack-$mode 0 "annotation report not understood"
        return
    }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
    }
    if {[llength $loaded]} { lappend problems "[llength $loaded] loaded nets without parasitics ([first $loaded 3])" }

    set figures {}
    set negative {}
    foreach corner {slow typ fast} {
        foreach {side path_delay} {setup max hold min} {
            set worst [worst_slack -$path_delay -corner $corner]
            if {![string is double -strict $worst]} {
                lappend problems "$side $corner: no slack"
                continue
            }
            set text [format "%s %s %+.3f ns" $side $corner $worst]
            if {$worst < 0} {
                set tns [sta::total_negative_slack -corner $corner -$path_delay]
                set ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
                set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
                append text [format " (tns %.3f ns, worst at %s)" $tns $endpoint]
                lappend negative $side/$mode/$corner
            }
            lappend figures $text
        }
    }
    if {[llength $problems]} {
        verdict slack-$mode 0 "[join $problems {; }]; [join $figures {, }]"
        return
    }
    set text "extracted, propagated clocks: [join $figures {, }]; $count drivers without parasitics, none with a load"
    if {![llength $negative]} {
        verdict slack-$mode 1 $text
        return
    }
    set rows [pending_slack]
    set unlisted {}
    set listed {}
    foreach item $negative {
        set match ""
        foreach row $rows { if {[string match [lindex $row 1] $item]} { set match [lindex $row 0]; break } }
        if {$match eq ""} { lappend unlisted $item } else { lappend listed "$item by $match" }
    }
    if {[llength $unlisted]} {
        verdict slack-$mode 0 "$text; negative and not in [file tail $::env(FBC_PENDING)]: [join $unlisted {, }]"
    } else {
        verdict slack-$mode OPEN "$text; listed in [file tail $::env(FBC_PENDING)]: [join $listed {, }]"
    }
}

# SUPPLY PART
# Fill cells and the last global_connect come at the finish stage, so the
# supply is judged on final.odb, after making sure that it holds the routed
# design unchanged.
proc supply_rule {} {
    set problems {}
    set list_file [file join $::out instances.txt]
    set routed {}
    set listed [usable $list_file]
    if {!$listed} {
        lappend problems "no instance list of route.odb ($list_file)"
    } else {
        foreach line [split [read_file $list_file] \n] {
            if {$line ne ""} { dict set routed {*}$line }
        }
    }

    set changed {}
    set added {}
    set foreign {}
    set bad_pins {}
    set supply_pins 0
    set instances 0
    foreach inst [$::block getInsts] {
        incr instances
        set name [$inst getName]
        set master [$inst getMaster]
        set place "[$master getName] [$inst getLocation] [$inst getOrient]"
        if {[dict exists $routed $name]} {
            if {[dict get $routed $name] ne $place} { lappend changed $name }
            dict unset routed $name
        } elseif {[$master getType] eq "CORE_SPACER"} {
            lappend added $name
        } else {
            lappend foreign $name
        }
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend bad_pins "$name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
    if {$listed && [dict size $routed]} { lappend problems "[dict size $routed] routed instances missing ([first [dict keys $routed] 3])" }
    if {[llength $changed]} { lappend problems "[llength $changed] instances changed since routing ([first $changed 3])" }
    if {[llength $foreign]} { lappend problems "[llength $foreign] instances added that are no fill ([first $foreign 3])" }
    if {[llength $bad_pins]} { lappend problems "[llength $bad_pins] supply pins off VDD or VSS ([first $bad_pins 3])" }

    # Supply nets, their block pins and the connection of their shapes.
    set nets {}
    foreach {name kind} {VDD POWER VSS GROUND} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            lappend problems "no net $name"
            continue
        }
        if {![$net isSpecial] || [$net getSigType] ne $kind} { lappend problems "$name is not a special $kind net" }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]]} { incr pins }
            }
        }
        if {$pins == 0} { lappend problems "$name has no placed block pin" }
        if {[catch {check_power_grid -net $name} message] || $message ne "1"} {
            lappend problems "$name shapes not all connected"
        }
        lappend nets "$name [llength [$net getITerms]] pins, $pins block pins"
    }
    verdict supply [expr {[llength $problems] == 0}] [expr {[llength $problems]
        ? [join $problems {; }]
        : "final.odb: the [expr {$instances - [llength $added]}] routed instances unchanged and [llength $added] fill cells added, all $supply_pins supply pins on VDD or VSS ([join $nets {; }]), each net's shapes connected"}]
}

# RUN
switch $part {
    layout {
        placement_rule
        wiring_rule
        drc_rule
        antenna_rule
        instance_list
        parasitics_rule
    }
    func - shift {
        if {![usable $::env(FBC_SDC)]} { cannot_run "constraints $::env(FBC_SDC) missing" }
        if {![read_constraints $part]} { cannot_run "the SDC of mode $part was not read" }
        set_wire_values
        set_propagated_clock [all_clocks]
        constrained_rule $part
        slack_rule $part
    }
    supply {
        supply_rule
    }
}
conclude
