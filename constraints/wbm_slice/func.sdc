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

# port budgets from the rebudget (Specification, section "Rebudget"), against the worst slice
# placement. A group with under 20 ps of flat setup slack gets the shortfall to 20 ps outside, and
# the delay outside a group with over 200 ps falls by about a quarter of its slack. Minimums are 0.
# Negative input minimums for the flat hold misses could not be met inside the slice (run 75), so
# those misses are closed at the top by the trunk's offsets and the channels' hold buffers.

# tcp stream, straight from the top's north pins
# 35 ps more outside for -11.3 ps of setup, -59.7 ps of flat hold
set tcp_in [get_ports {tcp_valid tcp_data* tcp_keep* tcp_conn* tcp_last}]
set_input_delay {*}$outside -max 370 $tcp_in
set_input_delay {*}$outside -min 0 $tcp_in
set_output_delay {*}$outside -max 370 [get_ports tcp_ready]
set_output_delay {*}$outside -min 0 [get_ports tcp_ready]

# buffer writes, straight to the top's south pins
# 130 ps more outside for -110.0 ps of setup, bw_ready -56.5 ps of flat hold
set_output_delay {*}$outside -max 595 [get_ports {bw_valid bw_addr* bw_data* bw_strb*}]
set_output_delay {*}$outside -min 0 [get_ports {bw_valid bw_addr* bw_data* bw_strb*}]
set_input_delay {*}$outside -max 595 [get_ports bw_ready]
set_input_delay {*}$outside -min 0 [get_ports bw_ready]

# lookups, to and from the engine
# 110 ps back to the slice from +438.6 ps of setup, -80.4 ps of flat hold
set lk_in [get_ports {lk_credit lk_rsp_*}]
set lk_out [get_ports {lk_req_* lk_done}]
set_input_delay {*}$outside -max 574 $lk_in
set_input_delay {*}$outside -min 0 $lk_in
set_output_delay {*}$outside -max 574 $lk_out
set_output_delay {*}$outside -min 0 $lk_out

# fill updates, to and from the engine
# 115 ps back to the slice from +452.3 ps of setup, fl_credit -96.0 ps of flat hold
set fl_in [get_ports fl_credit]
set fl_out [get_ports {fl_valid fl_task* fl_gen* fl_slot* fl_window* fl_count* fl_final}]
set_input_delay {*}$outside -max 569 $fl_in
set_input_delay {*}$outside -min 0 $fl_in
set_output_delay {*}$outside -max 569 $fl_out
set_output_delay {*}$outside -min 0 $fl_out

# cfg bus from the top's register file
# setup misses lie on the top's own cfg stages, so 684 ps stays, -95.7 ps of flat hold
set cfg_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 684 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 684 [get_ports cfg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rsp_*]

# error events to the top
# 130 ps back to the slice from +509.7 ps of setup
set_output_delay {*}$outside -max 554 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# reset, with +89.9 ps of setup and +124.2 ps of hold
set_input_delay {*}$outside -max 684 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
# 15 ps more outside for +7.0 ps of setup, -111.1 ps of flat hold
set_input_delay {*}$outside -max 699 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 699 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
