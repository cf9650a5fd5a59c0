source [file dirname [info script]]/setup.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
limit_signal_slew
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
# Metal2 and Metal3 carry the pin access of the cells and macros, so less of
# them is offered to global routes; this shortened detailed routing at this
# size on this kit. Metal1 holds the cells' pins and the rails, and takes
# short hops only.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $out/congestion.rpt
estimate_wires global_routing $out
repair_timing -setup
repair_timing -hold -hold_margin $fbc(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
repair_antennas -iterations 5 -ratio_margin 30

estimate_wires global_routing $out
timing_summary $out/global_timing.rpt "global route parasitics, propagated clocks"
write_db $out/global_route.odb

# DETAILED ROUTING
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/route.odb
write_def $out/route.def
