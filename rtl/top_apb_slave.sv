module top_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core domain
  input  logic        core_rst_n,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,

  // request held for the core
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic core_up;
  logic ack_seen;
  logic start;
  logic mapped;
  logic refuse;

  sync_bit u_core_reset_sync (
    .clk(apb_clk),
    .d(core_rst_n),
    .q(core_up)
  );

  sync_bit u_ack_sync (
    .clk(apb_clk),
    .d(ack_toggle),
    .q(ack_seen)
  );

  // address regions
  always_comb begin
    mapped = 1'b0;
    if (paddr[15:10] == 6'b000000)
      mapped = 1'b1;
    if (paddr[15:10] == 6'b000010)
      mapped = 1'b1;
    if (paddr[15:12] == 4'b0001)
      mapped = 1'b1;
    if (paddr[15:10] == 6'b001000)
      mapped = 1'b1;
  end

  assign start = (state == IDLE) && psel && penable;
  assign refuse = !mapped || (paddr[1:0] != 2'b00) || !core_up;

  // in reset the request toggle follows the core's acknowledge, or both clear when both are in reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      req_toggle <= core_up && ack_seen;
    else if (start && !refuse)
      req_toggle <= !req_toggle;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst_n && start && !refuse) begin
      req_write <= pwrite;
      req_addr <= paddr[15:2];
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && refuse) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_seen == req_toggle) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= rsp_error;
            prdata <= rsp_rdata;
          end
        end
        default: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

endmodule
