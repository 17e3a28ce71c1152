# Global route, setup repair on its parasitics, antennas and detailed route
# ROUTE_STEP=global routes globally and repairs, writing global_route.odb with its guides, and
# ROUTE_STEP=detail routes that in detail. The session loads the slow corner alone. Hold is
# repaired at the fast corner in sessions of their own, before this stage and in the ECO after it.

source flow/common.tcl
source flow/clock_cells.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detail}} {
    utl::error FLW 54 "ROUTE_STEP must be global or detail, not $step"
}

read_libraries
read_db $flow_dir/[expr {$step eq "global" ? "cts" : "global_route"}].odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_dont_use $repair_vt_cells
set_layer_parasitics
source $platform_dir/fastroute.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]

if {$step eq "global"} {
    # Global route
    set congestion_report $flow_dir/reports/route.congestion.rpt
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
    estimate_parasitics -global_routing
    # The port budgets' reference register is chosen when the SDC is read, so it is read again
    # with the global-route wires (flow/cts.tcl, hold step).
    read_constraints $sdc_file

    # Repair on global-route parasitics
    # Each repair moves cells, so the moved nets are routed again before the next estimate.
    with_clock_cells_fixed { repair_electrical }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing

    # Setup repair
    with_clock_cells_fixed { repair_setup 1 }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing

    # Antennas
    utl::teeStringBegin
    check_antennas -report_file $flow_dir/reports/route.antenna.txt
    set antenna_log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
        utl::error FLW 50 "no antenna summary in the check_antennas output"
    }
    if {$antenna_nets > 0} {
        repair_antennas -iterations 5
        check_placement -verbose
    }

    # Overflow gate
    # The congestion report holds one marker for each overflowing global-route cell.
    set overflow 0
    if {[file exists $congestion_report]} {
        set channel [open $congestion_report]
        set overflow [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    write_guides $flow_dir/route.guide
    write_db $flow_dir/global_route.odb
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 600 -display_option {{Heat Maps/Routing Congestion} true} $flow_dir/pictures/route.congestion.png
    report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/reports/global_route.timing.txt
    utl::info FLW 51 [format "global route: overflow %d, setup WNS %.1f ps, TNS %.1f ps (slow)" $overflow \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    if {$overflow > 0} {
        utl::error FLW 52 "global route overflows in $overflow cells, see $congestion_report"
    }

    exit
}

# Fill
# Every gap takes the widest decaps that fit, and plain fillers close it, before routing,
# because decaps added after routing can break spacing to the wires. Plain fillers alone gave
# 870,000 instances and a 450 MB final database, which let the sign-off run only one timing
# session at a time (run r11). The filler placer fills greedily from the widest cell, so the
# one- and two-site fillers must be on the list too (DPL-0002).
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect

# Detailed route
# The router runs alone, so it takes fourteen threads where the other stages take four. Its
# layers come from set_routing_layers.
read_guides $flow_dir/route.guide
# The global step stops on any overflow, so this one starts from none.
set overflow 0
# The router's iterations 0 to 2 rip up and route every net (about 26 minutes each on this
# placement) and leave about 50,000 violations; from 3 on it repairs markers, and iterations 3
# and 4 took 19 and 7 minutes to 14,788 and 7,254 (run r11). Later passes are shorter still, so
# it runs on until no marker is left or the cap is reached.
set route_iterations 20
set_thread_count 14
detailed_route -output_drc $flow_dir/reports/route.drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations -verbose 1
set_thread_count $thread_count
set violations [drt::detailed_route_num_drvs]

utl::teeStringBegin
check_antennas -report_file $flow_dir/reports/route.antenna.txt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    utl::error FLW 53 "no antenna summary in the check_antennas output"
}

finish_stage route

# Parasitics of the routed wires
# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef

# Stage figures
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [format "%-8s setup WNS %7.1f TNS %9.1f ps (slow)  overflow %d  DRC %d  antenna nets %d  SLVT %.1f%% of %d  %d s  (extracted)" \
    route [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    $overflow $violations $antenna_nets [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel $figures
close $channel
