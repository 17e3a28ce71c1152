# Floorplan and scan targets
# Usage: CHECK_DB=DATABASE [CHECK_SETTINGS=FILE] openroad -exit scripts/check_floorplan.tcl

source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

# Targets
set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect {1.395 1.405}
# Cells and macros over the core after placement, with room left for the tree and hold repair
set placed_utilization_limit 0.70
set target_keepout 12.0
set target_keepout_layers {M1 M2 M3 M4 M5}
set target_top_layer M7
set target_signal_layers M2-M7
set target_clock_layers M4-M7
set target_track_share 0.25
set target_edges {
    west  {fetch_* dispatch_*}
    east  {fpu_* em_*}
    south {send_* msg_*}
    north {branch_* axi_clk_en s_axi_*}
}
# Port groups held to one half of their edge: pattern, edge, half
set target_halves {
    fetch_*    west north
    dispatch_* west north
    fpu_*      east north
    em_*       east south
}
# Threads by macro column, west to east, and each column's orientation, pins towards the logic
set target_columns {{0 1 2} {3 4 5}}
set target_orientations {MY R0}
set target_macro_count 12
set slvt_share_limit 0.35
set unscanned_patterns {u_core_reset_sync.* u_axi_reset_sync.*}

set failures 0
proc check {name ok detail} {
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  database: CHECK_DB is not set or names no file"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Settings
check settings/utilization [expr {abs($core_utilization - $target_utilization) < 1e-9}] \
    "core_utilization $core_utilization, target $target_utilization"
check settings/signal_layers [expr {$signal_layers eq $target_signal_layers}] \
    "signal layers $signal_layers, target $target_signal_layers"
check settings/clock_layers [expr {$clock_layers eq $target_clock_layers}] \
    "clock layers $clock_layers, target $target_clock_layers"
set pin_layers {}
foreach {edge span layers patterns} $pin_groups {
    lappend pin_layers {*}$layers
}
set routing_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_names [$layer getName] }
}
set allowed [lrange $routing_names 0 [lsearch $routing_names $target_top_layer]]
set bad_layers {}
foreach layer [lsort -unique $pin_layers] {
    if {$layer ni $allowed} { lappend bad_layers $layer }
}
check settings/pin_layers [expr {![llength $bad_layers]}] "pin layers [lsort -unique $pin_layers]"

# Outline and utilization
set aspect [expr {$height / $width}]
lassign $target_aspect aspect_low aspect_high
check outline/aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.3f x %.3f um, height/width %.4f, target %s to %s" $width $height $aspect $aspect_low $aspect_high]

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    check utilization/start 0 "the database carries no start_utilization from the floorplan"
} else {
    set start [$property getValue]
    check utilization/start [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% at the floorplan, target %.1f%% within %.1f" [expr {100 * $start}] \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

set cell_area 0.0
set unplaced 0
# Filler cells fill the rows once the layout is routed, so they count in neither figure.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
}
set placed_utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
check utilization/placed [expr {$unplaced == 0 && $placed_utilization <= $placed_utilization_limit}] \
    [format "%d instances unplaced, %.2f%% of the core, limit %.0f%%" $unplaced \
        [expr {100 * $placed_utilization}] [expr {100 * $placed_utilization_limit}]]

set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr std_cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
set slvt_share [expr {$std_cells ? double($slvt_cells) / $std_cells : 0.0}]
check cells/slvt [expr {$std_cells > 0 && $slvt_share <= $slvt_share_limit}] \
    [format "%d of %d cells SLVT (%.2f%%), limit %.0f%%" $slvt_cells $std_cells [expr {100 * $slvt_share}] \
        [expr {100 * $slvt_share_limit}]]

# North-east keep-out
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - round($target_keepout * $dbu)}] [expr {[$die yMax] - round($target_keepout * $dbu)}] \
    [$die xMax] [$die yMax]
proc inside_keepout {box} {
    return [expr {[$box xMax] > [$::keepout xMin] && [$box xMin] < [$::keepout xMax] &&
                  [$box yMax] > [$::keepout yMin] && [$box yMin] < [$::keepout yMax]}]
}
proc covers_keepout {box} {
    return [expr {[$box xMin] <= [$::keepout xMin] && [$box xMax] >= [$::keepout xMax] &&
                  [$box yMin] <= [$::keepout yMin] && [$box yMax] >= [$::keepout yMax]}]
}

