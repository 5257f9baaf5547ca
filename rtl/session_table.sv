module session_table
  import wbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               ready,

  // firmware access
  input  logic               apb_valid,
  input  logic               apb_write,
  input  logic [7:0]         apb_index,
  input  logic [31:0]        apb_wdata,
  output logic               apb_done,
  output logic [31:0]        apb_rdata,

  // lookup by {port, conn}
  input  logic               lookup_valid,
  input  logic [7:0]         lookup_index,
  output logic               lookup_done,
  output logic               lookup_entry_valid,
  output logic [MBL_W-1:0]   lookup_mbl,
  output logic [MOR_W-1:0]   lookup_mor
);

  logic [8:0] sweep_count;
  logic sweeping;
  logic grant_apb;
  logic grant_lookup;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  // clear every entry after reset
  assign sweeping = !sweep_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !sweeping;
  end

  // a requester holds valid until its done pulse, so it is not granted in the done cycle
  assign grant_apb = ready && apb_valid && !apb_done;
  assign grant_lookup = ready && lookup_valid && !lookup_done && !grant_apb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_done <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      apb_done <= grant_apb;
      lookup_done <= grant_lookup;
    end
  end

  assign sram_enable = sweeping || grant_apb || grant_lookup;
  assign sram_write = sweeping || (grant_apb && apb_write);
  assign sram_addr = sweeping ? sweep_count[7:0] : (grant_apb ? apb_index : lookup_index);
  assign sram_wdata = sweeping ? 64'd0 : {32'd0, apb_wdata};

  sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // entry layout as seen over APB
  assign apb_rdata = sram_rdata[31:0];
  assign lookup_entry_valid = sram_rdata[31];
  assign lookup_mor = sram_rdata[24 +: MOR_W];
  assign lookup_mbl = sram_rdata[0 +: MBL_W];

endmodule
