module apb_regs
  import wbm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                apb_clk,
  input  logic                apb_rst_n,

  // APB
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [15:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // cfg bus, targets 0 to 3 are the slices and 4 the engine
  output logic [4:0]          cfg_valid,
  output logic                cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [4:0]          cfg_rsp_valid,
  input  logic [31:0]         cfg_rsp_rdata [5],
  input  logic [4:0]          cfg_rsp_error,

  // session table
  output logic                session_valid,
  output logic                session_write,
  output logic [7:0]          session_index,
  output logic [31:0]         session_wdata,
  input  logic                session_done,
  input  logic [31:0]         session_rdata,

  // event queue
  output logic                event_pop,
  input  logic                event_valid,
  input  logic [31:0]         event_word,
  output logic                lost_clear,
  input  logic [15:0]         lost_count,

  // status and statistics
  input  logic                pages_ready,
  input  logic                sessions_ready,
  input  logic [PAGE_W:0]     free_count,
  input  logic                r2t_idle,
  input  logic                count_open,
  input  logic                count_refuse,
  input  logic                count_abort,
  input  logic                count_r2t,
  output logic                r2t_hold
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SESSION,
    CFG_ISSUE,
    CFG_WAIT
  } state_t;

  // top register word addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_POOL_BASE = 8'h02;
  localparam logic [7:0] REG_FREE_PAGES = 8'h03;
  localparam logic [7:0] REG_EVENT = 8'h04;
  localparam logic [7:0] REG_EVENT_LOST = 8'h05;
  localparam logic [7:0] REG_OPENS = 8'h08;
  localparam logic [7:0] REG_REFUSED = 8'h09;
  localparam logic [7:0] REG_ABORTS = 8'h0A;
  localparam logic [7:0] REG_R2TS = 8'h0B;
  localparam logic [CFG_ADDR_W-1:0] PART_POOL_BASE = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] PART_RING_SIZE = 8'h02;

  // handshake, APB end
  logic req_toggle;
  logic req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic ack_toggle;
  logic [31:0] rsp_rdata;
  logic rsp_error;

  top_apb_slave u_slave (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_rst_n(rst_n),
    .ack_toggle(ack_toggle),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata)
  );

  // handshake, core end
  logic apb_up;
  logic req_synced;
  logic req_seen;
  logic reload_ack;
  logic start;

  sync_bit u_apb_reset_sync (
    .clk(clk),
    .d(apb_rst_n),
    .q(apb_up)
  );

  sync_bit u_req_sync (
    .clk(clk),
    .d(req_toggle),
    .q(req_synced)
  );

  // a third flop on the toggle, so an APB reset is always seen no later than the toggle it reloads
  always_ff @(posedge clk) begin
    req_seen <= req_synced;
  end

  state_t state;
  logic abandon;
  logic op_write;
  logic [15:2] op_addr;
  logic [31:0] op_wdata;
  logic complete;
  logic [31:0] complete_rdata;
  logic complete_error;

  logic [2:0] target;
  logic broadcast;
  logic cfg_error_seen;
  logic part_rsp_valid;
  logic [31:0] part_rsp_rdata;
  logic part_rsp_error;

  logic [7:0] reg_word;
  logic region_top;
  logic region_session;
  logic region_engine;
  logic region_slice;
  logic session_bad;
  logic [3:0] ring_enabled;
  logic pool_quiet;
  logic pool_refused;
  logic pool_hold;
  logic hold_bit;

  logic [31:0] opens;
  logic [31:0] refused;
  logic [31:0] aborts;
  logic [31:0] r2ts;

  assign reload_ack = apb_up && req_seen;
  assign start = (state == IDLE) && (req_seen != ack_toggle) && apb_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= reload_ack;
      if (reload_ack != ack_toggle) begin
        rsp_error <= 1'b1;
        rsp_rdata <= '0;
      end
    end else if (complete && !abandon) begin
      ack_toggle <= !ack_toggle;
      rsp_error <= complete_error;
      rsp_rdata <= complete_rdata;
    end
  end

  // decode
  assign reg_word = op_addr[9:2];
  assign region_top = (op_addr[15:10] == 6'b000000);
  assign region_session = (op_addr[15:10] == 6'b000010);
  assign region_engine = (op_addr[15:10] == 6'b001000);
  assign region_slice = (op_addr[15:12] == 4'b0001);
  assign session_bad = op_wdata[31] && ((op_wdata[23:0] < 24'd512) || (op_wdata[28:24] == 5'd0) || (op_wdata[28:24] > 5'd16));
  // A write of the top's POOL_BASE is taken only while no ring is enabled, every page is free and
  // the R2T generator is idle and held, so no word, ring check or hand-off sees two bases. A
  // partition's own POOL_BASE is read only, so that all five copies stay equal.
  assign pool_quiet = !(|ring_enabled) && (free_count == (PAGE_W + 1)'(PAGES)) && r2t_idle;
  assign pool_refused = op_write && ((region_top && reg_word == REG_POOL_BASE && !pool_quiet) || ((region_slice || region_engine) && op_addr[9:2] == PART_POOL_BASE));

  // partition responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rsp_valid <= 1'b0;
    end else begin
      part_rsp_valid <= |cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_rsp_rdata <= '0;
    part_rsp_error <= 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (cfg_rsp_valid[k]) begin
        part_rsp_rdata <= cfg_rsp_rdata[k];
        part_rsp_error <= cfg_rsp_error[k];
      end
    end
  end

  // access sequencer
  always_comb begin
    complete = 1'b0;
    complete_rdata = '0;
    complete_error = 1'b0;
    event_pop = 1'b0;
    lost_clear = 1'b0;
    if (state == DECODE && region_top && reg_word != REG_POOL_BASE) begin
      complete = 1'b1;
      case (reg_word)
        REG_CTRL: complete_rdata = {31'd0, hold_bit};
        REG_STATUS: complete_rdata = {29'd0, r2t_idle, event_valid, pages_ready && sessions_ready};
        REG_FREE_PAGES: complete_rdata = 32'(free_count);
        REG_EVENT: complete_rdata = event_word;
        REG_EVENT_LOST: complete_rdata = 32'(lost_count);
        REG_OPENS: complete_rdata = opens;
        REG_REFUSED: complete_rdata = refused;
        REG_ABORTS: complete_rdata = aborts;
        REG_R2TS: complete_rdata = r2ts;
        default: complete_error = 1'b1;
      endcase
      if (op_write && reg_word != REG_CTRL)
        complete_error = 1'b1;
      if (op_write)
        complete_rdata = '0;
      if (!op_write && reg_word == REG_EVENT)
        event_pop = event_valid;
      if (!op_write && reg_word == REG_EVENT_LOST)
        lost_clear = 1'b1;
    end
    if (state == DECODE && region_session && op_write && session_bad) begin
      complete = 1'b1;
      complete_error = 1'b1;
    end
    if (state == DECODE && pool_refused) begin
      complete = 1'b1;
      complete_error = 1'b1;
    end
    if (state == SESSION && session_done) begin
      complete = 1'b1;
      complete_rdata = op_write ? 32'd0 : session_rdata;
    end
    if (state == CFG_WAIT && part_rsp_valid && !(broadcast && target != 3'd4)) begin
      complete = 1'b1;
      complete_rdata = op_write ? 32'd0 : part_rsp_rdata;
      complete_error = part_rsp_error || cfg_error_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandon <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          if (region_top && reg_word == REG_POOL_BASE && !pool_refused)
            state <= CFG_ISSUE;
          else if (region_session && !(op_write && session_bad))
            state <= SESSION;
          else if (!region_top && !region_session && !pool_refused)
            state <= CFG_ISSUE;
          else
            state <= IDLE;
        end
        SESSION: begin
          if (session_done)
            state <= IDLE;
        end
        CFG_ISSUE: begin
          state <= CFG_WAIT;
        end
        default: begin
          if (part_rsp_valid && complete)
            state <= IDLE;
          else if (part_rsp_valid)
            state <= CFG_ISSUE;
        end
      endcase
      // an access that the APB end was reset during is finished but not answered
      if (state != IDLE && !apb_up)
        abandon <= 1'b1;
      else if (state == IDLE)
        abandon <= 1'b0;
    end
  end

  // held request, sampled once the synchronized toggle shows it
  always_ff @(posedge clk) begin
    if (start) begin
      op_write <= req_write;
      op_addr <= req_addr;
      op_wdata <= req_wdata;
    end
  end

  // cfg bus master, one request at a time
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      broadcast <= region_top && op_write;
      cfg_error_seen <= 1'b0;
      if (region_top)
        target <= op_write ? 3'd0 : 3'd4;
      else if (region_engine)
        target <= 3'd4;
      else
        target <= {1'b0, op_addr[11:10]};
    end else if (state == CFG_WAIT && part_rsp_valid) begin
      target <= target + 1'b1;
      cfg_error_seen <= cfg_error_seen || part_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= '0;
    else if (state == CFG_ISSUE)
      cfg_valid <= 5'(1) << target;
    else
      cfg_valid <= '0;
  end

  always_ff @(posedge clk) begin
    if (state == CFG_ISSUE) begin
      cfg_write <= op_write;
      cfg_addr <= region_top ? PART_POOL_BASE : op_addr[9:2];
      cfg_wdata <= region_top ? {18'd0, op_wdata[13:0]} : op_wdata;
    end
  end

  // ring enabled bit of each port, following the RING_SIZE writes that its slice accepts
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_enabled <= '0;
    else if (state == CFG_WAIT && part_rsp_valid && !part_rsp_error && op_write && region_slice && op_addr[9:2] == PART_RING_SIZE)
      ring_enabled[op_addr[11:10]] <= (op_wdata != 32'd0);
  end

  // session table access
  assign session_valid = (state == SESSION);
  assign session_write = op_write;
  assign session_index = op_addr[9:2];
  assign session_wdata = {op_wdata[31], 2'b00, op_wdata[28:0]};

  // top registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_bit <= 1'b0;
    else if (state == DECODE && region_top && op_write && reg_word == REG_CTRL)
      hold_bit <= op_wdata[0];
  end

  // the generator is held from the cycle before the POOL_BASE decode to the end of the write
  always_ff @(posedge clk) begin
    if (!rst_n)
      pool_hold <= 1'b0;
    else if (start)
      pool_hold <= req_write && (req_addr[15:10] == 6'b000000) && (req_addr[9:2] == REG_POOL_BASE);
    else if (state == IDLE)
      pool_hold <= 1'b0;
  end

  assign r2t_hold = hold_bit || pool_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opens <= '0;
      refused <= '0;
      aborts <= '0;
      r2ts <= '0;
    end else begin
      if (count_open)
        opens <= opens + 1'b1;
      if (count_refuse)
        refused <= refused + 1'b1;
      if (count_abort)
        aborts <= aborts + 1'b1;
      if (count_r2t)
        r2ts <= r2ts + 1'b1;
    end
  end

endmodule
