# Clock slew at the register clock pins at one corner, worst and count over the sign-off's 60 ps
# Usage: CHECK_DB=build/flow/cts.odb [CORNER=TT|SS|FF] [SPEF=...] openroad -exit scripts/clock_slew.tcl
# Placement estimates are used unless SPEF names an extraction of the same database. A report
# only: the sign-off's clocks check judges the routed layout.

source scripts/corner_database.tcl
set corner [read_corner_database]
read_constraints $sdc_file
read_corner_parasitics
# read again with the wires in place, as the tree stage does
read_constraints $sdc_file
report_tns > /dev/null

set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [string match fakeram* [get_name $cell]]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    incr count
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$count == 0} {
    utl::error FLW 93 "no register clock pin found"
}
puts [format "clock slew %s: worst %.1f ps at %s, %d of %d register clock pins over %.0f ps" \
    $corner $worst $worst_pin $over $count $limit]
