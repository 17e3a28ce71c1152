# Clock arrivals by register group at one corner
# Usage: CHECK_DB=build/flow/cts_tree.odb [CORNER=SS|FF|TT] [SKEW_LIMIT=ps]
#        openroad -exit scripts/clock_arrivals.tcl
# Placement estimates are used unless SPEF names an extraction of the same database.

source scripts/corner_database.tcl
set corner [read_corner_database]
read_constraints $sdc_file
read_corner_parasitics

proc summary {name values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        utl::error FLW 92 "no clock arrival found for $name"
    }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / $count}]
    puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count [lindex $values 0] \
        [lindex $values [expr {$count / 10}]] $mean [lindex $values [expr {9 * $count / 10}]] [lindex $values end]]
    return $mean
}

# Register groups
# A register is gated when its clock pin is driven by a clock gate; port registers are those of
# flow/port_registers.tcl.
source flow/port_registers.tcl
set port_registers [port_registers]

# The AXI slave's registers sit behind the AXI clock gate, on the generated clock axi_clk, which
# OpenSTA also counts as clk. They are a clock of their own: their port registers are measured
# against the mean of the axi_clk registers, and they are left out of the clk groups.
set groups {ungated {} gated {} ports {} all {} axi {} axi_ports {}}
set port_arrivals {}
set axi_port_arrivals {}
set axi_registers 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set on_axi 0
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "axi_clk"} { set on_axi 1 }
    }
    if {$on_axi} {
        incr axi_registers
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict lappend groups axi $arrival
        if {[dict exists $port_registers [get_full_name $cell]]} {
            dict lappend groups axi_ports $arrival
            lappend axi_port_arrivals [list [get_full_name $cell] $arrival]
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set gated 0
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} { set gated 1 }
    }
    dict lappend groups [expr {$gated ? "gated" : "ungated"}] $arrival
    dict lappend groups all $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
        dict lappend groups ports $arrival
        lappend port_arrivals [list [get_full_name $cell] $arrival]
    }
}

if {$axi_registers == 0} {
    utl::error FLW 93 "no register found on axi_clk, so the AXI registers could not be told apart"
}
puts "clock arrivals of clk at $corner, ps ($axi_registers registers on axi_clk left out)"
puts [format "%-22s %6s %8s %8s %8s %8s %8s" group count min p10 mean p90 max]
set means {}
foreach group {all ungated gated ports} {
    dict set means $group [summary $group [dict get $groups $group]]
}
set gap [expr {[dict get $means gated] - [dict get $means ungated]}]
set port_late 0.0
foreach arrival [dict get $groups ports] {
    set port_late [expr {max($port_late, abs($arrival - [dict get $means all]))}]
}
puts [format "gated minus ungated mean %.1f ps, port registers within %.1f ps of the mean" $gap $port_late]
foreach group {axi axi_ports} {
    dict set means $group [summary $group [dict get $groups $group]]
}
set axi_late 0.0
foreach arrival [dict get $groups axi_ports] {
    set axi_late [expr {max($axi_late, abs($arrival - [dict get $means axi]))}]
}
puts [format "axi_clk port registers within %.1f ps of the axi_clk mean" $axi_late]

puts "port registers farthest from the mean"
set deviations {}
foreach entry $port_arrivals {
    lassign $entry name arrival
    lappend deviations [list [expr {$arrival - [dict get $means all]}] $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $deviations] 0 9] {
    puts [format "  %-64s %+7.1f ps" [lindex $entry 1] [lindex $entry 0]]
}

if {[info exists ::env(SKEW_LIMIT)] && max($port_late, $axi_late) > $::env(SKEW_LIMIT)} {
    puts "FAIL  port register arrivals spread past $::env(SKEW_LIMIT) ps"
    exit 1
}
