# CI gate on the placed design
# Usage: CI_MODE=func|shift [CI_STAGE=global_place] openroad -exit flow/ci_checks.tcl

source flow/common.tcl

set mode [expr {[info exists ::env(CI_MODE)] ? $::env(CI_MODE) : "func"}]
set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "global_place"}]
set sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

# Constraints
read_libraries
read_db $flow_dir/$stage.odb
set failed [catch {read_constraints $sdc} message]
check sdc/$mode [expr {!$failed}] [expr {$failed ? $message : "$sdc read without a warning"}]
set_layer_parasitics
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
check constrained/$mode [expr {$report eq ""}] \
    [expr {$report eq "" ? "check_setup is clean" : [lrange [split $report \n] 0 5]}]

# Macro hold derate
# The SDC grows the macro's hold time by 10%, which STA applies only through an early check
# derate. Each macro's first address, enable and data inputs are read with the SDC's derates and
# again with the early check derate at 1.
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]] {
    if {[get_property $pin lib_pin_name] in {addr_in[0] ce_in we_in wd_in[0]}} { lappend macro_pins $pin }
}
proc hold_margins {pins} {
    set margins {}
    foreach pin $pins {
        set ends [find_timing_paths -path_delay min -to $pin]
        lappend margins [expr {[llength $ends] && [[lindex $ends 0] is_check] ? [[lindex $ends 0] margin] : "none"}]
    }
    return $margins
}
set derated [hold_margins $macro_pins]
set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram7_64x256]
set bare [hold_margins $macro_pins]
set short {}
foreach pin $macro_pins margin $derated library $bare {
    if {$margin eq "none" || $library eq "none" || $margin < 1.0999 * $library} {
        lappend short "[get_full_name $pin] $margin (library $library)"
    }
}
check macros/hold_derate/$mode [expr {[llength $macro_pins] >= 48 && ![llength $short]}] \
    "[llength $macro_pins] macro inputs, [llength $short] without 10% on the library hold time [lrange $short 0 2]"
if {$mode ne "func"} {
    puts "ci-place ($mode): $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} { lappend illegal "[$inst getName] unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} { lappend illegal "[$inst getName] off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
check macros/legal [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 3]"

# Supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
check supplies/connected [expr {![llength $loose]}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"
# Global placement leaves cells off the rows, so there only the grid itself is traced.
set grid_option [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net {*}$grid_option} message]
    check supplies/$net [expr {!$failed}] [expr {$failed ? $message : "check_power_grid is clean"}]
}

puts "ci-place ($mode): $failures failed"
exit [expr {$failures ? 1 : 0}]
