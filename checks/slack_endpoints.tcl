source [file dirname [file normalize [info script]]]/../flow/setup.tcl
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

proc slack_ns {end} { format %.4f [sta::time_sta_ui [$end slack]] }

# Late checks of every kind count: setup, recovery, output delays and the
# bounds of the clock crossings.
set out [open $::env(FBC_OUT).new w]
if {[info exists ::env(FBC_SPEF)]} {

    # EXTRACTED SIDE
    read_spef -corner slow $::env(FBC_SPEF)
    puts $out "# extracted, $::env(FBC_IN) with $::env(FBC_SPEF), wns [format %.4f [sta::worst_slack -corner slow -max]] ns"
    set count $::env(FBC_ENDPOINTS)
    set worst [dict create]
    foreach end [find_timing_paths -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [slack_ns $end]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [$end path_group]]
        }
    }
    set ranked [lsort -real -index 1 [lmap {name entry} $worst { list $name {*}$entry }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        puts $out [join $entry \t]
    }
} else {

    # ESTIMATED SIDE
    # A layout whose flow estimated by extraction rules is judged by the same
    # rules.
    if {[info exists ::env(FBC_ESTIMATE_RULES)]} {
        source $::env(FBC_HOOKS)
        use_extraction_rules $::env(FBC_ESTIMATE_RULES)
    }
    estimate_parasitics -global_routing
    puts $out "# estimated from global routing, $::env(FBC_IN), wns [format %.4f [sta::worst_slack -corner slow -max]] ns"
    set endpoints [open $::env(FBC_ENDPOINT_FILE)]
    foreach line [split [read $endpoints] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set name [lindex [split $line \t] 0]
        # A name is looked up as a pattern, so only an exact match counts.
        set found {}
        foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
            if {[get_full_name $object] eq $name} { lappend found $object }
        }
        if {[llength $found] != 1} {
            puts $out "$name\tmissing"
            continue
        }
        set ends [find_timing_paths -corner slow -path_delay max -to $found -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts $out "$name\tunconstrained"
        } else {
            puts $out "$name\t[slack_ns [lindex $ends 0]]\t[[lindex $ends 0] path_group]"
        }
    }
    close $endpoints
}
close $out
file rename -force $::env(FBC_OUT).new $::env(FBC_OUT)
