# Functional mode of magpie_tsu. Times in ps, loads in fF.

# CLOCKS
create_clock -name gpu_clk -period 800 [get_ports gpu_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Primitive input
set_input_delay {*}$outside -max 425 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# Descriptors
set_input_delay {*}$outside -max 300 [get_ports {desc0_ready desc1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$outside -max 300 [get_ports {desc0_valid desc0_data[*] desc1_valid desc1_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc0_valid desc0_data[*] desc1_valid desc1_data[*]}]

# Tile fill
set fill_inputs [get_ports {fill0_req_ready fill0_rsp_valid fill0_rsp_data[*] fill1_req_ready fill1_rsp_valid fill1_rsp_data[*]}]
set fill_outputs [get_ports {fill0_req_valid fill0_req_addr[*] fill0_rsp_ready fill1_req_valid fill1_req_addr[*] fill1_rsp_ready}]
set_input_delay {*}$outside -max 465 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 465 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# Scan ports stay timed in this mode, with the primitive port's outside share of 425 ps.
set_input_delay {*}$outside -max 425 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CFG_CLK INTERFACES
set outside [at_mean_arrival cfg_clk]

# Register port
set_input_delay {*}$outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# RESETS
# Both resets assert asynchronously, clear their synchronizers and gate the handshake outputs straight away. One
# period of the reset's own clock bounds them, so a gated output falls within the cycle and still leaves the
# port's outside share. Their release is synchronized, so no hold check applies.
set_max_delay -ignore_clock_latency 800 -from [get_ports gpu_rst_n]
set_false_path -hold -from [get_ports gpu_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# MODE
# The scan enable is held at 0 in functional use, which also takes the scan
# bypass of the reset synchronizers out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# CLOCK CROSSINGS
# The configuration and counter handshakes cross between the asynchronous
# clocks only into the synchronizers' first stages and the registers that
# capture a held word. One gpu_clk period bounds each crossing path, so a
# held word settles before its synchronized request is seen. Hold has no
# meaning across unrelated clocks.
set gpu_captures [get_cells {u_regs.u_gpu.u_sync.meta* u_regs.u_gpu.marker_cfg*}]
set cfg_captures [get_cells {u_regs.u_cfg.u_sync.meta* u_regs.u_cfg.count_copy*}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks cfg_clk] -to $gpu_captures
set_false_path -hold -from [get_clocks cfg_clk] -to $gpu_captures
set_max_delay -ignore_clock_latency 800 -from [get_clocks gpu_clk] -to $cfg_captures
set_false_path -hold -from [get_clocks gpu_clk] -to $cfg_captures

# SCAN LOCKUP LATCHES
# A lockup latch hands a chain from one clock to the other, so its output
# reaches a scan input of the unrelated clock. Those scan inputs are not
# selected while scan_en is 0, and the hop crosses unrelated clocks, so one
# gpu_clk period bounds it and hold is not checked. The latches come with
# the chains after global placement, and earlier stages find none.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay -ignore_clock_latency 800 -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}
