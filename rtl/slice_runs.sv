module slice_runs
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic adv_runs,
  input  logic in_valid,
  input  check_beat_t in_beat,
  input  runs_state_t in_loaded,
  input  logic [12:0] record_limit,

  output logic runs_valid,
  output logic runs_stall,

  // towards the staging writer
  output logic out_valid,
  output stage_beat_t out_beat,

  // state write-back
  output logic state_push,
  output logic [CONN_W-1:0] state_push_conn,
  output logic [255:0] state_push_data,

  // tags
  output logic [1:0] alloc_valid,
  output logic [1:0][TAG_W-1:0] alloc_tag,
  output logic [1:0][1:0] alloc_page,
  output logic [CONN_W-1:0] alloc_conn,
  input  logic [1:0] release_valid,
  input  logic [1:0][TAG_W-1:0] release_tag,

  // lookup requests
  output logic lk_req_valid,
  output logic [TASK_W-1:0] lk_req_task,
  output logic [GEN_W-1:0] lk_req_gen,
  output logic [SLOT_W-1:0] lk_req_slot,
  output logic [WIN_W-1:0] lk_req_window,
  output logic [TAG_W-1:0] lk_req_tag,
  input  logic lk_credit
);

  // stage register
  logic valid;
  check_beat_t beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (adv_runs)
      valid <= in_valid;
  end

  logic gated_stage;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(adv_runs & in_valid),
    .scan_en(scan_en),
    .gated_clk(gated_stage)
  );

  always_ff @(posedge gated_stage)
    beat <= in_beat;

  assign runs_valid = valid;

  // connection state and segment-local state
  runs_state_t state;
  runs_state_t state_next;
  logic run_open;
  logic [TAG_W-1:0] current_tag;
  logic record_open;
  logic [16:0] record_length;
  logic [24:0] record_offset;
  logic carry;

  info_t info;
  assign info = beat.info;

  // pdu context at the start of this beat
  logic [1:0] complete_kind;
  logic [1:0] kind;
  logic [24:0] offset;
  logic [12:0] page_left;
  logic [11:0] base_page;
  logic [2:0][12:0] counts;
  logic [TASK_W-1:0] task_index;
  logic [GEN_W-1:0] gen;
  logic final_flag;
  logic dsl_zero;
  logic protocol;

  always_comb begin
    complete_kind = info.ring ? KIND_RING : (beat.offset_error ? KIND_DROP : KIND_PLACE);
    if (info.pseudo | (info.early & !info.complete))
      kind = KIND_RING;
    else if (info.complete)
      kind = complete_kind;
    else
      kind = state.kind;
    if (info.pseudo_first)
      offset = '0;
    else if (info.complete & !info.ring & !beat.offset_error)
      offset = 25'(info.offset[23:0]);
    else
      offset = state.offset;
    if (info.complete) begin
      page_left = beat.page_left;
      base_page = info.offset[23:12];
      counts = beat.page_counts;
      task_index = info.task_index;
      gen = info.gen;
      final_flag = info.final_flag;
      dsl_zero = (info.dsl == 24'd0);
      protocol = info.protocol;
    end else begin
      page_left = state.page_left;
      base_page = state.base_page;
      counts = state.count;
      task_index = state.task_index;
      gen = state.gen;
      final_flag = state.final_flag;
      dsl_zero = state.dsl_zero;
      protocol = state.protocol;
    end
  end

  // streamed lanes
  logic [15:0] lanes;
  logic [4:0] count;
  logic [3:0] first_lane;
  logic [3:0] last_lane;
  logic is_ring;
  logic is_place;

  assign is_ring = (kind == KIND_RING);
  assign is_place = (kind == KIND_PLACE);

  always_comb begin
    if (info.pseudo) begin
      lanes = beat.stopped ? 16'h0 : 16'hFFFF;
      count = beat.stopped ? 5'd0 : 5'd16;
      first_lane = 4'd0;
      last_lane = 4'd15;
    end else if (is_ring) begin
      lanes = beat.ring_lanes;
      count = beat.ring_count;
      first_lane = beat.ring_first;
      last_lane = beat.ring_last;
    end else if (is_place) begin
      lanes = beat.place_lanes;
      count = beat.place_count;
      first_lane = beat.place_first;
      last_lane = beat.place_last;
    end else begin
      lanes = '0;
      count = '0;
      first_lane = beat.place_first;
      last_lane = beat.place_last;
    end
  end

  logic streaming;
  logic closing;

  // the empty last beat that slice_conn sends ahead of a connection reset; no port beat is empty
  assign streaming = (count != 5'd0);
  assign closing = info.last & (info.keep == 16'h0);

  // ring records; a record is cut after the beat that finds it past the limit, so that it always
  // fits the ring, and one whose bhs is still open at the segment end is withdrawn
  logic record_begin;
  logic record_active;
  logic bhs_open;
  logic cancel;
  logic limit_reached;
  logic record_close;
  logic prefix_start;
  logic [16:0] length_before;
  logic [16:0] length_after;
  logic [24:0] offset_of_record;

  assign record_begin = is_ring & streaming & !record_open;
  assign record_active = record_open | record_begin;
  assign bhs_open = info.early & !info.complete;
  assign cancel = record_active & info.last & bhs_open;
  assign limit_reached = record_open & (record_length > 17'(record_limit));
  assign record_close = record_active & !cancel & (info.last | info.pdu_end | beat.header_error | limit_reached);
  assign length_before = record_begin ? 17'd0 : record_length;
  assign length_after = length_before + 17'(count);
  assign offset_of_record = record_begin ? offset : record_offset;
  assign prefix_start = (beat.prefix_count != 5'd0);

  logic [7:0] flags;

  always_comb begin
    flags = '0;
    flags[FLAG_START] = (offset_of_record == 25'd0);
    flags[FLAG_END] = info.pdu_end & !beat.header_error;
    flags[FLAG_HEADER_ERROR] = beat.header_error;
    flags[FLAG_DATA_ERROR] = beat.data_error;
    flags[FLAG_PROTOCOL] = protocol;
  end

  // run portions
  logic run_begin;
  logic crossing;
  logic exact;
  logic run_close;
  logic [1:0] need;
  logic [TAG_W-1:0] free_first;
  logic [TAG_W-1:0] free_second;
  logic [TAG_W-1:0] tag_first;
  logic [TAG_W-1:0] tag_second;
  logic [1:0] page_index;
  logic [13:0] left_after;

  logic [SLOTS-1:0] free;

  // one subtraction gives the crossing, the exact end and the bytes left in the page
  assign left_after = 14'(page_left) - 14'(count);
  assign run_begin = is_place & streaming & !run_open;
  assign crossing = is_place & left_after[13];
  assign exact = is_place & streaming & (left_after == 14'd0);
  assign run_close = is_place & ((streaming & (exact | info.last | info.data_close)) | (closing & run_open));
  assign need = 2'(run_begin) + 2'(crossing);

  // the second tag comes from the other end of the free set, so the two encoders run side by side
  always_comb begin
    free_first = '0;
    for (int t = 15; t >= 0; t--)
      if (free[t])
        free_first = TAG_W'(t);
    free_second = '0;
    for (int t = 0; t < 16; t++)
      if (free[t])
        free_second = TAG_W'(t);
  end

  assign tag_first = run_begin ? free_first : current_tag;
  assign tag_second = crossing ? (run_begin ? free_second : free_first) : tag_first;

  // a pdu spans at most three pages, so two offset bits name its page
  assign page_index = offset[13:12] - base_page[1:0];

  // staging writer prediction
  logic [3:0] rotate;
  logic [4:0] low_end;
  logic [4:0] high_end;
  logic low_part;
  logic high_part;
  logic stream_end;
  logic main_emit;
  logic flush_emit;
  logic [7:0] word;

  assign rotate = is_place ? (offset[3:0] - first_lane) : (length_before[3:0] - first_lane);
  assign low_end = 5'(first_lane) + 5'(rotate);
  assign high_end = 5'(last_lane) + 5'(rotate);
  assign low_part = !low_end[4];
  assign high_part = high_end[4];
  assign stream_end = is_place ? run_close : record_close;
  assign main_emit = (streaming & !cancel & (carry | low_part) & ((high_end >= 5'd15) | stream_end))
                   | (closing & stream_end & (carry | is_place));
  assign flush_emit = streaming & !cancel & high_part & stream_end;
  assign word = offset[11:4] - 8'(offset[3:0] < first_lane);

  logic marker_emit;
  marker_t marker;

  assign marker_emit = is_place & ((info.pdu_end & !beat.stopped & !beat.header_error) | closing);

  always_comb begin
    marker.conn = info.conn;
    marker.data_ok = !beat.data_error & !closing;
    marker.final_flag = final_flag;
    marker.dsl_zero = dsl_zero;
    marker.task_index = task_index;
    marker.gen = gen;
    marker.base_page = base_page;
    marker.count = counts;
  end

  always_comb begin
    out_beat.data = info.data;
    out_beat.lanes = cancel ? 16'h0 : lanes;
    out_beat.rotate = rotate;
    out_beat.ring = is_ring;
    out_beat.main_emit = main_emit;
    out_beat.flush_emit = flush_emit;
    out_beat.main_last = is_place & (crossing | (run_close & !high_part));
    out_beat.flush_last = is_place & run_close;
    out_beat.main_tag = tag_first;
    out_beat.flush_tag = tag_second;
    out_beat.word = word;
    out_beat.record_start = record_begin & !cancel;
    out_beat.record_emit = record_close;
    out_beat.marker_emit = marker_emit;
    out_beat.prefix_start = prefix_start;
    out_beat.prefix_word = beat.prefix_word;
    out_beat.prefix_lanes = beat.prefix_lanes;
    out_beat.cancel = cancel & !record_begin;
    out_beat.pending = bhs_open & record_active & !cancel;
    if (marker_emit)
      out_beat.extra = 80'(marker);
    else
      out_beat.extra = {16'h0, 7'h0, offset_of_record, flags, 2'b00, info.conn, length_after[15:0]};
  end

  assign out_valid = valid;

  // state after this beat
  always_comb begin
    state_next = state;
    if (info.complete) begin
      state_next.kind = complete_kind;
      state_next.task_index = task_index;
      state_next.gen = gen;
      state_next.final_flag = final_flag;
      state_next.dsl_zero = dsl_zero;
      state_next.protocol = protocol;
      state_next.base_page = base_page;
      state_next.count = counts;
    end
    state_next.offset = offset + 25'(count);
    if (crossing)
      state_next.page_left = 13'(left_after) + 13'd4096;
    else if (exact)
      state_next.page_left = 13'd4096;
    else
      state_next.page_left = 13'(left_after);
    if (info.pdu_end)
      state_next = '0;
    if (prefix_start)
      state_next.offset = 25'(beat.prefix_count);
    if (cancel)
      state_next.offset = '0;
  end

  // loaded state of a new segment replaces the live one
  logic load_now;
  assign load_now = adv_runs & in_valid & in_beat.info.load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      run_open <= 1'b0;
      current_tag <= '0;
      record_open <= 1'b0;
      record_length <= '0;
      record_offset <= '0;
      carry <= 1'b0;
    end else begin
      if (load_now)
        state <= in_loaded;
      else if (adv_runs & valid)
        state <= state_next;
      if (adv_runs & valid) begin
        run_open <= (run_open | run_begin) & !run_close & !info.last;
        current_tag <= crossing ? tag_second : tag_first;
        record_open <= prefix_start | (record_active & !record_close & !cancel & !info.last);
        record_length <= prefix_start ? 17'(beat.prefix_count) : length_after;
        record_offset <= prefix_start ? 25'd0 : offset_of_record;
        if (prefix_start)
          carry <= 1'b1;
        else if (cancel)
          carry <= 1'b0;
        else if (streaming | closing)
          carry <= high_part & !stream_end & !info.last;
      end
    end
  end

  // state write-back at the segment end
  assign state_push = adv_runs & valid & info.last;
  assign state_push_conn = info.conn;
  assign state_push_data = {beat.crc_save, state_next, (256-STATE_USED)'(0)};

  // lookup queue, credits and tags
  logic [2:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [3:0][TASK_W+GEN_W+12+TAG_W-1:0] queue;
  logic [3:0] credits;
  logic credit_in;
  logic [4:0] free_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= lk_credit;
  end

  logic issue;
  logic [1:0] push;
  logic [1:0][TASK_W+GEN_W+12+TAG_W-1:0] push_entry;

  assign issue = (queue_count != 3'd0);
  assign push[0] = adv_runs & valid & (need != 2'd0);
  assign push[1] = adv_runs & valid & (need == 2'd2);

  always_comb begin
    if (run_begin) begin
      push_entry[0] = {task_index, gen, offset[23:12], tag_first};
      push_entry[1] = {task_index, gen, offset[23:12] + 12'd1, tag_second};
    end else begin
      push_entry[0] = {task_index, gen, offset[23:12] + 12'd1, tag_second};
      push_entry[1] = push_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (push[0])
      queue[queue_write] <= push_entry[0];
    if (push[1])
      queue[queue_write + 2'd1] <= push_entry[1];
  end

  // the runs stage holds from a flop; a beat may take two lookups, so two of each are kept free
  logic [2:0] queue_count_next;
  logic [3:0] credits_next;
  logic [4:0] free_count_next;

  assign queue_count_next = queue_count + 3'(push[0]) + 3'(push[1]) - 3'(issue);
  assign credits_next = credits - 4'(push[0]) - 4'(push[1]) + 4'(credit_in);
  assign free_count_next = free_count - 5'(push[0]) - 5'(push[1]) + 5'(release_valid[0]) + 5'(release_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
      lk_req_valid <= 1'b0;
      credits <= 4'(LK_CREDITS);
      free <= '1;
      free_count <= 5'd16;
      runs_stall <= 1'b0;
    end else begin
      lk_req_valid <= issue;
      queue_write <= queue_write + 2'(push[0]) + 2'(push[1]);
      queue_read <= queue_read + 2'(issue);
      queue_count <= queue_count_next;
      credits <= credits_next;
      free_count <= free_count_next;
      runs_stall <= (queue_count_next > 3'd2) | (credits_next < 4'd2) | (free_count_next < 5'd2);
      for (int t = 0; t < SLOTS; t++) begin
        if ((release_valid[0] & (release_tag[0] == TAG_W'(t))) | (release_valid[1] & (release_tag[1] == TAG_W'(t))))
          free[t] <= 1'b1;
        if (adv_runs & valid & ((run_begin & (tag_first == TAG_W'(t))) | (crossing & (tag_second == TAG_W'(t)))))
          free[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      {lk_req_task, lk_req_gen, lk_req_window, lk_req_slot, lk_req_tag} <= queue[queue_read];
  end

  // tag table updates leave from flops; the table is read no earlier than two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_valid <= '0;
    else begin
      alloc_valid[0] <= adv_runs & valid & run_begin;
      alloc_valid[1] <= adv_runs & valid & crossing;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag[0] <= tag_first;
    alloc_page[0] <= page_index;
    alloc_conn <= info.conn;
    alloc_tag[1] <= tag_second;
    alloc_page[1] <= page_index + 2'd1;
  end

endmodule
