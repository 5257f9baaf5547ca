module eng_port
  import wbm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                engine_ready,

  // slice interface
  input  logic                lk_req_valid,
  input  logic [TASK_W-1:0]   lk_req_task,
  input  logic [GEN_W-1:0]    lk_req_gen,
  input  logic [SLOT_W-1:0]   lk_req_slot,
  input  logic                lk_req_window,
  input  logic [TAG_W-1:0]    lk_req_tag,
  output logic                lk_credit,
  output logic                lk_rsp_valid,
  output logic [TAG_W-1:0]    lk_rsp_tag,
  output logic                lk_rsp_hit,
  output logic [PAGE_W-1:0]   lk_rsp_page,
  input  logic                lk_done,
  input  logic                fl_valid,
  input  logic [TASK_W-1:0]   fl_task,
  input  logic [GEN_W-1:0]    fl_gen,
  input  logic [SLOT_W-1:0]   fl_slot,
  input  logic [WIN_W-1:0]    fl_window,
  input  logic [FILL_W-1:0]   fl_count,
  input  logic                fl_final,
  output logic                fl_credit,

  // crossbar side
  output logic                lookup_valid,
  output logic [TASK_W-1:0]   lookup_task,
  output logic [GEN_W-1:0]    lookup_gen,
  output logic [SLOT_W-1:0]   lookup_slot,
  output logic                lookup_window,
  output logic [TAG_W-1:0]    lookup_tag,
  input  logic                lookup_take,
  input  logic                response_valid,
  input  logic [TAG_W-1:0]    response_tag,
  input  logic                response_hit,
  input  logic [PAGE_W-1:0]   response_page,
  output logic                fill_valid,
  output logic [TASK_W-1:0]   fill_task,
  output logic [GEN_W-1:0]    fill_gen,
  output logic [SLOT_W-1:0]   fill_slot,
  output logic [WIN_W-1:0]    fill_window,
  output logic [FILL_W-1:0]   fill_count,
  output logic                fill_final,
  input  logic                fill_take,

  // fence counts
  output logic [7:0]          granted_count,
  output logic [7:0]          done_count
);

  localparam int LOOKUP_W = TASK_W + GEN_W + SLOT_W + 1 + TAG_W;
  localparam int FILL_ENTRY_W = TASK_W + GEN_W + SLOT_W + WIN_W + FILL_W + 1;
  localparam int FILL_COUNT_W = $clog2(FL_CREDITS + 1);

  // input registers
  logic                      lookup_in_valid;
  logic [LOOKUP_W-1:0]       lookup_in;
  logic                      fill_in_valid;
  logic [FILL_ENTRY_W-1:0]   fill_in;
  logic                      done_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_in_valid <= 1'b0;
      fill_in_valid <= 1'b0;
      done_in <= 1'b0;
    end else begin
      lookup_in_valid <= lk_req_valid;
      fill_in_valid <= fl_valid;
      done_in <= lk_done;
    end
  end

  always_ff @(posedge clk) begin
    lookup_in <= {lk_req_task, lk_req_gen, lk_req_slot, lk_req_window, lk_req_tag};
    fill_in <= {fl_task, fl_gen, fl_slot, fl_window, fl_count, fl_final};
  end

  // lookup queue behind a head register, so the crossbar arbitrates on flops.
  // An empty head passes the input register straight through.
  localparam int QUEUE_DEPTH = LK_CREDITS - 1;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                      head_valid;
  logic [LOOKUP_W-1:0]       head;
  logic [LOOKUP_W-1:0]       queue_head;
  logic [QUEUE_COUNT_W-1:0]  queue_count;
  logic                      queue_filled;
  logic                      head_take;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      head_load;

  assign queue_filled = (queue_count != '0);
  assign head_take = lookup_take && head_valid;
  assign queue_pop = head_take && queue_filled;
  assign queue_push = lookup_in_valid && head_valid && !(head_take && !queue_filled);
  assign head_load = head_valid ? (head_take && (queue_filled || lookup_in_valid)) : (lookup_in_valid && !lookup_take);

  eng_fifo #(
    .WIDTH(LOOKUP_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_lookup_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(lookup_in),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_valid) begin
      head_valid <= !head_take || queue_filled || lookup_in_valid;
    end else begin
      head_valid <= lookup_in_valid && !lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (head_valid && queue_filled) ? queue_head : lookup_in;
    end
  end

  assign lookup_valid = engine_ready && (head_valid || lookup_in_valid);
  assign {lookup_task, lookup_gen, lookup_slot, lookup_window, lookup_tag} = head_valid ? head : lookup_in;

  // fill queue
  logic [FILL_ENTRY_W-1:0]   fill_head;
  logic [FILL_COUNT_W-1:0]   fill_queue_count;

  eng_fifo #(
    .WIDTH(FILL_ENTRY_W),
    .DEPTH(FL_CREDITS)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(fill_in_valid),
    .push_data(fill_in),
    .pop(fill_take),
    .head(fill_head),
    .count(fill_queue_count)
  );

  assign fill_valid = engine_ready && (fill_queue_count != '0);
  assign {fill_task, fill_gen, fill_slot, fill_window, fill_count, fill_final} = fill_head;

  // credits and response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
      fl_credit <= 1'b0;
      lk_rsp_valid <= 1'b0;
      lk_rsp_tag <= '0;
      lk_rsp_hit <= 1'b0;
      lk_rsp_page <= '0;
    end else begin
      lk_credit <= lookup_take;
      fl_credit <= fill_take;
      lk_rsp_valid <= response_valid;
      lk_rsp_tag <= response_tag;
      lk_rsp_hit <= response_hit;
      lk_rsp_page <= response_page;
    end
  end

  // granted and done counts, modulo 256
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_count <= '0;
      done_count <= '0;
    end else begin
      granted_count <= granted_count + 8'(lookup_take);
      done_count <= done_count + 8'(done_in);
    end
  end

endmodule
