# Clock tree and post-tree timing repair
# CTS_STEP=tree builds the tree and repairs setup at the slow corner, CTS_STEP=hold repairs
# hold at the fast corner. Each corner has a session of its own, because with both loaded
# OpenSTA gives the AXI clock the other corner's latency up to its gate, and hold repair
# then chased 150 ps misses that do not exist.

source flow/common.tcl
source flow/clock_cells.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

if {$step eq "hold"} {
    # The macro has a typical view only, so it serves the fast corner under the SDC's 10% derate.
    read_libraries FF
    read_db $flow_dir/cts_tree.odb
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_dont_use $dont_use_cells
    set_dont_use $repair_vt_cells
    set_layer_parasitics
    estimate_parasitics -placement
    # The SDC's port budgets count from the register whose clock arrival lies nearest the mean,
    # chosen when the SDC is read (at_mean_arrival). Read before any wire parasitics, it chose a
    # register 6 ps off the mean at FF on run r17's tree database (hold WNS -56.3 against -50.5 ps,
    # TNS -29.3 against -24.1 ns once read again after the estimate), so the SDC is read again
    # once the wires are estimated, as the sign-off reads it after its extraction.
    read_constraints $sdc_file
    set block [ord::get_db_block]

    # Hold repair
    # Setup is not checked here. At the fast corner it has room to spare anyway, and the
    # check after every buffer took a second each, because it updates the arrivals from every
    # port that has a reference register. Setup is repaired again at the slow corner after
    # global routing.
    # Thousands of endpoints miss hold after the tree, and the repair did not converge in half an
    # hour (run r7). It is capped by the buffers it may add, since -max_iterations does not bound
    # a hold repair, and the rest is left to the ECO on the routed database.
    report_checks -path_delay min -group_path_count 500 -format end > $flow_dir/reports/cts.hold_before_repair.txt
    report_checks -path_delay min -group_path_count 3 >> $flow_dir/reports/cts.hold_before_repair.txt
    set hold_margin 5.0
    # With 2% (2,643 buffers, run r10) the final layout still missed hold on 5,391 endpoints at
    # FF in sign-off (run r11), so the cap was raised to 5%. With 5% the repair stopped at its cap
    # in runs r14 (6,880 buffers, -36.5 ps left) and r15 (6,724 buffers, -44.7 ps and -5.7 ns
    # left, the fetch word's port inputs worst), and the ECO's hold step on r14's routed layout
    # then needed 3,486 buffers, 18 of which found no site with 8 um of fill cleared. The cap is
    # 10%, so that the tree stage repairs hold in full and the ECO takes only a residue.
    set hold_buffer_percent 10
    set cells_before [llength [$block getInsts]]
    # The scan enable is left free, so that the shift paths into SI get their hold buffers too;
    # they missed hold on 5,378 endpoints at FF in sign-off (run r11).
    unset_case_analysis [get_ports $scan_enable_port]
    # Reaching the cap stops the repair with RSZ-0060, which here only ends the step.
    if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
                    -max_buffer_percent $hold_buffer_percent -max_utilization [expr {100 * $max_utilization}] \
                    -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        utl::warn FLW 45 "hold repair stopped at its cap of $hold_buffer_percent% new buffers"
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
    detailed_placement
    check_placement -verbose -report_file_name $flow_dir/reports/cts.check.txt
    estimate_parasitics -placement

    report_clock_skew -hold > $flow_dir/reports/cts.fast.clock.txt
    report_clock_latency >> $flow_dir/reports/cts.fast.clock.txt
    report_checks -path_delay min -group_path_count 20 -format end > $flow_dir/reports/cts.hold.txt
    report_checks -path_delay min -group_path_count 3 >> $flow_dir/reports/cts.hold.txt
    finish_stage cts

    set figures [format "%-8s hold WNS %7.1f TNS %9.1f ps (fast)  skew %5.1f ps  latency %5.1f ps  hold buffers %d  cells %d  %d s" \
        cts [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
        [expr {1e12 * [sta::worst_clk_skew_cmd hold 0]}] [mean_clock_arrival clk] $hold_buffers \
        [llength [$block getInsts]] [expr {[clock seconds] - $start_time}]]
    puts $figures
    set channel [open $flow_dir/reports/figures.txt a]
    puts $channel $figures
    close $channel
    exit
}

read_libraries
read_db $flow_dir/stitched.odb
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_dont_use $repair_vt_cells
set_layer_parasitics

set block [ord::get_db_block]
set clock_root_instance u_clock_mux.u_mux
set root_net [[[$block findInst $clock_root_instance] findITerm Y] getNet]

# Macro clock pins off the tree
# The tree builder would put the macros on a subtree of their own. Their clock pins are
# hung on the register tree after it is built instead, early enough to cover their hold.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $root_net} {
        utl::error FLW 40 "[$inst getName]/clk is not on [$root_net getName]"
    }
    $iterm disconnect
}

