source $::env(FBC_TECH)
source [file dirname [info script]]/config.tcl
set build $::env(FBC_BUILD)

# CORNERS
define_corners slow fast
foreach lib $libs_slow { read_liberty -corner slow $lib }
foreach lib $libs_fast { read_liberty -corner fast $lib }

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
# this block's own extraction, and routed wires are extracted with the kit's
# slow-side rules. The rules are named first, since naming them after the
# table would hand the estimates back to them.
set layer_rc [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
proc set_wire_values {} {
    set_extraction_rules_file $::rcx_slow
    source $::layer_rc
    set_routing_layers -signal [join $::fbc(signal_layers) -] -clock [join $::fbc(signal_layers) -]
    set_dont_use $::dont_use
}
