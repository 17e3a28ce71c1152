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

global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# The global placer sees the keep-out only as density, and buffers that its timing repair adds
# can stay there. They are moved to the nearer of its west and south sides.
set block [ord::get_db_block]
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
