# Timing, electrical and DRC ECO on the routed database
# ECO_STEP=hold repairs hold at the fast corner on the routed database, ECO_STEP=setup then
# repairs setup, slew and capacitance at the slow corner. Each step routes its changes again.

source flow/common.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "hold"}]
if {$step eq "hold"} {
    set input route
    set output eco_hold
    set drc_report $flow_dir/reports/route.drc.rpt
    foreach file $liberty_files {
        read_liberty [string map {_SS_ _FF_} $file]
    }
} elseif {$step eq "setup"} {
    set input eco_hold
    set output eco
    set drc_report $flow_dir/reports/eco_hold.drc.rpt
    read_libraries
} else {
    utl::error FLW 82 "ECO_STEP must be hold or setup, not $step"
}

# Routed layout and its parasitics
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_dont_use $repair_vt_cells
set_layer_parasitics
source $platform_dir/fastroute.tcl
source flow/route_layers.tcl
read_spef $flow_dir/$input.spef
set block [ord::get_db_block]

# Items left by the stage before
proc electrical_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all -line {VIOLATED\s*$} [utl::teeStringEnd]]
}
set drc_nets {}
set markers 0
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type} $line]} { incr markers }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend drc_nets $name }
        }
    }
}
close $channel
set drc_nets [lsort -unique $drc_nets]
set side [expr {$step eq "hold" ? "min" : "max"}]
set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
set electrical [electrical_violations]
set before [format "%s before: WNS %.1f TNS %.1f ps, %d electrical, %d DRC markers on %d nets" \
    $step $wns $tns $electrical $markers [llength $drc_nets]]
utl::info FLW 80 $before

set previous {}
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The repair sees the extracted parasitics first and global-route estimates on the nets
# that it changes.
global_route -start_incremental
if {$step eq "hold"} {
    set hold_margin 5.0
    # As in the tree stage, the repair is capped by the buffers it may add, and reaching the
    # cap (RSZ-0060) only ends it.
    set hold_buffer_percent 2
    if {$wns < $hold_margin && [catch {repair_timing -hold -hold_margin $hold_margin \
                                          -max_buffer_percent $hold_buffer_percent \
                                          -max_utilization [expr {100 * $max_utilization}] -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 83 "hold repair stopped at its cap of $hold_buffer_percent% new buffers"
    }
} else {
    if {$electrical > 0} {
        repair_design -max_utilization [expr {100 * $max_utilization}]
    }
    if {$wns < 0} {
        repair_setup 1
    }
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $previous $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $previous $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets to route again: those on new, resized or moved cells, and those under DRC markers
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name] && [dict get $previous $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
# Nets under markers are routed afresh only while they are few. With thousands, a fresh route
# costs as much as the router's first pass, so they keep their wires and the router's repair
# passes work on the markers in place.
set fresh_marker_limit 2000
if {$markers <= $fresh_marker_limit} {
    foreach name $drc_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
} else {
    utl::warn FLW 84 "$markers DRC markers, more than $fresh_marker_limit: their nets keep their wires"
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 81 "$changed cells new, resized or moved; [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/$output.congestion.rpt

# As in the route stage, the router's iterations are capped, here at two for each step.
set eco_iterations 2
set_thread_count 14
detailed_route -output_drc $flow_dir/reports/$output.drc.rpt -droute_end_iter $eco_iterations -verbose 1
set_thread_count $thread_count
set violations [drt::detailed_route_num_drvs]

finish_stage $output

# Figures on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$output.spef
read_spef $flow_dir/$output.spef
set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
set electrical [electrical_violations]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [format "%-8s %s WNS %7.1f TNS %9.1f ps (%s)  electrical %d  DRC %d  changed cells %d  SLVT %.1f%% of %d  %d s  (extracted)" \
    $output $step $wns $tns [expr {$step eq "hold" ? "fast" : "slow"}] $electrical $violations $changed \
    [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]
puts $before
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel "$output  $before"
puts $channel $figures
close $channel
