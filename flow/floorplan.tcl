source [file dirname [info script]]/setup.tcl
set out $::env(FBC_OUT)
file mkdir $out

read_verilog $::env(FBC_NETLIST)
link_design fbc_top
read_sdc $::env(FBC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization, as a 1.4:1 rectangle on the row and site grid.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
if {[info exists fbc(core_width)]} {
    # The outline is fixed at RTL freeze.
    set core_width $fbc(core_width)
    set core_height $fbc(core_height)
} else {
    set core_area [expr {($cell_area + $macro_area) / $fbc(utilization)}]
    set core_height [expr {round(sqrt($core_area / $fbc(aspect)) / $row_height) * $row_height}]
    set core_width [expr {round($core_height * $fbc(aspect) / $site_width) * $site_width}]
}
set margin_x [expr {ceil($fbc(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($fbc(core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks
set_wire_values

# MACROS BY ROLE
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set named [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
    return [lmap pair $named { lindex $pair 1 }]
}
set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist g_bank*]
set tables [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist u_count.*]
set edges [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist u_window.*]
if {[llength $banks] != 8 || [llength $tables] != 4 || [llength $edges] != 2} {
    error "macros: found [llength $banks] banks, [llength $tables] count tables and [llength $edges] edge buffers"
}
set bank_long [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_short [um [[[lindex $banks 0] getMaster] getHeight]]
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set edge_width [um [[[lindex $edges 0] getMaster] getWidth]]
set edge_height [um [[[lindex $edges 0] getMaster] getHeight]]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# BITMAP BANKS
# The banks stand along the north edge, turned so that the pin edge is
# vertical, in facing pairs: R90 puts the pins east, R270 west. Each pair
# shares one channel with its two bank wrappers. Bank b is the b-th from the
# west, so the row order of the bitmap runs west to east above the window.
set pair_width [expr {2 * $bank_short + $fbc(bank_channel)}]
set row_width [expr {4 * $pair_width + 3 * $fbc(back_gap)}]
set bank_row_right [expr {$core_right - $fbc(east_band)}]
set bank_row_left [expr {$bank_row_right - $row_width}]
set bank_bottom [expr {$core_top - $bank_long}]
set banks [lsort -command {apply {{a b} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$a getName] -> i
    regexp {g_bank\\?\[(\d+)\\?\]} [$b getName] -> j
    expr {$i - $j}
}}} $banks]
set channels {}
foreach {west east} $banks pair {0 1 2 3} {
    set x [expr {$bank_row_left + $pair * ($pair_width + $fbc(back_gap))}]
    place_macro -macro_name [$west getName] -location [list $x $bank_bottom] -orientation R90 -exact
    set channel_left [expr {$x + $bank_short}]
    set channel_right [expr {$channel_left + $fbc(bank_channel)}]
    place_macro -macro_name [$east getName] -location [list $channel_right $bank_bottom] -orientation R270 -exact
    lappend channels [list $channel_left $bank_bottom $channel_right $core_top]
}

# COUNT TABLES
# Two facing pairs fill the west band from the north-west corner down, each
# pair around one channel that holds its count pipeline: the upper table
# keeps its pins south (R0), the lower is mirrored to face north (MX).
set y $core_top
foreach {upper lower} $tables {
    set y [expr {$y - $table_height}]
    place_macro -macro_name [$upper getName] -location [list $core_left $y] -orientation R0 -exact
    set channel_top $y
    set y [expr {$y - $fbc(table_channel) - $table_height}]
    place_macro -macro_name [$lower getName] -location [list $core_left $y] -orientation MX -exact
    lappend channels [list $core_left [expr {$y + $table_height}] [expr {$core_left + $table_width}] $channel_top]
    set y [expr {$y - $fbc(back_gap)}]
}
set table_band_bottom [expr {$y + $fbc(back_gap)}]

# EDGE BUFFER
# The two halves stand side by side on the south edge, centred under the bank
# row so that the window between them and the banks is short both ways, and
# are mirrored so that their pins face north toward the window.
set bank_row_centre [expr {($bank_row_left + $bank_row_right) / 2}]
set x [expr {$bank_row_centre - $edge_width - $fbc(back_gap) / 2}]
foreach edge $edges {
    place_macro -macro_name [$edge getName] -location [list $x $core_bottom] -orientation MX -exact
    lappend channels [list $x [expr {$core_bottom + $edge_height}] [expr {$x + $edge_width}] \
        [expr {$core_bottom + $edge_height + $fbc(pin_channel)}]]
    set x [expr {$x + $edge_width + $fbc(back_gap)}]
}
set edge_row_left [expr {$bank_row_centre - $edge_width - $fbc(back_gap) / 2}]

foreach inst [concat $banks $tables $edges] {
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND CHANNELS
# Rows are cut round every macro. The pin channels keep their rows, since
# they hold the bank wrappers and count pipelines; a density below 1 in the
# settings caps the cells there to leave room for the routes into the pins.
cut_rows -halo_width_x $fbc(macro_halo) -halo_width_y $fbc(macro_halo)
if {$fbc(channel_density) < 1.0} {
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        $blockage setMaxDensity [expr {100 * $fbc(channel_density)}]
    }
}

# PINS
# The clock enters at the north end of the west edge, from the clock tile.
# The fail bus and core reset sit on the west edge below the count tables, the
# record port mid-way up the east edge, the register port on the south edge
# west of the edge buffer, and the test ports on the north edge in the gap
# between the count tables and the bank row.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}
# A layout that must drop into 1.0's slot takes every signal pin where 1.0's
# floorplan put it, from the table that flow/pin_table.py wrote from it.
if {[info exists fbc(pin_table)]} {
    source [file join [file dirname [info script]] $fbc(pin_table)]
} else {
    set clock_y [expr {$core_top - 2 * $fbc(macro_halo)}]
    place_pin -pin_name clk -layer $fbc(pin_layer_h) -location [list 0 $clock_y] -force_to_die_boundary
    set west_top [expr {$table_band_bottom - $fbc(pin_channel)}]
    set_io_pin_constraint -pin_names [ports {fail_* rst_n}] -region left:[expr {$core_bottom + 100}]-$west_top
    set east_mid [expr {$die_height / 2}]
    set_io_pin_constraint -pin_names [ports rec_*] -region right:[expr {$east_mid - 300}]-[expr {$east_mid + 300}]
    set_io_pin_constraint -pin_names [ports reg_*] -region bottom:[expr {$core_left + 40}]-[expr {$edge_row_left - $fbc(pin_channel)}]
    set_io_pin_constraint -pin_names [ports {test_mode scan_*}] \
        -region top:[expr {$core_left + $table_width + $fbc(pin_channel)}]-[expr {$bank_row_left - $fbc(pin_channel)}]
    place_pins -hor_layers $fbc(pin_layer_h) -ver_layers $fbc(pin_layer_v) -min_distance 2 -min_distance_in_tracks
}

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# SAVE
write_db $out/floorplan.odb
write_def $out/floorplan.def
set report [open $out/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $banks $tables $edges] {
    set box [$inst getBBox]
    puts $report [format "%-48s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
