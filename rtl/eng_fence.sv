module eng_fence
  import wbm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      push,
  input  logic [PAGE_W-1:0]         push_page,
  input  logic [PORTS-1:0][7:0]     granted_count,
  input  logic [PORTS-1:0][7:0]     done_count,
  input  logic                      pop,
  output logic                      head_ready,
  output logic [PAGE_W-1:0]         head_page,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                  held;
  logic [DEPTH-1:0][PAGE_W-1:0]      page;
  logic [DEPTH-1:0][PORTS-1:0][7:0]  snapshot;
  logic [DEPTH-1:0][PORTS-1:0]       reached;
  logic [PTR_W-1:0]                  read_ptr;
  logic [PTR_W-1:0]                  write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // A done count that reaches its snapshot sets a sticky bit. The compare is
  // modulo 256, which holds because done never lags granted by more than 24.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic filling;

    assign filling = push && (write_ptr == PTR_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[i] <= 1'b0;
        reached[i] <= '0;
      end else if (filling) begin
        held[i] <= 1'b1;
        reached[i] <= '0;
      end else if (pop && (read_ptr == PTR_W'(i))) begin
        held[i] <= 1'b0;
      end else if (held[i]) begin
        for (int p = 0; p < PORTS; p++) begin
          logic [7:0] lead;
          lead = done_count[p] - snapshot[i][p];
          if (lead < 8'd128) begin
            reached[i][p] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (filling) begin
        page[i] <= push_page;
        snapshot[i] <= granted_count;
      end
    end
  end

  assign head_ready = held[read_ptr] && (&reached[read_ptr]);
  assign head_page = page[read_ptr];

endmodule
