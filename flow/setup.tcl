source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
if {[info exists ::env(FBC_SETTINGS)]} { source $::env(FBC_SETTINGS) }
set build $::env(FBC_BUILD)

# CORNERS
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib [set libs_$corner] { read_liberty -corner $corner $lib }
}

# LIBRARY VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

proc load_stage {odb} {
    read_db $odb
    read_sdc $::env(FBC_SDC)
    set_wire_values
}

# SIGNAL SLEW
# Where the settings give a signal slew, the repair stages hold every pin to
# it as well as to the library's limits.
proc limit_signal_slew {} {
    if {[info exists ::fbc(signal_slew)]} { set_max_transition $::fbc(signal_slew) [current_design] }
}

# WIRE VALUES
# Estimates take the per-layer values that make layer-rc-table derives from
# this block's own extraction at nominal, with each corner's capacitance
# scaled as the extraction scales it.
set layer_rc [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
proc set_wire_values {} {
    set channel [open $::layer_rc]
    set lines [split [read $channel] \n]
    close $channel
    foreach {corner scale} $::rc_scale {
        foreach line $lines {
            if {[regexp {^(set_layer_rc|set_wire_rc) (.*) -capacitance (\S+)$} $line -> command options capacitance]} {
                $command {*}$options -capacitance [expr {$capacitance * $scale}] -corner $corner
            } elseif {[regexp {^set_} $line]} {
                error "set_wire_values: cannot read '$line' in $::layer_rc"
            }
        }
    }
    set_routing_layers -signal [join $::fbc(signal_layers) -] -clock [join $::fbc(clock_layers) -]
    set_dont_use $::dont_use
    if {[estimate_by_rules]} { use_extraction_rules [scaled_rules slow] }
}

# ESTIMATES BY EXTRACTION RULES
# Where the settings ask for it, estimates follow the kit's extraction rules
# instead of the table. The rules can't be named per corner: the place and
# route tool's rules file takes no corner, and its choice of a model in a
# rules file holds for every corner at once. So the rules scaled for the
# slow corner stay named, which prices the wires of each repair's own changes
# as setup at slow needs them, and estimate_wires gives every corner its own
# scale by writing the estimate and reading it back per corner, as
# extract_corners does with the extraction. Repair keeps what was read back
# on the nets that it does not change.
proc estimate_by_rules {} {
    expr {[info exists ::fbc(estimate)] && $::fbc(estimate) eq "rules"}
}
if {[estimate_by_rules]} { source $::env(FBC_HOOKS) }

# A copy of the rules with every capacitance scaled for corner, under the
# build folder.
proc scaled_rules {corner} {
    set file [file join $::build estimate $corner.rules]
    file mkdir [file dirname $file]
    set scale [dict get $::rc_scale $corner]
    set input [open $::rcx_rules]
    set output [open $file.[pid] w]
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
        } elseif {$table ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $file.[pid] $file
    return $file
}

# kind is placement or global_routing; folder takes the files for a moment.
proc estimate_wires {kind folder} {
    if {![estimate_by_rules]} {
        estimate_parasitics -$kind
        return
    }
    set named [dict get $::rc_scale slow]
    estimate_parasitics -$kind -spef_file $folder/estimate.spef
    foreach {corner scale} $::rc_scale {
        set unit [format %.6g [expr {$scale / $named}]]
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $unit PF/" $folder/estimate_$corner.spef > $folder/estimate_scaled.spef
        read_spef -corner $corner $folder/estimate_scaled.spef
        file delete $folder/estimate_$corner.spef
    }
    file delete $folder/estimate_scaled.spef
}

# EXTRACTION
# One extraction at nominal with the kit's pattern rules; each corner reads
# it with its capacitance scaled, as sign-off extracts.
proc extract_corners {folder} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $folder/nominal.spef
    foreach {corner scale} $::rc_scale {
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $folder/nominal.spef > $folder/$corner.spef
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}

# TIMING SUMMARY
proc timing_summary {file title} {
    set report [open $file w]
    puts $report $title
    foreach corner {slow typ fast} {
        foreach {check kind} {setup max hold min} {
            puts $report [format "%s %s wns %.3f ns, tns %.3f ns" $check $corner \
                [sta::worst_slack -corner $corner -$kind] [sta::total_negative_slack -corner $corner -$kind]]
        }
    }
    puts $report [format "setup wns %.3f ns, tns %.3f ns (all corners)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $report [format "hold wns %.3f ns, tns %.3f ns (all corners)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
    close $report
}
