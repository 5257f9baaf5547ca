`timescale 1ns/1ps

module viperfish_wbm_xcheck;
  import wbm_pkg::*;

  localparam real CORE_HALF_NS = 0.4445;
  localparam real APB_HALF_NS = 5.0;
  localparam int SWEEP_CYCLES = 300;
  localparam int RUN_CYCLES = 2500;
  localparam int APB_WAIT_LIMIT = 200;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic tcp0_valid;
  logic tcp0_ready;
  logic [127:0] tcp0_data;
  logic [15:0] tcp0_keep;
  logic [CONN_W-1:0] tcp0_conn;
  logic tcp0_last;
  logic bw0_valid;
  logic bw0_ready;
  logic [ADDR_W-1:4] bw0_addr;
  logic [127:0] bw0_data;
  logic [15:0] bw0_strb;
  logic tcp1_valid;
  logic tcp1_ready;
  logic [127:0] tcp1_data;
  logic [15:0] tcp1_keep;
  logic [CONN_W-1:0] tcp1_conn;
  logic tcp1_last;
  logic bw1_valid;
  logic bw1_ready;
  logic [ADDR_W-1:4] bw1_addr;
  logic [127:0] bw1_data;
  logic [15:0] bw1_strb;
  logic tcp2_valid;
  logic tcp2_ready;
  logic [127:0] tcp2_data;
  logic [15:0] tcp2_keep;
  logic [CONN_W-1:0] tcp2_conn;
  logic tcp2_last;
  logic bw2_valid;
  logic bw2_ready;
  logic [ADDR_W-1:4] bw2_addr;
  logic [127:0] bw2_data;
  logic [15:0] bw2_strb;
  logic tcp3_valid;
  logic tcp3_ready;
  logic [127:0] tcp3_data;
  logic [15:0] tcp3_keep;
  logic [CONN_W-1:0] tcp3_conn;
  logic tcp3_last;
  logic bw3_valid;
  logic bw3_ready;
  logic [ADDR_W-1:4] bw3_addr;
  logic [127:0] bw3_data;
  logic [15:0] bw3_strb;
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_op;
  logic [TASK_W-1:0] cmd_task;
  logic [PORT_W-1:0] cmd_port;
  logic [CONN_W-1:0] cmd_conn;
  logic [31:0] cmd_itt;
  logic [EDTL_W-1:0] cmd_edtl;
  logic r2t_valid;
  logic r2t_ready;
  logic [PORT_W-1:0] r2t_port;
  logic [CONN_W-1:0] r2t_conn;
  logic [31:0] r2t_itt;
  logic [TASK_W-1:0] r2t_task;
  logic [GEN_W-1:0] r2t_gen;
  logic [R2TSN_W-1:0] r2t_r2tsn;
  logic [23:0] r2t_offset;
  logic [R2T_LEN_W-1:0] r2t_length;
  logic ho_valid;
  logic ho_ready;
  logic [ADDR_W-1:12] ho_addr;
  logic [12:0] ho_length;
  logic [TASK_W-1:0] ho_task;
  logic [SLOT_W-1:0] ho_slot;
  logic ho_last;
  logic rel_valid;
  logic rel_ready;
  logic [TASK_W-1:0] rel_task;
  logic [SLOT_W-1:0] rel_slot;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int core_cycle;
  int apb_cycle;
  int core_reset_cycle;
  int core_release_cycle;
  int apb_reset_cycle;
  bit core_in_reset;
  bit apb_in_reset;
  int failures;
  int checked;

  viperfish_wbm dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tcp0_valid(tcp0_valid),
    .tcp0_ready(tcp0_ready),
    .tcp0_data(tcp0_data),
    .tcp0_keep(tcp0_keep),
    .tcp0_conn(tcp0_conn),
    .tcp0_last(tcp0_last),
    .bw0_valid(bw0_valid),
    .bw0_ready(bw0_ready),
    .bw0_addr(bw0_addr),
    .bw0_data(bw0_data),
    .bw0_strb(bw0_strb),
    .tcp1_valid(tcp1_valid),
    .tcp1_ready(tcp1_ready),
    .tcp1_data(tcp1_data),
    .tcp1_keep(tcp1_keep),
    .tcp1_conn(tcp1_conn),
    .tcp1_last(tcp1_last),
    .bw1_valid(bw1_valid),
    .bw1_ready(bw1_ready),
    .bw1_addr(bw1_addr),
    .bw1_data(bw1_data),
    .bw1_strb(bw1_strb),
    .tcp2_valid(tcp2_valid),
    .tcp2_ready(tcp2_ready),
    .tcp2_data(tcp2_data),
    .tcp2_keep(tcp2_keep),
    .tcp2_conn(tcp2_conn),
    .tcp2_last(tcp2_last),
    .bw2_valid(bw2_valid),
    .bw2_ready(bw2_ready),
    .bw2_addr(bw2_addr),
    .bw2_data(bw2_data),
    .bw2_strb(bw2_strb),
    .tcp3_valid(tcp3_valid),
    .tcp3_ready(tcp3_ready),
    .tcp3_data(tcp3_data),
    .tcp3_keep(tcp3_keep),
    .tcp3_conn(tcp3_conn),
    .tcp3_last(tcp3_last),
    .bw3_valid(bw3_valid),
    .bw3_ready(bw3_ready),
    .bw3_addr(bw3_addr),
    .bw3_data(bw3_data),
    .bw3_strb(bw3_strb),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_task(cmd_task),
    .cmd_port(cmd_port),
    .cmd_conn(cmd_conn),
    .cmd_itt(cmd_itt),
    .cmd_edtl(cmd_edtl),
    .r2t_valid(r2t_valid),
    .r2t_ready(r2t_ready),
    .r2t_port(r2t_port),
    .r2t_conn(r2t_conn),
    .r2t_itt(r2t_itt),
    .r2t_task(r2t_task),
    .r2t_gen(r2t_gen),
    .r2t_r2tsn(r2t_r2tsn),
    .r2t_offset(r2t_offset),
    .r2t_length(r2t_length),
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
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_NS) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // any x or z bit; $isunknown of a concatenation reports known values as unknown in this simulator
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string text);
    failures++;
    $display("XCHECK FAIL at %t, %s: %s", $realtime,
             core_in_reset ? "core in reset" : (core_cycle < core_release_cycle ? "core sweep" : "after the sweep"), text);
    if (failures >= 20)
      $fatal(1, "XCHECK FAIL: stopped after %0d unknown values", failures);
  endtask

  // core-domain outputs, sampled half a cycle after each rising edge, from the eighth cycle of reset on
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle - core_reset_cycle >= 8) begin
      checked++;
      if (unknown({tcp0_ready, tcp1_ready, tcp2_ready, tcp3_ready}))
        fail($sformatf("tcp ready unknown: %b %b %b %b", tcp0_ready, tcp1_ready, tcp2_ready, tcp3_ready));
      if (unknown({bw0_valid, bw1_valid, bw2_valid, bw3_valid}))
        fail($sformatf("bw valid unknown: %b %b %b %b", bw0_valid, bw1_valid, bw2_valid, bw3_valid));
      if (unknown(cmd_ready))
        fail($sformatf("cmd_ready unknown: %b", cmd_ready));
      if (unknown(r2t_valid))
        fail($sformatf("r2t_valid unknown: %b", r2t_valid));
      if (unknown(ho_valid))
        fail($sformatf("ho_valid unknown: %b", ho_valid));
      if (unknown(rel_ready))
        fail($sformatf("rel_ready unknown: %b", rel_ready));
      if (unknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));

      // payload of any transfer offered
      if (bw0_valid === 1'b1 && unknown({bw0_addr, bw0_data, bw0_strb}))
        fail("bw0 payload unknown while bw0_valid is high");
      if (bw1_valid === 1'b1 && unknown({bw1_addr, bw1_data, bw1_strb}))
        fail("bw1 payload unknown while bw1_valid is high");
      if (bw2_valid === 1'b1 && unknown({bw2_addr, bw2_data, bw2_strb}))
        fail("bw2 payload unknown while bw2_valid is high");
      if (bw3_valid === 1'b1 && unknown({bw3_addr, bw3_data, bw3_strb}))
        fail("bw3 payload unknown while bw3_valid is high");
      if (r2t_valid === 1'b1 && unknown({r2t_port, r2t_conn, r2t_itt, r2t_task, r2t_gen, r2t_r2tsn, r2t_offset, r2t_length}))
        fail("r2t payload unknown while r2t_valid is high");
      if (ho_valid === 1'b1 && unknown({ho_addr, ho_length, ho_task, ho_slot, ho_last}))
        fail("ho payload unknown while ho_valid is high");
    end
  end

  // apb-domain outputs
  always @(negedge apb_clk) begin
    apb_cycle++;
    if (!apb_in_reset || apb_cycle - apb_reset_cycle >= 3) begin
      checked++;
      if (unknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready or apb_pslverr unknown: %b %b", apb_pready, apb_pslverr));
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 &&
          apb_pslverr === 1'b0 && unknown(apb_prdata))
        fail($sformatf("apb_prdata unknown at the end of a read of %h", apb_paddr));
    end
  end

  task automatic apb_read(input logic [15:0] addr);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= addr;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > APB_WAIT_LIMIT)
        $fatal(1, "XCHECK FAIL: APB read of %h not answered in %0d cycles", addr, APB_WAIT_LIMIT);
    end while (apb_pready !== 1'b1);
    $display("apb read %h: data %h error %b", addr, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures = 0;
    checked = 0;
    core_cycle = 0;
    apb_cycle = 0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    core_reset_cycle = 0;
    apb_reset_cycle = 0;
    core_release_cycle = 1 << 30;

    // idle inputs
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tcp0_valid = 1'b0;
    tcp0_data = '0;
    tcp0_keep = '0;
    tcp0_conn = '0;
    tcp0_last = 1'b0;
    tcp1_valid = 1'b0;
    tcp1_data = '0;
    tcp1_keep = '0;
    tcp1_conn = '0;
    tcp1_last = 1'b0;
    tcp2_valid = 1'b0;
    tcp2_data = '0;
    tcp2_keep = '0;
    tcp2_conn = '0;
    tcp2_last = 1'b0;
    tcp3_valid = 1'b0;
    tcp3_data = '0;
    tcp3_keep = '0;
    tcp3_conn = '0;
    tcp3_last = 1'b0;
    bw0_ready = 1'b1;
    bw1_ready = 1'b1;
    bw2_ready = 1'b1;
    bw3_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_op = 1'b0;
    cmd_task = '0;
    cmd_port = '0;
    cmd_conn = '0;
    cmd_itt = '0;
    cmd_edtl = '0;
    r2t_ready = 1'b1;
    ho_ready = 1'b1;
    rel_valid = 1'b0;
    rel_task = '0;
    rel_slot = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both resets for 100 ns, released in different cycles
    #60;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = core_cycle + SWEEP_CYCLES;

    // the sweeps end, then registers are read across the clock crossing
    core_cycles(SWEEP_CYCLES + 20);
    apb_read(16'h0004);
    apb_read(16'h000c);
    apb_read(16'h0800);
    apb_read(16'h1010);
    apb_read(16'h1c14);
    apb_read(16'h2014);
    apb_read(16'h2020);
    apb_read(16'h0400);
    apb_read(16'h0002);
    core_cycles(RUN_CYCLES);

    if (checked == 0)
      $fatal(1, "XCHECK FAIL: no cycle was checked");
    if (failures > 0)
      $fatal(1, "XCHECK FAIL: %0d unknown values on outputs", failures);
    $display("checked %0d samples, none unknown", checked);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
