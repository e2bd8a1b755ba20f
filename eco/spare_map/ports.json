[
 {
  "module": "eco_grant",
  "port": "clk",
  "direction": "input",
  "a0_net": "clk",
  "driven_by": "port clk",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "core_rst_n",
  "direction": "input",
  "a0_net": "core_rst_n",
  "driven_by": "u_core_reset.u_bypass/X (sg13g2_mux2_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "filing_active",
  "direction": "input",
  "a0_net": "filing_active",
  "driven_by": "filing_active$_DFF_PN0_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "granted[0]",
  "direction": "output",
  "a0_net": "u_xbar.granted[0]",
  "driven_by": "takes over net u_xbar.granted[0] from _13759_/Y, whose output is left open",
  "bound_by": "drive_net"
 },
 {
  "module": "eco_grant",
  "port": "granted[1]",
  "direction": "output",
  "a0_net": "u_xbar.granted[1]",
  "driven_by": "takes over net u_xbar.granted[1] from _19186_/X, whose output is left open",
  "bound_by": "drive_net"
 },
 {
  "module": "eco_grant",
  "port": "granted[2]",
  "direction": "output",
  "a0_net": "u_xbar.granted[2]",
  "driven_by": "takes over net u_xbar.granted[2] from _13922_/Y, whose output is left open",
  "bound_by": "drive_net"
 },
 {
  "module": "eco_grant",
  "port": "granted[3]",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "left open, since no A0 net carries the function of u_xbar.granted[3] in this polarity",
  "bound_by": "open"
 },
 {
  "module": "eco_grant",
  "port": "granted_n[0]",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "left open, since no A0 net carries the function of u_xbar.granted[0] in this polarity",
  "bound_by": "open"
 },
 {
  "module": "eco_grant",
  "port": "granted_n[1]",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "left open, since no A0 net carries the function of u_xbar.granted[1] in this polarity",
  "bound_by": "open"
 },
 {
  "module": "eco_grant",
  "port": "granted_n[2]",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "left open, since no A0 net carries the function of u_xbar.granted[2] in this polarity",
  "bound_by": "open"
 },
 {
  "module": "eco_grant",
  "port": "granted_n[3]",
  "direction": "output",
  "a0_net": "_03116_",
  "driven_by": "takes over net _03116_ from _15460_/X, whose output is left open",
  "bound_by": "drive_net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[0]",
  "direction": "input",
  "a0_net": "g_queue[0].u_queue.g_head_gate[0].bits[0]",
  "driven_by": "g_queue[0].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[10]",
  "direction": "input",
  "a0_net": "g_queue[3].u_queue.g_head_gate[0].bits[1]",
  "driven_by": "g_queue[3].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[11]",
  "direction": "input",
  "a0_net": "g_queue[3].u_queue.g_head_gate[0].bits[2]",
  "driven_by": "g_queue[3].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[1]",
  "direction": "input",
  "a0_net": "g_queue[0].u_queue.g_head_gate[0].bits[1]",
  "driven_by": "g_queue[0].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[2]",
  "direction": "input",
  "a0_net": "g_queue[0].u_queue.g_head_gate[0].bits[2]",
  "driven_by": "g_queue[0].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[3]",
  "direction": "input",
  "a0_net": "g_queue[1].u_queue.g_head_gate[0].bits[0]",
  "driven_by": "g_queue[1].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[4]",
  "direction": "input",
  "a0_net": "g_queue[1].u_queue.g_head_gate[0].bits[1]",
  "driven_by": "g_queue[1].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[5]",
  "direction": "input",
  "a0_net": "g_queue[1].u_queue.g_head_gate[0].bits[2]",
  "driven_by": "g_queue[1].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[6]",
  "direction": "input",
  "a0_net": "g_queue[2].u_queue.g_head_gate[0].bits[0]",
  "driven_by": "g_queue[2].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[7]",
  "direction": "input",
  "a0_net": "g_queue[2].u_queue.g_head_gate[0].bits[1]",
  "driven_by": "g_queue[2].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[8]",
  "direction": "input",
  "a0_net": "g_queue[2].u_queue.g_head_gate[0].bits[2]",
  "driven_by": "g_queue[2].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_bank_number[9]",
  "direction": "input",
  "a0_net": "g_queue[3].u_queue.g_head_gate[0].bits[0]",
  "driven_by": "g_queue[3].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_request_current_3",
  "direction": "input",
  "a0_net": "g_queue[3].u_queue.head_request_current",
  "driven_by": "g_queue[3].u_queue.head_request_current$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "head_request_next_3",
  "direction": "input",
  "a0_net": "g_queue[3].u_queue.head_request_next",
  "driven_by": "g_queue[3].u_queue.head_request_next$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_grant",
  "port": "request_low[0]",
  "direction": "input",
  "a0_net": "_01639_",
  "driven_by": "_13749_/Y (sg13g2_a21oi_1)",
  "bound_by": "function"
 },
 {
  "module": "eco_grant",
  "port": "request_low[1]",
  "direction": "input",
  "a0_net": "_01785_",
  "driven_by": "_13902_/Y (sg13g2_a21oi_1)",
  "bound_by": "function"
 },
 {
  "module": "eco_grant",
  "port": "request_low[2]",
  "direction": "input",
  "a0_net": "_01781_",
  "driven_by": "_13898_/Y (sg13g2_nor2_1)",
  "bound_by": "function"
 },
 {
  "module": "eco_grant",
  "port": "sweeping",
  "direction": "input",
  "a0_net": "sweeping",
  "driven_by": "sweeping$_DFF_PN0_/Q (sg13g2_dfrbpq_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_axi_error",
  "port": "axi_error",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "to the next patch module",
  "bound_by": "patch"
 },
 {
  "module": "eco_axi_error",
  "port": "axi_rresp[0]",
  "direction": "input",
  "a0_net": "axi_rresp[0]",
  "driven_by": "port axi_rresp[0]",
  "bound_by": "port"
 },
 {
  "module": "eco_axi_error",
  "port": "axi_rresp[1]",
  "direction": "input",
  "a0_net": "axi_rresp[1]",
  "driven_by": "port axi_rresp[1]",
  "bound_by": "port"
 },
 {
  "module": "eco_axi_error",
  "port": "beat_taken_n",
  "direction": "input",
  "a0_net": "_12235_",
  "driven_by": "_26858_/Y (sg13g2_nand2_1)",
  "bound_by": "function"
 },
 {
  "module": "eco_axi_error",
  "port": "clk",
  "direction": "input",
  "a0_net": "clk",
  "driven_by": "port clk",
  "bound_by": "net"
 },
 {
  "module": "eco_axi_error",
  "port": "core_rst_n",
  "direction": "input",
  "a0_net": "core_rst_n",
  "driven_by": "u_core_reset.u_bypass/X (sg13g2_mux2_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_error_core",
  "port": "axi_error",
  "direction": "input",
  "a0_net": "a1_patch.eco_axi_error_axi_error",
  "driven_by": "patch eco_axi_error.axi_error",
  "bound_by": "patch"
 },
 {
  "module": "eco_error_core",
  "port": "axi_error_core",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "to the next patch module",
  "bound_by": "patch"
 },
 {
  "module": "eco_error_core",
  "port": "clk",
  "direction": "input",
  "a0_net": "clk",
  "driven_by": "port clk",
  "bound_by": "net"
 },
 {
  "module": "eco_error_core",
  "port": "core_rst_n",
  "direction": "input",
  "a0_net": "core_rst_n",
  "driven_by": "u_core_reset.u_bypass/X (sg13g2_mux2_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_status_read",
  "port": "axi_error_core",
  "direction": "input",
  "a0_net": "a1_patch.eco_error_core_axi_error_core",
  "driven_by": "patch eco_error_core.axi_error_core",
  "bound_by": "patch"
 },
 {
  "module": "eco_status_read",
  "port": "core_reset_seen_n",
  "direction": "input",
  "a0_net": "core_reset_seen_n",
  "driven_by": "u_core_reset_seen.u_bypass/X (sg13g2_mux2_1)",
  "bound_by": "net"
 },
 {
  "module": "eco_status_read",
  "port": "pclk",
  "direction": "input",
  "a0_net": "pclk",
  "driven_by": "port pclk",
  "bound_by": "net"
 },
 {
  "module": "eco_status_read",
  "port": "prdata_3_next",
  "direction": "input",
  "a0_net": "_00144_",
  "driven_by": "_22479_/Y (sg13g2_inv_1)",
  "bound_by": "pin_net"
 },
 {
  "module": "eco_status_read",
  "port": "prdata_3_next_a1",
  "direction": "output",
  "a0_net": "-",
  "driven_by": "apb_prdata[3]$_DFFE_PN0P_/D moves from net _00144_ to this output",
  "bound_by": "drive_pin"
 },
 {
  "module": "eco_status_read",
  "port": "read_respond_n",
  "direction": "input",
  "a0_net": "_08890_",
  "driven_by": "_22327_/Y (sg13g2_nand3_1)",
  "bound_by": "function"
 },
 {
  "module": "eco_status_read",
  "port": "status_selected",
  "direction": "input",
  "a0_net": "_08980_",
  "driven_by": "_22440_/Y (sg13g2_inv_1)",
  "bound_by": "function"
 }
]