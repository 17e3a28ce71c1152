# Global placement, timing driven

source flow/common.tcl
load_stage scan

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so test_mode and scan_en get theirs
# from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
    insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${port}_port_buffer
}

# Read select beside its macro column
# Each macro's 256 read data bits feed about six cells apiece: the links of the five read
# chains and the read-modify-write merge. In run r14 the global placer put the east column's
# links beside that column and the router ended clean; in run r15, with a netlist that differed
# only in the fetch word's registers, it piled the west column's links of threads 1 and 2 and
# part of the east column's in x = 70 to 115 um (up to 936 loads in one 10 x 40 um bin, against
# 237 in r14), and the router stalled there with 12,069 markers after iteration 5. Neither a
# second relief screen (the pile moved west), padding for those cells nor routability-driven
# placement (no inflation) moved them in trials on r15's database. Here a first, wirelength-
# only placement gives the band its natural packing; then each column gets a fence of
# read_select_width beside its hold room, whose members are the loads of its macros' read data
# nets (through one buffer) and every other cell that the first placement put inside it, so
# that the fence keeps the density that the placer chose. The second, timing-driven placement
# keeps the members inside and the rest outside, and the fences are removed after it, so the
# repairs, the tree and the detailed placer see no region.
set read_select_width 40.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc read_data_loads {macros} {
    set loads {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                dict set loads $inst 1
                # Timing-driven placement may have buffered the read data net.
                if {[[$inst getMaster] getName] ni {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                                                      BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}} continue
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    foreach next [[$out getNet] getITerms] {
                        if {![$next isOutputSignal]} { dict set loads [$next getInst] 1 }
                    }
                }
            }
        }
    }
    return [dict keys $loads]
}

set columns {west {} east {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {[$inst getOrient] eq "MY"} {
        dict lappend columns west $inst
    } else {
        dict lappend columns east $inst
    }
}
set room [expr {round(([lindex $macro_halo 0] + $hold_room_width) * $dbu)}]
set width [expr {round($read_select_width * $dbu)}]
set fences {}
foreach {edge macros} $columns {
    if {[llength $macros] != 6} {
        utl::error FLW 112 "expected six macros in the $edge column, found [llength $macros]"
    }
    set y0 [lindex [lsort -integer [lmap m $macros {[$m getBBox] yMin}]] 0]
    set y1 [lindex [lsort -integer [lmap m $macros {[$m getBBox] yMax}]] end]
    if {$edge eq "west"} {
        set x0 [expr {[[[lindex $macros 0] getBBox] xMax] + $room}]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [expr {[[[lindex $macros 0] getBBox] xMin] - $room}]
        set x0 [expr {$x1 - $width}]
    }
    dict set fences $edge [list $x0 $y0 $x1 $y1 [read_data_loads $macros]]
}

global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

# The placer counts the area of every soft blockage in the core against each fence's free area
# (6,153 um2 here, wherever the fence lies), which rejects fences at the band's density
# (GPL-0301). For the second placement the hold rooms are lifted and each relief screen keeps
# only its part outside the fences; the hold rooms border the fences, and the members already
# stand at the density that the screen gave the first placement. All of them are restored
# after it, as the floorplan made them.
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
}
set hold_room_dbu [expr {round($hold_room_width * $dbu)}]
set pass_blockages {}
foreach saved $soft_blockages {
    lassign $saved x0 y0 x1 y1 density
    # A hold room is as wide as its room and no wider.
    if {$x1 - $x0 <= $room} continue
    set pieces [list [list $x0 $x1]]
    foreach {edge fence} $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$y1 <= $fy0 || $y0 >= $fy1} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$px1 <= $fx0 || $px0 >= $fx1} {
                lappend cut $piece
                continue
            }
            if {$px0 < $fx0} { lappend cut [list $px0 $fx0] }
            if {$px1 > $fx1} { lappend cut [list $fx1 $px1] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece px0 px1
        set blockage [odb::dbBlockage_create $block $px0 $y0 $px1 $y1]
        $blockage setSoft
        $blockage setMaxDensity $density
        lappend pass_blockages $blockage
    }
}

set regions {}
foreach {edge fence} $fences {
    lassign $fence x0 y0 x1 y1 loads
    set region [odb::dbRegion_create $block read_select_$edge]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region read_select_$edge]
    set members [dict create]
    foreach inst $loads {
        dict set members $inst 1
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set members $inst 1
            incr inside
        }
    }
    set area 0.0
    foreach inst [dict keys $members] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set fence_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    utl::info FLW 113 [format "read select fence %s: x %.1f to %.1f um, %d read data loads and %d cells \
        placed inside it, %.1f um2 of cells in %.1f um2 (%.1f%%)" $edge [expr {$x0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [llength $loads] $inside $area $fence_area [expr {100.0 * $area / $fence_area}]]
    lappend regions $region $group
}

global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach blockage $pass_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach saved $soft_blockages {
    lassign $saved x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity $density
}

# The global placer sees the keep-out only as density, and buffers that its timing repair adds
# can stay there. They are moved to the nearer of its west and south sides.
set die [$block getDieArea]
set keepout_dbu [expr {round($keepout_size * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set keepout_x [expr {[$die xMax] - $keepout_dbu}]
set keepout_y [expr {[$die yMax] - $keepout_dbu}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} continue
    lassign [$inst getLocation] x y
    if {[$box xMax] - $keepout_x < [$box yMax] - $keepout_y} {
        $inst setLocation [expr {$keepout_x - [$box getDX]}] $y
    } else {
        $inst setLocation $x [expr {$keepout_y - [$box getDY]}]
    }
    incr moved
}
utl::info FLW 30 "$moved cells moved out of the keep-out"
estimate_parasitics -placement

finish_stage global_place
