# WIRE ESTIMATES
# From placement on, wires are estimated by the kit's extraction rules at
# each corner's scale; the per-layer table stays the hand-off's wire values.
set fbc(estimate)        rules

# PLACEMENT
# No incremental placement after electrical repair. On the rules estimate it
# pulled the record unit's pick logic apart, up to 700 um between stages
# (-4.6 ns at slow), and timing repair set those ends aside; detailed
# placement alone gave -0.26 ns before timing repair and +0.02 ns after it.
set fbc(incremental_placement) 0

# A register that drives an output port alone stands in front of the port.
set fbc(port_registers)  1
set fbc(port_register_inset) 8.0   ;# um from the core edge

# SIGNAL SLEW
# The estimate from global routes misses single nets' capacitance by 20 to
# 40% either way, and a small cell with a slow edge turns that into tenths of
# a ns. The repairs hold signal edges to 0.6 ns at slow, well under the
# library's 2.5 ns, so that such nets get a larger driver or a buffer.
set fbc(signal_slew)     0.6       ;# ns

# SPARE CELLS
set fbc(spare_pitch)     135.0     ;# um between groups of six spare cells, about 1% of the cells

# CORE RESET TREE
set fbc(reset_driver)    u_core_reset_sync.u_test_mux ;# synchronizer's bypass cell, which drives the core reset
set fbc(reset_cell)      sg13g2_buf_16 ;# root, trunk and H-tree
set fbc(reset_local_cell) sg13g2_buf_8 ;# upper levels of the local trees
set fbc(reset_leaf_cell) sg13g2_buf_4  ;# leaves
set fbc(reset_fanout)    8         ;# Liberty fanout limit
set fbc(reset_levels)    3         ;# H-tree levels
set fbc(reset_step)      1000.0    ;# um between trunk repeaters

# CLOCK TREE
# A clock gate stands at the middle of its registers. One that drives its
# registers itself, or one level of leaf cells, hangs on the H-tree's leaf
# net beside the local trees, as its own delay takes the place of their two
# levels; a gate with a deeper tree hangs one H-tree level higher for each
# level more. A gate drives the level below it itself while the load stays
# under 0.030 pF: the gate cell's output reaches the 150 ps clock slew limit
# at typical at about 0.035 pF with a 0.1 ns input edge.
set fbc(gates_at_leaves) 1
set fbc(gate_load)       0.030     ;# pF, most load on a clock gate's output
set fbc(clock_wire_cap)  0.000144  ;# pF/um, clock wire at typical in the layer table
set fbc(leaf_span)       200.0     ;# um, half perimeter of the registers of a gate's leaf cell at most

# ANTENNAS
# The nets from the H-tree to the lifted clock gates are dont_touch, so the
# router cures no antenna on them. They are freed for one more detailed
# route at the end of the timing ECO, after the last repair.
set fbc(gate_antenna_cure) 1

# PINS
# 2.0 must drop into 1.0's slot, so its pins stand where 1.0's floorplan put
# them; the pin placer would place them anew for 2.0's netlist.
set fbc(pin_table) pins_1.0.tcl
