# Hand-off views of the final layout for the GPU top
# HANDOFF_STEP=model HANDOFF_MODEL=MODE_CORNER (func or shift, ss, tt or ff): one timing model
# HANDOFF_STEP=abstract: abstract LEF, pin order and the netlist with physical cells
# HANDOFF_STEP=check [HANDOFF_LEF=FILE]: the abstract against the pin plan and the keep-out

source flow/common.tcl
set from [expr {[info exists ::env(HANDOFF_FROM)] ? $::env(HANDOFF_FROM) : $flow_dir}]
set out [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set step $::env(HANDOFF_STEP)
file mkdir $out/reports $out/work

# The first line of each committed view says where it came from. The build writes it too,
# because sign-off compares the committed abstract and pin order with the built ones byte
# for byte.
proc origin {what} {
    set database $::from/final.odb
    set hash [string range [lindex [exec sha256sum $database] 0] 0 11]
    return "make handoff generated this $what from $database (sha256 $hash...), do not edit"
}

proc write_with_header {path header body} {
    set channel [open $path w]
    puts $channel $header
    puts -nonewline $channel $body
    close $channel
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc microns {value} {
    set text [format %.3f [expr {$value / double($::dbu)}]]
    regsub {\.?0+$} $text {} text
    return $text
}

# Layers that the abstract leaves open over the keep-out: the ones that settings keep clear, and
# the implants, since no cell stands in the keep-out and the top places its own cells there
proc open_layers {} {
    set layers $::keepout_layers
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "IMPLANT"} { lappend layers [$layer getName] }
    }
    return $layers
}

