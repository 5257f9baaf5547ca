module r2t_gen
  import wbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready,
  input  logic                 hold,
  output logic                 idle,

  // commands
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_op,
  input  logic [TASK_W-1:0]    cmd_task,
  input  logic [PORT_W-1:0]    cmd_port,
  input  logic [CONN_W-1:0]    cmd_conn,
  input  logic [31:0]          cmd_itt,
  input  logic [EDTL_W-1:0]    cmd_edtl,

  // R2Ts
  output logic                 r2t_valid,
  input  logic                 r2t_ready,
  output logic [PORT_W-1:0]    r2t_port,
  output logic [CONN_W-1:0]    r2t_conn,
  output logic [31:0]          r2t_itt,
  output logic [TASK_W-1:0]    r2t_task,
  output logic [GEN_W-1:0]     r2t_gen,
  output logic [R2TSN_W-1:0]   r2t_r2tsn,
  output logic [23:0]          r2t_offset,
  output logic [R2T_LEN_W-1:0] r2t_length,

  // task port
  output logic                 tp_valid,
  output logic [2:0]           tp_op,
  output logic [TASK_W-1:0]    tp_task,
  output logic [SLOT_W-1:0]    tp_slot,
  output logic                 tp_half,
  output logic [63:0]          tp_wdata,
  output logic [PAGE_W-1:0]    tp_page,
  output logic [WIN_W-1:0]     tp_window,
  input  logic                 tp_credit,
  input  logic                 tp_rsp_valid,
  input  logic [63:0]          tp_rsp_data,

  // task events
  input  logic                 tev_valid,
  input  logic [TASK_W-1:0]    tev_task,
  output logic                 tev_credit,

  // session table
  output logic                 session_valid,
  output logic [7:0]           session_index,
  input  logic                 session_done,
  input  logic                 session_entry_valid,
  input  logic [MBL_W-1:0]     session_mbl,
  input  logic [MOR_W-1:0]     session_mor,

  // free pages
  input  logic                 page_available,
  input  logic [PAGE_W-1:0]    page_number,
  output logic                 page_take,

  // refusals and statistics
  output logic                 refuse_valid,
  output logic [1:0]           refuse_reason,
  output logic [PORT_W-1:0]    refuse_port,
  output logic [CONN_W-1:0]    refuse_conn,
  output logic [TASK_W-1:0]    refuse_task,
  output logic                 count_open,
  output logic                 count_refuse,
  output logic                 count_abort,
  output logic                 count_r2t
);

  localparam logic [1:0] REFUSE_EDTL = 2'd0;
  localparam logic [1:0] REFUSE_SESSION = 2'd1;
  localparam logic [1:0] REFUSE_BUSY = 2'd2;
  localparam logic [EDTL_W-1:0] EDTL_MAX = EDTL_W'(25'h1000000);
  localparam logic [R2T_LEN_W-1:0] WINDOW_BYTES = R2T_LEN_W'(17'h10000);
  localparam int TP_CREDITS = 4;
  // slot read response, state above the 13-bit fill in bits 31:16
  localparam int SLOT_STATE_LSB = 16 + FILL_W;

  typedef enum logic [4:0] {
    IDLE,
    CMD_CHECK,
    CTX_READ_LO,
    CTX_READ_HI,
    CTX_WAIT,
    SESSION,
    DECIDE,
    OPEN_WRITE_LO,
    OPEN_WRITE_HI,
    ABORT_WRITE,
    ABORT_ISSUE,
    PLAN,
    PLAN_SUM,
    PLAN_END,
    COVER,
    PAGE_CHECK,
    PAGE_WAIT,
    PAGE_ALLOC,
    R2T_CHECK,
    FENCE,
    FENCE_WAIT,
    R2T_PUSH,
    WRITE_LO,
    WRITE_HI
  } state_t;

  typedef enum logic [1:0] {
    SERVE_OPEN,
    SERVE_ABORT,
    SERVE_EVENT
  } serve_t;

  state_t state;

  // command buffer, held until its service ends
  logic ready_seen;
  logic cmd_held;
  logic cmd_taken;
  logic cmd_abort;
  logic [TASK_W-1:0] cmd_task_q;
  logic [PORT_W-1:0] cmd_port_q;
  logic [CONN_W-1:0] cmd_conn_q;
  logic [31:0] cmd_itt_q;
  logic [EDTL_W-1:0] cmd_edtl_q;
  logic take_event;
  logic take_cmd;
  logic cmd_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= ready;
  end

  assign cmd_ready = ready_seen && !cmd_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_held <= 1'b0;
      cmd_taken <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      cmd_held <= 1'b1;
    end else if (take_cmd) begin
      cmd_taken <= 1'b1;
    end else if (state == IDLE && cmd_taken) begin
      cmd_held <= 1'b0;
      cmd_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_abort <= cmd_op;
      cmd_task_q <= cmd_task;
      cmd_port_q <= cmd_port;
      cmd_conn_q <= cmd_conn;
      cmd_itt_q <= cmd_itt;
      cmd_edtl_q <= cmd_edtl;
    end
  end

  // task port credits and responses
  logic [2:0] credits;
  logic issue;
  logic credit_in;
  logic rsp_valid;
  logic [63:0] rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      credit_in <= tp_credit;
      rsp_valid <= tp_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tp_rsp_valid)
      rsp_data <= tp_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(TP_CREDITS);
    else if (credit_in && !issue)
      credits <= credits + 1'b1;
    else if (issue && !credit_in)
      credits <= credits - 1'b1;
  end

  // service registers
  serve_t serve;
  logic [TASK_W-1:0] task_id;
  logic open_cmd;
  ctx_lo_t ctx_lo;
  ctx_hi_t ctx_hi;
  logic lo_pending;
  logic [1:0] rsp_expected;
  logic session_ok;
  logic [MBL_W-1:0] mbl;
  logic [MOR_W-1:0] mor;
  logic dirty;
  logic prefer_cmd;
  logic open_accept;
  ctx_lo_t ctx_closed;

  // R2T planning
  logic [R2T_LEN_W-1:0] burst;
  logic [OFF_W-1:0] burst_end;
  logic [OFF_W-1:0] end_limit;
  logic [OFF_W-1:0] covered_end;
  logic [OFF_W-13:0] new_page;
  logic [OFF_W-1:0] page_start;
  logic page_in_range;
  logic allocated;
  logic [SLOT_W-1:0] last_slot;
  logic slot_free;
  logic r2t_push;
  logic [MOR_W-1:0] outstanding;

  assign page_start = {new_page, 12'd0};

  assign slot_free = (rsp_data[SLOT_STATE_LSB +: 3] == 3'd0);

  // R2Ts queued since the OPEN less the completions that the bank has counted since then
  assign outstanding = ctx_hi.r2tsn[MOR_W-1:0] + ctx_hi.completed_base - ctx_lo.completed;

  // task events
  // An event only marks its task for a planning pass, so the generator takes every event at once
  // and never holds an engine credit while its own service waits for the engine. The banks count
  // R2T completions themselves.
  localparam int GROUP = 32;
  localparam int GROUPS = TASKS / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int MEMBER_W = $clog2(GROUP);

  logic tev_in_valid;
  logic [TASK_W-1:0] tev_in_task;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tev_in_valid <= 1'b0;
      tev_credit <= 1'b0;
    end else begin
      tev_in_valid <= tev_valid;
      tev_credit <= tev_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tev_valid)
      tev_in_task <= tev_task;
  end

  // planning requests, one a task
  logic [TASKS-1:0] pending;

  // next task to plan, round robin over the pending bits, one group of 32 a cycle
  logic [GROUP_W-1:0] scan_group;
  logic [MEMBER_W-1:0] scan_start;
  logic [GROUP-1:0] scan_bits;
  logic [GROUP-1:0] scan_masked;
  logic scan_hit;
  logic [MEMBER_W-1:0] scan_member;
  logic candidate_valid;
  logic [TASK_W-1:0] candidate;
  logic any_pending;

  assign scan_bits = pending[scan_group * GROUP +: GROUP];
  assign scan_masked = scan_bits & ~((GROUP'(1) << scan_start) - 1'b1);
  assign scan_hit = (scan_masked != '0);

  always_comb begin
    scan_member = '0;
    for (int b = GROUP - 1; b >= 0; b--) begin
      if (scan_masked[b])
        scan_member = MEMBER_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      candidate_valid <= 1'b0;
      scan_group <= '0;
      scan_start <= '0;
      any_pending <= 1'b0;
    end else begin
      if (take_event) begin
        pending[candidate] <= 1'b0;
        candidate_valid <= 1'b0;
      end
      if (tev_in_valid)
        pending[tev_in_task] <= 1'b1;
      any_pending <= (pending != '0);

      if (!candidate_valid && !take_event) begin
        if (scan_hit) begin
          candidate_valid <= 1'b1;
          candidate <= {scan_group, scan_member};
          scan_start <= scan_member + 1'b1;
          if (scan_member == MEMBER_W'(GROUP - 1))
            scan_group <= scan_group + 1'b1;
        end else begin
          scan_start <= '0;
          scan_group <= scan_group + 1'b1;
        end
      end
    end
  end

  // the next service, events and commands in turn
  assign cmd_waiting = cmd_held && !cmd_taken;
  assign take_event = (state == IDLE) && !hold && candidate_valid && (!cmd_waiting || !prefer_cmd);
  assign take_cmd = (state == IDLE) && !hold && cmd_waiting && !take_event;

  always_comb begin
    issue = 1'b0;
    if (credits != '0) begin
      case (state)
        CTX_READ_LO, CTX_READ_HI, OPEN_WRITE_LO, OPEN_WRITE_HI, ABORT_WRITE, ABORT_ISSUE,
        PAGE_CHECK, FENCE, WRITE_LO, WRITE_HI:
          issue = (state != PAGE_CHECK) || page_in_range;
        PAGE_ALLOC:
          issue = page_available;
        default:
          issue = 1'b0;
      endcase
    end
  end

  assign page_take = (state == PAGE_ALLOC) && issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tp_valid <= 1'b0;
    else
      tp_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tp_task <= task_id;
      tp_half <= 1'b0;
      tp_slot <= new_page[SLOT_W-1:0];
      tp_window <= new_page[SLOT_W +: WIN_W];
      tp_page <= page_number;
      tp_wdata <= ctx_lo;
      case (state)
        CTX_READ_LO: begin
          tp_op <= TP_CTX_READ;
        end
        CTX_READ_HI: begin
          tp_op <= TP_CTX_READ;
          tp_half <= 1'b1;
        end
        OPEN_WRITE_HI, WRITE_HI: begin
          tp_op <= TP_CTX_WRITE;
          tp_half <= 1'b1;
          tp_wdata <= ctx_hi;
        end
        ABORT_WRITE: begin
          tp_op <= TP_CTX_WRITE;
          tp_wdata <= ctx_closed;
        end
        ABORT_ISSUE: begin
          tp_op <= TP_ABORT;
        end
        PAGE_CHECK: begin
          tp_op <= TP_SLOT_READ;
        end
        PAGE_ALLOC: begin
          tp_op <= TP_SLOT_ALLOC;
        end
        FENCE: begin
          tp_op <= TP_SLOT_READ;
          tp_slot <= last_slot;
        end
        default: begin
          tp_op <= TP_CTX_WRITE;
        end
      endcase
    end
  end

  // service sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prefer_cmd <= 1'b0;
      rsp_expected <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_event) begin
            prefer_cmd <= 1'b1;
            state <= CTX_READ_LO;
          end else if (take_cmd) begin
            prefer_cmd <= 1'b0;
            state <= CMD_CHECK;
          end
        end
        CMD_CHECK: begin
          if (open_cmd && (cmd_edtl_q == '0 || cmd_edtl_q > EDTL_MAX))
            state <= IDLE;
          else
            state <= CTX_READ_LO;
        end
        CTX_READ_LO: begin
          if (issue)
            state <= CTX_READ_HI;
        end
        CTX_READ_HI: begin
          if (issue)
            state <= CTX_WAIT;
        end
        CTX_WAIT: begin
          if (rsp_expected == 2'd0 && serve != SERVE_ABORT)
            state <= SESSION;
          else if (rsp_expected == 2'd0 && ctx_lo.open)
            state <= ABORT_WRITE;
          else if (rsp_expected == 2'd0)
            state <= IDLE;
        end
        SESSION: begin
          if (session_done)
            state <= DECIDE;
        end
        DECIDE: begin
          if (serve == SERVE_OPEN && open_accept)
            state <= OPEN_WRITE_LO;
          else if (serve == SERVE_OPEN)
            state <= IDLE;
          else if (ctx_lo.open)
            state <= PLAN;
          else
            state <= IDLE;
        end
        OPEN_WRITE_LO: begin
          if (issue)
            state <= OPEN_WRITE_HI;
        end
        OPEN_WRITE_HI: begin
          if (issue)
            state <= PLAN;
        end
        ABORT_WRITE: begin
          if (issue)
            state <= ABORT_ISSUE;
        end
        ABORT_ISSUE: begin
          if (issue)
            state <= IDLE;
        end
        PLAN: begin
          if (session_ok && outstanding < mor && ctx_lo.next_offset < ctx_lo.edtl)
            state <= PLAN_SUM;
          else if (dirty)
            state <= WRITE_LO;
          else
            state <= IDLE;
        end
        PLAN_SUM: begin
          state <= PLAN_END;
        end
        PLAN_END: begin
          state <= COVER;
        end
        COVER: begin
          state <= PAGE_CHECK;
        end
        PAGE_CHECK: begin
          if (!page_in_range)
            state <= R2T_CHECK;
          else if (issue)
            state <= PAGE_WAIT;
        end
        PAGE_WAIT: begin
          if (rsp_expected == 2'd0 && slot_free)
            state <= PAGE_ALLOC;
          else if (rsp_expected == 2'd0)
            state <= R2T_CHECK;
        end
        PAGE_ALLOC: begin
          if (issue)
            state <= COVER;
        end
        R2T_CHECK: begin
          if (covered_end == ctx_lo.next_offset && dirty)
            state <= WRITE_LO;
          else if (covered_end == ctx_lo.next_offset)
            state <= IDLE;
          else if (allocated)
            state <= FENCE;
          else
            state <= R2T_PUSH;
        end
        FENCE: begin
          if (issue)
            state <= FENCE_WAIT;
        end
        FENCE_WAIT: begin
          if (rsp_expected == 2'd0)
            state <= R2T_PUSH;
        end
        R2T_PUSH: begin
          if (!r2t_valid)
            state <= PLAN;
        end
        WRITE_LO: begin
          if (issue)
            state <= WRITE_HI;
        end
        WRITE_HI: begin
          if (issue)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // read responses outstanding
      if (issue && (state == CTX_READ_LO || state == CTX_READ_HI || state == PAGE_CHECK || state == FENCE))
        rsp_expected <= rsp_expected + 1'b1 - 2'(rsp_valid);
      else if (rsp_valid)
        rsp_expected <= rsp_expected - 1'b1;
    end
  end

  // command and event capture
  always_ff @(posedge clk) begin
    if (take_event) begin
      serve <= SERVE_EVENT;
      task_id <= candidate;
    end else if (take_cmd) begin
      if (cmd_abort)
        serve <= SERVE_ABORT;
      else
        serve <= SERVE_OPEN;
      task_id <= cmd_task_q;
    end
  end

  assign open_cmd = (serve == SERVE_OPEN);

  assign open_accept = session_ok && !ctx_lo.open;

  always_comb begin
    ctx_closed = ctx_lo;
    ctx_closed.open = 1'b0;
  end

  // context, session and plan registers
  always_ff @(posedge clk) begin
    if (state == CTX_READ_LO)
      lo_pending <= 1'b1;
    if (rsp_valid && (state == CTX_READ_HI || state == CTX_WAIT)) begin
      if (lo_pending) begin
        ctx_lo <= rsp_data;
        lo_pending <= 1'b0;
      end else begin
        ctx_hi <= rsp_data;
      end
    end

    if (state == CTX_WAIT)
      dirty <= 1'b0;

    if (state == SESSION && session_done) begin
      mbl <= session_mbl;
      mor <= session_mor;
      session_ok <= session_entry_valid;
    end

    if (state == DECIDE && serve == SERVE_OPEN && open_accept) begin
      ctx_lo.open <= 1'b1;
      ctx_lo.gen <= ctx_lo.gen + 1'b1;
      ctx_lo.edtl <= cmd_edtl_q;
      ctx_lo.next_offset <= '0;
      ctx_hi.completed_base <= ctx_lo.completed;
      ctx_hi.itt <= cmd_itt_q;
      ctx_hi.r2tsn <= '0;
      ctx_hi.port <= cmd_port_q;
      ctx_hi.conn <= cmd_conn_q;
      ctx_hi.unused <= '0;
    end

    // end of the burst, at most 64 KiB and never past EDTL
    if (state == PLAN)
      burst <= (mbl[MBL_W-1:16] != '0) ? WINDOW_BYTES : R2T_LEN_W'(mbl);

    if (state == PLAN_SUM)
      burst_end <= ctx_lo.next_offset + OFF_W'(burst);

    if (state == PLAN_END) begin
      end_limit <= (burst_end < ctx_lo.edtl) ? burst_end : ctx_lo.edtl;
      new_page <= ctx_lo.next_offset[OFF_W-1:12] + (OFF_W-12)'(ctx_lo.next_offset[11:0] != '0);
      allocated <= 1'b0;
    end

    // bytes before the next page to allocate are covered already
    if (state == COVER) begin
      page_in_range <= (page_start < end_limit);
      covered_end <= (page_start < end_limit) ? page_start : end_limit;
    end

    if (state == PAGE_ALLOC && issue) begin
      new_page <= new_page + 1'b1;
      allocated <= 1'b1;
      last_slot <= new_page[SLOT_W-1:0];
    end

    if (r2t_push) begin
      ctx_lo.next_offset <= covered_end;
      ctx_hi.r2tsn <= ctx_hi.r2tsn + 1'b1;
      dirty <= 1'b1;
    end
  end

  // session lookup by {port, conn}
  assign session_valid = (state == SESSION) && !session_done;
  assign session_index = (serve == SERVE_OPEN) ? {cmd_port_q, cmd_conn_q} : {ctx_hi.port, ctx_hi.conn};

  // R2T output register, enough for one R2T every few cycles
  assign r2t_push = (state == R2T_PUSH) && !r2t_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r2t_valid <= 1'b0;
    else if (r2t_push)
      r2t_valid <= 1'b1;
    else if (r2t_ready)
      r2t_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (r2t_push) begin
      r2t_port <= ctx_hi.port;
      r2t_conn <= ctx_hi.conn;
      r2t_itt <= ctx_hi.itt;
      r2t_task <= task_id;
      r2t_gen <= ctx_lo.gen;
      r2t_r2tsn <= ctx_hi.r2tsn;
      r2t_offset <= ctx_lo.next_offset[23:0];
      r2t_length <= covered_end[R2T_LEN_W-1:0] - ctx_lo.next_offset[R2T_LEN_W-1:0];
    end
  end

  // refusals and statistics
  logic refuse;
  logic [1:0] reason;

  always_comb begin
    refuse = 1'b0;
    reason = REFUSE_EDTL;
    if (state == CMD_CHECK && open_cmd && (cmd_edtl_q == '0 || cmd_edtl_q > EDTL_MAX)) begin
      refuse = 1'b1;
    end
    if (state == DECIDE && serve == SERVE_OPEN && !session_ok) begin
      refuse = 1'b1;
      reason = REFUSE_SESSION;
    end
    if (state == DECIDE && serve == SERVE_OPEN && session_ok && ctx_lo.open) begin
      refuse = 1'b1;
      reason = REFUSE_BUSY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_valid <= 1'b0;
      count_open <= 1'b0;
      count_abort <= 1'b0;
      count_r2t <= 1'b0;
    end else begin
      refuse_valid <= refuse;
      count_open <= (state == OPEN_WRITE_LO) && issue;
      count_abort <= (state == CMD_CHECK) && (serve == SERVE_ABORT);
      count_r2t <= r2t_push;
    end
  end

  assign count_refuse = refuse_valid;

  always_ff @(posedge clk) begin
    if (refuse) begin
      refuse_reason <= reason;
      refuse_port <= cmd_port_q;
      refuse_conn <= cmd_conn_q;
      refuse_task <= task_id;
    end
  end

  assign idle = (state == IDLE) && !cmd_held && !any_pending && !candidate_valid && !r2t_valid;

endmodule
