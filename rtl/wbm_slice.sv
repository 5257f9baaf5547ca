module wbm_slice
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic tcp_valid,
  output logic tcp_ready,
  input  logic [127:0] tcp_data,
  input  logic [15:0] tcp_keep,
  input  logic [CONN_W-1:0] tcp_conn,
  input  logic tcp_last,

  output logic bw_valid,
  input  logic bw_ready,
  output logic [39:4] bw_addr,
  output logic [127:0] bw_data,
  output logic [15:0] bw_strb,

  output logic lk_req_valid,
  output logic [TASK_W-1:0] lk_req_task,
  output logic [GEN_W-1:0] lk_req_gen,
  output logic [SLOT_W-1:0] lk_req_slot,
  output logic [WIN_W-1:0] lk_req_window,
  output logic [TAG_W-1:0] lk_req_tag,
  input  logic lk_credit,
  input  logic lk_rsp_valid,
  input  logic [TAG_W-1:0] lk_rsp_tag,
  input  logic lk_rsp_hit,
  input  logic [PAGE_W-1:0] lk_rsp_page,
  output logic lk_done,

  output logic fl_valid,
  output logic [TASK_W-1:0] fl_task,
  output logic [GEN_W-1:0] fl_gen,
  output logic [SLOT_W-1:0] fl_slot,
  output logic [WIN_W-1:0] fl_window,
  output logic [FILL_W-1:0] fl_count,
  output logic fl_final,
  input  logic fl_credit,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic cfg_rsp_error,

  output logic evt_valid,
  output logic [1:0] evt_code,
  output logic [CONN_W-1:0] evt_conn
);

  assign scan_out = '0;

  // reset retimed by two flops
  logic reset_first;
  logic reset_internal;

  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    reset_internal <= reset_first;
  end

  // pipeline control
  logic adv_runs;
  logic adv_crc;
  logic move_header;
  logic adv_delin;
  logic adv_conn;
  logic runs_stall;
  logic stage_stall;
  logic pseudo_more;
  logic open;

  // ingress
  logic ingress_valid;
  beat_t ingress_beat;
  logic ingress_take;

  slice_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_internal),
    .ready_rst_n(reset_first),
    .open(open),
    .tcp_valid(tcp_valid),
    .tcp_ready(tcp_ready),
    .tcp_data(tcp_data),
    .tcp_keep(tcp_keep),
    .tcp_conn(tcp_conn),
    .tcp_last(tcp_last),
    .out_valid(ingress_valid),
    .out_beat(ingress_beat),
    .out_take(ingress_take)
  );

  // connection state
  logic c2_valid;
  prepared_t c2_prepared;
  logic delin_valid;
  logic delin_load;
  logic [CONN_W-1:0] delin_conn;
  logic header_valid;
  logic header_read;
  logic [CONN_W-1:0] header_conn;
  logic crc_valid;
  logic crc_load;
  logic [CONN_W-1:0] crc_conn;
  logic check_valid;
  logic runs_valid;
  logic header_write;
  logic [CONN_W-1:0] header_write_conn;
  logic [255:0] high_wdata;
  logic [255:0] low_wdata;
  logic state_push;
  logic [CONN_W-1:0] state_push_conn;
  logic [255:0] state_push_data;
  logic [255:0] high_rdata;
  logic [255:0] low_rdata;
  logic [255:0] state_rdata;
  logic reset_request;
  logic [CONN_W-1:0] reset_conn;
  logic reset_done;
  logic [CONN_W-1:0] reset_done_conn;

  slice_conn u_conn (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_beat(ingress_beat),
    .in_take(ingress_take),
    .open(open),
    .runs_stall(runs_stall),
    .stage_stall(stage_stall),
    .pseudo_more(pseudo_more),
    .delin_valid(delin_valid),
    .delin_load(delin_load),
    .delin_conn(delin_conn),
    .header_valid(header_valid),
    .header_read(header_read),
    .header_conn(header_conn),
    .crc_valid(crc_valid),
    .crc_load(crc_load),
    .crc_conn(crc_conn),
    .check_valid(check_valid),
    .runs_valid(runs_valid),
    .adv_runs(adv_runs),
    .adv_crc(adv_crc),
    .move_header(move_header),
    .adv_delin(adv_delin),
    .adv_conn(adv_conn),
    .c2_valid(c2_valid),
    .c2_prepared(c2_prepared),
    .header_write(header_write),
    .header_write_conn(header_write_conn),
    .high_wdata(high_wdata),
    .low_wdata(low_wdata),
    .state_push(state_push),
    .state_push_conn(state_push_conn),
    .state_push_data(state_push_data),
    .high_rdata(high_rdata),
    .low_rdata(low_rdata),
    .state_rdata(state_rdata),
    .reset_request(reset_request),
    .reset_conn(reset_conn),
    .reset_done(reset_done),
    .reset_done_conn(reset_done_conn)
  );

  // delineation
  logic [CONNS-1:0] header_digest_enable;
  logic [CONNS-1:0] data_digest_enable;
  delin_beat_t delin_beat;

  slice_delin u_delin (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .adv_delin(adv_delin),
    .adv_conn(adv_conn),
    .in_valid(c2_valid),
    .in_beat(c2_prepared),
    .high_rdata(high_rdata),
    .header_digest_enable(header_digest_enable),
    .data_digest_enable(data_digest_enable),
    .out_valid(delin_valid),
    .out_load(delin_load),
    .out_conn(delin_conn),
    .out_beat(delin_beat)
  );

  header_beat_t header_beat;

  slice_header u_header (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .move_header(move_header),
    .adv_delin(adv_delin),
    .adv_crc(adv_crc),
    .in_valid(delin_valid),
    .in_beat(delin_beat),
    .low_rdata(low_rdata),
    .out_valid(header_valid),
    .out_beat(header_beat),
    .pseudo_more(pseudo_more),
    .state_read(header_read),
    .out_conn(header_conn),
    .header_write(header_write),
    .header_write_conn(header_write_conn),
    .high_wdata(high_wdata),
    .low_wdata(low_wdata)
  );

  // digests
  check_beat_t check_beat;
  runs_state_t runs_loaded;
  logic count_pdu;
  logic count_header_error;
  logic count_data_error;
  logic count_protocol;

  slice_crc u_crc (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .adv_crc(adv_crc),
    .adv_runs(adv_runs),
    .in_valid(header_valid),
    .in_beat(header_beat),
    .state_rdata(state_rdata),
    .reset_done(reset_done),
    .reset_conn(reset_done_conn),
    .crc_valid(crc_valid),
    .crc_load(crc_load),
    .crc_conn(crc_conn),
    .out_valid(check_valid),
    .out_beat(check_beat),
    .out_loaded(runs_loaded),
    .evt_valid(evt_valid),
    .evt_code(evt_code),
    .evt_conn(evt_conn),
    .count_pdu(count_pdu),
    .count_header_error(count_header_error),
    .count_data_error(count_data_error),
    .count_protocol(count_protocol)
  );

  // runs and lookups
  logic [12:0] record_limit;
  logic stage_valid;
  stage_beat_t stage_beat;
  logic [1:0] alloc_valid;
  logic [1:0][TAG_W-1:0] alloc_tag;
  logic [1:0][1:0] alloc_page;
  logic [CONN_W-1:0] alloc_conn;
  logic [1:0] release_valid;
  logic [1:0][TAG_W-1:0] release_tag;

  slice_runs u_runs (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .adv_runs(adv_runs),
    .in_valid(check_valid),
    .in_beat(check_beat),
    .in_loaded(runs_loaded),
    .record_limit(record_limit),
    .runs_valid(runs_valid),
    .runs_stall(runs_stall),
    .out_valid(stage_valid),
    .out_beat(stage_beat),
    .state_push(state_push),
    .state_push_conn(state_push_conn),
    .state_push_data(state_push_data),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_page(alloc_page),
    .alloc_conn(alloc_conn),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .lk_req_valid(lk_req_valid),
    .lk_req_task(lk_req_task),
    .lk_req_gen(lk_req_gen),
    .lk_req_slot(lk_req_slot),
    .lk_req_window(lk_req_window),
    .lk_req_tag(lk_req_tag),
    .lk_credit(lk_credit)
  );

  // staging
  logic [35:0] ring_base;
  logic [RING_W:0] ring_size;
  logic ring_on;
  logic [RING_W:0] ring_release;
  logic ring_restart;
  logic [POOL_BASE_W-1:0] pool_base;
  logic head_valid;
  entry_t head;
  logic head_pop;
  logic head_load;
  entry_t head_next;

  slice_stage u_stage (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .adv_runs(adv_runs),
    .in_valid(stage_valid),
    .in_beat(stage_beat),
    .stage_stall(stage_stall),
    .ring_size(ring_size),
    .ring_on(ring_on),
    .ring_release(ring_release),
    .ring_restart(ring_restart),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .head_load(head_load),
    .head_next(head_next)
  );

  // buffer writes and fills
  logic publish_valid;
  logic [RING_W-1:0] publish_offset;
  logic count_placed;
  logic count_record;
  logic count_miss;

  slice_bw u_bw (
    .clk(clk),
    .rst_n(reset_internal),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .head_load(head_load),
    .head_next(head_next),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .pool_base(pool_base),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_page(alloc_page),
    .alloc_conn(alloc_conn),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_page(lk_rsp_page),
    .lk_done(lk_done),
    .fl_valid(fl_valid),
    .fl_task(fl_task),
    .fl_gen(fl_gen),
    .fl_slot(fl_slot),
    .fl_window(fl_window),
    .fl_count(fl_count),
    .fl_final(fl_final),
    .fl_credit(fl_credit),
    .bw_valid(bw_valid),
    .bw_ready(bw_ready),
    .bw_addr(bw_addr),
    .bw_data(bw_data),
    .bw_strb(bw_strb),
    .publish_valid(publish_valid),
    .publish_offset(publish_offset),
    .count_placed(count_placed),
    .count_record(count_record),
    .count_miss(count_miss)
  );

  // registers
  slice_cfg u_cfg (
    .clk(clk),
    .rst_n(reset_internal),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .header_digest_enable(header_digest_enable),
    .data_digest_enable(data_digest_enable),
    .reset_request(reset_request),
    .reset_conn(reset_conn),
    .reset_done(reset_done),
    .reset_done_conn(reset_done_conn),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .ring_on(ring_on),
    .ring_release(ring_release),
    .ring_restart(ring_restart),
    .record_limit(record_limit),
    .pool_base(pool_base),
    .publish_valid(publish_valid),
    .publish_offset(publish_offset),
    .count_pdu(count_pdu),
    .count_placed(count_placed),
    .count_header_error(count_header_error),
    .count_data_error(count_data_error),
    .count_record(count_record),
    .count_miss(count_miss),
    .count_protocol(count_protocol)
  );

endmodule
