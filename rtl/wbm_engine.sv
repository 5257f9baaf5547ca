module wbm_engine
  import wbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // slice 0
  input  logic                  lk0_req_valid,
  input  logic [TASK_W-1:0]     lk0_req_task,
  input  logic [GEN_W-1:0]      lk0_req_gen,
  input  logic [SLOT_W-1:0]     lk0_req_slot,
  input  logic [WIN_W-1:0]      lk0_req_window,
  input  logic [TAG_W-1:0]      lk0_req_tag,
  output logic                  lk0_credit,
  output logic                  lk0_rsp_valid,
  output logic [TAG_W-1:0]      lk0_rsp_tag,
  output logic                  lk0_rsp_hit,
  output logic [PAGE_W-1:0]     lk0_rsp_page,
  input  logic                  lk0_done,
  input  logic                  fl0_valid,
  input  logic [TASK_W-1:0]     fl0_task,
  input  logic [GEN_W-1:0]      fl0_gen,
  input  logic [SLOT_W-1:0]     fl0_slot,
  input  logic [WIN_W-1:0]      fl0_window,
  input  logic [FILL_W-1:0]     fl0_count,
  input  logic                  fl0_final,
  output logic                  fl0_credit,

  // slice 1
  input  logic                  lk1_req_valid,
  input  logic [TASK_W-1:0]     lk1_req_task,
  input  logic [GEN_W-1:0]      lk1_req_gen,
  input  logic [SLOT_W-1:0]     lk1_req_slot,
  input  logic [WIN_W-1:0]      lk1_req_window,
  input  logic [TAG_W-1:0]      lk1_req_tag,
  output logic                  lk1_credit,
  output logic                  lk1_rsp_valid,
  output logic [TAG_W-1:0]      lk1_rsp_tag,
  output logic                  lk1_rsp_hit,
  output logic [PAGE_W-1:0]     lk1_rsp_page,
  input  logic                  lk1_done,
  input  logic                  fl1_valid,
  input  logic [TASK_W-1:0]     fl1_task,
  input  logic [GEN_W-1:0]      fl1_gen,
  input  logic [SLOT_W-1:0]     fl1_slot,
  input  logic [WIN_W-1:0]      fl1_window,
  input  logic [FILL_W-1:0]     fl1_count,
  input  logic                  fl1_final,
  output logic                  fl1_credit,

  // slice 2
  input  logic                  lk2_req_valid,
  input  logic [TASK_W-1:0]     lk2_req_task,
  input  logic [GEN_W-1:0]      lk2_req_gen,
  input  logic [SLOT_W-1:0]     lk2_req_slot,
  input  logic [WIN_W-1:0]      lk2_req_window,
  input  logic [TAG_W-1:0]      lk2_req_tag,
  output logic                  lk2_credit,
  output logic                  lk2_rsp_valid,
  output logic [TAG_W-1:0]      lk2_rsp_tag,
  output logic                  lk2_rsp_hit,
  output logic [PAGE_W-1:0]     lk2_rsp_page,
  input  logic                  lk2_done,
  input  logic                  fl2_valid,
  input  logic [TASK_W-1:0]     fl2_task,
  input  logic [GEN_W-1:0]      fl2_gen,
  input  logic [SLOT_W-1:0]     fl2_slot,
  input  logic [WIN_W-1:0]      fl2_window,
  input  logic [FILL_W-1:0]     fl2_count,
  input  logic                  fl2_final,
  output logic                  fl2_credit,

  // slice 3
  input  logic                  lk3_req_valid,
  input  logic [TASK_W-1:0]     lk3_req_task,
  input  logic [GEN_W-1:0]      lk3_req_gen,
  input  logic [SLOT_W-1:0]     lk3_req_slot,
  input  logic [WIN_W-1:0]      lk3_req_window,
  input  logic [TAG_W-1:0]      lk3_req_tag,
  output logic                  lk3_credit,
  output logic                  lk3_rsp_valid,
  output logic [TAG_W-1:0]      lk3_rsp_tag,
  output logic                  lk3_rsp_hit,
  output logic [PAGE_W-1:0]     lk3_rsp_page,
  input  logic                  lk3_done,
  input  logic                  fl3_valid,
  input  logic [TASK_W-1:0]     fl3_task,
  input  logic [GEN_W-1:0]      fl3_gen,
  input  logic [SLOT_W-1:0]     fl3_slot,
  input  logic [WIN_W-1:0]      fl3_window,
  input  logic [FILL_W-1:0]     fl3_count,
  input  logic                  fl3_final,
  output logic                  fl3_credit,

  // task port
  input  logic                    tp_valid,
  input  logic [2:0]              tp_op,
  input  logic [TASK_W-1:0]       tp_task,
  input  logic [SLOT_W-1:0]       tp_slot,
  input  logic                    tp_half,
  input  logic [63:0]             tp_wdata,
  input  logic [PAGE_W-1:0]       tp_page,
  input  logic [WIN_W-1:0]        tp_window,
  output logic                    tp_credit,
  output logic                    tp_rsp_valid,
  output logic [63:0]             tp_rsp_data,

  // task events
  output logic                    tev_valid,
  output logic [1:0]              tev_op,
  output logic [TASK_W-1:0]       tev_task,
  output logic [GEN_W-1:0]        tev_gen,
  output logic [SLOT_W-1:0]       tev_slot,
  input  logic                    tev_credit,

  // freed pages
  output logic                    pf_valid,
  output logic [PAGE_W-1:0]       pf_page,
  input  logic                    pf_credit,

  // hand-off
  output logic                    ho_valid,
  input  logic                    ho_ready,
  output logic [ADDR_W-1:12]      ho_addr,
  output logic [FILL_W-1:0]       ho_length,
  output logic [TASK_W-1:0]       ho_task,
  output logic [SLOT_W-1:0]       ho_slot,
  output logic                    ho_last,

  // releases
  input  logic                    rel_valid,
  output logic                    rel_ready,
  input  logic [TASK_W-1:0]       rel_task,
  input  logic [SLOT_W-1:0]       rel_slot,

  // cfg bus
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rsp_valid,
  output logic [31:0]             cfg_rsp_rdata,
  output logic                    cfg_rsp_error
);

  localparam int ROW_W = $clog2(TASKS_PER_BANK);

  // reset retiming
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n <= reset_stage;
  end

  assign scan_out = '0;

  // the page map keeps window bit 0 only, and scan is inserted later
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, lk0_req_window[WIN_W-1:1], lk1_req_window[WIN_W-1:1], lk2_req_window[WIN_W-1:1], lk3_req_window[WIN_W-1:1], tp_window[WIN_W-1:1], cfg_wdata[31:POOL_BASE_W]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [BANKS-1:0] bank_ready;
  logic             engine_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= &bank_ready;
    end
  end

  // port to crossbar
  logic [PORTS-1:0]                 lookup_valid;
  logic [PORTS-1:0][TASK_W-1:0]     lookup_task;
  logic [PORTS-1:0][GEN_W-1:0]      lookup_gen;
  logic [PORTS-1:0][SLOT_W-1:0]     lookup_slot;
  logic [PORTS-1:0]                 lookup_window;
  logic [PORTS-1:0][TAG_W-1:0]      lookup_tag;
  logic [PORTS-1:0]                 lookup_take;
  logic [PORTS-1:0]                 response_valid;
  logic [PORTS-1:0][TAG_W-1:0]      response_tag;
  logic [PORTS-1:0]                 response_hit;
  logic [PORTS-1:0][PAGE_W-1:0]     response_page;
  logic [PORTS-1:0]                 fill_valid;
  logic [PORTS-1:0][TASK_W-1:0]     fill_task;
  logic [PORTS-1:0][GEN_W-1:0]      fill_gen;
  logic [PORTS-1:0][SLOT_W-1:0]     fill_slot;
  logic [PORTS-1:0][WIN_W-1:0]      fill_window;
  logic [PORTS-1:0][FILL_W-1:0]     fill_count;
  logic [PORTS-1:0]                 fill_final;
  logic [PORTS-1:0]                 fill_take;
  logic [PORTS-1:0][7:0]            granted_count;
  logic [PORTS-1:0][7:0]            done_count;

  eng_port u_port0 (
    .clk(clk),
    .rst_n(reset_n),
    .engine_ready(engine_ready),
    .lk_req_valid(lk0_req_valid),
    .lk_req_task(lk0_req_task),
    .lk_req_gen(lk0_req_gen),
    .lk_req_slot(lk0_req_slot),
    .lk_req_window(lk0_req_window[0]),
    .lk_req_tag(lk0_req_tag),
    .lk_credit(lk0_credit),
    .lk_rsp_valid(lk0_rsp_valid),
    .lk_rsp_tag(lk0_rsp_tag),
    .lk_rsp_hit(lk0_rsp_hit),
    .lk_rsp_page(lk0_rsp_page),
    .lk_done(lk0_done),
    .fl_valid(fl0_valid),
    .fl_task(fl0_task),
    .fl_gen(fl0_gen),
    .fl_slot(fl0_slot),
    .fl_window(fl0_window),
    .fl_count(fl0_count),
    .fl_final(fl0_final),
    .fl_credit(fl0_credit),
    .lookup_valid(lookup_valid[0]),
    .lookup_task(lookup_task[0]),
    .lookup_gen(lookup_gen[0]),
    .lookup_slot(lookup_slot[0]),
    .lookup_window(lookup_window[0]),
    .lookup_tag(lookup_tag[0]),
    .lookup_take(lookup_take[0]),
    .response_valid(response_valid[0]),
    .response_tag(response_tag[0]),
    .response_hit(response_hit[0]),
    .response_page(response_page[0]),
    .fill_valid(fill_valid[0]),
    .fill_task(fill_task[0]),
    .fill_gen(fill_gen[0]),
    .fill_slot(fill_slot[0]),
    .fill_window(fill_window[0]),
    .fill_count(fill_count[0]),
    .fill_final(fill_final[0]),
    .fill_take(fill_take[0]),
    .granted_count(granted_count[0]),
    .done_count(done_count[0])
  );

  eng_port u_port1 (
    .clk(clk),
    .rst_n(reset_n),
    .engine_ready(engine_ready),
    .lk_req_valid(lk1_req_valid),
    .lk_req_task(lk1_req_task),
    .lk_req_gen(lk1_req_gen),
    .lk_req_slot(lk1_req_slot),
    .lk_req_window(lk1_req_window[0]),
    .lk_req_tag(lk1_req_tag),
    .lk_credit(lk1_credit),
    .lk_rsp_valid(lk1_rsp_valid),
    .lk_rsp_tag(lk1_rsp_tag),
    .lk_rsp_hit(lk1_rsp_hit),
    .lk_rsp_page(lk1_rsp_page),
    .lk_done(lk1_done),
    .fl_valid(fl1_valid),
    .fl_task(fl1_task),
    .fl_gen(fl1_gen),
    .fl_slot(fl1_slot),
    .fl_window(fl1_window),
    .fl_count(fl1_count),
    .fl_final(fl1_final),
    .fl_credit(fl1_credit),
    .lookup_valid(lookup_valid[1]),
    .lookup_task(lookup_task[1]),
    .lookup_gen(lookup_gen[1]),
    .lookup_slot(lookup_slot[1]),
    .lookup_window(lookup_window[1]),
    .lookup_tag(lookup_tag[1]),
    .lookup_take(lookup_take[1]),
    .response_valid(response_valid[1]),
    .response_tag(response_tag[1]),
    .response_hit(response_hit[1]),
    .response_page(response_page[1]),
    .fill_valid(fill_valid[1]),
    .fill_task(fill_task[1]),
    .fill_gen(fill_gen[1]),
    .fill_slot(fill_slot[1]),
    .fill_window(fill_window[1]),
    .fill_count(fill_count[1]),
    .fill_final(fill_final[1]),
    .fill_take(fill_take[1]),
    .granted_count(granted_count[1]),
    .done_count(done_count[1])
  );

  eng_port u_port2 (
    .clk(clk),
    .rst_n(reset_n),
    .engine_ready(engine_ready),
    .lk_req_valid(lk2_req_valid),
    .lk_req_task(lk2_req_task),
    .lk_req_gen(lk2_req_gen),
    .lk_req_slot(lk2_req_slot),
    .lk_req_window(lk2_req_window[0]),
    .lk_req_tag(lk2_req_tag),
    .lk_credit(lk2_credit),
    .lk_rsp_valid(lk2_rsp_valid),
    .lk_rsp_tag(lk2_rsp_tag),
    .lk_rsp_hit(lk2_rsp_hit),
    .lk_rsp_page(lk2_rsp_page),
    .lk_done(lk2_done),
    .fl_valid(fl2_valid),
    .fl_task(fl2_task),
    .fl_gen(fl2_gen),
    .fl_slot(fl2_slot),
    .fl_window(fl2_window),
    .fl_count(fl2_count),
    .fl_final(fl2_final),
    .fl_credit(fl2_credit),
    .lookup_valid(lookup_valid[2]),
    .lookup_task(lookup_task[2]),
    .lookup_gen(lookup_gen[2]),
    .lookup_slot(lookup_slot[2]),
    .lookup_window(lookup_window[2]),
    .lookup_tag(lookup_tag[2]),
    .lookup_take(lookup_take[2]),
    .response_valid(response_valid[2]),
    .response_tag(response_tag[2]),
    .response_hit(response_hit[2]),
    .response_page(response_page[2]),
    .fill_valid(fill_valid[2]),
    .fill_task(fill_task[2]),
    .fill_gen(fill_gen[2]),
    .fill_slot(fill_slot[2]),
    .fill_window(fill_window[2]),
    .fill_count(fill_count[2]),
    .fill_final(fill_final[2]),
    .fill_take(fill_take[2]),
    .granted_count(granted_count[2]),
    .done_count(done_count[2])
  );

  eng_port u_port3 (
    .clk(clk),
    .rst_n(reset_n),
    .engine_ready(engine_ready),
    .lk_req_valid(lk3_req_valid),
    .lk_req_task(lk3_req_task),
    .lk_req_gen(lk3_req_gen),
    .lk_req_slot(lk3_req_slot),
    .lk_req_window(lk3_req_window[0]),
    .lk_req_tag(lk3_req_tag),
    .lk_credit(lk3_credit),
    .lk_rsp_valid(lk3_rsp_valid),
    .lk_rsp_tag(lk3_rsp_tag),
    .lk_rsp_hit(lk3_rsp_hit),
    .lk_rsp_page(lk3_rsp_page),
    .lk_done(lk3_done),
    .fl_valid(fl3_valid),
    .fl_task(fl3_task),
    .fl_gen(fl3_gen),
    .fl_slot(fl3_slot),
    .fl_window(fl3_window),
    .fl_count(fl3_count),
    .fl_final(fl3_final),
    .fl_credit(fl3_credit),
    .lookup_valid(lookup_valid[3]),
    .lookup_task(lookup_task[3]),
    .lookup_gen(lookup_gen[3]),
    .lookup_slot(lookup_slot[3]),
    .lookup_window(lookup_window[3]),
    .lookup_tag(lookup_tag[3]),
    .lookup_take(lookup_take[3]),
    .response_valid(response_valid[3]),
    .response_tag(response_tag[3]),
    .response_hit(response_hit[3]),
    .response_page(response_page[3]),
    .fill_valid(fill_valid[3]),
    .fill_task(fill_task[3]),
    .fill_gen(fill_gen[3]),
    .fill_slot(fill_slot[3]),
    .fill_window(fill_window[3]),
    .fill_count(fill_count[3]),
    .fill_final(fill_final[3]),
    .fill_take(fill_take[3]),
    .granted_count(granted_count[3]),
    .done_count(done_count[3])
  );

  // crossbar to banks
  logic [BANKS-1:0]                 bank_lookup_open;
  logic [BANKS-1:0]                 bank_lookup_valid;
  logic [BANKS-1:0][ROW_W-1:0]      bank_lookup_row;
  logic [BANKS-1:0][SLOT_W-1:0]     bank_lookup_slot;
  logic [BANKS-1:0]                 bank_lookup_window;
  logic [BANKS-1:0][GEN_W-1:0]      bank_lookup_gen;
  logic [BANKS-1:0][TAG_W-1:0]      bank_lookup_tag;
  logic [BANKS-1:0][PORT_W-1:0]     bank_lookup_port;
  logic [BANKS-1:0]                 bank_response_valid;
  logic [BANKS-1:0][PORT_W-1:0]     bank_response_port;
  logic [BANKS-1:0][TAG_W-1:0]      bank_response_tag;
  logic [BANKS-1:0]                 bank_response_hit;
  logic [BANKS-1:0][PAGE_W-1:0]     bank_response_page;
  logic [BANKS-1:0]                 bank_fill_ready;
  logic [BANKS-1:0]                 bank_fill_load;
  logic [ROW_W-1:0]                 bank_fill_row;
  logic [SLOT_W-1:0]                bank_fill_slot;
  logic [WIN_W-1:0]                 bank_fill_window;
  logic [GEN_W-1:0]                 bank_fill_gen;
  logic [FILL_W-1:0]                bank_fill_count;
  logic                             bank_fill_final;

  eng_xbar u_xbar (
    .clk(clk),
    .rst_n(reset_n),
    .port_lookup_valid(lookup_valid),
    .port_lookup_task(lookup_task),
    .port_lookup_gen(lookup_gen),
    .port_lookup_slot(lookup_slot),
    .port_lookup_window(lookup_window),
    .port_lookup_tag(lookup_tag),
    .port_lookup_take(lookup_take),
    .port_response_valid(response_valid),
    .port_response_tag(response_tag),
    .port_response_hit(response_hit),
    .port_response_page(response_page),
    .port_fill_valid(fill_valid),
    .port_fill_task(fill_task),
    .port_fill_gen(fill_gen),
    .port_fill_slot(fill_slot),
    .port_fill_window(fill_window),
    .port_fill_count(fill_count),
    .port_fill_final(fill_final),
    .port_fill_take(fill_take),
    .bank_lookup_open(bank_lookup_open),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_row(bank_lookup_row),
    .bank_lookup_slot(bank_lookup_slot),
    .bank_lookup_window(bank_lookup_window),
    .bank_lookup_gen(bank_lookup_gen),
    .bank_lookup_tag(bank_lookup_tag),
    .bank_lookup_port(bank_lookup_port),
    .bank_response_valid(bank_response_valid),
    .bank_response_port(bank_response_port),
    .bank_response_tag(bank_response_tag),
    .bank_response_hit(bank_response_hit),
    .bank_response_page(bank_response_page),
    .bank_fill_ready(bank_fill_ready),
    .bank_fill_load(bank_fill_load),
    .bank_fill_row(bank_fill_row),
    .bank_fill_slot(bank_fill_slot),
    .bank_fill_window(bank_fill_window),
    .bank_fill_gen(bank_fill_gen),
    .bank_fill_count(bank_fill_count),
    .bank_fill_final(bank_fill_final)
  );

  // control to banks
  logic [BANKS-1:0]                 bank_task_ready;
  logic [BANKS-1:0]                 bank_task_load;
  logic [2:0]                       bank_task_op;
  logic [ROW_W-1:0]                 bank_task_row;
  logic [SLOT_W-1:0]                bank_task_slot;
  logic                             bank_task_half;
  logic [63:0]                      bank_task_wdata;
  logic [PAGE_W-1:0]                bank_task_page;
  logic                             bank_task_window;
  logic [BANKS-1:0]                 bank_task_response_valid;
  logic [BANKS-1:0][63:0]           bank_task_response_data;
  logic [BANKS-1:0]                 bank_release_ready;
  logic [BANKS-1:0]                 bank_release_load;
  logic [ROW_W-1:0]                 bank_release_row;
  logic [SLOT_W-1:0]                bank_release_slot;
  logic [BANKS-1:0]                 bank_handoff_valid;
  logic [BANKS-1:0][PAGE_W-1:0]     bank_handoff_page;
  logic [BANKS-1:0][FILL_W-1:0]     bank_handoff_length;
  logic [BANKS-1:0][TASK_W-1:0]     bank_handoff_task;
  logic [BANKS-1:0][SLOT_W-1:0]     bank_handoff_slot;
  logic [BANKS-1:0]                 bank_handoff_last;
  logic [BANKS-1:0]                 bank_handoff_pop;
  logic [BANKS-1:0]                 bank_event_valid;
  logic [BANKS-1:0][1:0]            bank_event_op;
  logic [BANKS-1:0][TASK_W-1:0]     bank_event_task;
  logic [BANKS-1:0][GEN_W-1:0]      bank_event_gen;
  logic [BANKS-1:0][SLOT_W-1:0]     bank_event_slot;
  logic [BANKS-1:0]                 bank_event_pop;
  logic [BANKS-1:0]                 bank_freed_valid;
  logic [BANKS-1:0][PAGE_W-1:0]     bank_freed_page;
  logic [BANKS-1:0]                 bank_freed_pop;
  logic [BANKS-1:0]                 bank_fill_accepted;
  logic [BANKS-1:0]                 bank_fill_dropped;
  logic [BANKS-1:0]                 bank_release_stale;
  logic [BANKS-1:0]                 bank_alloc_refused;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    eng_bank #(
      .INDEX(b)
    ) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .ready(bank_ready[b]),
      .lookup_open(bank_lookup_open[b]),
      .lookup_valid(bank_lookup_valid[b]),
      .lookup_row(bank_lookup_row[b]),
      .lookup_slot(bank_lookup_slot[b]),
      .lookup_window(bank_lookup_window[b]),
      .lookup_gen(bank_lookup_gen[b]),
      .lookup_tag(bank_lookup_tag[b]),
      .lookup_port(bank_lookup_port[b]),
      .response_valid(bank_response_valid[b]),
      .response_port(bank_response_port[b]),
      .response_tag(bank_response_tag[b]),
      .response_hit(bank_response_hit[b]),
      .response_page(bank_response_page[b]),
      .fill_ready(bank_fill_ready[b]),
      .fill_load(bank_fill_load[b]),
      .fill_row(bank_fill_row),
      .fill_slot(bank_fill_slot),
      .fill_window(bank_fill_window),
      .fill_gen(bank_fill_gen),
      .fill_count(bank_fill_count),
      .fill_final(bank_fill_final),
      .release_ready(bank_release_ready[b]),
      .release_load(bank_release_load[b]),
      .release_row(bank_release_row),
      .release_slot(bank_release_slot),
      .task_ready(bank_task_ready[b]),
      .task_load(bank_task_load[b]),
      .task_op(bank_task_op),
      .task_row(bank_task_row),
      .task_slot(bank_task_slot),
      .task_half(bank_task_half),
      .task_wdata(bank_task_wdata),
      .task_page(bank_task_page),
      .task_window(bank_task_window),
      .task_response_valid(bank_task_response_valid[b]),
      .task_response_data(bank_task_response_data[b]),
      .handoff_valid(bank_handoff_valid[b]),
      .handoff_page(bank_handoff_page[b]),
      .handoff_length(bank_handoff_length[b]),
      .handoff_task(bank_handoff_task[b]),
      .handoff_slot(bank_handoff_slot[b]),
      .handoff_last(bank_handoff_last[b]),
      .handoff_pop(bank_handoff_pop[b]),
      .event_valid(bank_event_valid[b]),
      .event_op(bank_event_op[b]),
      .event_task(bank_event_task[b]),
      .event_gen(bank_event_gen[b]),
      .event_slot(bank_event_slot[b]),
      .event_pop(bank_event_pop[b]),
      .freed_valid(bank_freed_valid[b]),
      .freed_page(bank_freed_page[b]),
      .freed_pop(bank_freed_pop[b]),
      .fill_accepted(bank_fill_accepted[b]),
      .fill_dropped(bank_fill_dropped[b]),
      .release_stale(bank_release_stale[b]),
      .alloc_refused(bank_alloc_refused[b])
    );
  end

  eng_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .engine_ready(engine_ready),
    .tp_valid(tp_valid),
    .tp_op(tp_op),
    .tp_task(tp_task),
    .tp_slot(tp_slot),
    .tp_half(tp_half),
    .tp_wdata(tp_wdata),
    .tp_page(tp_page),
    .tp_window(tp_window[0]),
    .tp_credit(tp_credit),
    .tp_rsp_valid(tp_rsp_valid),
    .tp_rsp_data(tp_rsp_data),
    .tev_valid(tev_valid),
    .tev_op(tev_op),
    .tev_task(tev_task),
    .tev_gen(tev_gen),
    .tev_slot(tev_slot),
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
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[POOL_BASE_W-1:0]),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error),
    .bank_task_ready(bank_task_ready),
    .bank_task_load(bank_task_load),
    .bank_task_op(bank_task_op),
    .bank_task_row(bank_task_row),
    .bank_task_slot(bank_task_slot),
    .bank_task_half(bank_task_half),
    .bank_task_wdata(bank_task_wdata),
    .bank_task_page(bank_task_page),
    .bank_task_window(bank_task_window),
    .bank_task_response_valid(bank_task_response_valid),
    .bank_task_response_data(bank_task_response_data),
    .bank_release_ready(bank_release_ready),
    .bank_release_load(bank_release_load),
    .bank_release_row(bank_release_row),
    .bank_release_slot(bank_release_slot),
    .bank_handoff_valid(bank_handoff_valid),
    .bank_handoff_page(bank_handoff_page),
    .bank_handoff_length(bank_handoff_length),
    .bank_handoff_task(bank_handoff_task),
    .bank_handoff_slot(bank_handoff_slot),
    .bank_handoff_last(bank_handoff_last),
    .bank_handoff_pop(bank_handoff_pop),
    .bank_event_valid(bank_event_valid),
    .bank_event_op(bank_event_op),
    .bank_event_task(bank_event_task),
    .bank_event_gen(bank_event_gen),
    .bank_event_slot(bank_event_slot),
    .bank_event_pop(bank_event_pop),
    .bank_freed_valid(bank_freed_valid),
    .bank_freed_page(bank_freed_page),
    .bank_freed_pop(bank_freed_pop),
    .bank_fill_accepted(bank_fill_accepted),
    .bank_fill_dropped(bank_fill_dropped),
    .bank_release_stale(bank_release_stale),
    .bank_alloc_refused(bank_alloc_refused),
    .port_lookup_take(lookup_take),
    .granted_count(granted_count),
    .done_count(done_count)
  );

endmodule
