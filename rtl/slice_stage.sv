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
  input  logic head_pop
);

  // stage register
  logic valid;
  logic second;
  stage_beat_t beat;

  logic gated_stage;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(adv_runs & in_valid),
    .scan_en(scan_en),
    .gated_clk(gated_stage)
  );

  always_ff @(posedge gated_stage)
    beat <= in_beat;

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

  // ring allocation; the words left before the wrap are kept so no wide compare is chained
  logic [RING_W-1:0] allocate;
  logic [RING_W:0] to_wrap;
  logic [RING_W-1:0] record_address;
  logic [RING_W:0] ring_free;

  function automatic logic [RING_W-1:0] ring_step(input logic [RING_W-1:0] position, input logic [RING_W:0] left,
                                                  input logic [1:0] step);
    return ((RING_W+1)'(step) < left) ? position + RING_W'(step) : RING_W'((RING_W+1)'(step) - left);
  endfunction

  logic [RING_W-1:0] data_address;
  logic [RING_W-1:0] flush_address;
  logic [RING_W-1:0] header_address;
  logic main_ring;
  logic flush_ring;
  logic [1:0] data_step;
  logic [1:0] flush_step;
  logic [1:0] ring_words;

  assign main_ring = beat.ring & beat.main_emit & ring_on;
  assign flush_ring = beat.ring & beat.flush_emit & ring_on;
  assign data_step = 2'(beat.record_start);
  assign flush_step = data_step + 2'(main_ring);
  assign ring_words = flush_step + 2'(flush_ring);
  assign header_address = beat.record_start ? allocate : record_address;
  assign data_address = ring_step(allocate, to_wrap, data_step);
  assign flush_address = ring_step(allocate, to_wrap, flush_step);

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
    main_entry.address = beat.ring ? data_address : RING_W'({beat.main_tag, beat.word});
    main_entry.run_last = beat.main_last;

    flush_entry.data = rotated & ~low_bytes;
    flush_entry.strobe = rotated_lanes & ~low_lanes;
    flush_entry.kind = beat.ring ? ENTRY_RING : ENTRY_PLACE;
    flush_entry.address = beat.ring ? flush_address : RING_W'({beat.flush_tag, beat.word + 8'd1});
    flush_entry.run_last = beat.flush_last;

    extra_entry.data = 128'(beat.extra);
    extra_entry.strobe = 16'hFFFF;
    extra_entry.kind = beat.marker_emit ? ENTRY_MARKER : ENTRY_RECORD;
    extra_entry.address = header_address;
    extra_entry.run_last = 1'b0;
    if (!beat.marker_emit)
      extra_entry.data[127:64] = '0;
  end

  assign main_present = beat.main_emit & (!beat.ring | ring_on);
  assign flush_present = beat.flush_emit & (!beat.ring | ring_on);
  assign extra_present = beat.marker_emit | (beat.record_emit & ring_on);

  // up to two entries a cycle
  logic [4:0] held;
  logic [1:0] wanted;
  logic [1:0] write_count;
  logic [1:0] ring_need;
  logic space_ok;
  logic ring_ok;
  logic finish;
  logic to_second;
  logic write_a;
  logic write_b;
  entry_t port_a;
  entry_t port_b;

  assign wanted = second ? 2'd1 : (2'(main_present) + 2'(flush_present) + 2'(extra_present));
  assign write_count = (wanted == 2'd3) ? 2'd2 : wanted;
  assign ring_need = second ? 2'd0 : ring_words;
  assign space_ok = (5'(write_count) <= 5'd16 - held);
  assign ring_ok = !ring_on | ((RING_W+1)'(ring_need) <= ring_free);
  assign finish = space_ok & ring_ok & (second | (wanted != 2'd3));
  assign to_second = valid & !second & space_ok & ring_ok & (wanted == 2'd3);
  assign stage_stall = valid & !finish;

  always_comb begin
    if (second) begin
      port_a = extra_entry;
      port_b = extra_entry;
    end else if (main_present) begin
      port_a = main_entry;
      port_b = flush_present ? flush_entry : extra_entry;
    end else begin
      port_a = flush_present ? flush_entry : extra_entry;
      port_b = extra_entry;
    end
  end

  logic step;
  assign step = valid & space_ok & ring_ok;
  assign write_a = step & (write_count != 2'd0);
  assign write_b = step & (write_count == 2'd2);

  logic first_step;
  assign first_step = step & !second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      second <= 1'b0;
      carry_strobe <= '0;
      allocate <= '0;
      to_wrap <= '0;
      record_address <= '0;
      ring_free <= '0;
    end else begin
      if (adv_runs) begin
        valid <= in_valid;
        second <= 1'b0;
      end else if (finish) begin
        valid <= 1'b0;
        second <= 1'b0;
      end else if (to_second) begin
        second <= 1'b1;
      end
      if (first_step & (beat.lanes != 16'h0))
        carry_strobe <= beat.flush_emit ? 16'h0 : (rotated_lanes & ~low_lanes);
      if (ring_restart) begin
        allocate <= '0;
        to_wrap <= ring_size;
        ring_free <= ring_size - 1'b1;
      end else begin
        if (first_step & ring_on) begin
          allocate <= ring_step(allocate, to_wrap, ring_words);
          if ((RING_W+1)'(ring_words) < to_wrap)
            to_wrap <= to_wrap - (RING_W+1)'(ring_words);
          else
            to_wrap <= ring_size - ((RING_W+1)'(ring_words) - to_wrap);
          if (beat.record_start)
            record_address <= allocate;
        end
        ring_free <= ring_free - (first_step ? (RING_W+1)'(ring_need) : '0) + ring_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_step & (beat.lanes != 16'h0))
      carry_data <= rotated & ~low_bytes;
  end

  // staging buffer, two banks so each entry has one write source
  logic [3:0] write_index;
  logic [15:0] read_select;
  entry_t even_input;
  entry_t odd_input;
  entry_t buffer [16];

  assign even_input = write_index[0] ? port_b : port_a;
  assign odd_input = write_index[0] ? port_a : port_b;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic write_here;
    logic gated_entry;
    entry_t stored;

    assign write_here = (write_a & (write_index == 4'(e))) | (write_b & (write_index + 4'd1 == 4'(e)));

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(write_here),
      .scan_en(scan_en),
      .gated_clk(gated_entry)
    );

    always_ff @(posedge gated_entry)
      stored <= (e % 2 == 0) ? even_input : odd_input;

    assign buffer[e] = stored;
  end

  // head register in front of slice_bw
  logic fetch;
  logic gated_head;

  assign fetch = (held != 5'd0) & (!head_valid | head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= 16'h0001;
      held <= '0;
      head_valid <= 1'b0;
    end else begin
      write_index <= write_index + 4'(write_a) + 4'(write_b);
      if (fetch)
        read_select <= {read_select[14:0], read_select[15]};
      held <= held + 5'(write_a) + 5'(write_b) - 5'(fetch);
      if (!head_valid | head_pop)
        head_valid <= (held != 5'd0);
    end
  end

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

endmodule
