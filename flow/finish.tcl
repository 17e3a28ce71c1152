# Fill, final database and netlist, parasitics and hand-off views
# FINISH_STEP=final fills the ECO result and writes the final views at the slow corner.
# FINISH_STEP=views VIEW_CORNER=slow|fast|typical times the final layout at one corner and
# writes that corner's timing model, with the slow one also the LEF, SDC and pin order.
# Every corner has a session of its own, because with several loaded every timing model
# gets the slow clock-to-output and the AXI clock the wrong latency.

source flow/common.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "final"}]
set reports $flow_dir/reports

if {$step eq "views"} {
    set corner_views {slow SS fast FF typical TT}
    set corner $::env(VIEW_CORNER)
    if {![dict exists $corner_views $corner]} {
        utl::error FLW 70 "VIEW_CORNER must be one of [dict keys $corner_views]"
    }
    foreach file $liberty_files {
        read_liberty [string map [list _SS_ _[dict get $corner_views $corner]_] $file]
    }
    read_db $flow_dir/final.odb
    set ::clock_tree_built 1
    set views $flow_dir/views
    file mkdir $views

    # Timing model
    # write_timing_model counts the input driver into every arc, the clock port's too, so
    # the model is written from a copy of the SDC without set_driving_cell. The driver only
    # moves every register's clock by the same amount, so the port budgets keep their
    # reference registers.
    set channel [open $sdc_file]
    set constraints [read $channel]
    close $channel
    if {[llength [regexp -all -inline -line {^set_driving_cell .*$} $constraints]] != 1} {
        utl::error FLW 71 "expected one set_driving_cell line in $sdc_file"
    }
    regexp -line {^set_driving_cell .*$} $constraints driver
    regsub -line {^set_driving_cell .*$} $constraints {} constraints
    set channel [open $views/tcu_model_$corner.sdc w]
    puts $channel $constraints
    close $channel
    read_constraints $views/tcu_model_$corner.sdc
    read_spef $flow_dir/final.spef
    write_timing_model -library_name tcu_$corner -cell_name tcu $views/tcu_$corner.lib
    # The kit ships one RC model, so every corner's parasitics are the same extraction.
    file copy -force $flow_dir/final.spef $views/tcu_$corner.spef

    # Timing of the final layout at this corner, with the SDC's driver back
    eval $driver
    report_checks -path_delay max -group_path_count 20 -format end > $reports/final.$corner.timing.txt
    report_checks -path_delay min -group_path_count 20 -format end >> $reports/final.$corner.timing.txt
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $reports/final.$corner.timing.txt
    report_checks -path_delay min -group_path_count 2 >> $reports/final.$corner.timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final.$corner.timing.txt
    report_clock_skew -setup >> $reports/final.$corner.timing.txt
    report_clock_skew -hold >> $reports/final.$corner.timing.txt
    set figures [format "final %-7s setup WNS %7.1f TNS %9.1f ps  hold WNS %7.1f TNS %9.1f ps  skew %5.1f ps  latency %5.1f ps  (extracted)" \
        $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
        [expr {1e12 * [sta::worst_clk_skew_cmd setup 0]}] [mean_clock_arrival clk]]
    puts $figures
    set channel [open $reports/figures.txt a]
    puts $channel $figures
    close $channel

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/tcu.lef
        file copy -force $sdc_file $views/tcu.sdc

        # Pin order, each edge from its south or west end
        set block [ord::get_db_block]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set die [$block getDieArea]
        set pins {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                    set along [expr {$edge in {west east} ? $y : $x}]
                    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                }
            }
        }
        set channel [open $views/tcu.pins.csv w]
        puts $channel "edge,order,pin,layer,x_um,y_um"
        foreach edge {west north east south} {
            set order 0
            foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
                lassign $pin edge along name layer x y
                puts $channel [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
                incr order
            }
        }
        close $channel
    }
    exit
}

read_libraries
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_layer_parasitics
set block [ord::get_db_block]

# Filler cells
# Plain fillers only, because decaps placed next to routed wires can break M1 spacing. The
# placer fills each gap with its neighbours' threshold flavour, so both flavours in use are
# given (with LVT alone it stops at the first SLVT cell, DPL-0050).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/final.check.txt

# Final database, layout and netlist
# They are written before extraction, which drops the router's patches.
global_connect
set property [odb::dbStringProperty_find $block flow_stage]
if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow_stage final
} else {
    $property setValue final
}
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

# report_cell_usage takes no redirection (STA-0566), so its output is captured.
utl::teeStringBegin
report_cell_usage
set cell_usage [utl::teeStringEnd]
set channel [open $reports/final.cells.txt w]
puts $channel $cell_usage
close $channel
report_stage final

# README picture, kept small
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 420 -display_option {{Instances/Physical/*} false} $flow_dir/pictures/layout.png

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set figures [format "%-8s setup WNS %7.1f TNS %9.1f ps (slow)  SLVT %.1f%% of %d  %d s  (extracted)" \
    final [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {100.0 * $slvt / $cells}] $cells [expr {[clock seconds] - $start_time}]]
puts $figures
set channel [open $reports/figures.txt a]
puts $channel $figures
close $channel
