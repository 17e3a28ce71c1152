# Timing, electrical and DRC ECO on the routed database
# ECO_STEP=clock trims the macros' clock arrivals at the slow corner, ECO_STEP=hold then repairs
# hold at the fast corner, ECO_STEP=shift_fast and ECO_STEP=shift_slow repair hold in the shift
# mode at the fast and the slow corner, and ECO_STEP=setup repairs setup, slew and capacitance
# and hold at the slow corner. Each corner has a session of its own, as in the tree stage and in
# the sign-off, which chooses the port budgets' reference register for each corner by itself.
# flow/eco_route.tcl then routes the result in a session of its own.
#
# The steps judge the route stage's extraction and keep its wires while they work: a step
# removes only the wires of the nets whose cells are new, resized or moved, so that the next
# step reads the route stage's parasitics on every net it did not change. The setup step ends by
# removing every wire and writing the guides of every net, and the route step routes them all
# from those guides, as the route stage does. Routing only the changed nets over the kept wires
# did not end clean on any run (r12, r14, r18, r19, r20; see "Detailed route" below).

source flow/common.tcl
source flow/clock_cells.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "hold"}]
if {$step eq "clock"} {
    set input route
    set output eco_clock
    read_libraries
} elseif {$step eq "hold"} {
    set input eco_clock
    set output eco_hold
    read_libraries FF
} elseif {$step eq "shift_fast"} {
    set input eco_hold
    set output eco_shift_fast
    read_libraries FF
} elseif {$step eq "shift_slow"} {
    set input eco_shift_fast
    set output eco_shift_slow
    read_libraries
} elseif {$step eq "setup"} {
    set input eco_shift_slow
    set output eco_setup
    read_libraries
} else {
    utl::error FLW 82 "ECO_STEP must be clock, hold, shift_fast, shift_slow or setup, not $step"
}
# The shift step judges the shift mode's constraints, the others the functional mode's.
set shift_step [expr {$step in {shift_fast shift_slow}}]
set step_sdc [expr {$shift_step ? $shift_sdc_file : $sdc_file}]

# Routed layout and its parasitics
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
read_constraints $step_sdc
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
proc annotate {} {
    estimate_parasitics -placement
    read_spef $::flow_dir/route.spef
}
global_route -congestion_iterations 50 -allow_congestion
annotate
# The port budgets' reference register is chosen when the SDC is read, so it is read again on
# the extraction, as the sign-off reads it (flow/cts.tcl, hold step).
read_constraints $step_sdc
set side [expr {$step eq "hold" || $shift_step ? "min" : "max"}]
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
# The scan enable is left free meanwhile, so that the shift paths into SI are repaired too.
# Each buffer takes about half a second here (run r11).
proc repair_hold {margin percent} {
    unset_case_analysis [get_ports $::scan_enable_port]
    if {[sta::worst_slack_cmd min] * 1e12 >= $margin} {
        set_case_analysis 0 [get_ports $::scan_enable_port]
        return
    }
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent \
                    -max_utilization [expr {100 * $::max_utilization}] -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 83 "hold repair stopped at its cap of $percent% new buffers"
    }
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Hold margin
# The route step routes every net again, which moved hold by up to 5.1 ps on run r20's ECO:
# its hold step ended at +4.5 ps at FF on estimates, and the sign-off measured -0.6 ps at FF
# and -3.9 ps at SS (two register-to-register paths in the EM queue) after the route, with a
# margin of 5 ps at FF and none at SS. Every hold repair of the ECO now keeps 10 ps.
set hold_margin 10.0

