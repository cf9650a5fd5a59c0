source [file dirname [info script]]/setup.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)

# TREES
# The upper levels get the tool's double-spacing rule; the root buffer sits
# at the clock pin in the north-west corner and the tree balances from there.
clock_tree_synthesis -sink_clustering_size $fbc(cts_cluster) -distance_between_buffers $fbc(cts_buf_distance) \
    -max_skew $fbc(max_skew) -apply_ndr root_only
detailed_placement

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the mean register arrival once the
# tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $fbc(hold_margin)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $out/timing.rpt w]
puts $report "placement parasitics, propagated clocks"
puts $report "setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "hold wns [format %.3f [sta::worst_slack -min]] ns, tns [format %.3f [sta::total_negative_slack -min]] ns"
close $report
report_clock_skew > $out/clock_skew.rpt
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 20 -sort_by_slack]
with_output_to_variable paths { sta::report_path_ends [lrange $ends 0 19] }
set report [open $out/worst_paths.rpt w]
puts $report $paths
close $report

write_db $out/cts.odb
write_def $out/cts.def
