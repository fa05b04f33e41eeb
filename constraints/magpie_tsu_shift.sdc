# Scan shift mode of magpie_tsu. Times in ps, loads in fF.

# CLOCKS
# The tester drives both clocks from one 10 ns source, so they are timed together here, and the lockup latches
# carry the chains across.
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds the scan enable at 1 and both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports gpu_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {gpu_clk cfg_clk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# GPU_CLK INTERFACES
set outside [at_mean_arrival gpu_clk]

# Scan chains: a quarter of the shift period on each side for the tester's strobe and skew.
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Every functional gpu_clk port takes 465 ps outside the block, the fill port's functional figure and the
# widest of them, so prim_* and desc* are held tighter than in functional use.
set gpu_inputs [get_ports {prim_valid prim_data[*] desc0_ready desc1_ready fill0_req_ready fill0_rsp_valid fill0_rsp_data[*] fill1_req_ready fill1_rsp_valid fill1_rsp_data[*]}]
set gpu_outputs [get_ports {prim_ready desc0_valid desc0_data[*] desc1_valid desc1_data[*] fill0_req_valid fill0_req_addr[*] fill0_rsp_ready fill1_req_valid fill1_req_addr[*] fill1_rsp_ready}]
set_input_delay {*}$outside -max 465 $gpu_inputs
set_input_delay {*}$outside -min 0 $gpu_inputs
set_output_delay {*}$outside -max 465 $gpu_outputs
set_output_delay {*}$outside -min 0 $gpu_outputs

# CFG_CLK INTERFACES
set outside [at_mean_arrival cfg_clk]

# Register port
set_input_delay {*}$outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# CLOCK CROSSINGS
# The configuration and counter handshakes cross between the clocks only
# into the synchronizers' first stages and the held-word captures. Their
# functional data inputs are not selected while scan_en is 1, and in
# functional use the clocks are unrelated, so the crossings keep the bound of
# the functional mode and no hold check.
set gpu_captures [get_cells {u_regs.u_gpu.u_sync.meta* u_regs.u_gpu.marker_cfg*}]
set cfg_captures [get_cells {u_regs.u_cfg.u_sync.meta* u_regs.u_cfg.count_copy*}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks cfg_clk] -to $gpu_captures
set_false_path -hold -from [get_clocks cfg_clk] -to $gpu_captures
set_max_delay -ignore_clock_latency 800 -from [get_clocks gpu_clk] -to $cfg_captures
set_false_path -hold -from [get_clocks gpu_clk] -to $cfg_captures
