# TCU functional mode (test_mode = 0, scan_en = 0). Times in ps, loads in fF.

# clk
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk
# The AXI clock gate passes every other clk edge, so axi_clk is clk divided by two and in phase with it.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock_gate.*u_icg/GCLK]

# scan_clk
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds the clock mux on clk and every scan flop and clock gate out of test.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so scan flops capture their D inputs.
set_case_analysis 0 [get_ports scan_en]
# The clock mux is an AO22 gate, and OpenSTA does not infer from test_mode = 0 that its scan_clk
# input is shut, so that arc is disabled here.
set_disable_timing -from B1 -to Y [get_cells u_clock_mux.u_mux]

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
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

proc budget {reference budget patterns} {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} {
            error "no port matches $pattern"
        }
    }
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# West: fetch and dispatch
budget $core_reference 530 {fetch_* dispatch_*}

# West: scan chains, which in this mode carry the last register of each chain out
budget $core_reference 530 {scan_in* scan_out*}

# East: FPU and EM operands and writebacks
budget $core_reference 470 {fpu_* em_*}

# South: send and message return
budget $core_reference 640 {send_* msg_*}

# North: branch and the AXI clock phase
budget $core_reference 530 {branch_* axi_clk_en}

# North: AXI4-Lite
budget $axi_reference 1180 {s_axi_*}

# Resets
# OpenSTA stops paths at set and reset pins unless told otherwise, and the reset assertion to the
# ready outputs runs through the synchronizers' set and reset arcs.
set sta_preset_clear_arcs_enabled 1
# rst_n and axi_rst_n are asynchronous inputs. Their assertion reaches the synchronizers' set and
# reset pins, the third stage's D input and, through those arcs, the port enables on the ready and
# AXI valid outputs, so it is bounded by one clk period instead of a clocked check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]
# Only the AXI reset reaches the AXI outputs asynchronously. They are sampled on axi_clk, so that
# path gets one axi_clk period. A core reset reaches them only through a register on axi_clk.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports axi_rst_n] -to [get_ports -filter "direction == output" s_axi_*]
# Reset assertion is asynchronous and release is synchronized, so there is no hold relation at the pins.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
