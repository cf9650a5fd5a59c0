source [file dirname [file normalize [info script]]]/../flow/setup.tcl
read_db $::env(FBC_IN)
set_wire_values

# The sign-off's main mode, read as the sign-off reads it: after the
# parasitics, since the port budgets take their reference register from the
# clock arrivals at that moment.
foreach corner {slow typ fast} {
    read_spef -corner $corner [file join $::env(FBC_SPEF_DIR) $corner.spef]
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

proc slack_ns {end} { format %.4f [sta::time_sta_ui [$end slack]] }
proc side_of {delay} { expr {$delay eq "max" ? "setup" : "hold"} }

set out [open $::env(FBC_OUT).new w]
puts $out "# flow, $::env(FBC_IN) with the finish stage's parasitics, mode func"

# WORST ENDPOINTS OF THE FLOW
foreach corner {slow typ fast} {
    foreach delay {max min} {
        set worst [dict create]
        foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count $::env(FBC_ENDPOINTS) \
                -endpoint_path_count 1 -sort_by_slack] {
            set name [string map {\\ {}} [get_full_name [$end pin]]]
            set slack [slack_ns $end]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        }
        foreach {name slack} $worst {
            puts $out [join [list own $corner [side_of $delay] $name $slack] \t]
        }
    }
}

# ENDPOINTS NAMED BY THE SIGN-OFF
set asked [open $::env(FBC_ASKED)]
foreach line [split [read $asked] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] corner side name
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set found {}
    foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
        if {[string map {\\ {}} [get_full_name $object]] eq $name} { lappend found $object }
    }
    if {[llength $found] != 1} {
        puts $out [join [list asked $corner $side $name missing] \t]
        continue
    }
    set ends [find_timing_paths -corner $corner -path_delay $delay -to $found -endpoint_path_count 1]
    set slack [expr {[llength $ends] ? [slack_ns [lindex $ends 0]] : "unconstrained"}]
    puts $out [join [list asked $corner $side $name $slack] \t]
}
close $asked
close $out
file rename -force $::env(FBC_OUT).new $::env(FBC_OUT)
