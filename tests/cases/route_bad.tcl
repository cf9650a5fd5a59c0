set block [ord::get_db_block]

# RULES BROKEN
# make check-route-bad requires a failure of each rule on the line below.
# breaks: placement wiring drc antenna supply

# The first scan flop loses its VDD pin.
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {sg13g2_sdf*}]
if {![llength $flops]} { error "route_bad: no scan flop" }
set flop [lindex $flops 0 1]
puts "case: [$flop getName]/VDD disconnected"
[$flop findITerm VDD] disconnect

# The net on the next flop's Q output loses its wire.
set cut ""
foreach pair [lrange $flops 1 end] {
    set net [[[lindex $pair 1] findITerm Q] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        set cut $net
        break
    }
}
if {$cut eq ""} { error "route_bad: no routed flop output" }
puts "case: wire of [$cut getName] removed"
odb::dbWire_destroy [$cut getWire]

# The first macro is moved onto the second.
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
if {[llength $macros] < 2} { error "route_bad: fewer than two macros" }
lassign $macros moved target
puts "case: [$moved getName] moved onto [$target getName]"
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM

# The antenna diodes are taken off their nets.
set diodes [lmap inst [$block getInsts] { if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue; set inst }]
if {![llength $diodes]} { error "route_bad: no antenna diode" }
foreach diode $diodes {
    foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            puts "case: [$diode getName] taken off [[$iterm getNet] getName]"
            $iterm disconnect
        }
    }
}
