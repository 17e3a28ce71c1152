include = "signoff/tcu.limits.toml"
design = "design.json"
patience = 4

# stage names the database under judgement; an earlier one (-D stage=cts) serves for trial
# runs of the logic and function checks while the back end is still running. layout names the
# folder of the database and GDS under judgement: a trial layout finished in a folder of its own
# (-D layout=build/preeco) is judged there, while the build's own stays in build/flow.
[vars]
stage = "final"
layout = "build/flow"

[files]
synth = "build/flow/synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Outline fixed at RTL freeze: 214.056 x 299.700 um
[[goal]]
figure = "die_width_um"
min = 214.055
max = 214.057

[[goal]]
figure = "die_height_um"
min = 299.699
max = 299.701

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so the RTL has the scan ports with outputs tied low"

# Scan shift: the tester drives and samples the scan ports within half a scan_clk period.
# The functional ports carry the same budget in this mode, since no flop captures them while
# scan_en is high.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Each scan chain crosses once from a free to a gated clock branch through a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch per scan chain, open while scan_clk is low, added at stitching"

# Register bits that read as zero in every register, and the responses' low bit, which is
# zero for both OKAY and SLVERR
[[allow]]
what = "constant_output"
names = [
    "s_axi_bresp[0]", "s_axi_rdata[6]", "s_axi_rdata[7]", "s_axi_rdata[9]",
    "s_axi_rdata[11]", "s_axi_rdata[13]", "s_axi_rdata[15]", "s_axi_rdata[18]",
    "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
    "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[27]", "s_axi_rdata[29]",
    "s_axi_rdata[31]", "s_axi_rresp[0]",
]
reason = "the specification's register map reads these bits as zero, and the slave answers only OKAY or SLVERR"

# Byte addressing below the word, write data above the widest register field (six bits) and
# the upper byte strobes
[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
    "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
    "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
    "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
    "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
    "s_axi_wstrb[3]",
]
reason = "registers are word-addressed and hold at most six bits, all in the lowest byte"

# Reset pins, asserted asynchronously and released by their domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
modes = ["func"]
reason = "core reset pin: asynchronous assertion, release synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.u_first_stage", "u_axi_reset_sync.u_second_stage"]
modes = ["func"]
reason = "AXI reset pin: asynchronous assertion, release synchronized on axi_clk"

# Hand-off views: the committed copies equal the ones that make handoff has just built
[[rebuilt]]
committed = "views/tcu.lef"
built = "build/handoff/tcu.lef"

[[rebuilt]]
committed = "views/tcu.pins.csv"
built = "build/handoff/tcu.pins.csv"

[[rebuilt]]
committed = "views/tcu_func_ss.lib"
built = "build/handoff/tcu_func_ss.lib"

[[rebuilt]]
committed = "views/tcu_func_tt.lib"
built = "build/handoff/tcu_func_tt.lib"

[[rebuilt]]
committed = "views/tcu_func_ff.lib"
built = "build/handoff/tcu_func_ff.lib"

[[rebuilt]]
committed = "views/tcu_shift_ss.lib"
built = "build/handoff/tcu_shift_ss.lib"

[[rebuilt]]
committed = "views/tcu_shift_tt.lib"
built = "build/handoff/tcu_shift_tt.lib"

[[rebuilt]]
committed = "views/tcu_shift_ff.lib"
built = "build/handoff/tcu_shift_ff.lib"
