source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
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
