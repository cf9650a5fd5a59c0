source constraints/fbc.sdc

# RULES BROKEN
# make check-route-bad requires a failure of each rule on the line below.
# breaks: sdc-func sdc-shift constrained-func constrained-shift

# A port that the block does not have.
set_input_delay -clock clk 1.0 [get_ports fail_parity]

# reg_clk held still, so that its registers capture nothing.
set_case_analysis 0 [get_ports reg_clk]