# Timing model
# Only this corner's libraries are loaded, because with several loaded every model gets the
# slow clock-to-output. The GRF macro has a typical view only, and keeps it at every corner.
if {$step eq "model"} {
    set model $::env(HANDOFF_MODEL)
    lassign [split $model _] mode corner
    set mode_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
    set kit_corner [dict get {ss SS tt TT ff FF} $corner]
    set main_clock [dict get {func clk shift scan_clk} $mode]
    file delete $out/tcu_$model.lib

    read_libraries $kit_corner
    read_db $from/final.odb
    set ::clock_tree_built 1

    # write_timing_model counts the input driver into every arc, the clock port's too, so the
    # model is written from a copy of the SDC without set_driving_cell. The driver only moves
    # every register's clock by the same amount, so the port budgets keep their reference
    # registers.
    set constraints [read_file $mode_sdc]
    set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
    if {[llength $drivers] != 1} {
        utl::error FLW 80 "expected one set_driving_cell line in $mode_sdc, found [llength $drivers]"
    }
    set driver [lindex $drivers 0]
    regsub -line {^set_driving_cell .*$} $constraints {} constraints
    set channel [open $out/work/tcu_$model.sdc w]
    puts -nonewline $channel $constraints
    close $channel
    read_constraints $out/work/tcu_$model.sdc

    # The kit ships one RC model (rcx_patterns.rules holds a single density model), so there is
    # no maximum or minimum RC extraction. Every corner reads the same parasitics, unscaled.
    read_spef $from/final.spef
    write_timing_model -library_name tcu_$model -cell_name tcu $out/work/tcu_$model.lib
    set header "/* [origin "timing model"]; parasitics $from/final.spef, constraints $mode_sdc without\
        set_driving_cell, $kit_corner libraries */"
    write_with_header $out/tcu_$model.lib $header [read_file $out/work/tcu_$model.lib]

    # Timing of the final layout in this mode and corner, with the SDC's driver back
    eval $driver
    set report $out/reports/timing.$model.txt
    report_checks -path_delay max -group_path_count 20 -format end > $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -group_path_count 2 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -setup >> $report
    report_clock_skew -hold >> $report
    set figures [format "%-9s setup WNS %7.1f TNS %9.1f ps  hold WNS %7.1f TNS %9.1f ps  skew %5.1f ps  %s mean arrival %5.1f ps  (extracted)" \
        $model [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
        [expr {1e12 * [sta::worst_clk_skew_cmd setup 0]}] $main_clock [mean_clock_arrival $main_clock]]
    puts $figures
    set channel [open $out/reports/figures.txt a]
    puts $channel $figures
    close $channel
    exit
}

# Abstract, pin order and physical netlist
if {$step eq "abstract"} {
    file delete $out/tcu.lef $out/tcu.pins.csv $out/tcu_physical.v
    read_db $from/final.odb
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]

    # Netlist with fillers, taps and supplies, for LVS at the top
    write_verilog -include_pwr_gnd $out/tcu_physical.v

    # Pin order
    # Each signal pin is assigned the edge that its shape touches, and each edge is listed from
    # its south or west end. The supply pins are the M7 straps over the block, so they are left
    # to the abstract.
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edges {}
                if {[$box xMin] == [$die xMin]} { lappend edges west }
                if {[$box xMax] == [$die xMax]} { lappend edges east }
                if {[$box yMin] == [$die yMin]} { lappend edges south }
                if {[$box yMax] == [$die yMax]} { lappend edges north }
                if {[llength $edges] != 1} {
                    utl::error FLW 81 "pin [$bterm getName] touches [llength $edges] edges of the die"
                }
                set edge [lindex $edges 0]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set along [expr {$edge in {west east} ? $y : $x}]
                lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] [microns [expr {$x - [$die xMin]}]] [microns [expr {$y - [$die yMin]}]]]
            }
        }
    }
    set rows "edge,order,port,direction,layer,x_um,y_um\n"
    foreach edge {west north east south} {
        set order 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name direction layer x y
            append rows "$edge,$order,$name,$direction,$layer,$x,$y\n"
            incr order
        }
    }
    write_with_header $out/tcu.pins.csv "# [origin "pin order"]; edges run from their south or west end" $rows

    # Abstract
    # -bloat_occupied_layers covers the whole outline on every layer in use, so the keep-out is
    # cut out of the obstructions of the open layers afterwards. Pins, the supply straps on M7
    # and the M6 and M7 obstructions stay as written.
    write_abstract_lef -bloat_occupied_layers $out/work/tcu_bloated.lef
    set keepout [expr {round($keepout_size * $dbu)}]
    set width [$die dx]
    set height [$die dy]
    set hole [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    set open [open_layers]
    set lines {}
    set in_obstruction 0
    set layer ""
    set cut 0
    foreach line [split [string trimright [read_file $out/work/tcu_bloated.lef] "\n"] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        if {!$in_obstruction} {
            lappend lines $line
            continue
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$layer ni $open || ![regexp {^\s*RECT\s} $line]} {
            lappend lines $line
            continue
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
            utl::error FLW 82 "obstruction on $layer not understood: $line"
        }
        lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] x1 y1 x2 y2
        if {$x2 <= $hole_x1 || $x1 >= $hole_x2 || $y2 <= $hole_y1 || $y1 >= $hole_y2} {
            lappend lines $line
            continue
        }
        # Below and above the hole at full width, then beside it
        set pieces {}
        if {$y1 < $hole_y1} { lappend pieces [list $x1 $y1 $x2 $hole_y1] }
        if {$y2 > $hole_y2} { lappend pieces [list $x1 $hole_y2 $x2 $y2] }
        set low [expr {max($y1, $hole_y1)}]
        set high [expr {min($y2, $hole_y2)}]
        if {$x1 < $hole_x1} { lappend pieces [list $x1 $low $hole_x1 $high] }
        if {$x2 > $hole_x2} { lappend pieces [list $hole_x2 $low $x2 $high] }
        foreach piece $pieces {
            lappend lines "${indent}RECT  [join [lmap value $piece { microns $value }] { }] ;"
        }
        incr cut
    }
    if {!$cut} {
        utl::error FLW 83 "no obstruction of [join $open {, }] reached the keep-out, so nothing was cut"
    }
    write_with_header $out/tcu.lef "# [origin abstract]" "[join $lines \n]\n"
    puts "abstract: keep-out of $keepout_size um cut out of $cut obstructions on [join $open {, }]"
    exit
}

