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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

set outside [at_mean_arrival clk]

# hand-off and release, straight to the top's south pins: 445 ps outside plus 20 ps of top wire
set south_out [get_ports {ho_valid ho_addr* ho_length* ho_task* ho_slot* ho_last rel_ready}]
set south_in [get_ports {ho_ready rel_valid rel_task* rel_slot*}]
set_output_delay {*}$outside -max 465 $south_out
set_output_delay {*}$outside -min 0 $south_out
set_input_delay {*}$outside -max 465 $south_in
set_input_delay {*}$outside -min 0 $south_in

# slice ports: partition budget of 180 ps, the rest is top wire and the slice
set slice_in [get_ports {lk*_req_* lk*_done fl*_valid fl*_task* fl*_gen* fl*_slot* fl*_window* fl*_count* fl*_final}]
set slice_out [get_ports {lk*_credit lk*_rsp_* fl*_credit}]
set_input_delay {*}$outside -max 684 $slice_in
set_input_delay {*}$outside -min 0 $slice_in
set_output_delay {*}$outside -max 684 $slice_out
set_output_delay {*}$outside -min 0 $slice_out

# task port, cfg and reset from the top: partition budget of 180 ps
set top_in [get_ports {rst_n tp_valid tp_op* tp_task* tp_slot* tp_half tp_wdata* tp_page* tp_window* tev_credit pf_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set top_out [get_ports {tp_credit tp_rsp_* tev_valid tev_op* tev_task* tev_gen* tev_slot* pf_valid pf_page* cfg_rsp_*}]
set_input_delay {*}$outside -max 684 $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max 684 $top_out
set_output_delay {*}$outside -min 0 $top_out

# scan ports, with the partition budget
set_input_delay {*}$outside -max 684 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 684 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
