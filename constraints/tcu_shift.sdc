# TCU scan shift mode (test_mode = 1, scan_en = 1). Times in ps, loads in fF.

# clk
# clk keeps its definition in shift mode, although the clock mux passes only scan_clk.
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]

# scan_clk
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Test mode switches the clock mux to scan_clk and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high while shifting, so every scan flop captures its SI input.
set_case_analysis 1 [get_ports scan_en]
# The clock mux is an AO22 gate, and OpenSTA does not infer from test_mode = 1 that its clk input
# is shut, so that arc is disabled here.
set_disable_timing -from A1 -to Y [get_cells u_clock_mux.u_mux]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The GRF macros have a typical view only, so they get 10% instead of 5%, and their setup and
# hold times grow by the same share. STA applies a late check derate to setup checks and an
# early one to hold checks, so the hold time needs its own line.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Every data port is timed against scan_clk with half its period, the tester's strobe window.
set data_inputs [get_ports -filter "direction == input" {fetch_* dispatch_* fpu_* em_* send_* msg_* branch_* axi_clk_en s_axi_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {fetch_* dispatch_* fpu_* em_* send_* msg_* branch_* s_axi_* scan_out*}]
set_input_delay {*}$scan_reference -max [expr {$scan_period / 2}] $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set_output_delay {*}$scan_reference -max [expr {$scan_period / 2}] $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs

# Resets
# rst_n and axi_rst_n are asynchronous inputs. Their assertion reaches the synchronizers' set and
# reset pins, and is bounded by one clk period in this mode as well.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]
# Reset assertion is asynchronous and release is synchronized, so there is no hold relation at the pins.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
