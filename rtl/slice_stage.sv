module slice_stage
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic adv_runs,
  input  logic in_valid,
  input  stage_beat_t in_beat,
  output logic stage_stall,

  // ring space
  input  logic [RING_W:0] ring_size,
  input  logic ring_on,
  input  logic [RING_W:0] ring_release,
  input  logic ring_restart,

  // staging head towards slice_bw
  output logic head_valid,
  output entry_t head,
  input  logic head_pop,
  output logic head_load,
  output entry_t head_next
);

  // stage register with a skid entry; the writer waits only for ring space or staging room, and
  // the runs stage holds from the skid flag, so no stall decision reaches back combinationally
  logic valid;
  stage_beat_t beat;
  logic skid_valid;
  stage_beat_t skid_beat;
  logic take_in;
  logic proceed;
  logic move;

  assign take_in = adv_runs & in_valid;
  assign move = !valid | proceed;
  assign stage_stall = skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (move) begin
        valid <= skid_valid | take_in;
        skid_valid <= skid_valid & take_in;
      end else if (take_in) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic gated_stage;
  logic gated_skid;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(move & (skid_valid | take_in)),
    .scan_en(scan_en),
    .gated_clk(gated_stage)
  );

  always_ff @(posedge gated_stage)
    beat <= skid_valid ? skid_beat : in_beat;

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(take_in & (skid_valid | !move)),
    .scan_en(scan_en),
    .gated_clk(gated_skid)
  );

  always_ff @(posedge gated_skid)
    skid_beat <= in_beat;

  // rotation into buffer order
  logic [127:0] rotated;
  logic [15:0] rotated_lanes;
  logic [15:0] low_lanes;
  logic [127:0] low_bytes;
  logic [127:0] carry_data;
  logic [15:0] carry_strobe;

  assign rotated = rotate_bytes(beat.data, beat.rotate);
  assign rotated_lanes = rotate_lanes(beat.lanes, beat.rotate);
  assign low_lanes = 16'hFFFF << beat.rotate;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      low_bytes[8*lane +: 8] = {8{low_lanes[lane]}};
  end

  // start of a record behind another pdu in the same beat, moved down to lane 0
  logic [127:0] prefix_data;
  logic [15:0] prefix_strobe;

  assign prefix_data = beat.data >> (32 * beat.prefix_word);
  assign prefix_strobe = beat.prefix_lanes >> (4 * beat.prefix_word);

  // ring words of this beat in order: record header, main word, flush word, next record header
  logic main_ring;
  logic flush_ring;
  logic [1:0] main_step;
  logic [1:0] flush_step;
  logic [1:0] prefix_step;
  logic [1:0] ring_words;

  assign main_ring = beat.ring & beat.main_emit & ring_on;
  assign flush_ring = beat.ring & beat.flush_emit & ring_on;
  assign main_step = 2'(beat.record_start & ring_on);
  assign flush_step = main_step + 2'(main_ring);
  assign prefix_step = flush_step + 2'(flush_ring);
  assign ring_words = prefix_step + 2'(beat.prefix_start & ring_on);

  // addresses one to three words on, each with the words left before the wrap, from flops only;
  // past the wrap both are small, so the ring size less up to three words is kept in flops
  logic [RING_W-1:0] allocate;
  logic [RING_W:0] to_wrap;
  logic [3:0][RING_W-1:0] step_address;
  logic [3:0][RING_W:0] step_left;
  logic [3:0][RING_W:0] size_less;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      size_less[j] <= ring_size - (RING_W+1)'(j);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] beyond;
      beyond = 2'(k) - to_wrap[1:0];
      if ((RING_W+1)'(k) < to_wrap) begin
        step_address[k] = allocate + RING_W'(k);
        step_left[k] = to_wrap - (RING_W+1)'(k);
      end else begin
        step_address[k] = RING_W'(beyond);
        step_left[k] = size_less[beyond];
      end
    end
  end

  // the open record's header word, with the ring position to return to if it is withdrawn
  logic [RING_W-1:0] record_address;
  logic [RING_W:0] record_left;
  logic [RING_W:0] record_words;

  // entries of this beat in order
  entry_t main_entry;
  entry_t flush_entry;
  entry_t extra_entry;
  logic main_present;
  logic flush_present;
  logic extra_present;

  always_comb begin
    main_entry.data = (carry_data & ~low_bytes) | (rotated & low_bytes);
    main_entry.strobe = (carry_strobe & ~low_lanes) | (rotated_lanes & low_lanes);
    main_entry.kind = beat.ring ? ENTRY_RING : ENTRY_PLACE;
    main_entry.address = beat.ring ? step_address[main_step] : RING_W'({beat.main_tag, beat.word});
    main_entry.run_last = beat.main_last;

    flush_entry.data = rotated & ~low_bytes;
    flush_entry.strobe = rotated_lanes & ~low_lanes;
    flush_entry.kind = beat.ring ? ENTRY_RING : ENTRY_PLACE;
    flush_entry.address = beat.ring ? step_address[flush_step] : RING_W'({beat.flush_tag, beat.word + 8'd1});
    flush_entry.run_last = beat.flush_last;

    extra_entry.data = 128'(beat.extra);
    extra_entry.strobe = 16'hFFFF;
    extra_entry.kind = beat.marker_emit ? ENTRY_MARKER : ENTRY_RECORD;
    extra_entry.address = beat.record_start ? allocate : record_address;
    extra_entry.run_last = 1'b0;
    if (!beat.marker_emit)
      extra_entry.data[127:64] = '0;
  end

  assign main_present = proceed & beat.main_emit & (!beat.ring | ring_on);
  assign flush_present = proceed & beat.flush_emit & (!beat.ring | ring_on);
  assign extra_present = proceed & (beat.marker_emit | (beat.record_emit & ring_on));

  // three write ports, packed in order
  logic [1:0] write_count;
  entry_t [2:0] port;

  assign write_count = 2'(main_present) + 2'(flush_present) + 2'(extra_present);

  always_comb begin
    port[0] = extra_entry;
    port[1] = extra_entry;
    port[2] = extra_entry;
    if (main_present) begin
      port[0] = main_entry;
      if (flush_present)
        port[1] = flush_entry;
    end else if (flush_present) begin
      port[0] = flush_entry;
    end
  end

  // ring allocation and space
  logic ring_step;
  logic [RING_W:0] ring_free;
  logic [RING_W:0] ring_free_next;
  logic [RING_W:0] ring_need;
  logic [RING_W:0] ring_back;

  // a ring is full when the beat's words would reach the read pointer, one word always empty
  logic [4:0] held;
  logic ring_ok;
  logic space_ok;

  assign ring_ok = !ring_on | ((RING_W+1)'(ring_words) <= ring_free);
  assign space_ok = (5'(beat.main_emit) + 5'(beat.flush_emit) + 5'(beat.marker_emit | beat.record_emit)) <= (5'd16 - held);
  assign proceed = valid & ring_ok & space_ok;
  assign ring_step = proceed & ring_on;
  assign ring_need = ring_step ? (RING_W+1)'(ring_words) : '0;
  assign ring_back = (ring_step & beat.cancel) ? record_words : '0;
  assign ring_free_next = ring_free - ring_need + ring_back + ring_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_strobe <= '0;
      allocate <= '0;
      to_wrap <= '0;
      record_address <= '0;
      record_left <= '0;
      record_words <= '0;
      ring_free <= '0;
    end else begin
      if (proceed & beat.prefix_start)
        carry_strobe <= prefix_strobe;
      else if (proceed & beat.cancel)
        carry_strobe <= '0;
      else if (proceed & ((beat.lanes != 16'h0) | beat.main_emit))
        carry_strobe <= beat.flush_emit ? 16'h0 : (rotated_lanes & ~low_lanes);
      if (ring_restart) begin
        allocate <= '0;
        to_wrap <= ring_size;
        ring_free <= ring_size - 1'b1;
        record_words <= '0;
      end else begin
        ring_free <= ring_free_next;
        if (ring_step & beat.cancel) begin
          allocate <= record_address;
          to_wrap <= record_left;
        end else if (ring_step) begin
          allocate <= step_address[ring_words];
          to_wrap <= step_left[ring_words];
        end
        if (ring_step & beat.prefix_start) begin
          record_address <= step_address[prefix_step];
          record_left <= step_left[prefix_step];
          record_words <= 1;
        end else if (ring_step & beat.record_start) begin
          record_address <= allocate;
          record_left <= to_wrap;
          record_words <= (RING_W+1)'(ring_words);
        end else if (ring_step) begin
          record_words <= record_words + (RING_W+1)'(ring_words);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proceed & beat.prefix_start)
      carry_data <= prefix_data;
    else if (proceed & (beat.lanes != 16'h0))
      carry_data <= rotated & ~low_bytes;
  end

  // staging buffer in four banks, so each entry has one write source
  logic [3:0] write_index;
  logic [15:0] read_select;
  logic [4:0] held_next;
  logic fetch;
  entry_t [3:0] bank_input;
  entry_t buffer [16];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (2'(b) - write_index[1:0])
        2'd0: bank_input[b] = port[0];
        2'd1: bank_input[b] = port[1];
        default: bank_input[b] = port[2];
      endcase
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [3:0] distance;
    logic write_here;
    logic gated_entry;
    entry_t stored;

    assign distance = 4'(e) - write_index;
    assign write_here = (2'(distance) < write_count) & (distance[3:2] == 2'd0);

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(write_here),
      .scan_en(scan_en),
      .gated_clk(gated_entry)
    );

    always_ff @(posedge gated_entry)
      stored <= bank_input[e % 4];

    assign buffer[e] = stored;
  end

  // words of a record whose bhs is still open stay behind the head, and they are taken back if
  // the segment ends before the bhs completes, so a withdrawn record never reaches the ring
  logic [4:0] pending;
  logic [4:0] dropped;

  assign dropped = (proceed & beat.cancel) ? pending : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else if (proceed)
      pending <= beat.pending ? (pending + 5'(write_count)) : 5'd0;
  end

  // head_pop arrives late, so it only picks between two counts formed without it
  logic [4:0] held_sum;

  assign fetch = (held != pending) & (!head_valid | head_pop);
  assign held_sum = held + 5'(write_count) - dropped;
  assign held_next = fetch ? (held_sum - 5'd1) : held_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= 16'h0001;
      held <= '0;
      head_valid <= 1'b0;
    end else begin
      write_index <= write_index + 4'(write_count) - 4'(dropped);
      if (fetch)
        read_select <= {read_select[14:0], read_select[15]};
      held <= held_next;
      if (!head_valid | head_pop)
        head_valid <= (held != pending);
    end
  end

  logic gated_head;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(fetch),
    .scan_en(scan_en),
    .gated_clk(gated_head)
  );

  // one-hot read select spreads the load of the 16-way read over sixteen flops
  entry_t selected;

  always_comb begin
    selected = '0;
    for (int e = 0; e < 16; e++)
      selected = selected | (read_select[e] ? buffer[e] : '0);
  end

  always_ff @(posedge gated_head)
    head <= selected;

  assign head_load = fetch;
  assign head_next = selected;

endmodule
