set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the test bypass of the reset synchronisers off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival pclk]

# DESCRIPTOR PORTS
set desc_inputs [get_ports {desc*_valid desc*_data[*]}]
set desc_outputs [get_ports {desc*_ready}]
set_input_delay {*}$core_clock -max 4.5 $desc_inputs
set_input_delay {*}$core_clock -min 0.0 $desc_inputs
set_output_delay {*}$core_clock -max 4.5 $desc_outputs
set_output_delay {*}$core_clock -min 0.0 $desc_outputs

# RECONSTRUCTION STREAM
set recon_inputs [get_ports {recon_ready}]
set recon_outputs [get_ports {recon_valid recon_data[*] recon_sop recon_eop recon_mb_addr[*] recon_avail[*] recon_filter_across}]
set_input_delay {*}$core_clock -max 4.0 $recon_inputs
set_input_delay {*}$core_clock -min 0.0 $recon_inputs
set_output_delay {*}$core_clock -max 4.0 $recon_outputs
set_output_delay {*}$core_clock -min 0.0 $recon_outputs

# AXI4 READ MASTER
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core_clock -max 5.0 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 5.5 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# REGISTER PORT
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$register_clock -max 8.0 $apb_inputs
set_input_delay {*}$register_clock -min 0.0 $apb_inputs
set_output_delay {*}$register_clock -max 8.0 $apb_outputs
set_output_delay {*}$register_clock -min 0.0 $apb_outputs

# SCAN PORTS
# The chains carry data only in shift mode. Here the scan ports keep half a core cycle, so that every port is timed.
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 5.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asserted asynchronously and released through their own domain's synchroniser. The bound keeps
# the assertion within one core cycle, and the release is timed from the synchroniser on.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# Status bits, Gray counts and configuration cross through two-flop synchronisers. One core period bounds the skew
# between the bits of a Gray count and keeps configuration settled before the core captures it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
