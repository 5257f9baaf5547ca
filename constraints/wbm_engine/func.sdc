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

# port budgets
# delays outside the engine from the one rebudget on the first flat timing
# (Specification, section "Rebudget"). A group whose flat setup slack was over
# 200 ps gives a quarter of it to the engine. Minimums are 0. Negative input
# minimums for the flat hold misses could not be met inside the engine (run
# 78), so those misses are closed at the top by the trunk's offsets and the
# channels' hold buffers.

# lookups: +438.6 ps setup, -80.4 ps hold
set lookup_in [get_ports {lk*_req_* lk*_done}]
set lookup_out [get_ports {lk*_credit lk*_rsp_*}]
set_input_delay {*}$outside -max 574 $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max 574 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# fills: +452.3 ps setup, -96.0 ps hold
set fill_in [get_ports {fl*_valid fl*_task* fl*_gen* fl*_slot* fl*_window* fl*_count* fl*_final}]
set fill_out [get_ports {fl*_credit}]
set_input_delay {*}$outside -max 569 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 569 $fill_out
set_output_delay {*}$outside -min 0 $fill_out

# task port: +71.2 ps setup and +17.5 ps hold, so the first budget stands
set task_in [get_ports {tp_valid tp_op* tp_task* tp_slot* tp_half tp_wdata* tp_page* tp_window*}]
set task_out [get_ports {tp_credit tp_rsp_*}]
set_input_delay {*}$outside -max 684 $task_in
set_input_delay {*}$outside -min 0 $task_in
set_output_delay {*}$outside -max 684 $task_out
set_output_delay {*}$outside -min 0 $task_out

# task events: +265.5 ps setup, +27.5 ps hold
set event_in [get_ports tev_credit]
set event_out [get_ports {tev_valid tev_op* tev_task* tev_gen* tev_slot*}]
set_input_delay {*}$outside -max 614 $event_in
set_input_delay {*}$outside -min 0 $event_in
set_output_delay {*}$outside -max 614 $event_out
set_output_delay {*}$outside -min 0 $event_out

# freed pages: +482.0 ps setup, -14.7 ps hold
set free_in [get_ports pf_credit]
set free_out [get_ports {pf_valid pf_page*}]
set_input_delay {*}$outside -max 559 $free_in
set_input_delay {*}$outside -min 0 $free_in
set_output_delay {*}$outside -max 559 $free_out
set_output_delay {*}$outside -min 0 $free_out

# hand-off, straight to the top's south pins: +2.4 ps setup, -94.6 ps hold
set handoff_in [get_ports ho_ready]
set handoff_out [get_ports {ho_valid ho_addr* ho_length* ho_task* ho_slot* ho_last}]
set_input_delay {*}$outside -max 485 $handoff_in
set_input_delay {*}$outside -min 0 $handoff_in
set_output_delay {*}$outside -max 485 $handoff_out
set_output_delay {*}$outside -min 0 $handoff_out

# releases, straight to the top's south pins: +6.5 ps setup, -51.3 ps hold
set release_in [get_ports {rel_valid rel_task* rel_slot*}]
set release_out [get_ports rel_ready]
set_input_delay {*}$outside -max 480 $release_in
set_input_delay {*}$outside -min 0 $release_in
set_output_delay {*}$outside -max 480 $release_out
set_output_delay {*}$outside -min 0 $release_out

# cfg bus: its flat misses lie on the top's own cfg stages, so the first budget stands
set cfg_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set cfg_out [get_ports cfg_rsp_*]
set_input_delay {*}$outside -max 684 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 684 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# reset: +114.5 ps setup, +293.9 ps hold
set_input_delay {*}$outside -max 684 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan: +333.5 ps setup, -111.1 ps hold
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max 599 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 599 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
