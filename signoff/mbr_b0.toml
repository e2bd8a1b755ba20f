include = ["signoff/mbr_b0.limits.toml", "signoff/mbr_power.toml"]
name = "mbr-b0"
design = "design_b0.json"

# The B0 stepping: A1's function in every layer, built from an empty database
[files]
synth = "build/mbr_b0/synth.v"
odb = "build/mbr_b0/final.odb"
gds = "build/mbr_b0/final.gds"

# B0 GOALS
# The worst wait of a refused head over every bench run, as in A1. Power and the 25-cycle bound come with the limits.
[[goal]]
figure = "bench_max_grant_wait_max"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/mbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.drop_range_gray", "u_regs.drop_stale_gray", "u_regs.picture_gray", "u_regs.picture_count[3]"]
reason = "Gray-coded counts and reader picture, one step a core cycle, into pclk; the top Gray bit equals the binary one and synthesis merges them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.skip_request", "u_regs.skip_ack", "u_regs.idle_core", "u_regs.stalled_core", "u_regs.axi_error_core"]
reason = "enable, the skip request and acknowledge of the four-phase handshake, and the idle, stalled and AXI error status levels"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_seen.stage1"]
reason = "the core reset, released through its own synchronizer in clk, and sampled by the register side through a two-flop synchronizer in pclk that asserts and releases on pclk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the register port reset, released through its own synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["cfg_width", "cfg_height", "cfg_base", "cfg_stall_limit"]
to = ["cap_width", "u_reader.cap_height", "cap_base", "u_reader.cap_stall_limit"]
reason = "configuration held steady while ENABLE is set; captured only when the synchronized enable takes the core out of idle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.skip_picture_held"]
to = ["skip_picture"]
reason = "skip picture of the last accepted SKIP write, followed while no skip is pending and frozen from the edge that raises the request until the handshake completes; taken when the synchronized request rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are 16-byte aligned and at most 64 beats long"

[[allow]]
what = "unread_input"
names = ["desc0_data[31]", "desc0_data[58]", "desc0_data[59]", "desc0_data[60]", "desc0_data[61]", "desc0_data[62]", "desc0_data[63]", "desc1_data[31]", "desc1_data[58]", "desc1_data[59]", "desc1_data[60]", "desc1_data[61]", "desc1_data[62]", "desc1_data[63]", "desc2_data[31]", "desc2_data[58]", "desc2_data[59]", "desc2_data[60]", "desc2_data[61]", "desc2_data[62]", "desc2_data[63]", "desc3_data[31]", "desc3_data[58]", "desc3_data[59]", "desc3_data[60]", "desc3_data[61]", "desc3_data[62]", "desc3_data[63]"]
reason = "reserved descriptor bits are ignored"

# COVERAGE
[[coverage.exclude]]
module = "raster_reader"
text = ["default: begin"]
reason = "the reader has five states in a three-bit code, and no input leads to the three unused codes; the default item returns them to idle"
