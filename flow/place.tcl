source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set out $::env(FBC_OUT)
file mkdir $out
load_stage $::env(FBC_IN)
limit_signal_slew

# FIRST GLOBAL PLACEMENT
# A rough placement without timing, so that no buffers stand yet between the
# macros and their output registers.
scan_prepare
global_placement -density $fbc(place_density)

# MACRO OUTPUT REGISTERS
# The SRAM read paths leave no time for wire: a register that a macro output
# drives alone is put in the channel just in front of that pin and held
# there through repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($fbc(macro_halo) + 2.0) * $dbu)}]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set flop [$load getInst]
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
        set shape [$pin getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set gaps [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
            [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
            west  { set x [expr {[$box xMin] - $reach - $width}]; set y [expr {$y - $height / 2}] }
            east  { set x [expr {[$box xMax] + $reach}]; set y [expr {$y - $height / 2}] }
            south { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $reach - $height}] }
            north { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $reach}] }
        }
        $flop setLocation $x $y
        lappend held $flop
    }
}

# OUTPUT PORT REGISTERS
# Where the settings ask for it, a register that drives an output port is put
# just inside the core in front of that port and held there through repair.
# The port's budget leaves the register little time for wire, while its input
# side, with the enable's hold path, has the whole cycle.
set port_registers 0
if {[info exists fbc(port_registers)] && $fbc(port_registers)} {
    set core [$block getCoreArea]
    set inset [expr {round($fbc(port_register_inset) * $dbu)}]
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
        if {[llength [[$port getNet] getBTerms]] != 1} continue
        set driver {}
        foreach pin [[$port getNet] getITerms] {
            if {[$pin isOutputSignal]} { lappend driver $pin }
        }
        if {[llength $driver] != 1} continue
        set flop [$driver getInst]
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$driver getMTerm] getName] ne "Q"} continue
        set shape [$port getBBox]
        set x [expr {min(max(([$shape xMin] + [$shape xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$shape yMin] + [$shape yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$y - [[$flop getMaster] getHeight] / 2}]
        lappend held $flop
        incr port_registers
    }
}

detailed_placement
foreach flop $held { $flop setPlacementStatus FIRM }
puts "place: [expr {[llength $held] - $port_registers}] macro output registers held beside their pins, $port_registers output port registers beside their ports"

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -timing_driven -density $fbc(place_density)

# SPARE CELLS
# The groups are legalized at once and held where they stand.
if {[info exists fbc(spare_pitch)]} {
    source [file dirname [info script]]/spare.tcl
    set spares [spare_cells $fbc(spare_pitch) $out/spares.rpt]
    detailed_placement
    foreach inst $spares { $inst setPlacementStatus FIRM }
}

# SCAN CHAINS
scan_stitch $fbc(chains_clk) $fbc(chains_reg_clk) $out/scan_chains.rpt

# CORE RESET TREE
if {[info exists fbc(reset_driver)]} {
    source [file dirname [info script]]/reset.tcl
    reset_tree $fbc(reset_driver) $out/reset_tree.rpt
}

# REPAIR
# Ports get a buffer each, and repair_design builds the scan_en tree along
# with the slew, load and fanout repairs.
estimate_wires placement $out
buffer_ports
repair_design
if {![info exists fbc(incremental_placement)] || $fbc(incremental_placement)} {
    global_placement -incremental -timing_driven -density $fbc(place_density)
}
detailed_placement
estimate_wires placement $out
repair_timing -setup -setup_margin $fbc(setup_margin)
# improve_placement and optimize_mirroring are left out: they move cells for
# wire length alone and cost this block about 1 ns on its worst path.
detailed_placement
foreach flop $held { $flop setPlacementStatus PLACED }
check_placement -verbose

# REPORTS
estimate_wires placement $out
timing_summary $out/timing.rpt "placement parasitics, ideal clocks"
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 20 -sort_by_slack]
with_output_to_variable paths { sta::report_path_ends [lrange $ends 0 19] }
set report [open $out/worst_paths.rpt w]
puts $report $paths
close $report
report_design_area > $out/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/place.odb
write_def $out/place.def