# Clock gate clones
# A gate that clocks a few hundred registers gets a subtree of two or three buffer levels, and
# the tree builder clocks the gate that much earlier than its registers, about 240 ps here.
# The enable, launched at the registers' arrival, lost all of it (run r6). Each large gate is
# split into clones that sit among groups of its registers and drive them without a subtree,
# so a gate's clock is early by its own delay only. The AXI clock gate stays whole, because
# axi_clk is defined on its output.
#
# Each gate and clone drives its group with no buffer, so its master and its group's load set the
# registers' clock slew. Synthesis leaves ICGx2, which gave up to 127.6 ps at TT in the sign-off
# of run r22 against 60 ps, so every gate becomes an ICGx5 (the same 2.27 fF clock pin). The
# clustering leaves groups of 2 to 34 registers, so a group is also halved again while its
# estimated load, 0.49 fF a clock pin and 0.26 fF per um of the sinks' half perimeter on the M5
# clock wire, is over what an ICGx5 drives in about 40 ps at TT. On r22's tree database that left
# at most 39.4 ps at TT on placement estimates. The DC gates drive more, but their enable setup
# is 20 ps longer, and at SS they failed the enable checks of up to 18 gates.
set gate_group_size 12
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_load_bound 18.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc gate_group_load {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    return [expr {0.49 * [llength $items] + 0.26 * $half_perimeter}]
}

# A group with its center, or its halves split again until each is within the bound
proc split_gate_group {group center bound} {
    if {[llength $group] < 2 || [gate_group_load $group] <= $bound} {
        return [list $group $center]
    }
    set halves [cluster_by_location $group 2]
    if {[llength $halves] == 2} {
        # k-means drew every sink to one center, so the list sorted by x is halved instead
        set sorted [lsort -integer -index 1 $group]
        set half [expr {[llength $sorted] / 2}]
        set halves {}
        foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set sum_x 0
            set sum_y 0
            foreach item $part {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            lappend halves $part [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
        }
    }
    set result {}
    foreach {part part_center} $halves {
        lappend result {*}[split_gate_group $part $part_center $bound]
    }
    return $result
}

set axi_gate u_axi_clock_gate.u_gate.u_icg
set split_gates 0
set gate_clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![string match ICG* [$master getName]] || $name eq $axi_gate} continue
    $inst swapMaster $gate_master
    set master $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set sink_count [llength $sinks]
    if {$sink_count <= $gate_group_size && [gate_group_load $sinks] <= $gate_load_bound} continue
    set groups [expr {($sink_count + $gate_group_size - 1) / $gate_group_size}]
    set parts {}
    foreach {group center} [cluster_by_location $sinks $groups] {
        lappend parts {*}[split_gate_group $group $center $gate_load_bound]
    }

    # The first group keeps the gate itself.
    set clock_net [[$inst findITerm CLK] getNet]
    set enable_net [[$inst findITerm ENA] getNet]
    set test_net [[$inst findITerm SE] getNet]
    set g 0
    foreach {group center} $parts {
        incr g
        lassign $center x y
        if {$g == 1} {
            $inst setLocation $x $y
            continue
        }
        set clone [odb::dbInst_create $block $master ${name}_clone_$g]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm ENA] connect $enable_net
        [$clone findITerm SE] connect $test_net
        set clone_net [odb::dbNet_create $block [$gated_net getName]_clone_$g]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        incr gate_clones
    }
    incr split_gates
}
utl::info FLW 44 "split $split_gates clock gates into groups of up to $gate_group_size registers and [format %.0f $gate_load_bound] fF, adding $gate_clones clones, all [$gate_master getName]"


