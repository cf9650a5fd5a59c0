source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

# FILL
# Fill cells alone: the kit's decap cells break Metal1 spacing beside
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION
extract_corners $out

# REPORTS
timing_summary $out/timing.rpt "extracted parasitics, propagated clocks"
report_clock_skew > $out/clock_skew.rpt
clock_report $out/clock_arrival.rpt
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 200 -sort_by_slack]
with_output_to_variable paths { sta::report_path_ends [lrange $ends 0 19] }
set report [open $out/worst_paths.rpt w]
puts $report $paths
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
if {[info exists fbc(reset_driver)]} {
    source [file dirname [info script]]/reset.tcl
    reset_report $fbc(reset_driver) $out/reset_tree.rpt
}
