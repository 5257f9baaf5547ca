module viperfish_wbm
  import wbm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       apb_clk,
  input  logic                       apb_rst_n,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       tcp0_valid,
  output logic                       tcp0_ready,
  input  logic [127:0]               tcp0_data,
  input  logic [15:0]                tcp0_keep,
  input  logic [CONN_W-1:0]          tcp0_conn,
  input  logic                       tcp0_last,
  output logic                       bw0_valid,
  input  logic                       bw0_ready,
  output logic [ADDR_W-1:4]          bw0_addr,
  output logic [127:0]               bw0_data,
  output logic [15:0]                bw0_strb,

  input  logic                       tcp1_valid,
  output logic                       tcp1_ready,
  input  logic [127:0]               tcp1_data,
  input  logic [15:0]                tcp1_keep,
  input  logic [CONN_W-1:0]          tcp1_conn,
  input  logic                       tcp1_last,
  output logic                       bw1_valid,
  input  logic                       bw1_ready,
  output logic [ADDR_W-1:4]          bw1_addr,
  output logic [127:0]               bw1_data,
  output logic [15:0]                bw1_strb,

  input  logic                       tcp2_valid,
  output logic                       tcp2_ready,
  input  logic [127:0]               tcp2_data,
  input  logic [15:0]                tcp2_keep,
  input  logic [CONN_W-1:0]          tcp2_conn,
  input  logic                       tcp2_last,
  output logic                       bw2_valid,
  input  logic                       bw2_ready,
  output logic [ADDR_W-1:4]          bw2_addr,
  output logic [127:0]               bw2_data,
  output logic [15:0]                bw2_strb,

  input  logic                       tcp3_valid,
  output logic                       tcp3_ready,
  input  logic [127:0]               tcp3_data,
  input  logic [15:0]                tcp3_keep,
  input  logic [CONN_W-1:0]          tcp3_conn,
  input  logic                       tcp3_last,
  output logic                       bw3_valid,
  input  logic                       bw3_ready,
  output logic [ADDR_W-1:4]          bw3_addr,
  output logic [127:0]               bw3_data,
  output logic [15:0]                bw3_strb,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic                       cmd_op,
  input  logic [TASK_W-1:0]          cmd_task,
  input  logic [PORT_W-1:0]          cmd_port,
  input  logic [CONN_W-1:0]          cmd_conn,
  input  logic [31:0]                cmd_itt,
  input  logic [EDTL_W-1:0]          cmd_edtl,

  output logic                       r2t_valid,
  input  logic                       r2t_ready,
  output logic [PORT_W-1:0]          r2t_port,
  output logic [CONN_W-1:0]          r2t_conn,
  output logic [31:0]                r2t_itt,
  output logic [TASK_W-1:0]          r2t_task,
  output logic [GEN_W-1:0]           r2t_gen,
  output logic [R2TSN_W-1:0]         r2t_r2tsn,
  output logic [23:0]                r2t_offset,
  output logic [R2T_LEN_W-1:0]       r2t_length,

  output logic                       ho_valid,
  input  logic                       ho_ready,
  output logic [ADDR_W-1:12]         ho_addr,
  output logic [12:0]                ho_length,
  output logic [TASK_W-1:0]          ho_task,
  output logic [SLOT_W-1:0]          ho_slot,
  output logic                       ho_last,

  input  logic                       rel_valid,
  output logic                       rel_ready,
  input  logic [TASK_W-1:0]          rel_task,
  input  logic [SLOT_W-1:0]          rel_slot,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [15:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  // resets
  logic core_reset_n;
  logic core_rst_n;
  logic reset_slice0;
  logic reset_mid;
  logic apb_reset_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_reset_n)
  );

  // One more flop makes the core reset synchronous in assertion as well. Slice 0 and the channel
  // between the western slices take copies from flops of their own, so that no single reset net
  // spans the strip. Synthesis merges flops that load the same value, so each copy is kept.
  (* keep *)
  always_ff @(posedge clk) core_rst_n <= core_reset_n;

  (* keep *)
  always_ff @(posedge clk) reset_slice0 <= core_reset_n;

  (* keep *)
  always_ff @(posedge clk) reset_mid <= core_reset_n;

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .rst_out_n(apb_reset_n)
  );

  // scan chains are stitched by the flow
  logic [SCAN_CHAINS-1:0] chain_slice0;
  logic [SCAN_CHAINS-1:0] chain_slice1;
  logic [SCAN_CHAINS-1:0] chain_engine;
  logic [SCAN_CHAINS-1:0] chain_slice2;
  logic [SCAN_CHAINS-1:0] chain_slice3;

  assign scan_out = '0;

  // slice to engine, pin to pin
  logic                 lk_req_valid [PORTS];
  logic [TASK_W-1:0]    lk_req_task [PORTS];
  logic [GEN_W-1:0]     lk_req_gen [PORTS];
  logic [SLOT_W-1:0]    lk_req_slot [PORTS];
  logic [WIN_W-1:0]     lk_req_window [PORTS];
  logic [TAG_W-1:0]     lk_req_tag [PORTS];
  logic                 lk_credit [PORTS];
  logic                 lk_rsp_valid [PORTS];
  logic [TAG_W-1:0]     lk_rsp_tag [PORTS];
  logic                 lk_rsp_hit [PORTS];
  logic [PAGE_W-1:0]    lk_rsp_page [PORTS];
  logic                 lk_done [PORTS];
  logic                 fl_valid [PORTS];
  logic [TASK_W-1:0]    fl_task [PORTS];
  logic [GEN_W-1:0]     fl_gen [PORTS];
  logic [SLOT_W-1:0]    fl_slot [PORTS];
  logic [WIN_W-1:0]     fl_window [PORTS];
  logic [FILL_W-1:0]    fl_count [PORTS];
  logic                 fl_final [PORTS];
  logic                 fl_credit [PORTS];

  // cfg bus and error events at the partition pins
  localparam int CFG_REQ_W = 1 + CFG_ADDR_W + 32;
  localparam int CFG_RSP_W = 32 + 1;
  localparam int EVT_W = 2 + CONN_W;

  logic [4:0]            cfg_valid;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [4:0]            cfg_rsp_valid;
  logic [31:0]           cfg_rsp_rdata [5];
  logic [4:0]            cfg_rsp_error;

  logic                  part_cfg_valid [5];
  logic [CFG_REQ_W-1:0]  part_cfg_request [5];
  logic                  part_rsp_valid [5];
  logic [CFG_RSP_W-1:0]  part_rsp [5];
  logic [PORTS-1:0]      slice_evt_valid;
  logic [EVT_W-1:0]      slice_evt [PORTS];

  logic [PORTS-1:0]      evt_valid;
  logic [1:0]            evt_code [PORTS];
  logic [CONN_W-1:0]     evt_conn [PORTS];

  // slice 0 takes the cfg registers directly
  assign part_cfg_valid[0] = cfg_valid[0];
  assign part_cfg_request[0] = {cfg_write, cfg_addr, cfg_wdata};
  assign cfg_rsp_valid[0] = part_rsp_valid[0];
  assign {cfg_rsp_rdata[0], cfg_rsp_error[0]} = part_rsp[0];

  for (genvar k = 0; k < 2; k++) begin : g_near
    assign evt_valid[k] = slice_evt_valid[k];
    assign {evt_code[k], evt_conn[k]} = slice_evt[k];
  end

  // The other partitions are 280 to 850 um from the register file, so their cfg bus passes a
  // stage in the channel between the western slices, and that of the eastern slices two more,
  // one west of the engine and one east of it. The register file has one request outstanding at
  // a time, so the partitions share one request register in each channel, with a valid bit for
  // each, and their responses merge into one register in each channel.
  localparam int FAR_REQ_W = 4 + CFG_REQ_W;
  localparam int FAR_RSP_W = 4 + CFG_RSP_W;

  logic                 request_mid_valid;
  logic [FAR_REQ_W-1:0] request_mid;
  logic                 request_west_valid;
  logic [FAR_REQ_W-1:0] request_west;
  logic                 request_east_valid;
  logic [FAR_REQ_W-1:0] request_east;

  top_pipe #(
    .WIDTH(FAR_REQ_W)
  ) u_cfg_mid (
    .clk(clk),
    .rst_n(reset_mid),
    .in_valid(|cfg_valid[4:1]),
    .in_data({cfg_valid[4:1], cfg_write, cfg_addr, cfg_wdata}),
    .out_valid(request_mid_valid),
    .out_data(request_mid)
  );

  assign part_cfg_valid[1] = request_mid_valid && request_mid[CFG_REQ_W];
  assign part_cfg_request[1] = request_mid[CFG_REQ_W-1:0];
  assign part_cfg_valid[4] = request_mid_valid && request_mid[CFG_REQ_W+3];
  assign part_cfg_request[4] = request_mid[CFG_REQ_W-1:0];

  logic [3:2] far_rst_n;
  logic       reset_west;
  logic       reset_east;

  // the stages beside the engine take their reset from the reset flop beside
  // them, since the core reset cannot reach those channels in one cycle
  always_ff @(posedge clk) reset_west <= reset_mid;

  (* keep *)
  always_ff @(posedge clk) reset_east <= reset_west;

  top_pipe #(
    .WIDTH(FAR_REQ_W)
  ) u_cfg_west (
    .clk(clk),
    .rst_n(reset_west),
    .in_valid(request_mid_valid && |request_mid[CFG_REQ_W+2 -: 2]),
    .in_data(request_mid),
    .out_valid(request_west_valid),
    .out_data(request_west)
  );

  top_pipe #(
    .WIDTH(FAR_REQ_W)
  ) u_cfg_east (
    .clk(clk),
    .rst_n(reset_east),
    .in_valid(request_west_valid),
    .in_data(request_west),
    .out_valid(request_east_valid),
    .out_data(request_east)
  );

  assign part_cfg_valid[2] = request_east_valid && request_east[CFG_REQ_W+1];
  assign part_cfg_request[2] = request_east[CFG_REQ_W-1:0];
  assign part_cfg_valid[3] = request_east_valid && request_east[CFG_REQ_W+2];
  assign part_cfg_request[3] = request_east[CFG_REQ_W-1:0];

  // responses, merged westward with their source
  logic                 response_east_valid;
  logic [FAR_RSP_W-1:0] response_east;
  logic                 response_west_valid;
  logic [FAR_RSP_W-1:0] response_west;
  logic                 response_mid_valid;
  logic [FAR_RSP_W-1:0] response_mid;
  logic [FAR_RSP_W-1:0] response_far;
  logic [FAR_RSP_W-1:0] response_near;

  assign response_far = part_rsp_valid[2] ? {4'b0010, part_rsp[2]} : {4'b0100, part_rsp[3]};

  top_pipe #(
    .WIDTH(FAR_RSP_W)
  ) u_rsp_east (
    .clk(clk),
    .rst_n(reset_east),
    .in_valid(part_rsp_valid[2] || part_rsp_valid[3]),
    .in_data(response_far),
    .out_valid(response_east_valid),
    .out_data(response_east)
  );

  top_pipe #(
    .WIDTH(FAR_RSP_W)
  ) u_rsp_west (
    .clk(clk),
    .rst_n(reset_west),
    .in_valid(response_east_valid),
    .in_data(response_east),
    .out_valid(response_west_valid),
    .out_data(response_west)
  );

  always_comb begin
    if (part_rsp_valid[1])
      response_near = {4'b0001, part_rsp[1]};
    else if (part_rsp_valid[4])
      response_near = {4'b1000, part_rsp[4]};
    else
      response_near = response_west;
  end

  top_pipe #(
    .WIDTH(FAR_RSP_W)
  ) u_rsp_mid (
    .clk(clk),
    .rst_n(reset_mid),
    .in_valid(part_rsp_valid[1] || part_rsp_valid[4] || response_west_valid),
    .in_data(response_near),
    .out_valid(response_mid_valid),
    .out_data(response_mid)
  );

  // The channel is 200 um from the register file, whose response multiplexer does not fit in the
  // same cycle, so the merged response takes one more stage in the top region.
  logic                 response_top_valid;
  logic [FAR_RSP_W-1:0] response_top;

  top_pipe #(
    .WIDTH(FAR_RSP_W)
  ) u_rsp_top (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(response_mid_valid),
    .in_data(response_mid),
    .out_valid(response_top_valid),
    .out_data(response_top)
  );

  for (genvar k = 1; k < 5; k++) begin : g_response
    assign cfg_rsp_valid[k] = response_top_valid && response_top[CFG_RSP_W+k-1];
    assign {cfg_rsp_rdata[k], cfg_rsp_error[k]} = response_top[CFG_RSP_W-1:0];
  end

  // error events of the eastern slices, westward through the same channels, and
  // a reset flop for each of them east of the engine
  for (genvar k = 2; k < 4; k++) begin : g_far
    logic             reset_east;
    logic             evt_east_valid;
    logic [EVT_W-1:0] evt_east;
    logic             evt_west_valid;
    logic [EVT_W-1:0] evt_west;

    (* keep *)
    always_ff @(posedge clk) reset_east <= reset_west;

    assign far_rst_n[k] = reset_east;

    top_pipe #(
      .WIDTH(EVT_W)
    ) u_evt_east (
      .clk(clk),
      .rst_n(reset_east),
      .in_valid(slice_evt_valid[k]),
      .in_data(slice_evt[k]),
      .out_valid(evt_east_valid),
      .out_data(evt_east)
    );

    top_pipe #(
      .WIDTH(EVT_W)
    ) u_evt_west (
      .clk(clk),
      .rst_n(reset_west),
      .in_valid(evt_east_valid),
      .in_data(evt_east),
      .out_valid(evt_west_valid),
      .out_data(evt_west)
    );

    top_pipe #(
      .WIDTH(EVT_W)
    ) u_evt_mid (
      .clk(clk),
      .rst_n(reset_mid),
      .in_valid(evt_west_valid),
      .in_data(evt_west),
      .out_valid(evt_valid[k]),
      .out_data({evt_code[k], evt_conn[k]})
    );
  end

  // top units
  logic                 sessions_ready;
  logic                 pages_ready;
  logic                 r2t_hold;
  logic                 r2t_idle;

  logic                 fw_session_valid;
  logic                 fw_session_write;
  logic [7:0]           fw_session_index;
  logic [31:0]          fw_session_wdata;
  logic                 fw_session_done;
  logic [31:0]          fw_session_rdata;

  logic                 lookup_valid;
  logic [7:0]           lookup_index;
  logic                 lookup_done;
  logic                 lookup_entry_valid;
  logic [MBL_W-1:0]     lookup_mbl;
  logic [MOR_W-1:0]     lookup_mor;

  logic                 page_available;
  logic [PAGE_W-1:0]    page_number;
  logic                 page_take;
  logic [PAGE_W:0]      free_count;

  logic                 event_pop;
  logic                 event_valid;
  logic [31:0]          event_word;
  logic                 lost_clear;
  logic [15:0]          lost_count;

  logic                 refuse_valid;
  logic [1:0]           refuse_reason;
  logic [PORT_W-1:0]    refuse_port;
  logic [CONN_W-1:0]    refuse_conn;
  logic [TASK_W-1:0]    refuse_task;
  logic                 count_open;
  logic                 count_refuse;
  logic                 count_abort;
  logic                 count_r2t;

  logic                 tp_valid;
  logic [2:0]           tp_op;
  logic [TASK_W-1:0]    tp_task;
  logic [SLOT_W-1:0]    tp_slot;
  logic                 tp_half;
  logic [63:0]          tp_wdata;
  logic [PAGE_W-1:0]    tp_page;
  logic [WIN_W-1:0]     tp_window;
  logic                 tp_credit;
  logic                 tp_rsp_valid;
  logic [63:0]          tp_rsp_data;
  logic                 tev_valid;
  logic [TASK_W-1:0]    tev_task;
  logic                 tev_credit;
  logic                 pf_valid;
  logic [PAGE_W-1:0]    pf_page;
  logic                 pf_credit;

  apb_regs u_apb_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .session_valid(fw_session_valid),
    .session_write(fw_session_write),
    .session_index(fw_session_index),
    .session_wdata(fw_session_wdata),
    .session_done(fw_session_done),
    .session_rdata(fw_session_rdata),
    .event_pop(event_pop),
    .event_valid(event_valid),
    .event_word(event_word),
    .lost_clear(lost_clear),
    .lost_count(lost_count),
    .pages_ready(pages_ready),
    .sessions_ready(sessions_ready),
    .free_count(free_count),
    .r2t_idle(r2t_idle),
    .count_open(count_open),
    .count_refuse(count_refuse),
    .count_abort(count_abort),
    .count_r2t(count_r2t),
    .r2t_hold(r2t_hold)
  );

  session_table u_session_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(sessions_ready),
    .apb_valid(fw_session_valid),
    .apb_write(fw_session_write),
    .apb_index(fw_session_index),
    .apb_wdata(fw_session_wdata),
    .apb_done(fw_session_done),
    .apb_rdata(fw_session_rdata),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .lookup_done(lookup_done),
    .lookup_entry_valid(lookup_entry_valid),
    .lookup_mbl(lookup_mbl),
    .lookup_mor(lookup_mor)
  );

  free_pages u_free_pages (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(pages_ready),
    .pf_valid(pf_valid),
    .pf_page(pf_page),
    .pf_credit(pf_credit),
    .page_available(page_available),
    .page_number(page_number),
    .page_take(page_take),
    .free_count(free_count)
  );

  r2t_gen u_r2t_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready(pages_ready && sessions_ready),
    .hold(r2t_hold),
    .idle(r2t_idle),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_task(cmd_task),
    .cmd_port(cmd_port),
    .cmd_conn(cmd_conn),
    .cmd_itt(cmd_itt),
    .cmd_edtl(cmd_edtl),
    .r2t_valid(r2t_valid),
    .r2t_ready(r2t_ready),
    .r2t_port(r2t_port),
    .r2t_conn(r2t_conn),
    .r2t_itt(r2t_itt),
    .r2t_task(r2t_task),
    .r2t_gen(r2t_gen),
    .r2t_r2tsn(r2t_r2tsn),
    .r2t_offset(r2t_offset),
    .r2t_length(r2t_length),
    .tp_valid(tp_valid),
    .tp_op(tp_op),
    .tp_task(tp_task),
    .tp_slot(tp_slot),
    .tp_half(tp_half),
    .tp_wdata(tp_wdata),
    .tp_page(tp_page),
    .tp_window(tp_window),
    .tp_credit(tp_credit),
    .tp_rsp_valid(tp_rsp_valid),
    .tp_rsp_data(tp_rsp_data),
    .tev_valid(tev_valid),
    .tev_task(tev_task),
    .tev_credit(tev_credit),
    .session_valid(lookup_valid),
    .session_index(lookup_index),
    .session_done(lookup_done),
    .session_entry_valid(lookup_entry_valid),
    .session_mbl(lookup_mbl),
    .session_mor(lookup_mor),
    .page_available(page_available),
    .page_number(page_number),
    .page_take(page_take),
    .refuse_valid(refuse_valid),
    .refuse_reason(refuse_reason),
    .refuse_port(refuse_port),
    .refuse_conn(refuse_conn),
    .refuse_task(refuse_task),
    .count_open(count_open),
    .count_refuse(count_refuse),
    .count_abort(count_abort),
    .count_r2t(count_r2t)
  );

  top_event_queue u_event_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_valid(evt_valid),
    .slice_code(evt_code),
    .slice_conn(evt_conn),
    .refuse_valid(refuse_valid),
    .refuse_reason(refuse_reason),
    .refuse_port(refuse_port),
    .refuse_conn(refuse_conn),
    .refuse_task(refuse_task),
    .pop(event_pop),
    .head_valid(event_valid),
    .head_word(event_word),
    .lost_clear(lost_clear),
    .lost_count(lost_count)
  );

  // partitions, west to east

  wbm_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_slice0),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS-1:0]),
    .scan_out(chain_slice0),
    .tcp_valid(tcp0_valid),
    .tcp_ready(tcp0_ready),
    .tcp_data(tcp0_data),
    .tcp_keep(tcp0_keep),
    .tcp_conn(tcp0_conn),
    .tcp_last(tcp0_last),
    .bw_valid(bw0_valid),
    .bw_ready(bw0_ready),
    .bw_addr(bw0_addr),
    .bw_data(bw0_data),
    .bw_strb(bw0_strb),
    .lk_req_valid(lk_req_valid[0]),
    .lk_req_task(lk_req_task[0]),
    .lk_req_gen(lk_req_gen[0]),
    .lk_req_slot(lk_req_slot[0]),
    .lk_req_window(lk_req_window[0]),
    .lk_req_tag(lk_req_tag[0]),
    .lk_credit(lk_credit[0]),
    .lk_rsp_valid(lk_rsp_valid[0]),
    .lk_rsp_tag(lk_rsp_tag[0]),
    .lk_rsp_hit(lk_rsp_hit[0]),
    .lk_rsp_page(lk_rsp_page[0]),
    .lk_done(lk_done[0]),
    .fl_valid(fl_valid[0]),
    .fl_task(fl_task[0]),
    .fl_gen(fl_gen[0]),
    .fl_slot(fl_slot[0]),
    .fl_window(fl_window[0]),
    .fl_count(fl_count[0]),
    .fl_final(fl_final[0]),
    .fl_credit(fl_credit[0]),
    .cfg_valid(part_cfg_valid[0]),
    .cfg_write(part_cfg_request[0][CFG_REQ_W-1]),
    .cfg_addr(part_cfg_request[0][32 +: CFG_ADDR_W]),
    .cfg_wdata(part_cfg_request[0][31:0]),
    .cfg_rsp_valid(part_rsp_valid[0]),
    .cfg_rsp_rdata(part_rsp[0][CFG_RSP_W-1:1]),
    .cfg_rsp_error(part_rsp[0][0]),
    .evt_valid(slice_evt_valid[0]),
    .evt_code(slice_evt[0][EVT_W-1 -: 2]),
    .evt_conn(slice_evt[0][CONN_W-1:0])
  );

  wbm_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_mid),
    .scan_en(scan_en),
    .scan_in(chain_slice0),
    .scan_out(chain_slice1),
    .tcp_valid(tcp1_valid),
    .tcp_ready(tcp1_ready),
    .tcp_data(tcp1_data),
    .tcp_keep(tcp1_keep),
    .tcp_conn(tcp1_conn),
    .tcp_last(tcp1_last),
    .bw_valid(bw1_valid),
    .bw_ready(bw1_ready),
    .bw_addr(bw1_addr),
    .bw_data(bw1_data),
    .bw_strb(bw1_strb),
    .lk_req_valid(lk_req_valid[1]),
    .lk_req_task(lk_req_task[1]),
    .lk_req_gen(lk_req_gen[1]),
    .lk_req_slot(lk_req_slot[1]),
    .lk_req_window(lk_req_window[1]),
    .lk_req_tag(lk_req_tag[1]),
    .lk_credit(lk_credit[1]),
    .lk_rsp_valid(lk_rsp_valid[1]),
    .lk_rsp_tag(lk_rsp_tag[1]),
    .lk_rsp_hit(lk_rsp_hit[1]),
    .lk_rsp_page(lk_rsp_page[1]),
    .lk_done(lk_done[1]),
    .fl_valid(fl_valid[1]),
    .fl_task(fl_task[1]),
    .fl_gen(fl_gen[1]),
    .fl_slot(fl_slot[1]),
    .fl_window(fl_window[1]),
    .fl_count(fl_count[1]),
    .fl_final(fl_final[1]),
    .fl_credit(fl_credit[1]),
    .cfg_valid(part_cfg_valid[1]),
    .cfg_write(part_cfg_request[1][CFG_REQ_W-1]),
    .cfg_addr(part_cfg_request[1][32 +: CFG_ADDR_W]),
    .cfg_wdata(part_cfg_request[1][31:0]),
    .cfg_rsp_valid(part_rsp_valid[1]),
    .cfg_rsp_rdata(part_rsp[1][CFG_RSP_W-1:1]),
    .cfg_rsp_error(part_rsp[1][0]),
    .evt_valid(slice_evt_valid[1]),
    .evt_code(slice_evt[1][EVT_W-1 -: 2]),
    .evt_conn(slice_evt[1][CONN_W-1:0])
  );

  wbm_engine u_engine (
    .clk(clk),
    .rst_n(reset_mid),
    .scan_en(scan_en),
    .scan_in(chain_slice1),
    .scan_out(chain_engine),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_task(lk_req_task[0]),
    .lk0_req_gen(lk_req_gen[0]),
    .lk0_req_slot(lk_req_slot[0]),
    .lk0_req_window(lk_req_window[0]),
    .lk0_req_tag(lk_req_tag[0]),
    .lk0_credit(lk_credit[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_tag(lk_rsp_tag[0]),
    .lk0_rsp_hit(lk_rsp_hit[0]),
    .lk0_rsp_page(lk_rsp_page[0]),
    .lk0_done(lk_done[0]),
    .fl0_valid(fl_valid[0]),
    .fl0_task(fl_task[0]),
    .fl0_gen(fl_gen[0]),
    .fl0_slot(fl_slot[0]),
    .fl0_window(fl_window[0]),
    .fl0_count(fl_count[0]),
    .fl0_final(fl_final[0]),
    .fl0_credit(fl_credit[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_task(lk_req_task[1]),
    .lk1_req_gen(lk_req_gen[1]),
    .lk1_req_slot(lk_req_slot[1]),
    .lk1_req_window(lk_req_window[1]),
    .lk1_req_tag(lk_req_tag[1]),
    .lk1_credit(lk_credit[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_tag(lk_rsp_tag[1]),
    .lk1_rsp_hit(lk_rsp_hit[1]),
    .lk1_rsp_page(lk_rsp_page[1]),
    .lk1_done(lk_done[1]),
    .fl1_valid(fl_valid[1]),
    .fl1_task(fl_task[1]),
    .fl1_gen(fl_gen[1]),
    .fl1_slot(fl_slot[1]),
    .fl1_window(fl_window[1]),
    .fl1_count(fl_count[1]),
    .fl1_final(fl_final[1]),
    .fl1_credit(fl_credit[1]),
    .lk2_req_valid(lk_req_valid[2]),
    .lk2_req_task(lk_req_task[2]),
    .lk2_req_gen(lk_req_gen[2]),
    .lk2_req_slot(lk_req_slot[2]),
    .lk2_req_window(lk_req_window[2]),
    .lk2_req_tag(lk_req_tag[2]),
    .lk2_credit(lk_credit[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_tag(lk_rsp_tag[2]),
    .lk2_rsp_hit(lk_rsp_hit[2]),
    .lk2_rsp_page(lk_rsp_page[2]),
    .lk2_done(lk_done[2]),
    .fl2_valid(fl_valid[2]),
    .fl2_task(fl_task[2]),
    .fl2_gen(fl_gen[2]),
    .fl2_slot(fl_slot[2]),
    .fl2_window(fl_window[2]),
    .fl2_count(fl_count[2]),
    .fl2_final(fl_final[2]),
    .fl2_credit(fl_credit[2]),
    .lk3_req_valid(lk_req_valid[3]),
    .lk3_req_task(lk_req_task[3]),
    .lk3_req_gen(lk_req_gen[3]),
    .lk3_req_slot(lk_req_slot[3]),
    .lk3_req_window(lk_req_window[3]),
    .lk3_req_tag(lk_req_tag[3]),
    .lk3_credit(lk_credit[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]),
    .lk3_rsp_tag(lk_rsp_tag[3]),
    .lk3_rsp_hit(lk_rsp_hit[3]),
    .lk3_rsp_page(lk_rsp_page[3]),
    .lk3_done(lk_done[3]),
    .fl3_valid(fl_valid[3]),
    .fl3_task(fl_task[3]),
    .fl3_gen(fl_gen[3]),
    .fl3_slot(fl_slot[3]),
    .fl3_window(fl_window[3]),
    .fl3_count(fl_count[3]),
    .fl3_final(fl_final[3]),
    .fl3_credit(fl_credit[3]),
    .tp_valid(tp_valid),
    .tp_op(tp_op),
    .tp_task(tp_task),
    .tp_slot(tp_slot),
    .tp_half(tp_half),
    .tp_wdata(tp_wdata),
    .tp_page(tp_page),
    .tp_window(tp_window),
    .tp_credit(tp_credit),
    .tp_rsp_valid(tp_rsp_valid),
    .tp_rsp_data(tp_rsp_data),
    .tev_valid(tev_valid),
    .tev_op(),
    .tev_task(tev_task),
    .tev_gen(),
    .tev_slot(),
    .tev_credit(tev_credit),
    .pf_valid(pf_valid),
    .pf_page(pf_page),
    .pf_credit(pf_credit),
    .ho_valid(ho_valid),
    .ho_ready(ho_ready),
    .ho_addr(ho_addr),
    .ho_length(ho_length),
    .ho_task(ho_task),
    .ho_slot(ho_slot),
    .ho_last(ho_last),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_task(rel_task),
    .rel_slot(rel_slot),
    .cfg_valid(part_cfg_valid[4]),
    .cfg_write(part_cfg_request[4][CFG_REQ_W-1]),
    .cfg_addr(part_cfg_request[4][32 +: CFG_ADDR_W]),
    .cfg_wdata(part_cfg_request[4][31:0]),
    .cfg_rsp_valid(part_rsp_valid[4]),
    .cfg_rsp_rdata(part_rsp[4][CFG_RSP_W-1:1]),
    .cfg_rsp_error(part_rsp[4][0])
  );

  wbm_slice u_slice2 (
    .clk(clk),
    .rst_n(far_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(chain_engine),
    .scan_out(chain_slice2),
    .tcp_valid(tcp2_valid),
    .tcp_ready(tcp2_ready),
    .tcp_data(tcp2_data),
    .tcp_keep(tcp2_keep),
    .tcp_conn(tcp2_conn),
    .tcp_last(tcp2_last),
    .bw_valid(bw2_valid),
    .bw_ready(bw2_ready),
    .bw_addr(bw2_addr),
    .bw_data(bw2_data),
    .bw_strb(bw2_strb),
    .lk_req_valid(lk_req_valid[2]),
    .lk_req_task(lk_req_task[2]),
    .lk_req_gen(lk_req_gen[2]),
    .lk_req_slot(lk_req_slot[2]),
    .lk_req_window(lk_req_window[2]),
    .lk_req_tag(lk_req_tag[2]),
    .lk_credit(lk_credit[2]),
    .lk_rsp_valid(lk_rsp_valid[2]),
    .lk_rsp_tag(lk_rsp_tag[2]),
    .lk_rsp_hit(lk_rsp_hit[2]),
    .lk_rsp_page(lk_rsp_page[2]),
    .lk_done(lk_done[2]),
    .fl_valid(fl_valid[2]),
    .fl_task(fl_task[2]),
    .fl_gen(fl_gen[2]),
    .fl_slot(fl_slot[2]),
    .fl_window(fl_window[2]),
    .fl_count(fl_count[2]),
    .fl_final(fl_final[2]),
    .fl_credit(fl_credit[2]),
    .cfg_valid(part_cfg_valid[2]),
    .cfg_write(part_cfg_request[2][CFG_REQ_W-1]),
    .cfg_addr(part_cfg_request[2][32 +: CFG_ADDR_W]),
    .cfg_wdata(part_cfg_request[2][31:0]),
    .cfg_rsp_valid(part_rsp_valid[2]),
    .cfg_rsp_rdata(part_rsp[2][CFG_RSP_W-1:1]),
    .cfg_rsp_error(part_rsp[2][0]),
    .evt_valid(slice_evt_valid[2]),
    .evt_code(slice_evt[2][EVT_W-1 -: 2]),
    .evt_conn(slice_evt[2][CONN_W-1:0])
  );

  wbm_slice u_slice3 (
    .clk(clk),
    .rst_n(far_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(chain_slice2),
    .scan_out(chain_slice3),
    .tcp_valid(tcp3_valid),
    .tcp_ready(tcp3_ready),
    .tcp_data(tcp3_data),
    .tcp_keep(tcp3_keep),
    .tcp_conn(tcp3_conn),
    .tcp_last(tcp3_last),
    .bw_valid(bw3_valid),
    .bw_ready(bw3_ready),
    .bw_addr(bw3_addr),
    .bw_data(bw3_data),
    .bw_strb(bw3_strb),
    .lk_req_valid(lk_req_valid[3]),
    .lk_req_task(lk_req_task[3]),
    .lk_req_gen(lk_req_gen[3]),
    .lk_req_slot(lk_req_slot[3]),
    .lk_req_window(lk_req_window[3]),
    .lk_req_tag(lk_req_tag[3]),
    .lk_credit(lk_credit[3]),
    .lk_rsp_valid(lk_rsp_valid[3]),
    .lk_rsp_tag(lk_rsp_tag[3]),
    .lk_rsp_hit(lk_rsp_hit[3]),
    .lk_rsp_page(lk_rsp_page[3]),
    .lk_done(lk_done[3]),
    .fl_valid(fl_valid[3]),
    .fl_task(fl_task[3]),
    .fl_gen(fl_gen[3]),
    .fl_slot(fl_slot[3]),
    .fl_window(fl_window[3]),
    .fl_count(fl_count[3]),
    .fl_final(fl_final[3]),
    .fl_credit(fl_credit[3]),
    .cfg_valid(part_cfg_valid[3]),
    .cfg_write(part_cfg_request[3][CFG_REQ_W-1]),
    .cfg_addr(part_cfg_request[3][32 +: CFG_ADDR_W]),
    .cfg_wdata(part_cfg_request[3][31:0]),
    .cfg_rsp_valid(part_rsp_valid[3]),
    .cfg_rsp_rdata(part_rsp[3][CFG_RSP_W-1:1]),
    .cfg_rsp_error(part_rsp[3][0]),
    .evt_valid(slice_evt_valid[3]),
    .evt_code(slice_evt[3][EVT_W-1 -: 2]),
    .evt_conn(slice_evt[3][CONN_W-1:0])
  );

endmodule
