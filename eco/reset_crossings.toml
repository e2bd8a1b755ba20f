# A1 crossings beside A0's (checks/reset_crossings.toml)

[[crossing]]
reset = "rst_n"
from = "u_regs.axi_error_core"
to = "u_regs.u_axi_error_sync.stage1"
reason = "Ordinary single-bit synchronizer of the error bit, for which the clear by the core reset is one more change, and core_reset_seen_n clears its pclk copy synchronously."
