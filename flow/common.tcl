# Shared procedures of the TCU flow stages

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $flow_dir/reports $flow_dir/pictures

# Libraries of one corner
# The kit's clock gate conditions its falling clock arc on (ENA) + (!ENA * SE), and OpenSTA then
# passes no clock through the gate once the shift mode holds SE at 1, so every register behind a
# gate would have no check in that mode. The gate is read from a copy without the condition, as
# the sign-off reads it. Each session writes its own copy, since stages run side by side.
proc read_libraries {{corner SS}} {
    file mkdir $::flow_dir/liberty
    foreach file $::liberty_files {
        set file [string map [list _SS_ _${corner}_] $file]
        if {[file extension $file] ne ".lib"} {
            read_liberty $file
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            read_liberty $file
            continue
        }
        set copy $::flow_dir/liberty/[file rootname [file tail $file]].[pid].lib
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        read_liberty $copy
        file delete $copy
    }
}

proc read_constraints {file} {
    # OpenSTA only warns when a name matches nothing, so every warning while the SDC is read
    # is taken as an error.
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$file: [llength $warnings] warnings while reading it, first: [lindex $warnings 0]"
    }
}

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform's clock wire estimate (51 ohm/um) is an average over thin layers; the tree
    # is routed on M4 to M7, so clocks take M5's values.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {stage} {
    read_libraries
    read_db $::flow_dir/$stage.odb
    read_constraints $::sdc_file
    set_dont_use $::dont_use_cells
    set_dont_use $::repair_vt_cells
    set_layer_parasitics
}

# repair_design passes over nets under case analysis, which left the scan enable and its
# gate clones' SE pins with up to 2.6 ns of slew (sign-off of run r11). The test ports' cases
# are lifted while it runs.
proc repair_electrical {} {
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    repair_design -max_utilization [expr {100 * $::max_utilization}]
    set_case_analysis 0 $test_ports
}

proc repair_setup {{after_tree 0}} {
    set vt_cells {}
    foreach cell [get_lib_cells $::repair_vt_cells] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend vt_cells $cell }
    }
    unset_dont_use $vt_cells
    if {$after_tree} {
        # With clock reconvergence pessimism removal on, every move took minutes on this design,
        # because the required times were updated across the whole tree. Setup is repaired with
        # it off, and the allowance stands in for the common-path credit that it would give. A
        # pass over every failing endpoint takes hours, so the repair is capped and what is left
        # goes on to the next stage.
        set crpr_allowance 30.0
        set repair_iterations 4000
        set ::sta_crpr_enabled 0
        repair_timing -setup -setup_margin [expr {$::setup_margin - $crpr_allowance}] -skip_buffer_removal \
            -max_iterations $repair_iterations -max_utilization [expr {100 * $::max_utilization}] -verbose
        set ::sta_crpr_enabled 1
    } else {
        repair_timing -setup -setup_margin $::setup_margin -max_utilization [expr {100 * $::max_utilization}] -verbose
    }
    set_dont_use $vt_cells
}

# Summary, worst paths and a picture of one stage
# k-means of located items ({object x y} each) into a given number of groups, seeded evenly
# along the items sorted by x; returns members and center of each group that is not empty
proc cluster_by_location {items groups} {
    set count [llength $items]
    set sorted [lsort -integer -index 1 $items]
    set centers {}
    for {set g 0} {$g < $groups} {incr g} {
        lappend centers [lrange [lindex $sorted [expr {(2 * $g + 1) * $count / (2 * $groups)}]] 1 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $groups {}]
        foreach item $items {
            lassign $item object x y
            set best 0
            set best_distance inf
            set g 0
            foreach center $centers {
                set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
                if {$distance < $best_distance} {
                    set best $g
                    set best_distance $distance
                }
                incr g
            }
            lset members $best [concat [lindex $members $best] [list $item]]
        }
        set moved {}
        foreach group $members center $centers {
            if {![llength $group]} {
                lappend moved $center
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$moved eq $centers} break
        set centers $moved
    }
    set result {}
    foreach group $members center $centers {
        if {[llength $group]} { lappend result $group $center }
    }
    return $result
}

proc report_stage {stage} {
    set reports $::flow_dir/reports
    set block [ord::get_db_block]

    set std_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set std_area [expr {$std_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]

    set wns [sta::format_time [sta::worst_slack_cmd max] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set summary [format "%-14s cells %6d  SLVT %5d  std area %9.1f  macro area %8.1f  utilization %5.1f%%  WNS %8s ps  TNS %10s ps" \
        $stage $cells $slvt $std_area $macro_area $utilization $wns $tns]
    puts $summary
    set channel [open $reports/summary.txt a]
    puts $channel $summary
    close $channel

    report_tns > $reports/$stage.timing.txt
    report_wns >> $reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 20 -format end >> $reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/$stage.timing.txt
    report_design_area > $reports/$stage.area.txt

    # The picture is drawn without a display. Cells are too small to show at this size, so
    # placed stages show their density with the supply grid hidden.
    set ::env(QT_QPA_PLATFORM) offscreen
    set options {}
    if {[string match *place* $stage]} {
        set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
                     -display_option {{Heat Maps/Placement Density} true}}
    }
    save_image -width 600 {*}$options $::flow_dir/pictures/$stage.png
}

proc finish_stage {stage} {
    # Buffers and cells added in the stage get their supply pins from the stored rules.
    global_connect
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block flow_stage]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block flow_stage $stage
    } else {
        $property setValue $stage
    }
    write_db $::flow_dir/$stage.odb
    report_stage $stage
}