# Hold in the shift mode
# The shift mode's port budgets start at the scan clock's mean arrival with no minimum delay,
# and the AXI slave's registers, behind the AXI clock gate, are clocked about 100 ps after that
# mean, so their inputs miss hold there unless repaired in this mode. The scan enable stays high,
# as the shift SDC holds it; read_libraries gives the clock gate without its SE condition, as the
# sign-off reads it, so the gated registers keep their clock. Each corner has a step of its own.
proc repair_shift_hold {margin percent} {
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
# A net of many loads that still misses slew on its routed wires after repair_design gets one
# buffer for every group of nearby loads.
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

# Macro clock trim
# The tree stage aims each macro's clock at the register mean from placement estimates. On run
# r14's routed extraction at SS the registers came 19 ps later than estimated and the macros
# up to 49 ps earlier, 19 to 88 ps before the mean, and the macros' write inputs missed setup by
# up to 85.0 ps while their read paths kept 85.7 to 425.7 ps. A macro whose write inputs miss
# setup gets delay between its clock buffer and its clock pin, a chain of buffers beside the
# pin, for half the difference between its read and write slack, but no later than
# macro_late_limit after the register mean: the delay comes off its inputs' hold at the fast
# corner, which the hold step then repairs. Each chain is measured after it is built, and a
# macro short of its delay by more than half a buffer gets another, up to macro_chain_limit.
set macro_delay_buffer BUFx2_ASAP7_75t_L
set macro_late_limit 10.0
set macro_chain_limit 8

proc sta_name {name} { return [string map {\\ {}} $name] }

# Worst setup slack of a macro's data inputs and of its outputs, in ps
proc macro_slacks {name} {
    set cell [get_cells [sta_name $name]]
    set write 1e9
    set read 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin is_clock] != 1} {
            set write [expr {min($write, $slack)}]
        } elseif {$direction eq "output"} {
            set read [expr {min($read, $slack)}]
        }
    }
    return [list $write $read]
}

# Clock arrivals are taken midway between early and late, as sign-off takes the register mean.
proc mid_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc macro_clock_arrival {name} {
    return [mid_arrival [get_pins [sta_name $name]/clk]]
}

# Puts one more buffer in front of a macro's clock pin. The pin's net is replaced by two new
# nets, so that neither takes the extraction of the old one.
proc add_macro_delay {inst count} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set old_net [$clock_pin getNet]
    set driver ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error FLW 99 "$name/clk has no driver"
    }
    set base [string map {. _ [ {} ] {} \\ {}} $name]_clock_delay_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_delay_buffer] $base]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $clock_pin disconnect
    odb::dbNet_destroy $old_net
    set input_net [odb::dbNet_create $block ${base}_in]
    set output_net [odb::dbNet_create $block ${base}_out]
    foreach net [list $input_net $output_net] { $net setSigType CLOCK }
    $driver connect $input_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $clock_pin connect $output_net
}

proc trim_macro_clocks {} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk]
    set wanted {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lassign [macro_slacks $name] write read
        set arrival [macro_clock_arrival $name]
        set delay [expr {min(($read - $write) / 2.0, $mean + $::macro_late_limit - $arrival)}]
        utl::info FLW 100 [format "%s/clk at %.1f ps (register mean %.1f), write slack %.1f, read slack %.1f ps" \
            [sta_name $name] $arrival $mean $write $read]
        if {$write >= $::setup_margin || $delay < 5.0} continue
        dict set wanted $name [list $inst $arrival $delay 0]
    }
    # One buffer each first, to measure a buffer's delay at each pin
    set round 0
    while {[dict size $wanted] && $round < $::macro_chain_limit} {
        incr round
        dict for {name entry} $wanted {
            lassign $entry inst start delay count
            set step_delay [expr {$count == 0 ? 0.0 : ([macro_clock_arrival $name] - $start) / $count}]
            if {$count > 0 && $step_delay < 1.0} {
                utl::warn FLW 102 [format "%s/clk: %d buffers added %.1f ps, so no more are added" \
                    [sta_name $name] $count [expr {$count * $step_delay}]]
                dict unset wanted $name
                continue
            }
            set more [expr {$count == 0 ? 1 : int(round(($delay - ($count * $step_delay)) / $step_delay))}]
            set more [expr {min($more, $::macro_chain_limit - $count)}]
            if {$more <= 0} {
                dict unset wanted $name
                continue
            }
            for {set i 0} {$i < $more} {incr i} {
                incr count
                add_macro_delay $inst $count
            }
            dict set wanted $name [list $inst $start $delay $count]
        }
        annotate
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lassign [macro_slacks $name] write read
        utl::info FLW 101 [format "%s/clk trimmed to %.1f ps (register mean %.1f), write slack %.1f, read slack %.1f ps" \
            [sta_name $name] [macro_clock_arrival $name] [mean_clock_arrival clk] $write $read]
    }
}

