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
# Until this block's own extraction gives per-layer values, placed wires are
# estimated from the technology LEF (signals on Metal2 and Metal3, clocks on
# Metal4 and Metal5), and routed ones by the kit's slow-side extraction rules.
proc set_wire_values {} {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    set_extraction_rules_file $::rcx_slow
    set_routing_layers -signal [join $::fbc(signal_layers) -] -clock [join $::fbc(signal_layers) -]
    set_dont_use $::dont_use
}
