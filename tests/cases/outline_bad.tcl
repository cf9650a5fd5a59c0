set block [ord::get_db_block]

# RULES BROKEN
# make check-outline-bad requires a failure of each rule on the line below.
# breaks: outline utilization

# The top sixth of the rows cut away, so the core is lower and fuller.
set core [$block getCoreArea]
set cut [expr {[$core yMin] + 5 * ([$core yMax] - [$core yMin]) / 6}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "case: $removed rows removed above y = [expr {$cut / double([$block getDbUnitsPerMicron])}] um"
