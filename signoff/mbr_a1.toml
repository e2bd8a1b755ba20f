include = ["signoff/mbr.limits.toml", "signoff/mbr_power.toml"]
name = "mbr-a1"
design = "design_a1.json"

# The A1 stepping: eco/a1_eco.tcl on the routed A0 database, proved against the patched RTL's synthesis
[files]
synth = "build/mbr_a1/synth.v"
odb = "build/mbr_a1/final.odb"
gds = "build/mbr_a1/final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/mbr/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# Each spare flop that A1 uses is excepted under its A0 name and its A1 register name. The ECO chooses those flops
# on the A0 database, and each "Renamed:" line of build/mbr_a1/reports/a1_edits.txt gives one pair, A0 name first
# (run r30; a new A0 synthesis or placement can choose other flops).
except = [
  "u_xbar.refused[0]$_DFF_PN0_", "g_spare_xbar[8].u_spare.u_flop_0",
  "u_xbar.refused[1]$_DFF_PN0_", "g_spare_xbar[6].u_spare.u_flop_0",
  "u_xbar.refused[2]$_DFF_PN0_", "g_spare_xbar[3].u_spare.u_flop_0",
  "u_xbar.refused[3]$_DFF_PN0_", "g_spare_xbar[2].u_spare.u_flop_0",
  "u_xbar.rotation[0]$_DFF_PN0_", "g_spare_xbar[7].u_spare.u_flop_0",
  "u_xbar.rotation[1]$_DFF_PN0_", "g_spare_xbar[1].u_spare.u_flop_0",
  "axi_error$_DFFE_PN0P_", "g_spare_axi[0].u_spare.u_flop_0",
  "u_regs.axi_error_core$_DFF_PN0_", "g_spare_regs[1].u_spare.u_flop_1",
  "u_regs.u_axi_error_sync.stage1$_DFF_PN0_", "g_spare_pclk[0].u_spare.u_flop_1",
  "u_regs.axi_error_seen$_DFF_PN0_", "g_spare_pclk[1].u_spare.u_flop_1",
]
reason = "A1 rewires spare cells on Metal1 to Metal5 only, so cells, fill, pins, outline, the clock tree and the TopMetal1 grid stay as in A0. The spare flops that A1 uses keep their places and clocks but take the names of the A1 registers, which equivalence and the crossing list need"

# A1 GOALS
# The worst wait of a refused head over every bench run. The 25-cycle macroblock bound comes with the limits.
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
