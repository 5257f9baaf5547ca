module slice_crc
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic adv_crc,
  input  logic adv_runs,
  input  logic in_valid,
  input  header_beat_t in_beat,
  input  logic [255:0] state_rdata,

  input  logic reset_done,
  input  logic [CONN_W-1:0] reset_conn,

  // contribution stage, for the state read window
  output logic crc_valid,
  output logic crc_load,
  output logic [CONN_W-1:0] crc_conn,

  // check stage towards the runs stage
  output logic out_valid,
  output check_beat_t out_beat,
  output runs_state_t out_loaded,

  output logic evt_valid,
  output logic [1:0] evt_code,
  output logic [CONN_W-1:0] evt_conn,

  output logic count_pdu,
  output logic count_header_error,
  output logic count_data_error,
  output logic count_protocol
);

  function automatic logic [5*32-1:0] seed_advance();
    logic [5*32-1:0] table_value;
    for (int n = 0; n < 5; n++)
      table_value[32*n +: 32] = crc_advance_reference(CRC_SEED, n);
    return table_value;
  endfunction

  localparam logic [5*32-1:0] SEED_ADVANCE = seed_advance();

  // words of a contiguous mask moved up so the last one sits in position 3
  function automatic logic [127:0] align_words(input logic [127:0] words, input logic [3:0] mask);
    logic [127:0] masked;
    logic [1:0] last;
    for (int w = 0; w < 4; w++)
      masked[32*w +: 32] = mask[w] ? words[32*w +: 32] : 32'h0;
    last = 2'd0;
    for (int w = 0; w < 4; w++)
      if (mask[w])
        last = 2'(w);
    return masked << (32 * 32'(2'd3 - last));
  endfunction

  function automatic logic [2:0] count_words(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // contribution stage
  logic k_valid;
  header_beat_t k_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      k_valid <= 1'b0;
    else if (adv_crc)
      k_valid <= in_valid;
  end

  logic gated_k;

  clock_gate u_gate_k (
    .clk(clk),
    .enable(adv_crc & in_valid),
    .scan_en(scan_en),
    .gated_clk(gated_k)
  );

  always_ff @(posedge gated_k)
    k_beat <= in_beat;

  assign crc_valid = k_valid;
  assign crc_load = k_beat.info.load;
  assign crc_conn = k_beat.info.conn;

  crc_beat_t k_out;
  logic [3:0] header_mask;
  logic [3:0] open_mask;
  logic [3:0] data_mask;
  logic [2:0] open_count;
  logic [13:0] span;
  logic [15:0] place_lanes;
  logic [15:0] ring_lanes;
  logic [15:0] prefix_lanes;
  logic [15:0] kept_lanes;

  // plain copies of the fields that loops index, for the four-state simulator
  logic [3:0] k_full;
  logic [3:0][2:0] k_cls;
  logic [127:0] k_data;
  logic [15:0] k_keep;
  logic [15:0] k_pad;

  assign k_full = k_beat.full;
  assign k_cls = k_beat.info.cls;
  assign k_data = k_beat.info.data;
  assign k_keep = k_beat.info.keep;
  assign k_pad = k_beat.info.pad;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      header_mask[w] = k_full[w] & ((k_cls[w] == CLS_BHS) | (k_cls[w] == CLS_AHS));
      open_mask[w] = k_full[w] & (k_cls[w] == CLS_NEXT);
      data_mask[w] = k_full[w] & (k_cls[w] == CLS_DATA);
    end
    open_count = count_words(open_mask);

    k_out.info = k_beat.info;
    k_out.header_fold = crc_fold(align_words(k_beat.info.data, header_mask));
    k_out.header_count = count_words(header_mask);
    k_out.open_fold = crc_fold(align_words(k_beat.info.data, open_mask)) ^ SEED_ADVANCE[32*open_count +: 32];
    k_out.header_open = |open_mask;
    k_out.data_fold = crc_fold(align_words(k_beat.info.data, data_mask));
    k_out.data_count = count_words(data_mask);
    k_out.data_open = k_beat.data_open;

    k_out.header_digest = '0;
    k_out.header_digest_pos = '0;
    k_out.header_digest_seen = 1'b0;
    k_out.data_digest = '0;
    k_out.data_digest_pos = '0;
    k_out.data_digest_seen = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (k_full[w] & (k_cls[w] == CLS_HD)) begin
        k_out.header_digest = k_data[32*w +: 32];
        k_out.header_digest_pos = 2'(w);
        k_out.header_digest_seen = 1'b1;
      end
      if (k_full[w] & (k_cls[w] == CLS_DD)) begin
        k_out.data_digest = k_data[32*w +: 32];
        k_out.data_digest_pos = 2'(w);
        k_out.data_digest_seen = 1'b1;
      end
    end

    // a header with a digest is judged where the digest arrives, which may be a later segment
    k_out.header_verdict = k_beat.has_header_digest ? k_out.header_digest_seen : k_beat.info.complete;

    k_out.offset_error = (k_beat.info.offset[31:25] != 7'd0)
                       | ((26'(k_beat.info.offset[24:0]) + 26'(k_beat.info.dsl)) > 26'h1000000);
    k_out.page_left = 13'd4096 - 13'(k_beat.info.offset[11:0]);

    // bytes of the data segment in each page it touches, from one sum
    span = 14'(k_beat.info.dsl) + 14'(k_beat.info.offset[11:0]);
    if (span <= 14'd4096)
      k_out.page_counts = {13'd0, 13'd0, 13'(k_beat.info.dsl)};
    else if (span <= 14'd8192)
      k_out.page_counts = {13'd0, 13'(span - 14'd4096), k_out.page_left};
    else
      k_out.page_counts = {13'(span - 14'd8192), 13'd4096, k_out.page_left};

    // lanes before the digest checks, with the ring count for a header digest error
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0] lane_class;
      lane_class = k_cls[lane/4];
      place_lanes[lane] = k_keep[lane] & (lane_class == CLS_DATA) & !k_pad[lane];
      ring_lanes[lane] = k_keep[lane]
                       & ((lane_class == CLS_AHS) | (lane_class == CLS_HD) | (lane_class == CLS_DATA)
                        | (lane_class == CLS_DD) | ((lane_class == CLS_BHS) & k_beat.info.early));
      prefix_lanes[lane] = k_keep[lane] & (lane_class == CLS_NEXT) & k_beat.info.prefix;
      kept_lanes[lane] = ring_lanes[lane] & (2'(lane / 4) <= k_out.header_digest_pos);
    end
    k_out.place_lanes = place_lanes;
    k_out.ring_lanes = ring_lanes;
    k_out.prefix_lanes = prefix_lanes;
    k_out.place_first = lowest_lane(place_lanes);
    k_out.place_last = highest_lane(place_lanes);
    k_out.ring_first = lowest_lane(ring_lanes);
    k_out.ring_last = highest_lane(ring_lanes);
    k_out.place_count = count_lanes(place_lanes);
    k_out.ring_count = count_lanes(ring_lanes);
    k_out.prefix_count = count_lanes(prefix_lanes);
    k_out.prefix_word = prefix_lanes[4] ? 2'd1 : (prefix_lanes[8] ? 2'd2 : 2'd3);
    k_out.ring_count_error = count_lanes(kept_lanes);
  end

  // check stage
  logic v_valid;
  crc_beat_t v_beat;
  logic load_now;

  assign load_now = adv_runs & adv_crc & k_valid & k_beat.info.load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v_valid <= 1'b0;
    else if (adv_runs)
      v_valid <= adv_crc & k_valid;
  end

  logic gated_v;

  clock_gate u_gate_v (
    .clk(clk),
    .enable(adv_runs & adv_crc & k_valid),
    .scan_en(scan_en),
    .gated_clk(gated_v)
  );

  always_ff @(posedge gated_v) begin
    v_beat <= k_out;
    if (k_beat.info.load)
      out_loaded <= state_rdata[255-32 -: $bits(runs_state_t)];
  end

  // running crc of the connection, stored inverted so a cleared word means the seed
  logic [31:0] header_crc;
  logic [31:0] data_crc;
  logic [31:0] header_close;
  logic [31:0] header_next;
  logic [31:0] data_start;
  logic [31:0] data_close;
  logic header_ok;
  logic data_ok;

  assign header_close = crc_advance(header_crc, v_beat.header_count) ^ v_beat.header_fold;
  assign header_ok = (v_beat.header_digest == ~header_close);
  assign header_next = v_beat.header_open ? v_beat.open_fold : (v_beat.info.pdu_end ? CRC_SEED : header_close);
  assign data_start = v_beat.data_open ? CRC_SEED : data_crc;
  assign data_close = crc_advance(data_start, v_beat.data_count) ^ v_beat.data_fold;
  assign data_ok = (v_beat.data_digest == ~data_close);

  always_ff @(posedge clk) begin
    if (load_now) begin
      header_crc <= ~state_rdata[255 -: 32];
      data_crc <= ~state_rdata[255 -: 32];
    end else if (adv_runs & v_valid) begin
      header_crc <= header_next;
      data_crc <= data_close;
    end
  end

  // header digest errors stop the connection
  logic [CONNS-1:0] stopped;
  logic stopped_now;
  logic header_error;
  logic [3:0] drop;
  logic [15:0] drop_lanes;
  logic data_error;

  assign stopped_now = stopped[v_beat.info.conn];
  assign header_error = v_beat.header_digest_seen & !header_ok & !stopped_now;

  always_comb begin
    for (int w = 0; w < 4; w++)
      drop[w] = stopped_now | (header_error & (2'(w) > v_beat.header_digest_pos));
  end

  assign data_error = v_beat.data_digest_seen & !drop[v_beat.data_digest_pos] & !data_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stopped <= '0;
    else begin
      if (adv_runs & v_valid & header_error)
        stopped[v_beat.info.conn] <= 1'b1;
      if (reset_done)
        stopped[reset_conn] <= 1'b0;
    end
  end

  // lanes for placement and for the ring, less the dropped words; a header digest error drops the
  // words after the digest, and every placed word of that beat lies after it
  always_comb begin
    out_beat.info = v_beat.info;
    for (int lane = 0; lane < 16; lane++)
      drop_lanes[lane] = drop[lane/4];
    out_beat.place_lanes = v_beat.place_lanes & ~drop_lanes;
    out_beat.ring_lanes = v_beat.ring_lanes & ~drop_lanes;
    out_beat.prefix_lanes = (stopped_now | header_error) ? 16'h0 : v_beat.prefix_lanes;
    out_beat.place_count = (stopped_now | header_error) ? 5'd0 : v_beat.place_count;
    if (stopped_now)
      out_beat.ring_count = 5'd0;
    else if (header_error)
      out_beat.ring_count = v_beat.ring_count_error;
    else
      out_beat.ring_count = v_beat.ring_count;
    out_beat.prefix_count = (stopped_now | header_error) ? 5'd0 : v_beat.prefix_count;
    out_beat.prefix_word = v_beat.prefix_word;
    out_beat.place_first = v_beat.place_first;
    out_beat.place_last = v_beat.place_last;
    out_beat.ring_first = v_beat.ring_first;
    out_beat.ring_last = v_beat.ring_last;
    if (header_error & (v_beat.ring_last[3:2] > v_beat.header_digest_pos))
      out_beat.ring_last = {v_beat.header_digest_pos, 2'b11};
    out_beat.stopped = stopped_now;
    out_beat.header_error = header_error;
    out_beat.data_error = data_error;
    out_beat.offset_error = v_beat.offset_error;
    out_beat.page_left = v_beat.page_left;
    out_beat.page_counts = v_beat.page_counts;
    out_beat.crc_save = ~(v_beat.info.crc_data ? data_close : header_next);
  end

  assign out_valid = v_valid;

  // error events, one a beat
  logic protocol_event;
  logic data_event;

  assign protocol_event = v_beat.header_verdict & !stopped_now & !header_error
                        & (v_beat.info.protocol | (!v_beat.info.ring & v_beat.offset_error));
  assign data_event = data_error & !header_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_code <= '0;
      evt_conn <= '0;
      count_pdu <= 1'b0;
      count_header_error <= 1'b0;
      count_data_error <= 1'b0;
      count_protocol <= 1'b0;
    end else begin
      evt_valid <= adv_runs & v_valid & (header_error | protocol_event | data_event);
      evt_conn <= v_beat.info.conn;
      if (header_error)
        evt_code <= EVT_HEADER_DIGEST;
      else if (protocol_event)
        evt_code <= EVT_PROTOCOL;
      else
        evt_code <= EVT_DATA_DIGEST;
      count_pdu <= adv_runs & v_valid & v_beat.info.complete & !stopped_now;
      count_header_error <= adv_runs & v_valid & header_error;
      count_data_error <= adv_runs & v_valid & data_event;
      count_protocol <= adv_runs & v_valid & protocol_event;
    end
  end

endmodule
