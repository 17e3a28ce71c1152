# Timing, electrical and DRC ECO on the routed database
# ECO_STEP=hold repairs hold at the fast corner on the routed database and its extraction,
# ECO_STEP=setup then repairs setup, slew and capacitance at the slow corner and routes the
# result. Each corner has a session of its own, as in the tree stage.
#
# The ECO routes once, in the setup step. This router begins every run with three passes that
# rip up and route every net again (its iterations 0 to 2), however few nets changed, so each
# detailed_route costs a whole routing (about 25 minutes a pass here, run r11). The hold step
# therefore only removes the wires of the nets that it changes, and the setup step routes in
# detail with the same iteration cap as the route stage.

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
    foreach file $liberty_files {
        read_liberty [string map {_SS_ _FF_} $file]
    }
} elseif {$step eq "setup"} {
    set input eco_hold
    set output eco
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
set block [ord::get_db_block]

# Items left by the stage before
proc electrical_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all -line {VIOLATED\s*$} [utl::teeStringEnd]]
}
set markers 0
set channel [open $flow_dir/reports/route.drc.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type} $line]} { incr markers }
}
close $channel
proc starting_figures {step markers source} {
    set side [expr {$step eq "hold" ? "min" : "max"}]
    set ::wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
    set ::electrical [electrical_violations]
    return [format "%s before: WNS %.1f TNS %.1f ps (%s), %d electrical, %d DRC markers from the route stage" \
        $step $::wns $tns $source $::electrical $markers]
}

# The router routes every net again from its first pass, so the setup step drops the wires
# that it reads. With them in place the global route reached only some pins of a routed net,
# and the setup repair stopped on it (RSZ-0074, run r11).
if {$step eq "setup"} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Parasitics
# Every net is first estimated from a global route, and the route stage's extraction is read
# over that: nets with wires take their extracted values, and nets that are new keep the
# estimate. In the setup step the nets that the hold step changed keep the route stage's
# values until a repair changes them again. The repairs estimate the nets that they change
# from the global route.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
read_spef $flow_dir/route.spef
set before [starting_figures $step $markers "extracted, new nets estimated"]
utl::info FLW 80 $before

set previous {}
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
if {$step eq "hold"} {
    global_route -start_incremental
    set hold_margin 5.0
    # As in the tree stage, the repair is capped by the buffers it may add, and reaching the
    # cap (RSZ-0060) only ends it. Here each buffer takes about a second (run r11), and the
    # misses that remain come from the gated registers' clock skew, so the cap is half a
    # percent of the cells.
    set hold_buffer_percent 0.5
    if {$wns < $hold_margin && [catch {repair_timing -hold -hold_margin $hold_margin \
                                          -max_buffer_percent $hold_buffer_percent \
                                          -max_utilization [expr {100 * $max_utilization}] -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 83 "hold repair stopped at its cap of $hold_buffer_percent% new buffers"
    }
} else {
    global_route -start_incremental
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

# Nets on new, resized or moved cells lose their wires.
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
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 81 "$changed cells new, resized or moved; [dict size $nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $flow_dir/reports/$output.congestion.rpt

if {$step eq "hold"} {
    # Figures on the global-route estimates of the changed nets; the routing follows in the
    # setup step.
    estimate_parasitics -global_routing
    set wns [expr {1e12 * [sta::worst_slack_cmd min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
    finish_stage $output
    report_checks -path_delay min -group_path_count 20 -format end > $flow_dir/reports/eco_hold.hold.txt
    set figures [format "%-8s hold WNS %7.1f TNS %9.1f ps (fast, estimated)  changed cells %d  nets unrouted %d  %d s" \
        $output $wns $tns $changed [dict size $nets] [expr {[clock seconds] - $start_time}]]
    puts $before
    puts $figures
    set channel [open $flow_dir/reports/figures.txt a]
    puts $channel "$output  $before"
    puts $channel $figures
    close $channel
    exit
}

# Detailed route
# The same cap as the route stage: iterations 0 to 4, the three passes that route every net
# and two that repair markers.
set eco_iterations 4
set_thread_count 14
detailed_route -output_drc $flow_dir/reports/$output.drc.rpt -droute_end_iter $eco_iterations -verbose 1
set_thread_count $thread_count
set violations [drt::detailed_route_num_drvs]

utl::teeStringBegin
check_antennas -report_file $flow_dir/reports/eco.antenna.txt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    utl::error FLW 85 "no antenna summary in the check_antennas output"
}

finish_stage $output

# Figures on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$output.spef
read_spef $flow_dir/$output.spef
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set electrical [electrical_violations]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [format "%-8s setup WNS %7.1f TNS %9.1f ps (slow)  electrical %d  DRC %d  antenna nets %d  changed cells %d  SLVT %.1f%% of %d  %d s  (extracted)" \
    $output $wns $tns $electrical $violations $antenna_nets $changed \
    [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]
puts $before
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel "$output  $before"
puts $channel $figures
close $channel
