| Module | Port | Direction | A0 net | A0 driver, or the change at the output |
|---|---|---|---|---|
| eco_grant | clk | input | clk | port clk |
| eco_grant | core_rst_n | input | core_rst_n | u_core_reset.u_bypass/X (sg13g2_mux2_1) |
| eco_grant | filing_active | input | filing_active | filing_active$_DFF_PN0_/Q (sg13g2_dfrbpq_1) |
| eco_grant | granted[0] | output | u_xbar.granted[0] | takes over net u_xbar.granted[0] from _13759_/Y, whose output is left open |
| eco_grant | granted[1] | output | u_xbar.granted[1] | takes over net u_xbar.granted[1] from _19186_/X, whose output is left open |
| eco_grant | granted[2] | output | u_xbar.granted[2] | takes over net u_xbar.granted[2] from _13922_/Y, whose output is left open |
| eco_grant | granted[3] | output | - | left open, since no A0 net carries the function of u_xbar.granted[3] in this polarity |
| eco_grant | granted_n[0] | output | - | left open, since no A0 net carries the function of u_xbar.granted[0] in this polarity |
| eco_grant | granted_n[1] | output | - | left open, since no A0 net carries the function of u_xbar.granted[1] in this polarity |
| eco_grant | granted_n[2] | output | - | left open, since no A0 net carries the function of u_xbar.granted[2] in this polarity |
| eco_grant | granted_n[3] | output | _03116_ | takes over net _03116_ from _15460_/X, whose output is left open |
| eco_grant | head_bank_number[0] | input | g_queue[0].u_queue.g_head_gate[0].bits[0] | g_queue[0].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[10] | input | g_queue[3].u_queue.g_head_gate[0].bits[1] | g_queue[3].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[11] | input | g_queue[3].u_queue.g_head_gate[0].bits[2] | g_queue[3].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[1] | input | g_queue[0].u_queue.g_head_gate[0].bits[1] | g_queue[0].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[2] | input | g_queue[0].u_queue.g_head_gate[0].bits[2] | g_queue[0].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[3] | input | g_queue[1].u_queue.g_head_gate[0].bits[0] | g_queue[1].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[4] | input | g_queue[1].u_queue.g_head_gate[0].bits[1] | g_queue[1].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[5] | input | g_queue[1].u_queue.g_head_gate[0].bits[2] | g_queue[1].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[6] | input | g_queue[2].u_queue.g_head_gate[0].bits[0] | g_queue[2].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[7] | input | g_queue[2].u_queue.g_head_gate[0].bits[1] | g_queue[2].u_queue.g_head_gate[0].bits[1]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[8] | input | g_queue[2].u_queue.g_head_gate[0].bits[2] | g_queue[2].u_queue.g_head_gate[0].bits[2]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_bank_number[9] | input | g_queue[3].u_queue.g_head_gate[0].bits[0] | g_queue[3].u_queue.g_head_gate[0].bits[0]$_DFF_P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_request_current_3 | input | g_queue[3].u_queue.head_request_current | g_queue[3].u_queue.head_request_current$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | head_request_next_3 | input | g_queue[3].u_queue.head_request_next | g_queue[3].u_queue.head_request_next$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) |
| eco_grant | request_low[0] | input | _01639_ | _13749_/Y (sg13g2_a21oi_1) |
| eco_grant | request_low[1] | input | _01785_ | _13902_/Y (sg13g2_a21oi_1) |
| eco_grant | request_low[2] | input | _01781_ | _13898_/Y (sg13g2_nor2_1) |
| eco_grant | sweeping | input | sweeping | sweeping$_DFF_PN0_/Q (sg13g2_dfrbpq_1) |
| eco_axi_error | axi_error | output | - | to the next patch module |
| eco_axi_error | axi_rresp[0] | input | axi_rresp[0] | port axi_rresp[0] |
| eco_axi_error | axi_rresp[1] | input | axi_rresp[1] | port axi_rresp[1] |
| eco_axi_error | beat_taken_n | input | _12235_ | _26858_/Y (sg13g2_nand2_1) |
| eco_axi_error | clk | input | clk | port clk |
| eco_axi_error | core_rst_n | input | core_rst_n | u_core_reset.u_bypass/X (sg13g2_mux2_1) |
| eco_error_core | axi_error | input | (patch) eco_axi_error_axi_error | patch eco_axi_error.axi_error |
| eco_error_core | axi_error_core | output | - | to the next patch module |
| eco_error_core | clk | input | clk | port clk |
| eco_error_core | core_rst_n | input | core_rst_n | u_core_reset.u_bypass/X (sg13g2_mux2_1) |
| eco_status_read | axi_error_core | input | (patch) eco_error_core_axi_error_core | patch eco_error_core.axi_error_core |
| eco_status_read | core_reset_seen_n | input | core_reset_seen_n | u_core_reset_seen.u_bypass/X (sg13g2_mux2_1) |
| eco_status_read | pclk | input | pclk | port pclk |
| eco_status_read | prdata_3_next | input | _00144_ | _22479_/Y (sg13g2_inv_1) |
| eco_status_read | prdata_3_next_a1 | output | - | apb_prdata[3]$_DFFE_PN0P_/D moves from net _00144_ to this output |
| eco_status_read | read_respond_n | input | _08890_ | _22327_/Y (sg13g2_nand3_1) |
| eco_status_read | status_selected | input | _08980_ | _22440_/Y (sg13g2_inv_1) |

| Module | Flop | A1 register (synthesis name) | Clock | Reset |
|---|---|---|---|---|
| eco_grant | refused[0]$_DFF_PN0_ | u_xbar.refused[0]$_DFF_PN0_ | clk | core_rst_n |
| eco_grant | refused[1]$_DFF_PN0_ | u_xbar.refused[1]$_DFF_PN0_ | clk | core_rst_n |
| eco_grant | refused[2]$_DFF_PN0_ | u_xbar.refused[2]$_DFF_PN0_ | clk | core_rst_n |
| eco_grant | refused[3]$_DFF_PN0_ | u_xbar.refused[3]$_DFF_PN0_ | clk | core_rst_n |
| eco_grant | rotation[0]$_DFF_PN0_ | u_xbar.rotation[0]$_DFF_PN0_ | clk | core_rst_n |
| eco_grant | rotation[1]$_DFF_PN0_ | u_xbar.rotation[1]$_DFF_PN0_ | clk | core_rst_n |
| eco_axi_error | axi_error$_DFFE_PN0P_ | axi_error$_DFFE_PN0P_ | clk | core_rst_n |
| eco_error_core | axi_error_core$_DFF_PN0_ | u_regs.axi_error_core$_DFF_PN0_ | clk | core_rst_n |
| eco_status_read | stage1$_DFF_PN0_ | u_regs.u_axi_error_sync.stage1$_DFF_PN0_ | pclk | core_reset_seen_n |
| eco_status_read | axi_error_seen$_DFF_PN0_ | u_regs.axi_error_seen$_DFF_PN0_ | pclk | core_reset_seen_n |
