# units: ps and fF (asap7 liberty)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# shift mode
# scan_en is not held here. It rises before the first shift cycle and falls between the last
# shift cycle and the capture cycle, so it is timed as an input like the others, into every
# scan flop's SE and every clock gate's SE, with both mux paths of each scan flop live.

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the SRAM macros have a typical view only, so they get 10% either way
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# apb_clk and clk crossings
# the clocks stay asynchronous in shift mode and chains never mix them, so the functional
# crossings keep the bound of one shift period and hold is not checked
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks clk]
# held data and synchronizer inputs between unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and apb_rst_n are asserted asynchronously and released through reset synchronizers
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n apb_rst_n}]
# the synchronizers' first stage resolves a release near the edge, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# every other port at 40% of the shift period, on the clock of its chain or interface
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[4]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4]}]
set core_in [get_ports {tcp*_valid tcp*_data* tcp*_keep* tcp*_conn* tcp*_last cmd_valid cmd_op cmd_task* cmd_port* cmd_conn* cmd_itt* cmd_edtl* r2t_ready bw*_ready ho_ready rel_valid rel_task* rel_slot* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {tcp*_ready cmd_ready r2t_valid r2t_port* r2t_conn* r2t_itt* r2t_task* r2t_gen* r2t_r2tsn* r2t_offset* r2t_length* bw*_valid bw*_addr* bw*_data* bw*_strb* ho_valid ho_addr* ho_length* ho_task* ho_slot* ho_last rel_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
