module slice_bw
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // staging head
  input  logic head_valid,
  input  entry_t head,
  output logic head_pop,
  input  logic head_load,
  input  entry_t head_next,

  // address bases
  input  logic [35:0] ring_base,
  input  logic [RING_W:0] ring_size,
  input  logic [POOL_BASE_W-1:0] pool_base,

  // tags
  input  logic [1:0] alloc_valid,
  input  logic [1:0][TAG_W-1:0] alloc_tag,
  input  logic [1:0][1:0] alloc_page,
  input  logic [CONN_W-1:0] alloc_conn,
  output logic [1:0] release_valid,
  output logic [1:0][TAG_W-1:0] release_tag,

  // lookup responses and completions
  input  logic lk_rsp_valid,
  input  logic [TAG_W-1:0] lk_rsp_tag,
  input  logic lk_rsp_hit,
  input  logic [PAGE_W-1:0] lk_rsp_page,
  output logic lk_done,

  // fill updates
  output logic fl_valid,
  output logic [TASK_W-1:0] fl_task,
  output logic [GEN_W-1:0] fl_gen,
  output logic [SLOT_W-1:0] fl_slot,
  output logic [WIN_W-1:0] fl_window,
  output logic [FILL_W-1:0] fl_count,
  output logic fl_final,
  input  logic fl_credit,

  // buffer writes
  output logic bw_valid,
  input  logic bw_ready,
  output logic [39:4] bw_addr,
  output logic [127:0] bw_data,
  output logic [15:0] bw_strb,

  // ring publication and counts
  output logic publish_valid,
  output logic [RING_W-1:0] publish_offset,
  output logic count_placed,
  output logic count_record,
  output logic count_miss
);

  // input registers
  logic response_valid;
  logic [TAG_W-1:0] response_tag;
  logic response_hit;
  logic [PAGE_W-1:0] response_page;
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      response_valid <= lk_rsp_valid;
      credit_in <= fl_credit;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= lk_rsp_tag;
    response_hit <= lk_rsp_hit;
    response_page <= lk_rsp_page;
  end

  // tag table
  logic [SLOTS-1:0] arrived;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0][PAGE_W-1:0] page;
  logic [SLOTS-1:0][1:0] page_index;
  logic [SLOTS-1:0][CONN_W-1:0] tag_conn;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrived <= '0;
    else begin
      for (int t = 0; t < SLOTS; t++) begin
        if ((release_valid[0] & (release_tag[0] == TAG_W'(t))) | (release_valid[1] & (release_tag[1] == TAG_W'(t))))
          arrived[t] <= 1'b0;
        if (response_valid & (response_tag == TAG_W'(t)))
          arrived[t] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SLOTS; t++) begin
      if (response_valid & (response_tag == TAG_W'(t))) begin
        hit[t] <= response_hit;
        page[t] <= response_page;
      end
      if (alloc_valid[0] & (alloc_tag[0] == TAG_W'(t))) begin
        page_index[t] <= alloc_page[0];
        tag_conn[t] <= alloc_conn;
      end
      if (alloc_valid[1] & (alloc_tag[1] == TAG_W'(t))) begin
        page_index[t] <= alloc_page[1];
        tag_conn[t] <= alloc_conn;
      end
    end
  end

  // output register and skid entry
  typedef struct packed {
    logic [35:0] address;
    logic [127:0] data;
    logic [15:0] strobe;
    logic run_last;
    logic [TAG_W-1:0] tag;
    logic record;
    logic [RING_W-1:0] publish;
  } word_t;

  logic prepared_valid;
  word_t prepared;
  logic out_valid;
  logic skid_valid;
  logic front;
  word_t [1:0] entry;
  word_t out_word;
  logic [1:0] occupancy;
  logic prepared_push;
  logic prepared_free;

  assign occupancy = 2'(out_valid) + 2'(skid_valid);
  assign prepared_push = prepared_valid & (occupancy <= 2'd1);
  assign prepared_free = !prepared_valid | prepared_push;

  // head handling
  logic [TAG_W-1:0] head_tag;
  logic [7:0] head_word;
  logic head_arrived;
  logic head_hit;
  logic head_empty;
  logic place_ready;
  logic place_take;
  logic place_write;
  logic place_drop;
  logic place_close;
  logic ring_write;
  logic marker_head;
  logic [RING_W-1:0] ring_last;

  function automatic logic [RING_W-1:0] ring_next(input logic [RING_W-1:0] position, input logic [RING_W:0] size);
    return ((RING_W+1)'(position) + 1 == size) ? '0 : position + 1'b1;
  endfunction

  assign head_tag = head.address[11:8];
  assign head_word = head.address[7:0];
  assign head_arrived = arrived[head_tag];
  assign head_hit = hit[head_tag];

  // A run portion cut by a connection reset may end in a word without strobes. It is not written,
  // and it frees its tag only once every earlier word has been accepted, as a last word would.
  assign head_empty = (head.strobe == 16'h0);
  assign place_ready = head_empty ? (!prepared_valid & (occupancy == 2'd0)) : prepared_free;

  assign place_take = head_valid & (head.kind == ENTRY_PLACE) & head_arrived & head_hit & place_ready;
  assign place_write = place_take & !head_empty;
  assign place_close = place_take & head_empty;
  assign place_drop = head_valid & (head.kind == ENTRY_PLACE) & head_arrived & !head_hit;
  assign ring_write = head_valid & ((head.kind == ENTRY_RING) | (head.kind == ENTRY_RECORD)) & prepared_free;
  assign marker_head = head_valid & (head.kind == ENTRY_MARKER);

  word_t next_prepared;

  always_comb begin
    next_prepared.data = head.data;
    next_prepared.strobe = head.strobe;
    next_prepared.run_last = head.run_last & (head.kind == ENTRY_PLACE);
    next_prepared.tag = head_tag;
    next_prepared.record = (head.kind == ENTRY_RECORD);
    next_prepared.publish = ring_next(ring_last, ring_size);
    if (head.kind == ENTRY_PLACE)
      next_prepared.address = {pool_base, page[head_tag], head_word};
    else
      next_prepared.address = ring_base + 36'(head.address);
  end

  // fills of a marker once every earlier write was accepted
  marker_t marker;
  // missed pages by connection, because pdus of different connections interleave in staging
  logic [CONNS-1:0][2:0] miss_pages;
  logic [2:0] sent;
  logic [2:0] wanted;
  logic [2:0] pending;
  logic [1:0] fill_next;
  logic marker_ready;
  logic marker_pop;
  logic fill_send;
  logic zero_fill;
  logic [3:0] credits;

  assign marker = head.data[$bits(marker_t)-1:0];
  assign zero_fill = marker.data_ok & marker.final_flag & marker.dsl_zero;

  // plain copies of the fields that are indexed, for the four-state simulator
  logic [2:0][12:0] marker_count;

  assign marker_count = marker.count;

  // the marker's missed pages are looked up as it enters the head register, with the miss or the
  // marker that leaves the head in that cycle, so the 64-way select stays off the head pop
  marker_t next_marker;
  logic [2:0] next_misses;
  logic [2:0] marker_misses;

  assign next_marker = head_next.data[$bits(marker_t)-1:0];

  always_comb begin
    next_misses = miss_pages[next_marker.conn];
    if (place_drop & (tag_conn[head_tag] == next_marker.conn))
      next_misses = next_misses | (3'b001 << page_index[head_tag]);
    if (marker_pop & (marker.conn == next_marker.conn))
      next_misses = 3'b000;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      marker_misses <= next_misses;
  end

  always_comb begin
    for (int i = 0; i < 3; i++)
      wanted[i] = marker.data_ok & (marker_count[i] != 13'd0) & !marker_misses[i];
    if (zero_fill)
      wanted = 3'b001;
    pending = wanted & ~sent;
    fill_next = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : 2'd2);
  end

  assign marker_ready = marker_head & !prepared_valid & (occupancy == 2'd0);
  assign fill_send = marker_ready & (pending != 3'd0) & (credits != 4'd0);

  logic [2:0] pending_after;

  assign pending_after = pending & ~(3'(fill_send) << fill_next);
  assign marker_pop = marker_ready & (pending_after == 3'd0);

  assign head_pop = place_take | place_drop | ring_write | marker_pop;

  logic [11:0] fill_page;
  assign fill_page = marker.base_page + 12'(fill_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      sent <= '0;
      miss_pages <= '0;
      credits <= 4'(FL_CREDITS);
      ring_last <= '0;
      count_placed <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      fl_valid <= fill_send;
      credits <= credits - 4'(fill_send) + 4'(credit_in);
      if (marker_pop)
        sent <= '0;
      else if (fill_send)
        sent <= sent | (3'b001 << fill_next);
      if (marker_pop)
        miss_pages[marker.conn] <= '0;
      if (place_drop)
        miss_pages[tag_conn[head_tag]] <= miss_pages[tag_conn[head_tag]] | (3'b001 << page_index[head_tag]);
      if (ring_write & (head.kind == ENTRY_RING))
        ring_last <= head.address;
      count_placed <= marker_pop & marker.data_ok;
      count_miss <= place_drop & head.run_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_send) begin
      fl_task <= marker.task_index;
      fl_gen <= marker.gen;
      fl_slot <= fill_page[3:0];
      fl_window <= fill_page[11:4];
      fl_count <= zero_fill ? 13'd0 : marker_count[fill_next];
      fl_final <= marker.final_flag & (pending_after == 3'd0);
    end
  end

  logic gated_prepared;

  clock_gate u_gate_prepared (
    .clk(clk),
    .enable(place_write | ring_write),
    .scan_en(scan_en),
    .gated_clk(gated_prepared)
  );

  always_ff @(posedge gated_prepared)
    prepared <= next_prepared;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prepared_valid <= 1'b0;
    else if (prepared_free)
      prepared_valid <= place_write | ring_write;
  end

  // buffer port
  // two entries, the front one on bw_ and the other taking the next word, so that bw_ready
  // reaches only the valid bits, the front select and the accepted flags
  logic pop;
  logic front_turn;

  assign pop = out_valid & bw_ready;
  assign front_turn = (prepared_push & !out_valid) | (pop & (skid_valid | prepared_push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      front <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= skid_valid | prepared_push;
        skid_valid <= skid_valid & prepared_push;
      end else if (prepared_push) begin
        out_valid <= 1'b1;
        skid_valid <= out_valid;
      end
      if (front_turn)
        front <= !front;
    end
  end

  // an empty port keeps the last word in front, so a new word always goes behind it
  always_ff @(posedge clk) begin
    if (prepared_push & front)
      entry[0] <= prepared;
    if (prepared_push & !front)
      entry[1] <= prepared;
  end

  assign out_word = entry[front];

  assign bw_valid = out_valid;
  assign bw_addr = out_word.address;
  assign bw_data = out_word.data;
  assign bw_strb = out_word.strobe;

  // accepted words
  logic accepted_last;
  logic accepted_record;
  logic [TAG_W-1:0] accepted_tag;
  logic [RING_W-1:0] accepted_publish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
      accepted_record <= 1'b0;
    end else begin
      accepted_last <= pop & out_word.run_last;
      accepted_record <= pop & out_word.record;
    end
  end

  // the front word's tag and offset are read only with the accepted flags
  always_ff @(posedge clk) begin
    if (out_valid) begin
      accepted_tag <= out_word.tag;
      accepted_publish <= out_word.publish;
    end
  end

  assign release_valid[0] = accepted_last;
  assign release_tag[0] = accepted_tag;
  assign release_valid[1] = (place_drop | place_close) & head.run_last;
  assign release_tag[1] = head_tag;
  assign publish_valid = accepted_record;
  assign publish_offset = accepted_publish;
  assign count_record = accepted_record;

  // one lk_done pulse a cycle
  logic [4:0] done_owed;
  logic [4:0] done_total;

  assign done_total = done_owed + 5'(release_valid[0]) + 5'(release_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_owed <= '0;
      lk_done <= 1'b0;
    end else begin
      lk_done <= (done_total != 5'd0);
      done_owed <= done_total - 5'(done_total != 5'd0);
    end
  end

endmodule
