# units: ps and fF (asap7 liberty)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mission mode
# scan_en is low in mission mode, so the scan multiplexers and clock-gate test pins are held off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the SRAM macros have a typical view only, so they get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

set outside [at_mean_arrival clk]

# tcp stream, straight from the top's north pins: 315 ps outside plus 20 ps of top wire
set tcp_in [get_ports {tcp_valid tcp_data* tcp_keep* tcp_conn* tcp_last}]
set_input_delay {*}$outside -max 335 $tcp_in
set_input_delay {*}$outside -min 0 $tcp_in
set_output_delay {*}$outside -max 335 [get_ports tcp_ready]
set_output_delay {*}$outside -min 0 [get_ports tcp_ready]

# buffer writes, straight to the top's south pins: 445 ps outside plus 20 ps of top wire
set_output_delay {*}$outside -max 465 [get_ports {bw_valid bw_addr* bw_data* bw_strb*}]
set_output_delay {*}$outside -min 0 [get_ports {bw_valid bw_addr* bw_data* bw_strb*}]
set_input_delay {*}$outside -max 465 [get_ports bw_ready]
set_input_delay {*}$outside -min 0 [get_ports bw_ready]

# engine, cfg and reset interfaces: partition budget of 180 ps, the rest is top wire and the far partition
set engine_in [get_ports {lk_credit lk_rsp_* fl_credit}]
set engine_out [get_ports {lk_req_* lk_done fl_valid fl_task* fl_gen* fl_slot* fl_window* fl_count* fl_final}]
set top_in [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set top_out [get_ports {cfg_rsp_* evt_*}]
set_input_delay {*}$outside -max 684 [concat $engine_in $top_in]
set_input_delay {*}$outside -min 0 [concat $engine_in $top_in]
set_output_delay {*}$outside -max 684 [concat $engine_out $top_out]
set_output_delay {*}$outside -min 0 [concat $engine_out $top_out]

# scan ports, with the partition budget
set_input_delay {*}$outside -max 684 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 684 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
