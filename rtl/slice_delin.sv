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
  input  prepared_t in_beat,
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
  prepared_t beat;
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

  // digest enables are looked up as the beat enters, off the length arithmetic below
  logic header_digest;
  logic data_digest;

  always_ff @(posedge gated_stage) begin
    beat <= in_beat;
    load_words <= high_rdata[255 -: 96];
    header_digest <= header_digest_enable[in_beat.conn];
    data_digest <= data_digest_enable[in_beat.conn];
  end

  // connection state, live or loaded
  delin_state_t state;
  delin_state_t state_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '0;
    else if (adv_delin & take & in_beat.load)
      state <= high_rdata[255-96 -: $bits(delin_state_t)];
    else if (adv_delin & valid)
      state <= state_next;
  end

  function automatic logic above(input logic [23:0] distance, input logic [2:0] value);
    return !distance[23] & ((|distance[22:3]) | (distance[2:0] > value));
  endfunction

  // reference point of the distances: the bhs end while in the bhs, else the beat start
  logic in_bhs;
  logic [3:0] bhs_left;
  logic reached;
  logic [2:0] after_bhs;

  assign in_bhs = (state.bhs_pos != 4'd12);
  assign bhs_left = 4'd12 - state.bhs_pos;
  assign reached = !in_bhs | (4'(beat.full_count) >= bhs_left);
  assign after_bhs = in_bhs ? 3'(4'(beat.full_count) - bhs_left) : beat.full_count;

  // plain copies of the fields that are indexed, for the four-state simulator
  logic [3:0] beat_present;
  logic [127:0] beat_data;

  assign beat_present = beat.present;
  assign beat_data = beat.data;

  // word classes
  logic [3:0][2:0] cls;
  logic [3:0][3:0] index;
  logic [3:0][2:0] past;
  logic [15:0] pad;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [1:0] relative;
      relative = 2'(w) - beat.first_word;
      past[w] = in_bhs ? 3'(relative - 2'(bhs_left)) : 3'(relative);
      index[w] = '0;
      if (!beat_present[w]) begin
        cls[w] = CLS_NONE;
      end else if (in_bhs & (4'(relative) < bhs_left)) begin
        cls[w] = CLS_BHS;
        index[w] = state.bhs_pos + 4'(relative);
      end else if (above(state.to_header, past[w])) begin
        cls[w] = CLS_AHS;
      end else if (above(state.to_digest, past[w])) begin
        cls[w] = CLS_HD;
      end else if (above(state.to_data, past[w])) begin
        cls[w] = CLS_DATA;
      end else if (above(state.to_pdu, past[w])) begin
        cls[w] = CLS_DD;
      end else begin
        cls[w] = CLS_NEXT;
        index[w] = 4'(past[w] - state.to_pdu[2:0]);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 4; j++)
        pad[4*w+j] = (cls[w] == CLS_DATA) & !above(state.to_data, past[w] + 3'd1)
                   & (state.dsl_low != 2'd0) & (2'(j) >= state.dsl_low);
  end

  // region ends inside the complete words of this beat
  function automatic logic ends_here(input logic [23:0] distance, input logic from_bhs, input logic [2:0] words);
    return (from_bhs | above(distance, 3'd0)) & !above(distance, words);
  endfunction

  logic bhs_done;
  logic header_close;
  logic data_open;
  logic data_close;
  logic pdu_end;
  logic crc_data;

  assign bhs_done = in_bhs & reached;
  assign header_close = reached & ends_here(state.to_header, in_bhs, after_bhs);
  assign data_open = reached & state.has_data & !state.to_digest[23] & (after_bhs != 3'd0)
                   & !above(state.to_digest, after_bhs - 3'd1);
  assign data_close = reached & state.has_data & ends_here(state.to_data, in_bhs, after_bhs);
  assign pdu_end = reached & (beat.full_count != 3'd0) & !above(state.to_pdu, after_bhs);
  assign crc_data = reached & !pdu_end & !above(state.to_digest, after_bhs);

  // word 1 of the current or the next pdu gives the region lengths; they are formed for every word
  // position from the beat alone, and the distance state only picks one of them
  logic take_current;
  logic take_next;
  logic [1:0] current_word;
  logic [1:0] next_word;
  logic [1:0] length_select;
  logic [2:0] next_words;
  logic [3:0][7:0] word_ahs;
  logic [3:0][23:0] word_dsl;
  logic [3:0][23:0] word_digest;
  logic [3:0][23:0] word_data;
  logic [3:0][23:0] word_pdu;
  logic [23:0] dsl;
  logic [23:0] length_header;
  logic [23:0] length_digest;
  logic [23:0] length_data;
  logic [23:0] length_pdu;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [23:0] length;
      logic [8:0] header_words;
      length = {beat_data[32*w+8 +: 8], beat_data[32*w+16 +: 8], beat_data[32*w+24 +: 8]};
      header_words = 9'(beat_data[32*w +: 8]) + 9'(header_digest);
      word_ahs[w] = beat_data[32*w +: 8];
      word_dsl[w] = length;
      word_digest[w] = 24'(header_words);
      word_data[w] = 24'(length[23:2]) + 24'(header_words) + 24'(length[1:0] != 2'd0);
      word_pdu[w] = 24'(length[23:2]) + 24'(header_words + 9'(data_digest & (length != 24'd0)))
                  + 24'(length[1:0] != 2'd0);
    end
  end

  assign next_words = after_bhs - state.to_pdu[2:0];
  assign take_current = in_bhs & (state.bhs_pos <= 4'd1) & (3'(1 - state.bhs_pos[0]) < beat.full_count);
  assign current_word = beat.first_word + 2'(1 - state.bhs_pos[0]);
  assign take_next = pdu_end & (next_words >= 3'd2);
  assign next_word = beat.first_word + 2'(beat.full_count - next_words) + 2'd1;
  // the select avoids the pdu end decision, which only gates the capture
  assign length_select = (in_bhs & (state.bhs_pos <= 4'd1)) ? current_word : next_word;
  assign dsl = word_dsl[length_select];
  assign length_header = 24'(word_ahs[length_select]);
  assign length_digest = word_digest[length_select];
  assign length_data = word_data[length_select];
  assign length_pdu = word_pdu[length_select];

  logic [2:0] consumed;
  assign consumed = after_bhs;

  always_comb begin
    state_next = state;
    if (pdu_end) begin
      state_next.bhs_pos = 4'(next_words);
    end else if (in_bhs & !reached) begin
      state_next.bhs_pos = state.bhs_pos + 4'(beat.full_count);
    end else begin
      state_next.bhs_pos = 4'd12;
      state_next.to_header = state.to_header - 24'(consumed);
      state_next.to_digest = state.to_digest - 24'(consumed);
      state_next.to_data = state.to_data - 24'(consumed);
      state_next.to_pdu = state.to_pdu - 24'(consumed);
    end
    if (take_next | take_current) begin
      state_next.to_header = length_header;
      state_next.to_digest = length_digest;
      state_next.to_data = length_data;
      state_next.to_pdu = length_pdu;
      state_next.has_data = (dsl != 24'd0);
      state_next.dsl_low = dsl[1:0];
    end
    state_next.residue = beat.residue;
    state_next.residue_count = beat.residue_count;
  end

  assign out_valid = valid;
  assign out_load = beat.load;
  assign out_conn = beat.conn;

  always_comb begin
    out_beat.data = beat.data;
    out_beat.keep = beat.keep;
    out_beat.conn = beat.conn;
    out_beat.first = beat.first;
    out_beat.last = beat.last;
    out_beat.load = beat.load;
    out_beat.cls = cls;
    out_beat.full = beat.full;
    out_beat.index = index;
    out_beat.pad = pad;
    out_beat.header_close = header_close;
    out_beat.has_header_digest = state.to_digest[0] ^ state.to_header[0];
    out_beat.data_open = data_open;
    out_beat.data_close = data_close;
    out_beat.bhs_done = bhs_done;
    out_beat.pdu_end = pdu_end;
    out_beat.crc_data = crc_data;
    out_beat.saved = state_next;
    out_beat.load_words = load_words;
  end

endmodule
