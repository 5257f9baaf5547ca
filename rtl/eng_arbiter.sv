module eng_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  // mask holds the requesters after the last grant
  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  assign masked = request & mask;
  assign first_masked = masked & ~(masked - 1'b1);
  assign first_any = request & ~(request - 1'b1);
  assign grant = ((masked != '0) ? first_masked : first_any) & {N{enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (grant != '0) begin
      mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
