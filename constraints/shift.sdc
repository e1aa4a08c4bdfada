# Pupuke-DBF scan shift mode
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# Hold scan enable and test mode high: the tester shifts with both at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port groups
set recon_inputs [get_ports {recon_valid recon_data[*] recon_tag[*]}]
set recon_outputs [get_ports recon_ready]
set param_inputs [get_ports {param_valid param_data[*]}]
set param_outputs [get_ports param_ready]
set filt_inputs [get_ports filt_ready]
set filt_outputs [get_ports {filt_valid filt_data[*] filt_tag[*]}]
set ls_inputs [get_ports {ls_rd_ready ls_rdata_valid ls_rdata[*] ls_wr_ready}]
set ls_outputs [get_ports {ls_rd_valid ls_rd_addr[*] ls_rdata_ready ls_wr_valid ls_wr_addr[*] ls_wr_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_output [get_ports {scan_out[7]}]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $recon_inputs $param_inputs $filt_inputs $ls_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports ring_clk] $ring_inputs $reset_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_load 5 [concat $recon_outputs $param_outputs $filt_outputs $ring_outputs $scan_outputs $ring_scan_output]
set_load 10 $ls_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# reconstruction in, filtered out
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 355 [concat $recon_inputs $filt_inputs]
set_input_delay {*}$core_reference -min 0 [concat $recon_inputs $filt_inputs]
set_output_delay {*}$core_reference -max 355 [concat $recon_outputs $filt_outputs]
set_output_delay {*}$core_reference -min 0 [concat $recon_outputs $filt_outputs]

# edge parameters in
set_input_delay {*}$core_reference -max 400 $param_inputs
set_input_delay {*}$core_reference -min 0 $param_inputs
set_output_delay {*}$core_reference -max 400 $param_outputs
set_output_delay {*}$core_reference -min 0 $param_outputs

# line store
set_input_delay {*}$core_reference -max 445 $ls_inputs
set_input_delay {*}$core_reference -min 0 $ls_inputs
set_output_delay {*}$core_reference -max 445 $ls_outputs
set_output_delay {*}$core_reference -min 0 $ls_outputs

# register ring
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 2500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan ports
set_input_delay {*}$core_reference -max 2000 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 2000 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# chain 7 ends on the ring flops
set_output_delay {*}$ring_reference -max 2000 $ring_scan_output
set_output_delay {*}$ring_reference -min 0 $ring_scan_output

# resets
set_input_delay {*}$core_reference -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_rst_n]

# settings handshake
set request_sync [get_cells {u_settings.u_request_sync.first_stage*}]
set ring_copy [get_cells {u_ring_node.copy_settings* u_ring_node.copy_set_id*}]
set core_syncs [get_cells {u_settings.u_ack_sync.first_stage* u_settings.u_waiting_sync.first_stage* u_settings.u_tag_error_sync.first_stage* u_settings.u_retired_sync.first_stage*}]

# Bound the request into its two-flop synchronizer to one core_clk period and drop the hold check: it is asynchronous to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync 889
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Bound the settings copy to one core_clk period and drop the hold check: the ring node holds it stable while the request passes the synchronizer, so it only has to arrive before the request does.
set_max_delay -ignore_clock_latency -from $ring_copy -to [get_clocks core_clk] 889
set_false_path -hold -from $ring_copy -to [get_clocks core_clk]

# Bound the acknowledge, status levels and Gray-coded count into their synchronizers to one core_clk period and drop the hold check: the bound keeps the Gray bits within one source cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $core_syncs 889
set_false_path -hold -from [get_clocks core_clk] -to $core_syncs
