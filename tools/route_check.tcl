# WIRING FAULTS
# The place-and-route tool's own check of the routed metal, net by net:
# opens, dead ends, rings and joints. Returns the fault count and the
# faults that the tool lists (the first 20).
proc wiring_faults {} {
    with_output_to_variable text { set count [check_wiring] }
    set listed {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match {*check_wiring: * faults.*} $line] || [string match {\[INFO LPN-0001\]*} $line]} continue
        lappend listed $line
    }
    return [list $count $listed]
}