# Abstract check
# A fresh session reads the abstract as the top will, with the seven-layer technology, and
# holds it to the pin plan in settings, the keep-out and the pin order.
if {$step eq "check"} {
    set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$out/tcu.lef"}]
    set failures 0
    proc check {name ok detail} {
        puts "[expr {$ok ? "PASS" : "FAIL"}]  $name: $detail"
        if {!$ok} { incr ::failures }
    }
    foreach file [list [lindex $lef_files 0] $lef $out/tcu.pins.csv] {
        if {![file exists $file]} {
            puts "FAIL  files: $file is missing"
            exit 1
        }
    }
    read_lef [lindex $lef_files 0]
    read_lef $lef
    set master [[ord::get_db] findMaster tcu]
    if {$master eq "NULL"} {
        puts "FAIL  abstract: $lef holds no macro tcu"
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set keepout [expr {round($keepout_size * $dbu)}]
    set hole [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
    check outline [expr {$width == round($die_width * $dbu)}] "[microns $width] x [microns $height] um"

    # Expected edge and layers of each port, by the first pattern that takes it
    set expected {}
    foreach {edge span layers patterns} $pin_groups {
        foreach pattern $patterns {
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                if {[string match $pattern $name] && ![dict exists $expected $name]} {
                    dict set expected $name [list $edge $layers]
                }
            }
        }
    }
    set planned {}
    foreach row [lrange [split [string trim [read_file $out/tcu.pins.csv]] "\n"] 2 end] {
        lassign [split $row ,] edge order name direction layer
        dict set planned $name [list $edge $layer]
    }

    set unplanned {}
    set off_edge {}
    set wrong_layer {}
    set unlisted {}
    set supply_off_m7 {}
    set signals 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "M7"} { lappend supply_off_m7 $name }
            }
            continue
        }
        incr signals
        if {![dict exists $expected $name]} {
            lappend unplanned $name
            continue
        }
        lassign [dict get $expected $name] edge layers
        foreach box $boxes {
            set touches [dict get [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
            set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $width && [$box yMax] <= $height}]
            if {!$touches || !$inside} { lappend off_edge $name }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { lappend wrong_layer "$name ($layer)" }
            if {![dict exists $planned $name] || [dict get $planned $name] ne [list $edge $layer]} {
                lappend unlisted $name
            }
        }
        if {![llength $boxes]} { lappend off_edge $name }
    }
    proc some {names} {
        return [expr {[llength $names] ? ": [join [lrange [lsort -unique $names] 0 4] {, }]" : ""}]
    }
    check pins/count [expr {$signals == [dict size $planned] && $signals > 0}] \
        "$signals signal pins in the abstract, [dict size $planned] in the pin order"
    check pins/planned [expr {![llength $unplanned]}] "[llength $unplanned] pins in no pin group[some $unplanned]"
    check pins/edges [expr {![llength $off_edge]}] "[llength $off_edge] pins off their edge[some $off_edge]"
    check pins/layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off their layer[some $wrong_layer]"
    check pins/order [expr {![llength $unlisted]}] "[llength $unlisted] pins not in the pin order as placed[some $unlisted]"
    check pins/supply [expr {![llength $supply_off_m7]}] "[llength $supply_off_m7] supply shapes off M7[some $supply_off_m7]"

    # Obstructions: the open layers cover the outline but the keep-out, and the others all of it.
    # Coverage is judged on the grid of every rectangle's edges, one sample inside each cell.
    set by_layer {}
    foreach box [$master getObstructions] {
        dict lappend by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    proc uncovered {rects area_rects} {
        set xs {}
        set ys {}
        foreach rect [concat $rects $area_rects] {
            lassign $rect x1 y1 x2 y2
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set missed 0
        foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
            foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
                set x [expr {($xa + $xb) / 2.0}]
                set y [expr {($ya + $yb) / 2.0}]
                set wanted 0
                foreach rect $area_rects {
                    lassign $rect x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set wanted 1 }
                }
                if {!$wanted} continue
                set covered 0
                foreach rect $rects {
                    lassign $rect x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set covered 1 }
                }
                if {!$covered} { set missed 1 }
            }
        }
        return $missed
    }
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    set outline_rects [list [list 0 0 $width $hole_y1] [list 0 $hole_y1 $hole_x1 $height]]
    set open [open_layers]
    set judged [concat $keepout_layers M6 M7]
    foreach layer $open {
        if {$layer ni $judged && [dict exists $by_layer $layer]} { lappend judged $layer }
    }
    foreach layer $judged {
        if {![dict exists $by_layer $layer]} {
            check keepout/$layer 0 "no obstruction on $layer"
            continue
        }
        set rects [dict get $by_layer $layer]
        if {$layer in $open} {
            set inside 0
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x2 > $hole_x1 && $x1 < $hole_x2 && $y2 > $hole_y1 && $y1 < $hole_y2} { incr inside }
            }
            set gap [uncovered $rects $outline_rects]
            set detail "open over the keep-out, obstructed elsewhere"
            if {$inside} {
                set detail "$inside obstructions reach into the keep-out"
            } elseif {$gap} {
                set detail "part of the outline outside the keep-out is not obstructed"
            }
            check keepout/$layer [expr {!$inside && !$gap}] $detail
        } else {
            set gap [uncovered $rects [list [list 0 0 $width $height]]]
            check keepout/$layer [expr {!$gap}] [expr {$gap ? "part of the outline is not obstructed" : \
                "obstructed over the whole outline, the keep-out included"}]
        }
    }
    foreach layer [dict keys $by_layer] {
        if {$layer in $open || $layer in {M6 M7}} continue
        check layers/$layer 0 "an obstruction on $layer, which the abstract should not hold"
    }
    if {$failures} {
        puts "handoff check: $failures failed in $lef"
        exit 1
    }
    puts "handoff check: $lef passes"
    exit
}

utl::error FLW 84 "HANDOFF_STEP must be model, abstract or check, not $step"