# Before detailed placement the cells are not on their sites yet, so there a cell counts by its centre.
set stage_property [odb::dbStringProperty_find $block flow_stage]
set legalized [expr {$stage_property ne "NULL" && [$stage_property getValue] in
                     {placed stitched cts_tree cts global_route route eco_hold eco final}}]
set intruders {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {!$legalized} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set box [odb::Rect]
        $box init $x $y $x $y
    }
    if {[inside_keepout $box]} { lappend intruders [$inst getName] }
}
check keepout/instances [expr {![llength $intruders]}] \
    "[llength $intruders] instances inside [lrange $intruders 0 4][expr {$legalized ? {} : {, by centre before legalization}}]"

set intruders {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[inside_keepout $box]} { lappend intruders [$bterm getName] }
        }
    }
}
check keepout/pins [expr {![llength $intruders]}] "[llength $intruders] pins inside [lrange $intruders 0 4]"

set shapes {}
set routed_nets 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![inside_keepout $box]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $target_keepout_layers} { dict incr shapes "[$net getName]/$layer" }
            }
        }
    }
    # Detailed-routed wires are not read here: dbWire getShape cannot be called from this
    # OpenROAD's Tcl (it takes no shape argument and aborts on an entry index), and a reader
    # through dbWireDecoder is not written yet. A net with wires makes this item fail as
    # not judged.
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
check keepout/routing [expr {![dict size $shapes] && !$routed_nets}] \
    "[dict size $shapes] nets with M1 to M5 supply shapes inside [lrange [dict keys $shapes] 0 4]; [expr {$routed_nets ? "$routed_nets nets have detailed wires, which this script cannot read: not judged" : "no detailed wires"}]"

set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]] && ![$blockage isSoft]} { set blocked 1 }
}
check keepout/placement_blockage $blocked "a hard placement blockage covers the keep-out"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} { lappend obstructed [[$box getTechLayer] getName] }
}
set missing {}
foreach layer $target_keepout_layers {
    if {$layer ni $obstructed} { lappend missing $layer }
}
check keepout/routing_blockages [expr {![llength $missing]}] "routing blockages cover it on [lsort -unique $obstructed], missing: $missing"

# Pins
set misplaced {}
set unplaced_pins {}
set sides {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced_pins $name
        continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ni $allowed} { lappend wrong_layer $name }
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [expr {2 * $along >= [$die yMax] ? "north" : "south"}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [expr {2 * $along >= [$die yMax] ? "north" : "south"}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [expr {2 * $along >= [$die xMax] ? "east" : "west"}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [expr {2 * $along >= [$die xMax] ? "east" : "west"}]
    } else {
        lappend misplaced "$name (off the edge)"
        continue
    }
    dict set sides $name [list $edge $along]
    foreach {target patterns} $target_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $edge ne $target} { lappend misplaced "$name ($edge, not $target)" }
        }
    }
    foreach {pattern target target_half} $target_halves {
        if {[string match $pattern $name] && $edge eq $target && $half ne $target_half} {
            lappend misplaced "$name ($half half of $edge)"
        }
    }
}
check pins/placed [expr {![llength $unplaced_pins]}] "[llength $unplaced_pins] ports without a pin [lrange $unplaced_pins 0 4]"
check pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
check pins/layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins above $target_top_layer [lrange $wrong_layer 0 4]"

