set out [file normalize [lindex $argv 0]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [lrange $argv 1 end]
if {[llength $macros] == 0} { error "tech: no macros named" }
set corners {
    slow {stdcell slow_1p08V_125C macro slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C   macro typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C macro fast_1p32V_m55C}
}

file mkdir $out/lef $out/lib

# LEF
file copy -force $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $out/lef/sg13g2_tech.lef
file copy -force $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $out/lef/sg13g2_stdcell.lef
foreach macro $macros {
    file copy -force $kit/sg13g2_sram/lef/$macro.lef $out/lef/$macro.lef
}

# LIBERTY BY CORNER
# The copies leave out the pin capacitance ranges. The sign-off's timer reads
# the rise and fall capacitance alone, while the flow's takes the range's
# ends, late clock paths at the top and early ones at the bottom, which put
# 0.1 to 0.2 ns more skew into every port path than the sign-off sees.
proc copy_liberty {from to} {
    set channel [open $from]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(rise|fall)_capacitance_range\s*\(}]
    set channel [open $to w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
set libs {}
dict for {corner names} $corners {
    set name sg13g2_stdcell_[dict get $names stdcell].lib
    copy_liberty $kit/sg13g2_stdcell/lib/$name $out/lib/$name
    set files [list $out/lib/$name]
    foreach macro $macros {
        set name ${macro}_[dict get $names macro].lib
        copy_liberty $kit/sg13g2_sram/lib/$name $out/lib/$name
        lappend files $out/lib/$name
    }
    dict set libs $corner $files
}

# PRODUCTION CELL LIST
# Latches outside the clock gates, non-scan flops and drive-1 inverters and
# buffers are barred; the list is read off the slow Liberty so that a new
# drive strength of a barred family is barred too.
set barred {
    {^sg13g2_dlhq_\d+$} {^sg13g2_dlhr_\d+$} {^sg13g2_dlhrq_\d+$} {^sg13g2_dllr_\d+$} {^sg13g2_dllrq_\d+$}
    {^sg13g2_dfrbp_\d+$} {^sg13g2_dfrbpq_\d+$}
    {^sg13g2_inv_1$} {^sg13g2_buf_1$}
}
set channel [open [lindex [dict get $libs slow] 0]]
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]]
close $channel
set dont_use {}
foreach {match cell} $cells {
    foreach pattern $barred {
        if {[regexp $pattern $cell]} { lappend dont_use $cell; break }
    }
}
if {[llength $dont_use] < 9} { error "production cell list: only [llength $dont_use] barred cells found" }
set channel [open $out/dont_use.txt w]
puts $channel [join [lsort $dont_use] \n]
close $channel

# TRACKS
# The cells sit on a 0.48 um by 0.42 um grid; tracks on Metal1 to Metal5
# follow it in both directions so that pin access does not need offsets.
set channel [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set lef [read $channel]
close $channel
if {![regexp {LAYER TopMetal1\s.*?PITCH\s+([\d.]+)\s*;.*?OFFSET\s+([\d.]+)\s*;} $lef -> top_pitch top_offset]} {
    error "TopMetal1 pitch not found in the technology LEF"
}
set channel [open $out/tracks.tcl w]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $channel "make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42"
}
puts $channel "make_tracks TopMetal1 -x_offset $top_offset -x_pitch $top_pitch -y_offset $top_offset -y_pitch $top_pitch"
close $channel

# EXTRACTION RULES
# The kit's pattern rules are nominal. The slow and fast corners scale their
# capacitance by the spread of the kit's other rule sets, as sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $out/rcx
file copy -force $rules $out/rcx/nominal.rules

# SET-UP FOR THE STAGES
# The stages checksum this file, so it names the content of every copy.
set copies [lsort [concat [glob $out/lef/*.lef $out/lib/*.lib $out/rcx/*.rules] $out/tracks.tcl $out/dont_use.txt]]
set digest [lindex [exec sha256sum {*}$copies | sed {s/ .*\// /} | sha256sum] 0]
set channel [open $out/tech.tcl w]
puts $channel "# set-up of [llength $copies] files, content sha256 $digest"
puts $channel "set tech_lef [list $out/lef/sg13g2_tech.lef]"
puts $channel "set cell_lef [list $out/lef/sg13g2_stdcell.lef]"
puts $channel "set macro_lefs [list [lmap macro $macros { string cat $out/lef/$macro.lef }]]"
puts $channel "set macro_masters [list [list {*}$macros]]"
dict for {corner files} $libs {
    puts $channel "set libs_$corner [list $files]"
}
puts $channel "set dont_use [list [lsort $dont_use]]"
puts $channel "set rcx_rules [list $out/rcx/nominal.rules]"
puts $channel "set rc_scale {slow 1.12 typ 1.0 fast 0.88}"
puts $channel "set site CoreSite"
puts $channel "set tracks [list $out/tracks.tcl]"
close $channel
