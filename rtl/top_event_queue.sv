module top_event_queue
  import wbm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // slice error events, one source per port
  input  logic [PORTS-1:0]    slice_valid,
  input  logic [1:0]          slice_code [PORTS],
  input  logic [CONN_W-1:0]   slice_conn [PORTS],

  // refused commands
  input  logic                refuse_valid,
  input  logic [1:0]          refuse_reason,
  input  logic [PORT_W-1:0]   refuse_port,
  input  logic [CONN_W-1:0]   refuse_conn,
  input  logic [TASK_W-1:0]   refuse_task,

  // firmware side
  input  logic                pop,
  output logic                head_valid,
  output logic [31:0]         head_word,
  input  logic                lost_clear,
  output logic [15:0]         lost_count
);

  // {kind, code, port, conn, task}
  localparam int ENTRY_W = 1 + 2 + PORT_W + CONN_W + TASK_W;
  localparam int SOURCES = PORTS + 1;
  localparam int DEPTH = 8;

  logic [SOURCES-1:0] held;
  logic [ENTRY_W-1:0] held_entry [SOURCES];
  logic [SOURCES-1:0] arriving;
  // packed, because synthesis merges an unpacked array whose words are all
  // written every cycle into one word, and the flops lose their word index
  logic [SOURCES-1:0][ENTRY_W-1:0] arriving_entry;
  logic [SOURCES-1:0] lost;
  logic [2:0] lost_now;
  logic [2:0] lost_recent;
  logic [16:0] lost_sum;
  logic [2:0] turn;
  logic [2:0] chosen;
  logic [SOURCES-1:0] held_after;
  logic choose;
  logic queue_empty;
  logic queue_full;
  logic [ENTRY_W-1:0] head_entry;

  // sources, registered on arrival
  // the slice events come from across the die, so a register at each source
  // keeps their wires out of the round-robin and queue logic
  always_ff @(posedge clk) begin
    if (!rst_n)
      arriving <= '0;
    else
      arriving <= {refuse_valid, slice_valid};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++)
      arriving_entry[k] <= {1'b0, slice_code[k], PORT_W'(k), slice_conn[k], {TASK_W{1'b0}}};
    arriving_entry[PORTS] <= {1'b1, refuse_reason, refuse_port, refuse_conn, refuse_task};
  end

  // round robin into the queue
  always_comb begin
    for (int k = 0; k < SOURCES; k++)
      held_after[k] = held[k] && (3'(k) >= turn);
    chosen = '0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (held[k])
        chosen = 3'(k);
    end
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (held_after[k])
        chosen = 3'(k);
    end
    choose = (held != '0) && !queue_full;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else if (choose)
      turn <= (chosen == 3'(SOURCES - 1)) ? 3'd0 : chosen + 1'b1;
  end

  // one holding register per source, an arrival finding it full is lost
  always_comb begin
    for (int k = 0; k < SOURCES; k++)
      lost[k] = arriving[k] && held[k] && !(choose && (chosen == 3'(k)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int k = 0; k < SOURCES; k++) begin
        if (arriving[k] && !lost[k])
          held[k] <= 1'b1;
        else if (choose && (chosen == 3'(k)))
          held[k] <= 1'b0;
      end
    end
  end

  // the fixed kind and port bits are cleared by reset, so that they stay
  // registers. Without a start value, synthesis ties them to their constant,
  // and the RTL comparison finds no partner for them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      if (arriving[k] && !lost[k])
        held_entry[k] <= arriving_entry[k];
      if (!rst_n) begin
        held_entry[k][ENTRY_W-1] <= 1'b0;
        held_entry[k][TASK_W + CONN_W +: PORT_W] <= '0;
      end
    end
  end

  top_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(choose),
    .push_data(held_entry[chosen]),
    .pop(pop),
    .pop_data(head_entry),
    .empty(queue_empty),
    .full(queue_full)
  );

  assign head_valid = !queue_empty;
  // an empty queue reads 0
  always_comb begin
    head_word = '0;
    if (head_valid)
      head_word = {1'b1, head_entry[ENTRY_W-1 -: 3], head_entry[ENTRY_W-4:TASK_W], {(20 - TASK_W){1'b0}}, head_entry[TASK_W-1:0]};
  end

  // lost events, saturating, cleared by reading
  always_comb begin
    lost_now = '0;
    for (int k = 0; k < SOURCES; k++)
      lost_now = lost_now + 3'(lost[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_recent <= '0;
    else
      lost_recent <= lost_now;
  end

  assign lost_sum = 17'(lost_count) + 17'(lost_recent);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_count <= '0;
    else if (lost_clear)
      lost_count <= 16'(lost_recent);
    else if (lost_sum[16])
      lost_count <= 16'hFFFF;
    else
      lost_count <= lost_sum[15:0];
  end

endmodule
