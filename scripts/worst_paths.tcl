# Worst setup endpoints at one corner, each split into launch clock, data and capture clock
# Usage: CHECK_DB=build/flow/route.odb [SPEF=build/flow/route.spef] [CORNER=SS|TT|FF]
#        [PATHS=200] [OUT=file.csv] openroad -exit scripts/worst_paths.tcl
# Placement estimates are used unless SPEF names an extraction of the same database. The SDC is
# read after the parasitics, so that the port budgets' reference register is chosen on them, as
# the flow's later stages and the sign-off choose it. With OUT, one line per endpoint is written
# (endpoint, startpoint, slack, arrival at the start pin, data delay from there, capture clock
# arrival), so that two databases of one run can be compared endpoint by endpoint.

source scripts/corner_database.tcl
set corner [read_corner_database]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
set_layer_parasitics
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        utl::error FLW 122 "SPEF names no file: $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
read_constraints $sdc_file

puts [format "worst paths: %s, corner %s, %s" $::env(CHECK_DB) $corner $parasitics]
puts [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# One path per endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    utl::error FLW 123 "no setup path found"
}

proc ps {seconds} { return [expr {1e12 * $seconds}] }

# Names from get_full_name carry escapes that get_pins does not take.
proc sta_pin_name {name} { return [string map {\\ {}} $name] }

# Endpoint groups: the instance name up to its second level, with generate indices dropped
proc group_of {pin_name} {
    if {[string first / $pin_name] < 0} { return "(output ports)" }
    set parts [split [regsub -all {\[[0-9]+\]} $pin_name {}] .]
    return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

# The path objects are read out first: asking a pin for its arrival can start a new search,
# which frees them.
set found {}
foreach path $paths {
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    lappend found [list [get_full_name [get_property $last pin]] [get_full_name [get_property $first pin]] \
        [get_property $path slack] [get_property $first arrival] [get_property $last arrival]]
}

# Times from get_property are in the libraries' unit, ps.
set rows {}
set groups {}
foreach item $found {
    lassign $item end_pin start_pin slack launch end_arrival
    set data [expr {$end_arrival - $launch}]
    # The capture register's clock arrival (early, as setup takes it); ports report n/a.
    set capture "n/a"
    set end_object [get_pins -quiet [sta_pin_name $end_pin]]
    if {[llength $end_object] == 1} {
        set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $end_object] -filter "is_clock == 1"]
        if {[llength $clock_pins] == 1} {
            set capture [format %.1f [get_property $clock_pins arrival_min_rise]]
        }
    }
    lappend rows [list $end_pin $start_pin $slack $launch $data $capture]
    set group [group_of $end_pin]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack]
    }
    lassign [dict get $groups $group] number worst
    dict set groups $group [list [incr number] [expr {min($worst, $slack)}]]
}

puts "\nendpoint groups among the $count worst (endpoints, worst slack):"
foreach {group figures} [lsort -stride 2 -real -index {1 1} $groups] {
    puts [format "  %-60s %5d %8.1f" $group {*}$figures]
}

puts "\nworst 30 (slack; arrival at the start pin, clock-to-output included; data delay from there; capture clock, all in ps):"
foreach row [lrange $rows 0 29] {
    lassign $row end_pin start_pin slack launch data capture
    puts [format "  %8.1f %8.1f %8.1f %8s  %s <- %s" $slack $launch $data $capture $end_pin $start_pin]
}

if {[info exists ::env(OUT)]} {
    set channel [open $::env(OUT) w]
    puts $channel "endpoint,startpoint,slack_ps,start_arrival_ps,data_ps,capture_clock_ps"
    foreach row $rows {
        puts $channel [join [list {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 4] {format %.1f $value}] \
            [lindex $row 5]] ,]
    }
    close $channel
    puts "\n[llength $rows] endpoints written to $::env(OUT)"
}
