# FLOORPLAN
set fbc(utilization)     0.62      ;# cells and macros over the core
set fbc(aspect)          1.4       ;# width over height
set fbc(core_margin)     9.6       ;# die edge to core edge, um

# The outline fixed at RTL freeze, from the frozen netlist's 2,318,707 um2 of
# cells and 1,623,435 um2 of macros at 62% (die 3003.84 x 2154.60 um).
set fbc(core_width)      2984.64   ;# um, 6,218 sites
set fbc(core_height)     2131.92   ;# um, 564 rows
set fbc(macro_halo)      10.0      ;# cell keep-out around every macro, um
set fbc(pin_channel)     40.0      ;# least channel in front of a macro pin edge, um
set fbc(bank_channel)    80.0      ;# shared pin channel of a facing bank pair, um
set fbc(table_channel)   80.0      ;# shared pin channel of a facing count table pair, um
set fbc(back_gap)        20.0      ;# between the back edges of neighbouring macros, um
set fbc(east_band)       120.0     ;# record unit column east of the bank row, um
set fbc(channel_density) 1.0       ;# most cell density in a pin channel

# Three TopMetal1 straps cross each turned bank at the least; more are used
# where the bank width allows them at the pitch below.
set fbc(bank_straps)     3

# ROUTING LAYERS
set fbc(signal_layers)   {Metal1 TopMetal1}
set fbc(clock_layers)    {Metal2 TopMetal1}
set fbc(pin_layer_h)     Metal3
set fbc(pin_layer_v)     Metal2

# PLACEMENT
set fbc(place_density)   0.70
set fbc(setup_margin)    0.0       ;# ns, on top of the SDC's uncertainty

# SCAN
set fbc(chains_clk)      16
set fbc(chains_reg_clk)  1
set fbc(chain_balance)   0.01      ;# longest over shortest chain in clk, less one

# CLOCK TREE
set fbc(cts_cluster)     8         ;# the Liberty fanout limit of 8 binds the leaves
set fbc(clock_fanout)    8         ;# Liberty fanout limit, on the hand-built cells too
set fbc(max_skew)        0.35      ;# ns, over the registers
set fbc(clock_cell)      sg13g2_inv_16 ;# root, trunk and H-tree
set fbc(balance_cell)    sg13g2_buf_16 ;# in place of the scan clock gate on the free side, and at leaves
set fbc(macro_clock_cell) sg13g2_buf_4 ;# delay chain to the SRAM clock pins
set fbc(macro_clock_stages) 1      ;# cells in that chain
set fbc(clock_upper_layers) Metal5-TopMetal1 ;# trunk and H-tree
set fbc(trunk_step)      1000.0    ;# um between trunk repeaters
set fbc(gated_levels)    3         ;# H-tree levels behind the scan clock gate
set fbc(free_levels)     3         ;# H-tree levels of the other sinks
set fbc(gate_lift)       3         ;# H-tree levels between the clock gates and the leaves
set fbc(gate_leaf_cell)  sg13g2_buf_8 ;# leaves of the trees behind the small clock gates
set fbc(gate_cluster)    400.0     ;# um, square of clock gates that share a driver
set fbc(macro_lead)      0.25      ;# ns, SRAM clock pins ahead of the latest register group
set fbc(balance_delay_cell) sg13g2_buf_8 ;# delay cells that even out the leaf groups
set fbc(balance_step)    0.12      ;# ns, least delay of one such cell
set fbc(balance_most)    2         ;# cells added to a group in one round
set fbc(balance_rounds)  8
set fbc(balance_step_routed) 0.12 ;# ns, one delay cell on the routed design
set fbc(hold_margin)     0.1       ;# ns, for the SRAM inputs above all

# ECO ON THE ROUTED DESIGN
set fbc(eco_setup_margin) 0.09     ;# ns, the flow reads setup up to 0.086 ns over the sign-off (run s5d)
set fbc(eco_hold_margin)  0.06     ;# ns, the flow reads hold up to 0.052 ns over the sign-off (run s5d)
