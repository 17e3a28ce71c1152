# Second ECO round: nets that miss slew on the routed extraction, split by load location
# The ECO's setup step (flow/eco.tcl) judges new nets by their placement estimate, and so does
# repair_design itself. On run r22 two nets that its repair_design built ran across the die
# with loads beside both macro columns, 105 um apart; on the route step's extraction they had
# about twice the estimated resistance, their far loads saw up to 495 ps of slew, and five macro
# write inputs behind them missed setup by up to 34.1 ps. A second setup step on that extraction
# found 6 of the 41 pins over the limit, since its repair_design estimates again.
#
# This step reads the hold step's result of the second round (build/flow/eco2/eco_hold.odb)
# with the first round's routed extraction, takes every net with a pin over the slew limit
# there, and gives each group of nearby loads a buffer of its own beside them, so that the long
# wire drives one buffer input in place of a cluster of loads. It then ends as the setup step
# does: every wire goes, the guides of every net are written, and flow/eco_route.tcl routes
# them all.

source flow/common.tcl
source flow/clock_cells.tcl
if {![info exists ::env(FLOW_DIR)]} {
    utl::error FLW 130 "FLOW_DIR must name the second round's folder"
}
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports $flow_dir/pictures
set start_time [clock seconds]

read_libraries
read_db $flow_dir/eco_hold.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_dont_use $repair_vt_cells
set_layer_parasitics
source $platform_dir/fastroute.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -placement
read_spef $flow_dir/route.spef
read_constraints $sdc_file

# Loads within split_reach of one another share a buffer; a net gets one group for every
# split_span of its loads' extent, and at least two.
set split_master BUFx4_ASAP7_75t_L
set split_span 40.0

proc slew_nets {} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set nets {}
    set pins 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $report] {
        incr pins
        # The database keeps the netlist's escaped brackets, which the report drops.
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 131 "slew report names $pin, whose cell is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [list $pins $nets]
}

lassign [slew_nets] pins_before nets
set wns_before [expr {1e12 * [sta::worst_slack_cmd max]}]
utl::info FLW 132 [format "before: %d pins over the slew limit on %d nets, setup WNS %.1f ps (extracted, new nets estimated)" \
    $pins_before [dict size $nets] $wns_before]

global_route -start_incremental
set master [[ord::get_db] findMaster $split_master]
set buffers 0
set split 0
set changed {}
dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        utl::warn FLW 133 "$name misses slew but is a [$net getSigType] net, left alone"
        continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} {
        utl::warn FLW 134 "$name misses slew with [llength $loads] load, left alone"
        continue
    }
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set groups [expr {max(2, int(ceil($extent / $split_span)))}]
    set groups [expr {min($groups, [llength $loads])}]
    set placed_groups 0
    foreach {members center} [cluster_by_location $loads $groups] {
        incr buffers
        set buffer [odb::dbInst_create $block $master slew_split2_$buffers]
        $buffer setLocation {*}$center
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block slew_split2_net_$buffers]
        foreach load $members {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        dict set changed [$buffer getName] $buffer
        incr placed_groups
    }
    incr split
    utl::info FLW 135 [format "%s: %d loads over %.1f um, %d buffers" $name [llength $loads] $extent $placed_groups]
}
utl::info FLW 136 "$split nets split by $buffers buffers"

# Legalization moves only the new buffers; fill comes out first and goes back after, as in the
# ECO's steps.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_split.congestion.rpt

# Figures on placement estimates of the split nets, extraction elsewhere
estimate_parasitics -placement
read_spef $flow_dir/route.spef
lassign [slew_nets] pins_after nets_after
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]

# Every net is routed again from its guides, as after the setup step.
write_guides $flow_dir/eco.guide
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr wired
}
finish_stage eco_setup
set figures [format "eco_split setup WNS %7.1f TNS %9.1f ps, hold WNS %7.1f ps (slow, estimated)  slew pins %d before, %d after  nets split %d  buffers %d  nets unwired %d  %d s" \
    $wns $tns $hold_wns $pins_before $pins_after $split $buffers $wired [expr {[clock seconds] - $start_time}]]
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel $figures
close $channel
