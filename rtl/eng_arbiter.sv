module eng_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1;

  logic [INDEX_W-1:0] pointer;
  logic [INDEX_W-1:0] granted_index;

  // first request at or after the pointer
  always_comb begin
    grant = '0;
    granted_index = pointer;
    for (int k = N - 1; k >= 0; k--) begin
      int index;
      index = int'(pointer) + k;
      if (index >= N) begin
        index = index - N;
      end
      if (request[index]) begin
        grant = '0;
        grant[index] = enable;
        granted_index = INDEX_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|grant) begin
      pointer <= (granted_index == INDEX_W'(N - 1)) ? '0 : granted_index + 1'b1;
    end
  end

endmodule
