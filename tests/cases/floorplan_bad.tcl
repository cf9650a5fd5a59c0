set block [ord::get_db_block]

# RULES BROKEN
# make check-floorplan-bad requires a failure of each rule on the line below.
# breaks: macro_orientation pin_channels bank_straps pin_sides routing_layers scan_chains

# A bank left in its native orientation faces its pins south into the core.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# The VDD straps and vias over the easternmost bank removed.
set east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
        && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
    }
}
set bank [$east getBBox]
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire xMin] >= [$bank xMin] && [$wire xMax] <= [$bank xMax] && [$wire yMax] >= [$bank yMin]} {
            odb::dbSBox_destroy $wire
        }
    }
}

# The clock pin moved to the east edge.
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set right [[$block getDieArea] xMax]
set bottom [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$right - $width}] $bottom $right [expr {$bottom + $height}]

# Signals allowed onto the chip's layer.
set fbc(signal_layers) {Metal2 TopMetal2}

# One flop of chain 3 taken off its chain.
set net [[$block findBTerm {scan_in[3]}] getNet]
lassign [scan_loads $net] flops
[[lindex $flops 0] findITerm SCD] disconnect
