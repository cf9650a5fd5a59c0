# ECO EDITS AND SWEEP
# Sourced at the top level by the ECO stage (on the released layout) and by
# the ECO netlist (on the released synthesized netlist), so that both take
# the same edits the same way. FBC_EDITS names the edits that flow/eco_cones.py
# wrote; the sweep leaves the removed cells' names in swept and the nets that
# lost loads in lost_loads.
set block [ord::get_db_block]

# EDITS
# The patch's edits name cells, pins and ports; a net is either new or the
# one on a named pin or port of the layout.
set new_nets [dict create]
set lost_loads [dict create]

proc eco_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set name [lindex $args 0]
            if {![dict exists $::new_nets $name]} {
                set net [odb::dbNet_create $block $name]
                if {$net eq "NULL"} { error "eco: net $name cannot be made" }
                dict set ::new_nets $name $net
            }
            return [dict get $::new_nets $name]
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no cell $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[$block getNetCount]_[string map {/ _ . _ \[ _ \] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            return [$bterm getNet]
        }
    }
}

proc eco_inst {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell type $master" }
    if {[odb::dbInst_create [ord::get_db_block] $cell $name] eq "NULL"} { error "eco: cell $name cannot be made" }
}

# Macros, clock leaf nets and the tree's cells are held as dont_touch; the
# hold is lifted for each connection that the patch makes and then restored.
proc eco_rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::lost_loads [$old getName] $old
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}

proc eco_connect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
    eco_rewire $iterm $net
}

proc eco_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    dict set ::lost_loads [$old getName] $old
    $bterm connect $net
}

# Every load of a net, with the buffers below it, moves to the new driver.
proc eco_move {name net} {
    set old [[ord::get_db_block] findNet $name]
    if {$old eq "NULL"} { error "eco: no net $name" }
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { eco_rewire $iterm $net }
    }
    foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    dict set ::lost_loads $name $old
}

source $::env(FBC_EDITS)

# SWEEP
# Cells left without load go, back through their inputs: the released logic
# of the changed cones. Antenna diodes are no load.
proc eco_is_load {iterm} {
    expr {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}
}
set swept {}
set work [dict values $lost_loads]
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[eco_is_load $iterm]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    dict set lost_loads [$net getName] $net
    if {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
        }
        if {!$live && [[$driver getMaster] getType] eq "CORE"} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
            }
            lappend swept [$driver getName]
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set lost_loads [[$iterm getNet] getName] [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
            foreach input $inputs { lappend work $input }
        }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "eco: [llength $swept] cells swept"
