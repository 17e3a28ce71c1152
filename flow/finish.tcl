# Final database, netlist and parasitics

source flow/common.tcl
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
    file mkdir $flow_dir/reports $flow_dir/pictures
}
set start_time [clock seconds]
set reports $flow_dir/reports

read_libraries
# The last ECO round's routed database; a trial layout finishes the ECO folder's own.
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$flow_dir/eco.odb"}]
read_db $input
set ::clock_tree_built 1
read_constraints $sdc_file
set_layer_parasitics
set block [ord::get_db_block]

# Fill
# The rows were filled before routing, and the ECO closed the gaps around its own cells, so
# only legality is checked here.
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
