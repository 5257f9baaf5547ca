# units: ps and fF (asap7 liberty)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# mission mode
# scan_en is low in mission mode, so the scan multiplexers and clock-gate test pins are held off
set_case_analysis 0 [get_ports scan_en]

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
# apb_clk and clk are asynchronous; every crossing is a two-flop synchronizer or data held
# until a synchronized toggle, so setup is bounded to one core period and hold is not checked
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks apb_clk] -to [get_clocks clk]
# held data and synchronizer inputs between unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and apb_rst_n are asserted asynchronously and released through reset synchronizers,
# so their arrival is bounded to one core period and hold is not checked
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n apb_rst_n}]
# the synchronizers' first stage resolves a release near the edge, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# tcp streams and commands, north edge
set north_in [get_ports {tcp*_valid tcp*_data* tcp*_keep* tcp*_conn* tcp*_last cmd_valid cmd_op cmd_task* cmd_port* cmd_conn* cmd_itt* cmd_edtl*}]
set north_out [get_ports {tcp*_ready cmd_ready}]
set_input_delay {*}$core -max 315 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 315 $north_out
set_output_delay {*}$core -min 0 $north_out

# r2t, north edge
set r2t_out [get_ports {r2t_valid r2t_port* r2t_conn* r2t_itt* r2t_task* r2t_gen* r2t_r2tsn* r2t_offset* r2t_length*}]
set_output_delay {*}$core -max 355 $r2t_out
set_output_delay {*}$core -min 0 $r2t_out
set_input_delay {*}$core -max 355 [get_ports r2t_ready]
set_input_delay {*}$core -min 0 [get_ports r2t_ready]

# buffer writes, hand-off and releases, south edge
set south_out [get_ports {bw*_valid bw*_addr* bw*_data* bw*_strb* ho_valid ho_addr* ho_length* ho_task* ho_slot* ho_last rel_ready}]
set south_in [get_ports {bw*_ready ho_ready rel_valid rel_task* rel_slot*}]
set_output_delay {*}$core -max 445 $south_out
set_output_delay {*}$core -min 0 $south_out
set_input_delay {*}$core -max 445 $south_in
set_input_delay {*}$core -min 0 $south_in

# apb, west edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan ports: chains 0 to 3 shift on clk, chain 4 on apb_clk
set_input_delay {*}$core -max 445 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]
