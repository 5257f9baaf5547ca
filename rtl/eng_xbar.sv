module eng_xbar
  import wbm_pkg::*;
#(
  localparam int ROW_W = $clog2(TASKS_PER_BANK)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // port side
  input  logic [PORTS-1:0]                      port_lookup_valid,
  input  logic [PORTS-1:0][TASK_W-1:0]          port_lookup_task,
  input  logic [PORTS-1:0][GEN_W-1:0]           port_lookup_gen,
  input  logic [PORTS-1:0][SLOT_W-1:0]          port_lookup_slot,
  input  logic [PORTS-1:0]                      port_lookup_window,
  input  logic [PORTS-1:0][TAG_W-1:0]           port_lookup_tag,
  output logic [PORTS-1:0]                      port_lookup_take,
  output logic [PORTS-1:0]                      port_response_valid,
  output logic [PORTS-1:0][TAG_W-1:0]           port_response_tag,
  output logic [PORTS-1:0]                      port_response_hit,
  output logic [PORTS-1:0][PAGE_W-1:0]          port_response_page,
  input  logic [PORTS-1:0]                      port_fill_valid,
  input  logic [PORTS-1:0][TASK_W-1:0]          port_fill_task,
  input  logic [PORTS-1:0][GEN_W-1:0]           port_fill_gen,
  input  logic [PORTS-1:0][SLOT_W-1:0]          port_fill_slot,
  input  logic [PORTS-1:0][WIN_W-1:0]           port_fill_window,
  input  logic [PORTS-1:0][FILL_W-1:0]          port_fill_count,
  input  logic [PORTS-1:0]                      port_fill_final,
  output logic [PORTS-1:0]                      port_fill_take,

  // bank side
  input  logic [BANKS-1:0]                      bank_lookup_open,
  output logic [BANKS-1:0]                      bank_lookup_valid,
  output logic [BANKS-1:0][ROW_W-1:0]           bank_lookup_row,
  output logic [BANKS-1:0][SLOT_W-1:0]          bank_lookup_slot,
  output logic [BANKS-1:0]                      bank_lookup_window,
  output logic [BANKS-1:0][GEN_W-1:0]           bank_lookup_gen,
  output logic [BANKS-1:0][TAG_W-1:0]           bank_lookup_tag,
  output logic [BANKS-1:0][PORT_W-1:0]          bank_lookup_port,
  input  logic [BANKS-1:0]                      bank_response_valid,
  input  logic [BANKS-1:0][PORT_W-1:0]          bank_response_port,
  input  logic [BANKS-1:0][TAG_W-1:0]           bank_response_tag,
  input  logic [BANKS-1:0]                      bank_response_hit,
  input  logic [BANKS-1:0][PAGE_W-1:0]          bank_response_page,
  input  logic [BANKS-1:0]                      bank_fill_ready,
  output logic [BANKS-1:0]                      bank_fill_load,
  output logic [ROW_W-1:0]                      bank_fill_row,
  output logic [SLOT_W-1:0]                     bank_fill_slot,
  output logic [WIN_W-1:0]                      bank_fill_window,
  output logic [GEN_W-1:0]                      bank_fill_gen,
  output logic [FILL_W-1:0]                     bank_fill_count,
  output logic                                  bank_fill_final
);

  // more than four banks stretch the engine, so each way gets a second register
  localparam int STAGES = (BANKS > 4) ? 2 : 1;
  localparam int LOOKUP_W = TASK_W + GEN_W + SLOT_W + 1 + TAG_W;
  localparam int FILL_ENTRY_W = TASK_W + GEN_W + SLOT_W + WIN_W + FILL_W + 1;
  localparam int RESPONSE_W = TAG_W + 1 + PAGE_W;

  // requests as seen by the arbiters
  logic [PORTS-1:0]                    lookup_valid;
  logic [PORTS-1:0][LOOKUP_W-1:0]      lookup_data;
  logic [PORTS-1:0]                    lookup_granted;
  logic [PORTS-1:0]                    fill_valid;
  logic [PORTS-1:0][FILL_ENTRY_W-1:0]  fill_data;
  logic [PORTS-1:0]                    fill_granted;
  logic [PORTS-1:0]                    response_valid;
  logic [PORTS-1:0][RESPONSE_W-1:0]    response_data;

  if (STAGES == 1) begin : g_direct

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign lookup_valid[p] = port_lookup_valid[p];
      assign lookup_data[p] = {port_lookup_task[p], port_lookup_gen[p], port_lookup_slot[p], port_lookup_window[p], port_lookup_tag[p]};
      assign port_lookup_take[p] = lookup_granted[p];
      assign port_response_valid[p] = response_valid[p];
      assign {port_response_tag[p], port_response_hit[p], port_response_page[p]} = response_data[p];
    end

  end else begin : g_staged

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic lookup_ready;

      eng_skid #(
        .WIDTH(LOOKUP_W)
      ) u_lookup_stage (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(port_lookup_valid[p]),
        .in_data({port_lookup_task[p], port_lookup_gen[p], port_lookup_slot[p], port_lookup_window[p], port_lookup_tag[p]}),
        .in_ready(lookup_ready),
        .out_valid(lookup_valid[p]),
        .out_data(lookup_data[p]),
        .out_ready(lookup_granted[p])
      );

      assign port_lookup_take[p] = port_lookup_valid[p] && lookup_ready;

      // return register
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_response_valid[p] <= 1'b0;
        end else begin
          port_response_valid[p] <= response_valid[p];
        end
      end

      always_ff @(posedge clk) begin
        {port_response_tag[p], port_response_hit[p], port_response_page[p]} <= response_data[p];
      end
    end

  end

  // fills are staged at every size, so the port queues see only a registered ready
  for (genvar p = 0; p < PORTS; p++) begin : g_fill_stage
    logic ready;

    eng_skid #(
      .WIDTH(FILL_ENTRY_W)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(port_fill_valid[p]),
      .in_data({port_fill_task[p], port_fill_gen[p], port_fill_slot[p], port_fill_window[p], port_fill_count[p], port_fill_final[p]}),
      .in_ready(ready),
      .out_valid(fill_valid[p]),
      .out_data(fill_data[p]),
      .out_ready(fill_granted[p])
    );

    assign port_fill_take[p] = port_fill_valid[p] && ready;
  end

  // bank of each request
  logic [PORTS-1:0][BANKS-1:0] lookup_request;
  logic [PORTS-1:0][BANKS-1:0] fill_request;
  logic [PORTS-1:0]            fill_open;

  for (genvar p = 0; p < PORTS; p++) begin : g_decode
    logic [TASK_W-1:0] lookup_task;
    logic [TASK_W-1:0] fill_task;

    assign lookup_task = lookup_data[p][LOOKUP_W-1 -: TASK_W];
    assign fill_task = fill_data[p][FILL_ENTRY_W-1 -: TASK_W];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lookup_request[p][b] = lookup_valid[p] && (int'(lookup_task) % BANKS == b);
      assign fill_request[p][b] = fill_valid[p] && (int'(fill_task) % BANKS == b);
    end

    assign fill_open[p] = |(fill_request[p] & bank_fill_ready);
  end

  // lookup arbitration and request register of each bank
  logic [BANKS-1:0][PORTS-1:0] lookup_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_lookup
    logic [PORTS-1:0]      request;
    logic [LOOKUP_W-1:0]   chosen;
    logic [PORT_W-1:0]     chosen_port;
    logic [TASK_W-1:0]     chosen_task;
    logic [GEN_W-1:0]      chosen_gen;
    logic [SLOT_W-1:0]     chosen_slot;
    logic                  chosen_window;
    logic [TAG_W-1:0]      chosen_tag;

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = lookup_request[p][b];
    end

    eng_arbiter #(
      .N(PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .enable(bank_lookup_open[b]),
      .grant(lookup_grant[b])
    );

    always_comb begin
      chosen = '0;
      chosen_port = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (lookup_grant[b][p]) begin
          chosen = lookup_data[p];
          chosen_port = PORT_W'(p);
        end
      end
    end

    assign {chosen_task, chosen_gen, chosen_slot, chosen_window, chosen_tag} = chosen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_lookup_valid[b] <= 1'b0;
      end else begin
        bank_lookup_valid[b] <= |lookup_grant[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_lookup_row[b] <= ROW_W'(int'(chosen_task) / BANKS);
      bank_lookup_slot[b] <= chosen_slot;
      bank_lookup_window[b] <= chosen_window;
      bank_lookup_gen[b] <= chosen_gen;
      bank_lookup_tag[b] <= chosen_tag;
      bank_lookup_port[b] <= chosen_port;
    end
  end

  // fill arbitration over the ports, one bank loaded per cycle
  logic [FILL_ENTRY_W-1:0] fill_chosen;
  logic [TASK_W-1:0]       fill_chosen_task;
  logic [GEN_W-1:0]        fill_chosen_gen;
  logic [PORTS-1:0]        fill_grant;

  eng_arbiter #(
    .N(PORTS)
  ) u_fill_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(fill_open),
    .enable(1'b1),
    .grant(fill_grant)
  );

  assign fill_granted = fill_grant;

  always_comb begin
    fill_chosen = '0;
    bank_fill_load = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (fill_grant[p]) begin
        fill_chosen = fill_data[p];
        bank_fill_load = fill_request[p];
      end
    end
  end

  assign {fill_chosen_task, fill_chosen_gen, bank_fill_slot, bank_fill_window, bank_fill_count, bank_fill_final} = fill_chosen;
  assign bank_fill_gen = fill_chosen_gen;
  assign bank_fill_row = ROW_W'(int'(fill_chosen_task) / BANKS);

  // grants back to the ports
  logic [PORTS-1:0][BANKS-1:0] lookup_grant_of_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_granted
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lookup_grant_of_port[p][b] = lookup_grant[b][p];
    end

    assign lookup_granted[p] = |lookup_grant_of_port[p];
  end

  // return crossbar, at most one bank answers a port in a cycle
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      response_valid[p] = 1'b0;
      response_data[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_response_valid[b] && bank_response_port[b] == PORT_W'(p)) begin
          response_valid[p] = 1'b1;
          response_data[p] = response_data[p] | {bank_response_tag[b], bank_response_hit[b], bank_response_page[b]};
        end
      end
    end
  end

endmodule
