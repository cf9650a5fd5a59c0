# PORTS AT THE CLOCK EDGE
# Both sides of the model check take the same clocks, zero port delays and
# the functional case, so that each port's slack shows its arc alone. The
# derates are the block's own, which the model's checks hold and the chip
# applies to the model's delays.
create_clock -name clk -period 7.843 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core_inputs [get_ports {fail_valid fail_lane_valid* fail_addr* fail_dq* fail_eoc rec_ready rst_n}]
set core_outputs [get_ports {fail_ready rec_valid rec_data*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock reg_clk $register_inputs
set_output_delay 0 -clock reg_clk $register_outputs
set_load 0.010 [all_outputs]

# The resets are released through synchronizers, as in the functional constraints.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