# The enable nets now reach every clone of their gate and are buffered before the tree.
estimate_parasitics -placement
repair_electrical
detailed_placement

# Tree
# The tree builder finds no timing path through a gate whose output carries a generated
# clock, so it would take the AXI clock gate for a sink with no subtree and pad it with
# delay buffers. axi_clk is taken away while the tree is built and comes back with the SDC.
# Only the register tree and the AXI branch are built. Every other gate drives its group
# directly, and the tree builder would otherwise hang a subtree under each clone.
delete_generated_clock [get_clocks axi_clk]

# The builder balances the registers behind gate clones against the others only where it finds
# their arrivals, and it looks for paths that start on the root net. With clk on its port, behind
# the clock mux, it found none (CTS-0179 on every sink) and balanced nothing, which left the
# gated registers 61 ps after the others at SS (run r11). clk starts at the mux output while
# the tree is built; the SDC read after the tree puts it back on its port.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins $clock_root_instance/Y]
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set axi_gated_net [[[$block findInst $axi_gate] findITerm GCLK] getNet]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -clk_nets [list [$root_net getName] [$axi_gated_net getName]]

# Clock port buffers
# The tree builder moves the mux to the middle of its sinks, so the ports' weak drivers would
# face 150 um of wire. A strong buffer at each clock pin drives it instead.
set clock_port_buffer BUFx12f_ASAP7_75t_L
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk scan_clk} {
    set bterm [$block findBTerm $port]
    set pin_box [$bterm getBBox]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] ${port}_port_buffer]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block ${port}_buffered]
    $buffered_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
}
detailed_placement
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
# Read again with the wires estimated, so that the port budgets' reference register is chosen
# as the sign-off chooses it (see the hold step above).
read_constraints $sdc_file

# Nets of the ungated register tree, each with its driver's arrival
set tree {}
set queue [list $root_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend tree [list [$output getNet] $arrival $x $y]
        lappend queue [$output getNet]
    }
}

