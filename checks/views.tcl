source $::env(FBC_TECH)
set side $::env(FBC_SIDE)
set corner $::env(FBC_CORNER)
set views $::env(FBC_VIEWS)
set report $::env(FBC_REPORT)
file mkdir [file dirname $report]

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc microns {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc lef_microns {value} { format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# PORT SLACKS
# The worst setup and hold slack of every signal port, or none where no
# path starts or ends there.
proc port_slacks {file} {
    set lines {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
            }
            set slack none
            foreach end $ends {
                set value [get_property $end slack]
                if {$slack eq "none" || $value < $slack} { set slack $value }
            }
            lappend lines "[get_full_name $port] $direction $side $slack"
        }
    }
    write_lines $file $lines
}

proc read_constraints {} {
    if {$::env(FBC_CONSTRAINTS) eq "source"} {
        set ::fbc_views 1
        set ::env(SIGNOFF_MODE) $::env(FBC_MODE)
        set ::clock_tree_built 1
        read_sdc $::env(FBC_SDC)
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $::env(FBC_CONSTRAINTS)
    }
}

switch $side {
    layout {
        # LAYOUT FACTS
        # The die, every port's shapes and every macro, from the database.
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs { read_lef $lef }
        read_db $::env(FBC_IN)
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set lines [list "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"]
        foreach term [$block getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    lappend lines "pin [$term getName] [$term getSigType] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend lines "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
            }
        }
        write_lines $report.txt $lines
    }
    model {
        # ABSTRACT AND MODEL IN A FRESH SESSION
        read_lef $tech_lef
        read_lef $views/fbc_top.lef
        read_liberty $views/fbc_top_$corner.lib
        set master [[ord::get_db] findMaster fbc_top]
        if {$master eq "NULL"} { error "views: the abstract holds no fbc_top" }
        set lines [list "size [lef_microns [$master getWidth]] [lef_microns [$master getHeight]]"]
        set directions {}
        set bits {}
        foreach term [$master getMTerms] {
            set name [$term getName]
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend lines "pin $name [$term getSigType] [[$box getTechLayer] getName] [lef_microns [$box xMin]] [lef_microns [$box yMin]] [lef_microns [$box xMax]] [lef_microns [$box yMax]]"
                }
            }
            if {[$term getSigType] in {POWER GROUND}} continue
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
            dict set directions $base [string tolower [$term getIoType]]
            if {$bit ne ""} { dict lappend bits $base $bit } else { dict set bits $base {} }
        }
        foreach box [$master getObstructions] {
            lappend lines "obs [[$box getTechLayer] getName] [lef_microns [$box xMin]] [lef_microns [$box yMin]] [lef_microns [$box xMax]] [lef_microns [$box yMax]]"
        }
        foreach port [get_lib_pins fbc_top_$corner/fbc_top/*] {
            lappend lines "liberty [get_name $port]"
        }
        write_lines $report.abstract.txt $lines

        # One instance of the block at the top, its ports wired straight out.
        set wrapper [open $report.top.v w]
        puts $wrapper "module views_top ([join [dict keys $directions] {, }]);"
        dict for {base direction} $directions {
            set range [dict get $bits $base]
            if {[llength $range]} {
                puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $base;"
            } else {
                puts $wrapper "  $direction $base;"
            }
        }
        puts $wrapper "  fbc_top u_block ([join [lmap base [dict keys $directions] { string cat .$base ( $base ) }] {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
        read_verilog $report.top.v
        link_design views_top
        read_sdc $::env(FBC_CONSTRAINTS)
        port_slacks $report.txt
    }
    block {
        # NETLIST AND PARASITICS
        foreach lib [set libs_$corner] { read_liberty $lib }
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs { read_lef $lef }
        read_verilog $views/fbc_top.v
        link_design fbc_top
        read_spef $views/fbc_top_$corner.spef

        # A driver without parasitics is listed with the loads of its net,
        # which must be none.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        set lines {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            lappend lines "unannotated $name $loads"
        }
        write_lines $report.annotation.txt $lines
        write_lines $report.ports.txt [lmap port [get_ports *] { get_full_name $port }]
        read_constraints
        port_slacks $report.txt
    }
    default { error "views: no side $side" }
}
