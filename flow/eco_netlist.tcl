# ECO NETLIST
# The released synthesized netlist with the patch's edits, made the same way
# as on the layout: the changed cones copied from the patched resynthesis and
# the released cells left without load swept. It is the netlist that the ECO
# layout implements, and the sign-off's equivalence check compares the ECO
# layout with it.
source [file dirname [info script]]/setup.tcl
read_verilog $::env(FBC_NETLIST)
link_design fbc_top
source [file dirname [info script]]/eco_edits.tcl
write_verilog $::env(FBC_OUT)
puts "eco netlist: [llength [[ord::get_db_block] getInsts]] cells, written to $::env(FBC_OUT)"