# Bit order: along each bus, positions rise or fall with the bit index.
set buses {}
dict for {name place} $sides {
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit {*}$place]
    }
}
set disordered {}
dict for {base bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set edges [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    set positions [lmap bit $bits {lindex $bit 2}]
    if {[llength $edges] > 1 || ($positions ne [lsort -integer -increasing $positions] &&
                                 $positions ne [lsort -integer -decreasing $positions])} {
        lappend disordered $base
    }
}
check pins/bit_order [expr {![llength $disordered]}] "[dict size $buses] buses, out of order: [lrange $disordered 0 4]"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check macros/count [expr {[llength $macros] == $target_macro_count}] "[llength $macros] macros, target $target_macro_count"
set columns {}
set positions {}
set orientations {}
foreach inst $macros {
    if {![regexp {g_thread\\?\[(\d+)\\?\]\.u_grf_bank\.u_(even|odd)\.u_ram$} [$inst getName] -> thread bank]} {
        check macros/names 0 "[$inst getName] is not a GRF macro path"
        continue
    }
    lassign [$inst getLocation] x y
    dict set positions $thread,$bank [list $x $y]
    dict lappend columns $x $thread
    dict lappend orientations $x "[$inst getName] [$inst getOrient]"
}
set column_threads {}
set wrong {}
foreach x [lsort -integer [dict keys $columns]] target_orientation $target_orientations {
    if {$x eq ""} break
    lappend column_threads [lsort -integer -unique [dict get $columns $x]]
    foreach entry [dict get $orientations $x] {
        if {[lindex $entry 1] ne $target_orientation} { lappend wrong $entry }
    }
}
check macros/orientation [expr {![llength $wrong]}] "[llength $wrong] turned away from the logic [lrange $wrong 0 2]"
check macros/columns [expr {$column_threads eq $target_columns}] "threads by column, west to east: $column_threads"
set stacked {}
foreach column $target_columns {
    foreach thread $column {
        if {![dict exists $positions $thread,even] || ![dict exists $positions $thread,odd]} {
            lappend stacked "thread $thread incomplete"
            continue
        }
        lassign [dict get $positions $thread,even] even_x even_y
        lassign [dict get $positions $thread,odd] odd_x odd_y
        if {$even_x != $odd_x || $even_y <= $odd_y} { lappend stacked "thread $thread" }
    }
}
check macros/even_above_odd [expr {![llength $stacked]}] "threads out of place: $stacked"

# Routing layers
set above {}
foreach layer $routing_names {
    if {$layer ni $allowed} { lappend above $layer }
}
check layers/technology [expr {![llength $above]}] "routing layers $routing_names"
set high_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni $allowed} { dict incr high_wires [$net getName] }
        }
    }
}
check layers/wires [expr {![dict size $high_wires]}] "nets above $target_top_layer: [dict keys $high_wires]"

# Grid share of the M6 and M7 tracks over the core
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        check grid/$name 0 "no tracks on $name"
        continue
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
    set half_width [expr {[$layer getWidth] / 2}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set strap_width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
                set clearance [expr {[$layer getSpacing $strap_width] + $half_width}]
                if {$horizontal} {
                    lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 [lsort -unique $spans]]
    set total 0
    set taken 0
    set next 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        incr total
        while {$next < [llength $spans] && [lindex $spans $next 1] <= $track} { incr next }
        for {set index $next} {$index < [llength $spans] && [lindex $spans $index 0] < $track} {incr index} {
            if {[lindex $spans $index 1] > $track} {
                incr taken
                break
            }
        }
    }
    set share [expr {$total ? double($taken) / $total : 1.0}]
    check grid/$name [expr {$total > 0 && [llength $spans] > 0 && $share <= $target_track_share}] \
        [format "%d of %d tracks under supply straps (%.1f%%), limit %.0f%%" $taken $total [expr {100 * $share}] \
            [expr {100 * $target_track_share}]]
}

# Scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$scan_enable getName] 1]
proc driven_by_scan_enable {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[dict exists $::enable_nets [$net getName]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set plain {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set unscanned 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern [$inst getName]]} { set unscanned 1 }
    }
    if {$unscanned} continue
    if {![string match SDF* $master]} {
        lappend plain [$inst getName]
        continue
    }
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $input eq "NULL" || ![driven_by_scan_enable $enable]} {
        lappend loose [$inst getName]
    } else {
        dict set enable_nets [$enable getName] 1
    }
}
check scan/flops [expr {$scan_flops > 0 && ![llength $plain]}] "$scan_flops scan flops, [llength $plain] plain [lrange $plain 0 4]"
check scan/enable [expr {![llength $loose]}] "[llength $loose] scan flops without SI or without SE on scan_en [lrange $loose 0 4]"
puts "note: chain order and length are not judged until the chains are stitched"

puts "check-floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