# Macro clock pins on the tree
# Each macro gets a clock buffer beside its clock pin, fed from the register tree net whose
# arrival, with the wire and that buffer added, comes closest to the register mean less the
# advance. The buffer keeps the pin's 25 fF off the tree. Later passes correct the guess
# for the buffer by the arrival measured in the pass before, and take the register mean
# again, since the new loads on the tree move it. A macro within 8 ps of its target stays.
# The plan's 60 ps advance left every macro input 30 to 96 ps of spare hold at the fast
# corner, while 1,460 write and address inputs missed setup, so the advance was 30 ps. On run
# r14's routed extraction at SS the registers' mean lay at 438.4 ps, 19 ps later than this
# stage's estimate, and the macros at 350.7 to 419.2 ps, up to 49 ps earlier than estimated:
# advances of 19 to 88 ps, with write slack of -85.0 to +39.6 ps and read slack of +85.7 to
# +425.7 ps. The macros are now aimed at the register mean. Net choice is also kept within
# 120 um of the pin: the one macro hung from a trunk net 227 um away (thread 3, even bank)
# moved most, 49 ps, between the estimate and the extraction.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_clock_advance 0.0
set macro_clock_reach 120.0
set macro_clock_buffer BUFx4_ASAP7_75t_L
set buffer_delay {}
set choice {}
set settled {}
foreach pass {1 2 3 4} {
    set register_mean [mean_clock_arrival clk]
    set target [expr {$register_mean - $macro_clock_advance}]
    foreach inst $macros {
        set name [$inst getName]
        if {[dict exists $settled $name]} continue
        set iterm [$inst findITerm clk]
        set pin_box [$iterm getBBox]
        set pin_x [expr {[$pin_box xCenter] + round(1.0 * $dbu)}]
        set pin_y [$pin_box yCenter]
        if {$pass == 1} { dict set buffer_delay $name 25.0 }
        set best {}
        foreach entry $tree {
            lassign $entry net arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $macro_clock_reach} continue
            set estimate [expr {$arrival + 1.7e-3 * $distance * $distance + [dict get $buffer_delay $name]}]
            set cost [expr {abs($estimate - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival $distance]
            }
        }
        if {$best eq ""} {
            utl::error FLW 98 "no register tree net within $macro_clock_reach um of $name/clk"
        }
        lassign $best cost net arrival distance
        dict set choice $name [list $net $arrival $distance]

        set buffer_name [string map {. _ [ {} ] {} \\ {}} $name]_clock_buffer
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $buffer_name]
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            set macro_net [odb::dbNet_create $block ${buffer_name}_net]
            $macro_net setSigType CLOCK
            [$buffer findITerm Y] connect $macro_net
            $iterm connect $macro_net
        } else {
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $net
    }
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk]
    foreach inst $macros {
        set name [$inst getName]
        lassign [dict get $choice $name] net arrival distance
        set buffer_name [string map {. _ [ {} ] {} \\ {}} $name]_clock_buffer
        set measured [get_property [get_pins $buffer_name/Y] arrival_max_rise]
        dict set buffer_delay $name [expr {$measured - $arrival - 1.7e-3 * $distance * $distance}]
        set macro_arrival [get_property [get_pins [string map {\\ {}} $name]/clk] arrival_max_rise]
        if {abs($register_mean - $macro_arrival - $macro_clock_advance) < 8.0} {
            dict set settled $name 1
        }
    }
}
foreach inst $macros {
    lassign [dict get $choice [$inst getName]] net arrival distance
    utl::info FLW 41 [format "%s/clk from %s, %.0f um away" [$inst getName] [$net getName] $distance]
}

set register_mean [mean_clock_arrival clk]
set channel [open $flow_dir/reports/cts.macro_clock.txt w]
puts $channel [format "slow corner: clk registers %.1f ps, axi_clk registers %.1f ps, macro target advance %.1f ps" \
    $register_mean [mean_clock_arrival axi_clk] $macro_clock_advance]
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    set arrival [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise]
    puts $channel [format "%-45s arrival %7.1f ps  advance %6.1f ps" [get_full_name $cell] $arrival [expr {$register_mean - $arrival}]]
}
close $channel

# Timing of the tree before repair
report_wns > $flow_dir/reports/cts_tree.before_repair.txt
report_tns >> $flow_dir/reports/cts_tree.before_repair.txt
report_checks -path_delay max -group_path_count 50 -format end >> $flow_dir/reports/cts_tree.before_repair.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $flow_dir/reports/cts_tree.before_repair.txt

# Setup repair
set cells_before [llength [$block getInsts]]
with_clock_cells_fixed { repair_setup 1 }
set cells_after_setup [llength [$block getInsts]]

detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/cts_tree.check.txt
estimate_parasitics -placement

# Clock reports
report_clock_skew -setup > $flow_dir/reports/cts.slow.clock.txt
report_clock_latency >> $flow_dir/reports/cts.slow.clock.txt
global_connect
write_db $flow_dir/cts_tree.odb
report_stage cts_tree

# Stage figures
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [format "%-8s setup WNS %7.1f TNS %9.1f ps (slow)  skew %5.1f ps  latency %5.1f ps  setup repair cells %d  SLVT %.1f%% of %d  %d s" \
    cts_tree [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_clk_skew_cmd setup 0]}] [mean_clock_arrival clk] [expr {$cells_after_setup - $cells_before}] \
    [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel $figures
close $channel
