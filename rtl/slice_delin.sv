module slice_delin
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic adv_delin,
  input  logic adv_conn,
  input  logic in_valid,
  input  beat_t in_beat,
  input  logic in_load,
  input  logic [255:0] high_rdata,

  // digest enables of every connection
  input  logic [CONNS-1:0] header_digest_enable,
  input  logic [CONNS-1:0] data_digest_enable,

  output logic out_valid,
  output logic out_load,
  output logic [CONN_W-1:0] out_conn,
  output delin_beat_t out_beat
);

  // stage register
  logic valid;
  beat_t beat;
  logic load;
  logic [95:0] load_words;

  logic take;
  assign take = adv_conn & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (adv_delin)
      valid <= take;
  end

  logic gated_stage;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(adv_delin & take),
    .scan_en(scan_en),
    .gated_clk(gated_stage)
  );

  always_ff @(posedge gated_stage) begin
    beat <= in_beat;
    load <= in_load;
    load_words <= high_rdata[255 -: 96];
  end

  // connection state, live or loaded
  delin_state_t state;
  bounds_t bounds;
  delin_state_t state_next;
  delin_state_t loaded_state;
  bounds_t loaded_bounds;

  assign loaded_state = high_rdata[255-96 -: $bits(delin_state_t)];
  assign loaded_bounds = high_rdata[255-96-$bits(delin_state_t) -: $bits(bounds_t)];

  logic load_now;
  assign load_now = adv_delin & take & in_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '0;
    else if (load_now)
      state <= loaded_state;
    else if (adv_delin & valid)
      state <= state_next;
  end

  // bounds follow the state one cycle late, which the 12-word bhs always allows
  bounds_t computed_bounds;

  always_comb begin
    computed_bounds.header_end = 9'd12 + 9'(state.ahs);
    computed_bounds.digest_end = computed_bounds.header_end + 9'(state.header_digest);
    computed_bounds.data_end = POS_W'(computed_bounds.digest_end) + POS_W'(state.dsl[23:2])
                             + POS_W'(state.dsl[1:0] != 2'd0);
    computed_bounds.pdu_end = computed_bounds.data_end + POS_W'(state.data_digest & (state.dsl != 24'd0));
  end

  always_ff @(posedge clk) begin
    if (load_now)
      bounds <= loaded_bounds;
    else
      bounds <= computed_bounds;
  end

  // residue of the last segment merged by lane
  logic [3:0] start_lane;
  logic [15:0] fill;
  logic [15:0] keep;
  logic [127:0] data;

  assign start_lane = lowest_lane(beat.keep);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      fill[lane] = beat.first & (lane[3:2] == start_lane[3:2]) & (2'(lane) < state.residue_count);
      keep[lane] = beat.keep[lane] | fill[lane];
      data[8*lane +: 8] = fill[lane] ? state.residue[8*lane[1:0] +: 8] : beat.data[8*lane +: 8];
    end
  end

  // words present and complete
  logic [3:0] present;
  logic [3:0] full;
  logic [1:0] first_word;
  logic [2:0] full_count;
  logic [2:0] present_count;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      present[w] = |keep[4*w +: 4];
      full[w] = &keep[4*w +: 4];
    end
    first_word = 2'd0;
    for (int w = 3; w >= 0; w--)
      if (present[w])
        first_word = 2'(w);
    full_count = 3'(full[0]) + 3'(full[1]) + 3'(full[2]) + 3'(full[3]);
    present_count = 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]);
  end

  // distances from the position to each region end
  logic signed [POS_W:0] to_bhs;
  logic signed [POS_W:0] to_header;
  logic signed [POS_W:0] to_digest;
  logic signed [POS_W:0] to_data;
  logic signed [POS_W:0] to_pdu;

  assign to_bhs = (POS_W+1)'(12) - (POS_W+1)'(state.pos);
  assign to_header = (POS_W+1)'(bounds.header_end) - (POS_W+1)'(state.pos);
  assign to_digest = (POS_W+1)'(bounds.digest_end) - (POS_W+1)'(state.pos);
  assign to_data = (POS_W+1)'(bounds.data_end) - (POS_W+1)'(state.pos);
  assign to_pdu = (POS_W+1)'(bounds.pdu_end) - (POS_W+1)'(state.pos);

  function automatic logic above(input logic signed [POS_W:0] distance, input logic [2:0] value);
    return !distance[POS_W] & ((|distance[POS_W-1:3]) | (distance[2:0] > value));
  endfunction

  // word classes
  logic [3:0][2:0] cls;
  logic [3:0][3:0] index;
  logic [3:0][1:0] relative;
  logic [15:0] pad;
  logic bhs_reached;

  assign bhs_reached = !above(to_bhs, full_count);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      relative[w] = 2'(w) - first_word;
      index[w] = '0;
      if (!present[w]) begin
        cls[w] = CLS_NONE;
      end else if (above(to_bhs, 3'(relative[w]))) begin
        cls[w] = CLS_BHS;
        index[w] = state.pos[3:0] + 4'(relative[w]);
      end else if (above(to_header, 3'(relative[w]))) begin
        cls[w] = CLS_AHS;
      end else if (above(to_digest, 3'(relative[w]))) begin
        cls[w] = CLS_HD;
      end else if (above(to_data, 3'(relative[w]))) begin
        cls[w] = CLS_DATA;
      end else if (above(to_pdu, 3'(relative[w]))) begin
        cls[w] = CLS_DD;
      end else begin
        cls[w] = CLS_NEXT;
        index[w] = 4'(relative[w]) - to_pdu[3:0];
      end
    end
  end

  // pad lanes of the last data word
  always_comb begin
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 4; j++)
        pad[4*w+j] = (cls[w] == CLS_DATA) & !above(to_data, 3'(relative[w]) + 3'd1)
                   & (state.dsl[1:0] != 2'd0) & (2'(j) >= state.dsl[1:0]);
  end

  // region ends inside the complete words of this beat
  logic header_close;
  logic data_open;
  logic data_close;
  logic bhs_done;
  logic pdu_end;
  logic crc_data;
  logic data_nonempty;

  assign data_nonempty = (bounds.data_end != POS_W'(bounds.digest_end));
  assign bhs_done = above(to_bhs, 3'd0) & !above(to_bhs, full_count);
  assign header_close = bhs_reached & above(to_header, 3'd0) & !above(to_header, full_count);
  assign data_open = bhs_reached & data_nonempty & !to_digest[POS_W] & (full_count != 3'd0)
                   & !above(to_digest, full_count - 3'd1);
  assign data_close = bhs_reached & data_nonempty & above(to_data, 3'd0) & !above(to_data, full_count);
  assign pdu_end = bhs_reached & (full_count != 3'd0) & !above(to_pdu, full_count);
  assign crc_data = bhs_reached & !pdu_end & !above(to_digest, full_count);

  // word 1 of the current or the next pdu
  logic take_current;
  logic take_next;
  logic [1:0] current_word;
  logic [1:0] next_word;
  logic [31:0] length_word;
  logic [2:0] next_words;

  assign next_words = full_count - to_pdu[2:0];
  assign take_current = (state.pos <= POS_W'(1)) & (3'(1 - state.pos[0]) < full_count);
  assign current_word = first_word + 2'(1 - state.pos[0]);
  assign take_next = pdu_end & (next_words >= 3'd2);
  assign next_word = first_word + to_pdu[1:0] + 2'd1;
  assign length_word = take_next ? data[32*next_word +: 32] : data[32*current_word +: 32];

  // trailing partial word kept for the next segment
  logic partial;
  logic [1:0] partial_word;

  assign partial = beat.last & (present_count != full_count);
  assign partial_word = first_word + 2'(full_count);

  always_comb begin
    state_next = state;
    if (pdu_end)
      state_next.pos = POS_W'(next_words);
    else
      state_next.pos = state.pos + POS_W'(full_count);
    if (take_next | take_current) begin
      state_next.ahs = length_word[7:0];
      state_next.dsl = {length_word[15:8], length_word[23:16], length_word[31:24]};
      state_next.known = 1'b1;
    end else if (pdu_end) begin
      state_next.known = 1'b0;
    end
    if (pdu_end | ((state.pos == '0) & (full_count != 3'd0))) begin
      state_next.header_digest = header_digest_enable[beat.conn];
      state_next.data_digest = data_digest_enable[beat.conn];
    end
    state_next.residue = data[32*partial_word +: 24];
    if (partial)
      state_next.residue_count = 2'(keep[4*partial_word]) + 2'(keep[4*partial_word+1]) + 2'(keep[4*partial_word+2]);
    else
      state_next.residue_count = 2'd0;
  end

  assign out_valid = valid;
  assign out_load = load;
  assign out_conn = beat.conn;

  always_comb begin
    out_beat.data = data;
    out_beat.keep = beat.keep;
    out_beat.conn = beat.conn;
    out_beat.first = beat.first;
    out_beat.last = beat.last;
    out_beat.load = load;
    out_beat.cls = cls;
    out_beat.full = full;
    out_beat.index = index;
    out_beat.pad = pad;
    out_beat.header_close = header_close;
    out_beat.data_open = data_open;
    out_beat.data_close = data_close;
    out_beat.bhs_done = bhs_done;
    out_beat.pdu_end = pdu_end;
    out_beat.crc_data = crc_data;
    out_beat.saved = state_next;
    out_beat.load_words = load_words;
  end

endmodule
