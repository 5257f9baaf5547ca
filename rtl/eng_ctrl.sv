module eng_ctrl
  import wbm_pkg::*;
#(
  localparam int ROW_W = $clog2(TASKS_PER_BANK)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             engine_ready,

  // task port
  input  logic                             tp_valid,
  input  logic [2:0]                       tp_op,
  input  logic [TASK_W-1:0]                tp_task,
  input  logic [SLOT_W-1:0]                tp_slot,
  input  logic                             tp_half,
  input  logic [63:0]                      tp_wdata,
  input  logic [PAGE_W-1:0]                tp_page,
  input  logic                             tp_window,
  output logic                             tp_credit,
  output logic                             tp_rsp_valid,
  output logic [63:0]                      tp_rsp_data,

  // task events
  output logic                             tev_valid,
  output logic [1:0]                       tev_op,
  output logic [TASK_W-1:0]                tev_task,
  output logic [GEN_W-1:0]                 tev_gen,
  output logic [SLOT_W-1:0]                tev_slot,
  input  logic                             tev_credit,

  // freed pages
  output logic                             pf_valid,
  output logic [PAGE_W-1:0]                pf_page,
  input  logic                             pf_credit,

  // hand-off
  output logic                             ho_valid,
  input  logic                             ho_ready,
  output logic [ADDR_W-13:0]               ho_addr,
  output logic [FILL_W-1:0]                ho_length,
  output logic [TASK_W-1:0]                ho_task,
  output logic [SLOT_W-1:0]                ho_slot,
  output logic                             ho_last,

  // releases
  input  logic                             rel_valid,
  output logic                             rel_ready,
  input  logic [TASK_W-1:0]                rel_task,
  input  logic [SLOT_W-1:0]                rel_slot,

  // cfg bus
  input  logic                             cfg_valid,
  input  logic                             cfg_write,
  input  logic [CFG_ADDR_W-1:0]            cfg_addr,
  input  logic [POOL_BASE_W-1:0]           cfg_wdata,
  output logic                             cfg_rsp_valid,
  output logic [31:0]                      cfg_rsp_rdata,
  output logic                             cfg_rsp_error,

  // banks
  input  logic [BANKS-1:0]                 bank_task_ready,
  output logic [BANKS-1:0]                 bank_task_load,
  output logic [2:0]                       bank_task_op,
  output logic [ROW_W-1:0]                 bank_task_row,
  output logic [SLOT_W-1:0]                bank_task_slot,
  output logic                             bank_task_half,
  output logic [63:0]                      bank_task_wdata,
  output logic [PAGE_W-1:0]                bank_task_page,
  output logic                             bank_task_window,
  input  logic [BANKS-1:0]                 bank_task_response_valid,
  input  logic [BANKS-1:0][63:0]           bank_task_response_data,
  input  logic [BANKS-1:0]                 bank_release_ready,
  output logic [BANKS-1:0]                 bank_release_load,
  output logic [ROW_W-1:0]                 bank_release_row,
  output logic [SLOT_W-1:0]                bank_release_slot,
  input  logic [BANKS-1:0]                 bank_handoff_valid,
  input  logic [BANKS-1:0][PAGE_W-1:0]     bank_handoff_page,
  input  logic [BANKS-1:0][FILL_W-1:0]     bank_handoff_length,
  input  logic [BANKS-1:0][TASK_W-1:0]     bank_handoff_task,
  input  logic [BANKS-1:0][SLOT_W-1:0]     bank_handoff_slot,
  input  logic [BANKS-1:0]                 bank_handoff_last,
  output logic [BANKS-1:0]                 bank_handoff_pop,
  input  logic [BANKS-1:0]                 bank_event_valid,
  input  logic [BANKS-1:0][1:0]            bank_event_op,
  input  logic [BANKS-1:0][TASK_W-1:0]     bank_event_task,
  input  logic [BANKS-1:0][GEN_W-1:0]      bank_event_gen,
  input  logic [BANKS-1:0][SLOT_W-1:0]     bank_event_slot,
  output logic [BANKS-1:0]                 bank_event_pop,
  input  logic [BANKS-1:0]                 bank_freed_valid,
  input  logic [BANKS-1:0][PAGE_W-1:0]     bank_freed_page,
  output logic [BANKS-1:0]                 bank_freed_pop,
  input  logic [BANKS-1:0]                 bank_fill_accepted,
  input  logic [BANKS-1:0]                 bank_fill_dropped,
  input  logic [BANKS-1:0]                 bank_release_stale,
  input  logic [BANKS-1:0]                 bank_alloc_refused,

  // ports
  input  logic [PORTS-1:0]                 port_lookup_take,
  input  logic [PORTS-1:0][7:0]            granted_count,
  input  logic [PORTS-1:0][7:0]            done_count
);

  localparam int TASK_CREDITS = 4;
  localparam int EVENT_CREDITS = 8;
  localparam int PAGE_CREDITS = 4;
  localparam int RELEASE_DEPTH = 4;
  localparam int FENCE_DEPTH = 8;
  localparam int TASK_ENTRY_W = 3 + TASK_W + SLOT_W + 1 + 64 + PAGE_W + 1;
  localparam int RELEASE_ENTRY_W = TASK_W + SLOT_W;
  localparam int FENCE_COUNT_W = $clog2(FENCE_DEPTH + 1);

  // input registers
  logic                    task_in_valid;
  logic [TASK_ENTRY_W-1:0] task_in;
  logic                    release_in_valid;
  logic [RELEASE_ENTRY_W-1:0] release_in;
  logic                    release_offered;
  logic                    cfg_in_valid;
  logic                    cfg_in_write;
  logic [CFG_ADDR_W-1:0]   cfg_in_addr;
  logic [POOL_BASE_W-1:0]  cfg_in_wdata;
  logic                    event_credit_in;
  logic                    page_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_in_valid <= 1'b0;
      release_in_valid <= 1'b0;
      release_offered <= 1'b0;
      cfg_in_valid <= 1'b0;
      event_credit_in <= 1'b0;
      page_credit_in <= 1'b0;
    end else begin
      task_in_valid <= tp_valid;
      release_in_valid <= rel_valid;
      release_offered <= rel_ready;
      cfg_in_valid <= cfg_valid;
      event_credit_in <= tev_credit;
      page_credit_in <= pf_credit;
    end
  end

  always_ff @(posedge clk) begin
    task_in <= {tp_op, tp_task, tp_slot, tp_half, tp_wdata, tp_page, tp_window};
    release_in <= {rel_task, rel_slot};
    cfg_in_write <= cfg_write;
    cfg_in_addr <= cfg_addr;
    cfg_in_wdata <= cfg_wdata;
  end

  // task port queue and dispatch
  logic [TASK_ENTRY_W-1:0]           task_head;
  logic [$clog2(TASK_CREDITS+1)-1:0] task_count;
  logic [2:0]                        head_op;
  logic [TASK_W-1:0]                 head_task;
  logic [BANK_W-1:0]                 head_bank;
  logic                              head_known;
  logic                              head_read;
  logic                              read_ok;
  logic                              task_dispatch;
  logic [2:0]                        reads_pending;
  logic [BANK_W-1:0]                 read_bank;
  logic                              response_any;

  eng_fifo #(
    .WIDTH(TASK_ENTRY_W),
    .DEPTH(TASK_CREDITS)
  ) u_task_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(task_in_valid),
    .push_data(task_in),
    .pop(task_dispatch),
    .head(task_head),
    .count(task_count)
  );

  assign {head_op, head_task, bank_task_slot, bank_task_half, bank_task_wdata, bank_task_page, bank_task_window} = task_head;
  assign bank_task_op = head_op;
  assign head_bank = BANK_W'(int'(head_task) % BANKS);
  assign bank_task_row = ROW_W'(int'(head_task) / BANKS);
  assign head_known = (head_op <= TP_SLOT_READ);
  assign head_read = (head_op == TP_CTX_READ) || (head_op == TP_SLOT_READ);

  // reads go to one bank at a time, so responses keep the order of the ops
  assign read_ok = !head_read || (reads_pending == '0) || (read_bank == head_bank);

  // an unknown op is taken and dropped
  assign task_dispatch = (task_count != '0) && (!head_known || (bank_task_ready[head_bank] && read_ok));

  always_comb begin
    bank_task_load = '0;
    bank_task_load[head_bank] = task_dispatch && head_known;
  end

  assign response_any = |bank_task_response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
      read_bank <= '0;
    end else begin
      reads_pending <= reads_pending + 3'(task_dispatch && head_known && head_read) - 3'(response_any);
      if (task_dispatch && head_read) begin
        read_bank <= head_bank;
      end
    end
  end

  logic [63:0] response_data;

  always_comb begin
    response_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_task_response_valid[b]) begin
        response_data = response_data | bank_task_response_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_credit <= 1'b0;
      tp_rsp_valid <= 1'b0;
      tp_rsp_data <= '0;
    end else begin
      tp_credit <= task_dispatch;
      tp_rsp_valid <= response_any;
      tp_rsp_data <= response_data;
    end
  end

  // releases
  logic                                release_push;
  logic [RELEASE_ENTRY_W-1:0]          release_head;
  logic [$clog2(RELEASE_DEPTH+1)-1:0]  release_count;
  logic [$clog2(RELEASE_DEPTH+1)-1:0]  release_count_next;
  logic [TASK_W-1:0]                   release_head_task;
  logic [BANK_W-1:0]                   release_bank;
  logic                                release_dispatch;

  // the sender sees rel_ready one cycle before this side sees rel_valid
  assign release_push = release_in_valid && release_offered;

  eng_fifo #(
    .WIDTH(RELEASE_ENTRY_W),
    .DEPTH(RELEASE_DEPTH)
  ) u_release_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(release_push),
    .push_data(release_in),
    .pop(release_dispatch),
    .head(release_head),
    .count(release_count)
  );

  assign {release_head_task, bank_release_slot} = release_head;
  assign release_bank = BANK_W'(int'(release_head_task) % BANKS);
  assign bank_release_row = ROW_W'(int'(release_head_task) / BANKS);
  assign release_dispatch = (release_count != '0) && bank_release_ready[release_bank];
  assign release_count_next = release_count + ($bits(release_count))'(release_push) - ($bits(release_count))'(release_dispatch);

  always_comb begin
    bank_release_load = '0;
    bank_release_load[release_bank] = release_dispatch;
  end

  // room for one accepted now and one more next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ready <= 1'b0;
    end else begin
      rel_ready <= engine_ready && ((32'(release_count_next) + 32'(rel_ready)) < RELEASE_DEPTH);
    end
  end

  // hand-off: a staging register fed from the banks, then the output register
  logic [BANKS-1:0]      handoff_grant;
  logic                  staged_valid;
  logic [PAGE_W-1:0]     staged_page;
  logic [FILL_W-1:0]     staged_length;
  logic [TASK_W-1:0]     staged_task;
  logic [SLOT_W-1:0]     staged_slot;
  logic                  staged_last;
  logic [PAGE_W-1:0]     ho_page;
  logic [POOL_BASE_W-1:0] ho_pool_base;
  logic [POOL_BASE_W-1:0] pool_base;
  logic                  handoff_free;
  logic                  handoff_done;

  eng_arbiter #(
    .N(BANKS)
  ) u_handoff_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(bank_handoff_valid),
    .enable(!staged_valid),
    .grant(handoff_grant)
  );

  assign bank_handoff_pop = handoff_grant;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (handoff_grant[b]) begin
        staged_page <= bank_handoff_page[b];
        staged_length <= bank_handoff_length[b];
        staged_task <= bank_handoff_task[b];
        staged_slot <= bank_handoff_slot[b];
        staged_last <= bank_handoff_last[b];
      end
    end
  end

  // ho_ready reaches the load enable directly, because a held ho_valid must
  // drop in the cycle after its transfer
  assign handoff_done = ho_valid && ho_ready;
  assign handoff_free = !ho_valid || ho_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      ho_valid <= 1'b0;
      ho_pool_base <= '0;
      ho_page <= '0;
      ho_length <= '0;
      ho_task <= '0;
      ho_slot <= '0;
      ho_last <= 1'b0;
    end else begin
      if (staged_valid) begin
        staged_valid <= !handoff_free;
      end else begin
        staged_valid <= |handoff_grant;
      end
      if (handoff_free) begin
        ho_valid <= staged_valid;
      end
      if (handoff_free && staged_valid) begin
        ho_pool_base <= pool_base;
        ho_page <= staged_page;
        ho_length <= staged_length;
        ho_task <= staged_task;
        ho_slot <= staged_slot;
        ho_last <= staged_last;
      end
    end
  end

  assign ho_addr = {ho_pool_base, ho_page};

  // task events
  logic [BANKS-1:0]                     event_grant;
  logic [$clog2(EVENT_CREDITS+1)-1:0]   event_credits;

  eng_arbiter #(
    .N(BANKS)
  ) u_event_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(bank_event_valid),
    .enable(event_credits != '0),
    .grant(event_grant)
  );

  assign bank_event_pop = event_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credits <= ($bits(event_credits))'(EVENT_CREDITS);
      tev_valid <= 1'b0;
      tev_op <= '0;
      tev_task <= '0;
      tev_gen <= '0;
      tev_slot <= '0;
    end else begin
      event_credits <= event_credits - ($bits(event_credits))'(|event_grant) + ($bits(event_credits))'(event_credit_in);
      tev_valid <= |event_grant;
      for (int b = 0; b < BANKS; b++) begin
        if (event_grant[b]) begin
          tev_op <= bank_event_op[b];
          tev_task <= bank_event_task[b];
          tev_gen <= bank_event_gen[b];
          tev_slot <= bank_event_slot[b];
        end
      end
    end
  end

  // freed pages wait in the fence until every earlier lookup is done
  logic [BANKS-1:0]          freed_grant;
  logic                      fence_push;
  logic [PAGE_W-1:0]         fence_page;
  logic                      fence_ready;
  logic [PAGE_W-1:0]         fence_head;
  logic [FENCE_COUNT_W-1:0]  fence_count;
  logic                      fence_pop;
  logic [$clog2(PAGE_CREDITS+1)-1:0] page_credits;

  eng_arbiter #(
    .N(BANKS)
  ) u_freed_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(bank_freed_valid),
    .enable(fence_count != FENCE_COUNT_W'(FENCE_DEPTH)),
    .grant(freed_grant)
  );

  assign bank_freed_pop = freed_grant;
  assign fence_push = |freed_grant;

  always_comb begin
    fence_page = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (freed_grant[b]) begin
        fence_page = bank_freed_page[b];
      end
    end
  end

  eng_fence #(
    .DEPTH(FENCE_DEPTH)
  ) u_fence (
    .clk(clk),
    .rst_n(rst_n),
    .push(fence_push),
    .push_page(fence_page),
    .granted_count(granted_count),
    .done_count(done_count),
    .pop(fence_pop),
    .head_ready(fence_ready),
    .head_page(fence_head),
    .count(fence_count)
  );

  assign fence_pop = fence_ready && (page_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_credits <= ($bits(page_credits))'(PAGE_CREDITS);
      pf_valid <= 1'b0;
      pf_page <= '0;
    end else begin
      page_credits <= page_credits - ($bits(page_credits))'(fence_pop) + ($bits(page_credits))'(page_credit_in);
      pf_valid <= fence_pop;
      if (fence_pop) begin
        pf_page <= fence_head;
      end
    end
  end

  // counters
  localparam int COUNTERS = 6;
  localparam int FILLS_DROPPED = 0;
  localparam int RELEASES_STALE = 1;
  localparam int LOOKUPS = 2;
  localparam int FILLS = 3;
  localparam int HANDOFFS = 4;
  localparam int ALLOCS_REFUSED = 5;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [BANKS-1:0]          pulse_dropped;
  logic [BANKS-1:0]          pulse_stale;
  logic [BANKS-1:0]          pulse_fill;
  logic [BANKS-1:0]          pulse_refused;
  logic [PORTS-1:0]          pulse_lookup;
  logic                      pulse_handoff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_dropped <= '0;
      pulse_stale <= '0;
      pulse_fill <= '0;
      pulse_refused <= '0;
      pulse_lookup <= '0;
      pulse_handoff <= 1'b0;
    end else begin
      pulse_dropped <= bank_fill_dropped;
      pulse_stale <= bank_release_stale;
      pulse_fill <= bank_fill_accepted;
      pulse_refused <= bank_alloc_refused;
      pulse_lookup <= port_lookup_take;
      pulse_handoff <= handoff_done;
    end
  end

  always_comb begin
    increment = '0;
    for (int b = 0; b < BANKS; b++) begin
      increment[FILLS_DROPPED] = increment[FILLS_DROPPED] + 4'(pulse_dropped[b]);
      increment[RELEASES_STALE] = increment[RELEASES_STALE] + 4'(pulse_stale[b]);
      increment[FILLS] = increment[FILLS] + 4'(pulse_fill[b]);
      increment[ALLOCS_REFUSED] = increment[ALLOCS_REFUSED] + 4'(pulse_refused[b]);
    end
    for (int p = 0; p < PORTS; p++) begin
      increment[LOOKUPS] = increment[LOOKUPS] + 4'(pulse_lookup[p]);
    end
    increment[HANDOFFS] = 4'(pulse_handoff);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= counter[k] + 32'(increment[k]);
      end
    end
  end

  // register file
  logic [31:0] read_data;
  logic        read_error;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (cfg_in_addr)
      8'h05: read_data = 32'(pool_base);
      8'h08: read_data = counter[FILLS_DROPPED];
      8'h09: read_data = counter[RELEASES_STALE];
      8'h0A: read_data = counter[LOOKUPS];
      8'h0B: read_data = counter[FILLS];
      8'h0C: read_data = counter[HANDOFFS];
      8'h0D: read_data = 32'(fence_count);
      8'h0E: read_data = counter[ALLOCS_REFUSED];
      default: read_error = 1'b1;
    endcase
    if (cfg_in_write) begin
      read_data = '0;
      read_error = (cfg_in_addr != 8'h05);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_base <= '0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
      cfg_rsp_error <= 1'b0;
    end else begin
      if (cfg_in_valid && cfg_in_write && (cfg_in_addr == 8'h05)) begin
        pool_base <= cfg_in_wdata;
      end
      cfg_rsp_valid <= cfg_in_valid;
      cfg_rsp_rdata <= read_data;
      cfg_rsp_error <= read_error;
    end
  end

endmodule
