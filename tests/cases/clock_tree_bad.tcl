set block [ord::get_db_block]

# RULES BROKEN
# make check-clock-tree-bad requires a failure of each rule on the line below.
# breaks: skew sinks parasitics

# The buffer in front of one register group of clk swapped for a delay cell.
# Its net then has no parasitics, as after any edit made past extraction.
set slowed ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set slowed [$driver getInst]
    break
}
if {$slowed eq ""} { error "clock_tree_bad: no register group driven by a buffer" }
puts "case: [$slowed getName] made a delay cell"
$slowed setDoNotTouch 0
$slowed swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# One SRAM clock pin taken off the tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "case: [$inst getName]/A_CLK disconnected"
        $inst setDoNotTouch 0
        [$inst findITerm A_CLK] disconnect
        break
    }
}
