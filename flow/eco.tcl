# Timing, electrical and DRC ECO on the routed database
# ECO_STEP=hold repairs hold at the fast corner, ECO_STEP=setup then repairs setup, slew and
# capacitance and hold at the slow corner and routes the result. Each corner has a session of
# its own, as in the tree stage.
#
# Both steps keep the routed wires. A step removes only the wires of the nets whose cells are
# new, resized or moved, and the router then works incrementally: on a database that holds
# wires, its iterations 0 to 2 route only the nets without wires, and from iteration 3 it
# repairs markers wherever they are, those left by the route stage too. The hold step leaves
# its unrouted nets to the setup step, so the ECO routes once.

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
# Each violating pin's line ends in "(VIOLATED)".
proc electrical_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all -line {\(VIOLATED\)\s*$} [utl::teeStringEnd]]
}
set markers 0
set channel [open $flow_dir/reports/route.drc.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type} $line]} { incr markers }
}
close $channel

# Appends a step's figures to the build's figures file and prints them.
proc write_figures {lines} {
    set channel [open $::flow_dir/reports/figures.txt a]
    foreach line $lines {
        puts $line
        puts $channel "$::output  $line"
    }
    close $channel
}

# Parasitics
# A global route of every net gives the guides that the router and the incremental global
# route need; its trees are not used for parasitics. Nets are estimated from their placement
# and the route stage's extraction is read over that, so nets with wires take extracted values
# and new nets the estimate. A repair that rebuffers a routed net from global-route parasitics
# could not build the net's tree from the global route (RSZ-0074, run r11), which placement
# estimates do not need.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -placement
read_spef $flow_dir/route.spef
set side [expr {$step eq "hold" ? "min" : "max"}]
set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
set electrical [electrical_violations]
set before [format "%s before: WNS %.1f TNS %.1f ps (%s), %d electrical, %d DRC markers from the route stage" \
    $step $wns [expr {1e12 * [sta::total_negative_slack_cmd $side]}] "extracted, new nets estimated" \
    $electrical $markers]
utl::info FLW 80 $before

set previous {}
foreach inst [$block getInsts] {
    dict set previous [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold repair, capped by the buffers it may add; reaching the cap (RSZ-0060) only ends it.
# Each buffer takes about half a second here (run r11).
proc repair_hold {margin percent} {
    if {[sta::worst_slack_cmd min] * 1e12 >= $margin} return
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent \
                    -max_utilization [expr {100 * $::max_utilization}] -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 83 "hold repair stopped at its cap of $percent% new buffers"
    }
}

# Wide nets with slew misses
# The scan-enable nets reach over a hundred pins each, and their routed wires, long runs on
# the thin layers, gave the SE pins up to 2.6 ns of slew (sign-off of run r11). repair_design
# judges a net by its placement estimate and leaves them, so each such net gets one buffer
# for every group of nearby loads.
proc split_slow_nets {} {
    set group_size 16
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} [utl::teeStringEnd]] {
        # Names are looked up in the database, where brackets are not patterns.
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] 1 }
    }
    set split 0
    set buffers 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
        }
        if {[llength $loads] <= 2 * $group_size} continue
        set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
        set g 0
        foreach {members center} [cluster_by_location $loads $groups] {
            incr buffers
            set buffer [odb::dbInst_create $block $master slew_split_$buffers]
            $buffer setLocation {*}$center
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block slew_split_net_$buffers]
            foreach load $members {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
        }
        incr split
    }
    utl::info FLW 87 "$split nets with slew misses split by $buffers buffers"
}

# Repair
global_route -start_incremental
if {$step eq "hold"} {
    repair_hold 5.0 1.0
} else {
    if {$electrical > 0} {
        repair_design -max_utilization [expr {100 * $max_utilization}]
        split_slow_nets
    }
    if {$wns < 0} {
        repair_setup 1
    }
    # Hold at the slow corner: the gated registers are clocked later there than at the fast
    # one, so some port inputs miss hold only here (run r11).
    repair_hold 0.0 0.5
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
proc unwire {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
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
unwire [dict values $nets]
utl::info FLW 81 "$changed cells new, resized or moved; [dict size $nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $flow_dir/reports/$output.congestion.rpt

if {$step eq "hold"} {
    # Figures on the placement estimates of the changed nets; the routing follows in the
    # setup step.
    estimate_parasitics -placement
    read_spef $flow_dir/route.spef
    set wns [expr {1e12 * [sta::worst_slack_cmd min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
    finish_stage $output
    report_checks -path_delay min -group_path_count 20 -format end > $flow_dir/reports/eco_hold.hold.txt
    write_figures [list $before [format "%-8s hold WNS %7.1f TNS %9.1f ps (fast, estimated)  changed cells %d  nets unrouted %d  %d s" \
        $output $wns $tns $changed [dict size $nets] [expr {[clock seconds] - $start_time}]]]
    exit
}

# Detailed route
# Iterations 0 to 2 route the nets without wires, and the rest repair markers, each pass about
# halving them (run r11). Each of the first three still checks every window, 9 to 24 minutes
# on eight threads (run r12). The cap bounds the stage's time; the router stops earlier once
# no marker is left.
set eco_iterations 12
# The router needs about 30 GB here on eight threads as on fourteen (run r12), so nothing
# large may run beside it.
set_thread_count 14
if {[catch {detailed_route -output_drc $flow_dir/reports/$output.drc.rpt -drc_report_iter_step 1 \
                -droute_end_iter $eco_iterations -verbose 1} message]} {
    utl::error FLW 86 "ECO detailed route stopped: $message"
}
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
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
write_figures [list $before [format "%-8s setup WNS %7.1f TNS %9.1f ps, hold WNS %7.1f ps (slow)  electrical %d  DRC %d  antenna nets %d  changed cells %d  SLVT %.1f%% of %d  %d s  (extracted)" \
    $output [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [electrical_violations] $violations $antenna_nets $changed \
    [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]]
