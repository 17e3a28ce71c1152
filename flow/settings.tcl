# TCU flow settings, by stage. Lengths in um, times in ps.

set thread_count 4
set platform_dir build/tech/asap7_m7
set flow_dir build/flow

# Libraries
set lib_dir $platform_dir/lib/NLDM
set liberty_files [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/fakeram7_64x256.lib]
set lef_files [list \
    $platform_dir/lef/asap7_tech_m7.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram7_64x256.lef]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
# SLVT is left to setup repair, which swaps it in only on failing paths.
set repair_vt_cells *_ASAP7_75t_SL
set sdc_file constraints/tcu_func.sdc
set shift_sdc_file constraints/tcu_shift.sdc

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set core_utilization 0.52
set aspect_ratio 1.4
# Die width, fixed at RTL freeze. Empty derives it from the synthesized area, which gave
# 214.056 um for the frozen RTL.
set die_width 214.056
set core_margin 0.54
set site asap7sc7p5t

# Macro field
set macro_master fakeram7_64x256
set macro_columns {west {0 1 2} east {3 4 5}}
set macro_edge_gap 0.0
set macro_south_gap 0.0
set macro_gap 0.5
set macro_halo {1.0 1.0}
# About five BUFx2 for each of a macro's 264 inputs
set hold_room_width 5.0
set hold_room_density 50
# Routing relief screens: x0 y0 x1 y1 (um) and the share of sites left to the global placer (%).
# One screen over the tiles where runs r11 and r13 left their markers, from the band's middle
# to the east column's hold room (run r14). A second one over the tiles where run r15's
# placement piled the read select logic of both columns (up to 936 read data loads in a
# 10 x 40 um bin) and its router stalled: in a trial on r15's netlist the largest bin fell to
# 684 (r14, which routed clean: 622), the global placement's WNS rose from -190.6 to -64.1 ps,
# and a global route of that placement ended without overflow (run r16's record).
set relief_screens {{112.0 40.0 172.0 220.0 60} {70.0 40.0 115.0 160.0 60}}

# North-east keep-out
set keepout_size 12.0
set keepout_layers {M1 M2 M3 M4 M5}

# Pins: edge, span along the edge as fractions from its west or south end, layers, and
# port patterns in order from that end. Bits keep their order inside each bus.
set pin_length 0.5
set pin_groups {
    west  {0.50 1.00} {M6} {dispatch_idle* dispatch_data* dispatch_thread* dispatch_valid dispatch_ready
                            fetch_data* fetch_thread* fetch_valid fetch_ready fetch_req_thread* fetch_req_valid fetch_req_ready}
    west  {0.05 0.45} {M6} {scan_in* scan_out*}
    east  {0.02 0.49} {M6} {em_wb_valid em_wb_last em_wb_tag* em_wb_thread* em_wb_reg* em_wb_be* em_wb_data*
                            em_op_data* em_op_ctrl* em_op_valid em_op_credit}
    east  {0.51 1.00} {M6} {fpu_op_credit fpu_op_valid fpu_op_ctrl* fpu_op_data*
                            fpu_wb_data* fpu_wb_be* fpu_wb_reg* fpu_wb_thread* fpu_wb_tag* fpu_wb_last fpu_wb_valid}
    south {0.18 0.49} {M5} {send_data* send_desc* send_thread* send_token* send_last send_valid send_credit}
    south {0.51 0.82} {M5} {msg_data* msg_be* msg_reg* msg_token* msg_thread* msg_last msg_valid msg_credit}
    north {0.18 0.44} {M5} {branch_inst* branch_thread* branch_valid branch_ready}
    north {0.44 0.56} {M5} {scan_clk test_mode scan_en rst_n clk axi_rst_n axi_clk_en}
    north {0.56 0.93} {M5} {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}
set m7_strap {width 0.544 spacing 0.096 pitch 6.8 offset 2.0}
set m6_m7_cut_pitch {0.078 0.078}

# Scan
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set unscanned_instances {u_core_reset_sync.* u_axi_reset_sync.*}

# Placement
# The uniform density of the free area. The global placer takes it in place of any lower
# target (GPL-0302), and the logic band needs the cells spread over its whole height.
set place_density 0.50
set place_pad 1
set max_utilization 0.75
# Detailed placement costs a few picoseconds after repair, so repair aims above zero.
set setup_margin 10
