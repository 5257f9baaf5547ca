module slice_cfg
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic cfg_rsp_error,

  output logic [CONNS-1:0] header_digest_enable,
  output logic [CONNS-1:0] data_digest_enable,
  output logic reset_request,
  output logic [CONN_W-1:0] reset_conn,
  input  logic reset_done,
  input  logic [CONN_W-1:0] reset_done_conn,

  output logic [35:0] ring_base,
  output logic [RING_W:0] ring_size,
  output logic ring_on,
  output logic [RING_W:0] ring_release,
  output logic ring_restart,
  output logic [12:0] record_limit,
  output logic [POOL_BASE_W-1:0] pool_base,
  input  logic publish_valid,
  input  logic [RING_W-1:0] publish_offset,

  input  logic count_pdu,
  input  logic count_placed,
  input  logic count_header_error,
  input  logic count_data_error,
  input  logic count_record,
  input  logic count_miss,
  input  logic count_protocol
);

  localparam logic [CFG_ADDR_W-1:0] REG_RING_BASE_LO = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] REG_RING_BASE_HI = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] REG_RING_SIZE = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] REG_RING_RPTR = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] REG_RING_WPTR = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] REG_POOL_BASE = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] REG_COUNTERS = 8'h08;
  localparam int COUNTERS = 7;
  localparam logic [CFG_ADDR_W-1:0] REG_CONN_CTRL = 8'h40;

  // request register, loaded every cycle
  logic request_valid;
  logic request_write;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // held request
  typedef enum logic [1:0] {IDLE, CHECK, COMMIT} phase_t;
  phase_t phase;
  logic write;
  logic [CFG_ADDR_W-1:0] addr;
  logic [31:0] wdata;

  logic [RING_W-1:0] ring_read;
  logic [RING_W-1:0] ring_write;
  logic overlap_seen;
  logic [RING_W:0] release_words;
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0] increment;
  logic [CONNS-1:0] reset_pending;

  assign increment = {count_protocol, count_miss, count_record, count_data_error, count_header_error,
                      count_placed, count_pdu};

  // ring candidate against the pool, in 16-byte words
  logic [35:0] candidate_base;
  logic [RING_W:0] candidate_size;
  logic [12:0] candidate_limit;
  logic size_bad;
  logic [36:0] pool_start;
  logic [36:0] pool_end;
  logic [36:0] candidate_end;
  logic overlap;
  logic past_top;

  assign pool_start = {1'b0, pool_base, 22'h0};
  assign pool_end = pool_start + 37'h400000;
  assign candidate_end = 37'(candidate_base) + 37'(candidate_size);
  assign overlap = (candidate_size != '0) & (37'(candidate_base) < pool_end) & (pool_start < candidate_end);

  // slice_bw adds ring offsets to the base in 36 bits, so a ring past the top would wrap into the pool
  assign past_top = candidate_end[36] & (candidate_end[35:0] != '0);

  logic conn_register;
  assign conn_register = (addr[7:6] == REG_CONN_CTRL[7:6]);

  logic [31:0] read_value;
  logic read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (conn_register) begin
      read_value = {reset_pending[addr[5:0]], 29'h0, data_digest_enable[addr[5:0]], header_digest_enable[addr[5:0]]};
    end else if ((addr >= REG_COUNTERS) & (addr < REG_COUNTERS + CFG_ADDR_W'(COUNTERS))) begin
      read_value = counters[addr[2:0]];
    end else begin
      case (addr)
        REG_RING_BASE_LO: read_value = {ring_base[27:0], 4'h0};
        REG_RING_BASE_HI: read_value = {24'h0, ring_base[35:28]};
        REG_RING_SIZE: read_value = 32'({ring_size, 4'h0});
        REG_RING_RPTR: read_value = 32'({ring_read, 4'h0});
        REG_RING_WPTR: read_value = 32'({ring_write, 4'h0});
        REG_POOL_BASE: read_value = 32'(pool_base);
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
      cfg_rsp_error <= 1'b0;
      header_digest_enable <= '0;
      data_digest_enable <= '0;
      reset_pending <= '0;
      reset_request <= 1'b0;
      reset_conn <= '0;
      ring_base <= '0;
      ring_size <= '0;
      ring_on <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_restart <= 1'b0;
      record_limit <= '0;
      ring_release <= '0;
      overlap_seen <= 1'b0;
      release_words <= '0;
      pool_base <= '0;
      counters <= '0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      candidate_base <= '0;
      candidate_size <= '0;
      candidate_limit <= '0;
      size_bad <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      ring_restart <= 1'b0;
      ring_release <= '0;

      for (int c = 0; c < COUNTERS; c++)
        if (increment[c])
          counters[c] <= counters[c] + 32'd1;

      if (publish_valid)
        ring_write <= publish_offset;

      // lowest pending reset, one cycle behind the pending bits
      reset_request <= |reset_pending;
      for (int c = CONNS - 1; c >= 0; c--)
        if (reset_pending[c])
          reset_conn <= CONN_W'(c);

      if (reset_done)
        reset_pending[reset_done_conn] <= 1'b0;

      case (phase)
        IDLE: begin
          if (request_valid) begin
            write <= request_write;
            addr <= request_addr;
            wdata <= request_wdata;
            candidate_base <= ring_base;
            candidate_size <= ring_size;
            size_bad <= 1'b0;
            if (request_write & (request_addr == REG_RING_BASE_LO))
              candidate_base[27:0] <= request_wdata[31:4];
            if (request_write & (request_addr == REG_RING_BASE_HI))
              candidate_base[35:28] <= request_wdata[7:0];
            if (request_write & (request_addr == REG_RING_SIZE)) begin
              candidate_size <= request_wdata[RING_W+4:4];
              size_bad <= (request_wdata[3:0] != 4'h0) | (request_wdata > 32'h1000000)
                        | ((request_wdata != 32'h0) & (request_wdata < 32'h100));
            end
            phase <= CHECK;
          end
        end

        CHECK: begin
          overlap_seen <= overlap | past_top | size_bad;
          // a record already longer than this when a beat starts is closed after that beat, so it
          // holds at most 32 bytes more (4096, or RING_SIZE - 144) and always fits the ring
          if (candidate_size >= (RING_W+1)'(265))
            candidate_limit <= 13'd4064;
          else
            candidate_limit <= {9'(candidate_size - (RING_W+1)'(11)), 4'h0};
          if (wdata[RING_W+3:4] >= ring_read)
            release_words <= (RING_W+1)'(wdata[RING_W+3:4]) - (RING_W+1)'(ring_read);
          else
            release_words <= (RING_W+1)'(wdata[RING_W+3:4]) + ring_size - (RING_W+1)'(ring_read);
          phase <= COMMIT;
        end

        COMMIT: begin
          phase <= IDLE;
          cfg_rsp_valid <= 1'b1;
          cfg_rsp_rdata <= write ? 32'h0 : read_value;
          cfg_rsp_error <= write ? 1'b0 : read_error;
          if (write) begin
            if (conn_register) begin
              header_digest_enable[addr[5:0]] <= wdata[0];
              data_digest_enable[addr[5:0]] <= wdata[1];
              if (wdata[31])
                reset_pending[addr[5:0]] <= 1'b1;
            end else begin
              case (addr)
                REG_RING_BASE_LO, REG_RING_BASE_HI, REG_RING_SIZE: begin
                  if (overlap_seen) begin
                    cfg_rsp_error <= 1'b1;
                  end else begin
                    ring_base <= candidate_base;
                    ring_size <= candidate_size;
                    ring_on <= (candidate_size != '0);
                    record_limit <= candidate_limit;
                    ring_read <= '0;
                    ring_write <= '0;
                    ring_restart <= 1'b1;
                  end
                end
                REG_RING_RPTR: begin
                  ring_read <= wdata[RING_W+3:4];
                  ring_release <= release_words;
                end
                REG_POOL_BASE: pool_base <= wdata[POOL_BASE_W-1:0];
                default: cfg_rsp_error <= 1'b1;
              endcase
            end
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

endmodule