# Port registers on late leaves
# Sign-off holds the registers on port paths within 58.8 ps (5% of the period) of the clock's
# mean arrival, each register's arrival taken midway between its early and late one. On run
# r14's routed extraction the r0 buffer's data registers, on a late leaf, lay 61.3 ps after the
# mean at SS by their late arrival. A port register more than port_skew_target after the mean
# moves from its leaf net to the net that feeds the leaf's buffer, which is earlier by that
# buffer's delay, at most port_feed_limit registers to a feed net so that its slew holds.
# Both nets are renamed, so that they take placement estimates instead of the old extraction,
# and lose their wires.
source flow/port_registers.tcl
set port_skew_target 45.0
set port_feed_limit 12

proc late_port_registers {} {
    set mean [mean_clock_arrival clk]
    set ports [port_registers]
    set late {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $ports [get_full_name $cell]]} continue
        set on_axi 0
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "axi_clk"} { set on_axi 1 }
        }
        if {$on_axi} continue
        set offset [expr {[mid_arrival $pin] - $mean}]
        lappend late [list $pin $offset]
    }
    return [lsort -real -decreasing -index 1 $late]
}

proc rehang_late_port_registers {} {
    set late [late_port_registers]
    utl::info FLW 103 [format "port registers of clk: worst %.1f ps after the mean (midway arrivals, target %.1f ps)" \
        [lindex $late 0 1] $::port_skew_target]
    set moved 0
    set feeds {}
    set changed {}
    foreach entry $late {
        lassign $entry pin offset
        if {$offset <= $::port_skew_target} break
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [$iterm getNet]
        set driver ""
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::warn FLW 104 [format "%s lies %.1f ps after the mean on a net not driven by a clock buffer" \
                [get_full_name $pin] $offset]
            continue
        }
        set feed [[$driver findITerm A] getNet]
        set gain [expr {[mid_arrival [get_pins [$driver getName]/Y]] - [mid_arrival [get_pins [$driver getName]/A]]}]
        if {[dict exists $feeds [$feed getName]] && [dict get $feeds [$feed getName]] >= $::port_feed_limit} continue
        dict incr feeds [$feed getName]
        utl::info FLW 105 [format "%s: %.1f ps after the mean, moves from %s to %s (%.1f ps earlier at the buffer)" \
            [get_full_name $pin] $offset [$leaf getName] [$feed getName] $gain]
        $iterm disconnect
        $iterm connect $feed
        dict set changed [$leaf getName] $leaf
        dict set changed [$feed getName] $feed
        incr moved
    }
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net rename [$net getName]_eco
    }
    if {$moved} {
        annotate
        set late [late_port_registers]
    }
    utl::info FLW 106 [format "%d port registers moved; worst now %.1f ps after the mean" $moved [lindex $late 0 1]]
}

# Repair
global_route -start_incremental
if {$step eq "clock"} {
    trim_macro_clocks
    rehang_late_port_registers
} elseif {$step eq "hold"} {
    # At 1% the repair stopped at its cap on run r21 (3,468 buffers, -5.0 ps left at FF).
    repair_hold $hold_margin 2.0
} elseif {$shift_step} {
    repair_shift_hold $hold_margin 0.5
} else {
    if {$electrical > 0} {
        with_clock_cells_fixed { repair_electrical }
        split_slow_nets
    }
    if {$wns < 0} {
        with_clock_cells_fixed { repair_setup 1 }
    }
    # Hold at the slow corner: the gated registers are clocked later there than at the fast
    # one, so some port inputs miss hold only here (run r11).
    repair_hold $hold_margin 0.5
}

# Cells that only changed threshold voltage
# The kit's L and SL variants of a cell differ only in their implant layers, so a cell swapped
# between them in place keeps its pins, and its nets keep their wires. In run r14's trial 316 of
# the setup step's 526 changed cells were such swaps, and their nets lost their wires with the
# rest.
proc master_geometry {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
                lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box isVia]} {
            set layer [[$box getTechVia] getName]
        } elseif {[[$box getTechLayer] getType] in {ROUTING CUT}} {
            set layer [[$box getTechLayer] getName]
        } else {
            continue
        }
        lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
proc swapped_in_place {inst} {
    global previous
    set name [$inst getName]
    if {![dict exists $previous $name]} { return 0 }
    lassign [dict get $previous $name] was_master was_location
    set master [$inst getMaster]
    if {$was_master eq [$master getName] || $was_location ne [$inst getLocation]} { return 0 }
    set old [[ord::get_db] findMaster $was_master]
    return [expr {$old ne "NULL" && [master_geometry $old] eq [master_geometry $master]}]
}

