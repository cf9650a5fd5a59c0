source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set block [ord::get_db_block]

# UPPER LEVELS OF CLK
if {[clock_gates_at_leaves]} { clock_gates_to_sinks }
set tree_nets [clock_build_upper]
set ::clock_group_nets [concat $tree_nets $::clock_gate_nets $::clock_macro_nets]

# TREES BEHIND THE OTHER CLOCK GATES
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]] || [$inst getName] eq "u_scan_clock_gate.u_cell"} continue
    clock_gate_tree $inst
}

# Each clock gate gets a cell of its own on its cluster's net, so that the
# balance sets the delay of each gate's tree apart from the others.
set gate_groups {}
foreach net $::clock_gate_nets {
    set i 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [clock_pin_point $pin] x y
        lappend gate_groups [clock_hang [string range [$net getName] 0 end-4]_each_$i $net $x $y 0 [list $pin]]
        incr i
    }
}
set ::clock_group_nets [concat $tree_nets $gate_groups $::clock_macro_nets [clock_gate_groups]]

detailed_placement

# LOWER LEVELS
# Trees below the H-tree's register leaves by hand, and the tree builder for
# reg_clk.
foreach net $tree_nets {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    clock_local_tree $driver [string range [$net getName] 0 end-4]_leaf 0
}
detailed_placement
clock_tree_synthesis -clk_nets reg_clk -sink_clustering_size $fbc(cts_cluster) -max_skew $fbc(max_skew) -apply_ndr none
detailed_placement

# FANOUT
# The free side's first cell drives the H-tree and the gate clusters, more
# than the Liberty fanout limit allows.
dict for {net copies} [clock_split_fanout $::clock_hand_nets $fbc(clock_fanout)] {
    if {[lsearch -exact $::clock_group_nets $net] >= 0} { lappend ::clock_group_nets {*}$copies }
}
detailed_placement
foreach cell $::clock_hand_cells { set_dont_touch [$cell getName] }

# The trunk and the H-tree run at double width and spacing on the two upper
# layers, which have the room; the local trees take the default rule.
create_ndr -name clock_double -width *2 -spacing *2
foreach net $::clock_hand_nets {
    if {[lsearch -exact $::clock_group_nets $net] >= 0} continue
    set_dont_touch [$net getName]
    if {[lsearch -exact $::clock_local_nets $net] >= 0} continue
    assign_ndr -ndr clock_double -net [$net getName]
    set_net_routing -layers $fbc(clock_upper_layers) [get_nets [$net getName]]
}

# BALANCE
# The propagated clocks see the tree that is built now.
set_propagated_clock [all_clocks]
clock_balance

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the mean register arrival once the
# tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
limit_signal_slew
set_propagated_clock [all_clocks]

# REPAIR
estimate_wires placement $out
repair_timing -setup -setup_margin $fbc(setup_margin)
repair_timing -hold -hold_margin $fbc(hold_margin)
detailed_placement
check_placement -verbose

# REPORTS
estimate_wires placement $out
timing_summary $out/timing.rpt "placement parasitics, propagated clocks"
clock_report $out/clock_arrival.rpt
report_clock_skew > $out/clock_skew.rpt
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 20 -sort_by_slack]
with_output_to_variable paths { sta::report_path_ends [lrange $ends 0 19] }
set report [open $out/worst_paths.rpt w]
puts $report $paths
close $report

write_db $out/cts.odb
write_def $out/cts.def
