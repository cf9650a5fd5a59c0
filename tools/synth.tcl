set top $::env(FBC_TOP)
set out $::env(FBC_OUT)
# A second run, with the word units, keeps the top-level units as modules only
# to count their cells; the flat build is the netlist that the layout takes.
set by_unit [expr {[lindex $argv 0] eq "units"}]
source $::env(FBC_TECH)
file mkdir $out
set_thread_count $::env(FBC_THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
# Synthesis maps no register to a scan flop, so the plain flops stay usable
# here and are swapped for their scan twins below. The library itself bars
# the scan clock gate, which the inferred gates need.
foreach lib $libs_slow { read_liberty $lib }
set_dont_use [lsearch -all -inline -not -regexp $dont_use {^sg13g2_dfrbpq?_\d+$}]
unset_dont_use sg13g2_slgcp_1
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $macro_lefs { read_lef -library $lef }

# DESIGN
read_rtl -top $top {*}$::env(FBC_FILES)
if {$by_unit} { set_keep_hierarchy -all -across }
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
link_design $top
read_sdc -read_dir /opt/signoff $::env(FBC_SDC)
# A functional ECO infers no clock gates: the released netlist has none
# beyond the instantiated ones, and a new gate would change the clock tree.
if {[info exists ::env(FBC_CLOCK_GATING)] && $::env(FBC_CLOCK_GATING) eq "off"} {
    set_clock_gating -off
} else {
    set_clock_gating -cells sg13g2_slgcp_1
}

# BUILD
if {$by_unit} {
    synthesize
    write_netlist -flat -paths $out/units.v
    set channel [open $out/units.v]
    set netlist [read $channel]
    close $channel
    set total [dict create (all) 0]
    set unbuffered [dict create (all) 0]
    foreach {match cell name} [regexp -all -inline -line {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $netlist] {
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} { set unit (top) }
        regsub {\[\d+\]$} $unit {[*]} unit
        foreach group [list $unit (all)] {
            dict incr total $group
            if {![regexp {^sg13g2_buf_\d+$} $cell]} { dict incr unbuffered $group }
        }
    }
    set channel [open $out/unit_counts.txt w]
    puts $channel [format "%-24s %10s %16s" unit cells "without buffers"]
    foreach unit [lsort [dict keys $total]] {
        puts $channel [format "%-24s %10d %16d" $unit [dict get $total $unit] [expr {[dict exists $unbuffered $unit] ? [dict get $unbuffered $unit] : 0}]]
    }
    close $channel
} else {
    synthesize -stages $out/stages
    write_netlist -flat $out/mapped.v

    # SCAN FLOPS
    # Each flop takes its scan twin, which has the same pins and two more, held
    # low by one tie cell until the chains are stitched after placement.
    set channel [open $out/mapped.v]
    set netlist [read $channel]
    close $channel
    set swapped [regsub -all {(\n\s*)sg13g2_(dfrbpq?_\d+)(\s+\S+\s*\()} $netlist \
        "\\1sg13g2_s\\2\\3\n    .SCD(scan_tie_low),\n    .SCE(scan_tie_low)," netlist]
    if {$swapped == 0} { error "no flop found to swap for its scan twin" }
    set tie "  sg13g2_tielo scan_tie_cell (\n    .L_LO(scan_tie_low)\n  );\nendmodule"
    if {[regsub {endmodule\s*$} $netlist $tie netlist] != 1} { error "netlist end not found" }
    if {[regsub {\n  wire } $netlist "\n  wire scan_tie_low;\n  wire " netlist] != 1} { error "no wire declaration found" }
    set channel [open $out/fbc.v w]
    puts -nonewline $channel $netlist
    close $channel
    puts "scan flops: $swapped"

    # REPORTS
    report_results > $out/results.rpt
    report_checks -path_count 20 -group_path_count 20 > $out/worst_paths.rpt
    report_cell_usage > $out/cell_usage.rpt
    write_cell_counts -netlist $out/fbc.v -top $top $out/cell_counts.txt
}