# Room for new and resized cells
# The rows are filled since the route stage. All fill comes out before legalization and goes back
# after it, as the route stage placed it: the filler placer fills each gap greedily from the
# widest decap, so every gap that the ECO leaves alone gets the same cells in the same places
# (203,687 of them again on run r14's routed layout, in 4 s). An earlier form cleared fill around
# each new cell and refilled by script, which had not ended after 14 minutes for 3,486 hold
# buffers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_fillers
# Where each grown cell was put by the repair, before any legalization moves it
set grown {}
set grown_at {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name] && [lindex [dict get $previous $name] 0] eq [[$inst getMaster] getName]} continue
    if {[swapped_in_place $inst]} continue
    lappend grown $inst
    dict set grown_at $name [$inst getLocation]
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $previous $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $previous $name] 0] ne [[$inst getMaster] getName] && ![swapped_in_place $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
# Should a new cell find no legal site (DPL-0036), the cells within neighbour_reach of each one
# that found none, clock tree cells aside, may move as well, once; the nets of those that move
# lose their wires with the rest.
set neighbour_reach 10.0
proc unplaced_instances {log} {
    set found {}
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $log] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} { lappend found $inst }
    }
    return $found
}
# The repair may put a buffer for a macro pin on the macro itself, where no row runs (run r14's
# trial: the first unplaced buffer lay at x = 17.9 um, over the west column). Such a cell moves
# to the macro's side that faces the core's middle, a micron clear of it.
proc move_off_macros {inst} {
    global dbu
    set block [ord::get_db_block]
    set middle [[$block getCoreArea] xCenter]
    lassign [$inst getLocation] x y
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            set x [expr {[$box xMax] + round(1.0 * $dbu)}]
        } else {
            set x [expr {[$box xMin] - [[$inst getMaster] getWidth] - round(1.0 * $dbu)}]
        }
        $inst setLocation $x $y
        return
    }
}
# Sets PLACED every held cell within reach microns of one of the stuck cells, except those that
# drive a clock net; returns how many.
proc free_neighbours {stuck reach} {
    global held dbu grown_at
    set bucket [expr {round($reach * $dbu)}]
    set near {}
    foreach inst $stuck {
        set name [$inst getName]
        lassign [expr {[dict exists $grown_at $name] ? [dict get $grown_at $name] : [$inst getLocation]}] x y
        dict set near [expr {$x / $bucket}],[expr {$y / $bucket}] 1
    }
    set freed 0
    set still {}
    foreach inst $held {
        lassign [$inst getLocation] x y
        set bx [expr {$x / $bucket}]
        set by [expr {$y / $bucket}]
        set close 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near [expr {$bx + $dx}],[expr {$by + $dy}]]} { set close 1 }
            }
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$close && !$clock} {
            $inst setPlacementStatus PLACED
            incr freed
        } else {
            lappend still $inst
        }
    }
    set held $still
    return $freed
}
set placed 0
set neighbours_freed -1
while {!$placed} {
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        set placed 1
        break
    }
    if {$neighbours_freed >= 0} {
        utl::error FLW 89 "ECO legalization failed with the cells beside the unplaced ones free: $message"
    }
    set stuck [unplaced_instances $log]
    if {![llength $stuck]} {
        utl::error FLW 108 "ECO legalization failed and no unplaced cell was named: $message"
    }
    foreach inst $stuck {
        set name [$inst getName]
        if {[dict exists $grown_at $name]} { $inst setLocation {*}[dict get $grown_at $name] }
        move_off_macros $inst
        dict set grown_at $name [$inst getLocation]
    }
    set neighbours_freed [free_neighbours $stuck $neighbour_reach]
    lassign [[lindex $stuck 0] getLocation] x y
    utl::warn FLW 107 [format "ECO legalization failed on %d cells (the first at %.1f, %.1f um); %d cells within %.0f um of them may move" \
        [llength $stuck] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $neighbours_freed $neighbour_reach]
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires, those of cells swapped in place aside.
proc unwire {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
# Each changed cell is listed in reports/STEP.changed.txt: name, master and location before and
# after, in microns.
set changed 0
set swapped 0
set nets {}
set changes [open $flow_dir/reports/$output.changed.txt w]
puts $changes "# cell  master_before  x_before y_before  master_after  x_after y_after"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $previous $name] && [dict get $previous $name] eq $now} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set was [expr {[dict exists $previous $name] ? [dict get $previous $name] : {new {}}}]
    set was_xy [lmap v [lindex $was 1] { format %.3f [expr {$v / double($dbu)}] }]
    set now_xy [lmap v [lindex $now 1] { format %.3f [expr {$v / double($dbu)}] }]
    puts $changes [join [list [sta_name $name] [lindex $was 0] {*}$was_xy [lindex $now 0] {*}$now_xy] "  "]
    incr changed
    if {[swapped_in_place $inst]} {
        incr swapped
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
close $changes
unwire [dict values $nets]
utl::info FLW 81 "$changed cells new, resized or moved, $swapped of them swapped in place; [dict size $nets] nets lose their wires"

# Refill with the route stage's fill cells
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
utl::teeStringBegin
filler_placement $fill_cells
set fill_log [utl::teeStringEnd]
if {![regexp {Placed (\d+) filler instances} $fill_log -> refill]} {
    utl::error FLW 109 "no count in the filler placer's output"
}
utl::info FLW 88 "$refill fill cells back in the rows"
global_route -end_incremental -congestion_report_file $flow_dir/reports/$output.congestion.rpt

if {$step eq "clock"} {
    # Figures on the placement estimates of the new nets; the routing follows in the setup step.
    annotate
    set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    finish_stage $output
    write_figures [list $before [format "%-8s setup WNS %7.1f TNS %9.1f ps (slow, estimated)  changed cells %d  nets unrouted %d  %d s" \
        $output $wns $tns $changed [dict size $nets] [expr {[clock seconds] - $start_time}]]]
    exit
}
if {$step eq "hold" || $shift_step} {
    # Figures on the placement estimates of the changed nets; the routing follows in the
    # route step.
    annotate
    set wns [expr {1e12 * [sta::worst_slack_cmd min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
    finish_stage $output
    report_checks -path_delay min -group_path_count 20 -format end > $flow_dir/reports/$output.hold.txt
    write_figures [list $before [format "%-8s hold WNS %7.1f TNS %9.1f ps (%s, estimated)  changed cells %d  nets unrouted %d  %d s" \
        $output $wns $tns [dict get {hold fast shift_fast "shift mode, fast" shift_slow "shift mode, slow"} $step] \
        $changed [dict size $nets] \
        [expr {[clock seconds] - $start_time}]]]
    exit
}

# Detailed route
# The routed layout is not routed again over its kept wires. On a routed database the router's
# pin access finds no access point on some pins of untouched cells (DRT-1231, seven to ten
# minutes in): on r14's and r20's ECOs, and on r19's ECO layout and r20's clean route-stage
# layout each routed again in a session of its own, always on scan registers' SE, SI or D pins.
# Where it ran, the incremental route levelled off: r14's trial at 12,554 markers from
# iteration 6, r18 at 21,579 from iteration 3, r19 at 2,217. On r19 a marker round and a full
# reroute of every signal net, with the clock nets' wires kept, ended at 2,224 and 2,225, and of
# those 2,225 markers 1,759 lay between two signal nets and 1,163 had no changed cell within
# 0.3 um. The route stage, routing every net from its guides in a fresh session on the same
# placements, ended with no marker after iteration 12 or 13 on r18, r19 and r20. So the setup
# step ends here: every net's wires go, clock nets' too, the guides of every net are written
# from this session's global route, and flow/eco_route.tcl routes them all as the route stage
# does. Wires of paths that the ECO did not touch move with it; flow/eco_route.tcl measures
# setup and hold on its own extraction.
annotate
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set electrical [electrical_violations]
write_guides $flow_dir/eco.guide
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr wired
}
utl::info FLW 118 "$wired nets lose their wires; the route step routes every net from $flow_dir/eco.guide"
finish_stage $output
write_figures [list $before [format "%-8s setup WNS %7.1f TNS %9.1f ps, hold WNS %7.1f ps (slow, estimated)  electrical %d  changed cells %d  nets unwired %d  %d s" \
    $output $wns $tns $hold_wns $electrical $changed $wired [expr {[clock seconds] - $start_time}]]]
