module slice_header
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic move_header,
  input  logic adv_delin,
  input  logic adv_crc,
  input  logic in_valid,
  input  delin_beat_t in_beat,
  input  logic [255:0] low_rdata,

  output logic out_valid,
  output header_beat_t out_beat,
  output logic pseudo_more,
  output logic state_read,
  output logic [CONN_W-1:0] out_conn,

  output logic header_write,
  output logic [CONN_W-1:0] header_write_conn,
  output logic [255:0] high_wdata,
  output logic [255:0] low_wdata
);

  // stage register
  logic valid;
  delin_beat_t beat;
  logic take;

  assign take = adv_delin & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (move_header)
      valid <= take;
  end

  logic gated_stage;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(move_header & take),
    .scan_en(scan_en),
    .gated_clk(gated_stage)
  );

  always_ff @(posedge gated_stage)
    beat <= in_beat;

  // plain copies of the fields that loops index, for the four-state simulator
  logic [3:0] beat_full;
  logic [3:0][2:0] beat_cls;
  logic [3:0][3:0] beat_index;
  logic [127:0] beat_data;
  logic [15:0] beat_keep;

  assign beat_full = beat.full;
  assign beat_cls = beat.cls;
  assign beat_index = beat.index;
  assign beat_data = beat.data;
  assign beat_keep = beat.keep;

  // bhs assembly, live or loaded from the partial-header words
  logic [11:0][31:0] bhs;
  logic [11:0][31:0] bhs_next;

  always_comb begin
    bhs_next = bhs;
    for (int w = 0; w < 4; w++)
      if (beat_full[w] & ((beat_cls[w] == CLS_BHS) | (beat_cls[w] == CLS_NEXT)))
        bhs_next[beat_index[w]] = beat_data[32*w +: 32];
  end

  logic bhs_load;
  logic bhs_update;
  logic gated_bhs;

  assign bhs_load = move_header & take & in_beat.load;
  assign bhs_update = bhs_load | (move_header & valid);

  clock_gate u_gate_bhs (
    .clk(clk),
    .enable(bhs_update),
    .scan_en(scan_en),
    .gated_clk(gated_bhs)
  );

  always_ff @(posedge gated_bhs) begin
    if (bhs_load) begin
      bhs[7:0] <= low_rdata;
      bhs[10:8] <= in_beat.load_words;
      bhs[11] <= '0;
    end else begin
      bhs <= bhs_next;
    end
  end

  // decode of the completed bhs; words 0 to 7 are never in the completing beat
  logic [5:0] opcode;
  logic [31:0] target_tag;
  logic [23:0] dsl;
  logic [31:0] offset;
  logic place;
  logic protocol;
  logic ring;

  assign opcode = bhs[0][5:0];
  assign target_tag = byte_swap(bhs[5]);
  assign dsl = {bhs[1][15:8], bhs[1][23:16], bhs[1][31:24]};
  assign offset = byte_swap(bhs_next[10]);
  assign place = (opcode == 6'h05) & (target_tag != 32'hFFFFFFFF);
  assign protocol = place & ((target_tag[31:24] != 8'd0) | (target_tag[15:10] != 6'd0)
                           | (11'(target_tag[9:0]) >= 11'(TASKS)) | (dsl > 24'(MAX_DATA_SEGMENT)));
  assign ring = !place | protocol;

  // the ring decision is registered with the bhs words so the advance chain starts at a flop
  function automatic logic ring_of(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word5);
    logic [31:0] tag;
    logic [23:0] length;
    logic solicited;
    tag = byte_swap(word5);
    length = {word1[15:8], word1[23:16], word1[31:24]};
    solicited = (word0[5:0] == 6'h05) & (tag != 32'hFFFFFFFF);
    return !solicited | (tag[31:24] != 8'd0) | (tag[15:10] != 6'd0) | (11'(tag[9:0]) >= 11'(TASKS))
         | (length > 24'(MAX_DATA_SEGMENT));
  endfunction

  logic ring_registered;

  always_ff @(posedge gated_bhs) begin
    if (bhs_load)
      ring_registered <= ring_of(low_rdata[31:0], low_rdata[63:32], low_rdata[191:160]);
    else
      ring_registered <= ring_of(bhs_next[0], bhs_next[1], bhs_next[5]);
  end

  // a pdu whose opcode is not data-out goes to the ring, so its bhs streams as ring data from
  // word 0, unless part of word 0 came in an earlier segment; one that starts behind another pdu
  // in the same beat starts its record there and streams from the next beat
  logic [3:0] start_bhs;
  logic [3:0] start_next;
  logic [3:0] ring_opcode;
  logic ring_bhs;
  logic ring_next;
  logic early_active;
  logic beat_early;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      start_bhs[w] = (&beat_keep[4*w +: 4]) & (beat_cls[w] == CLS_BHS) & (beat_index[w] == 4'd0);
      start_next[w] = (&beat_keep[4*w +: 4]) & (beat_cls[w] == CLS_NEXT) & (beat_index[w] == 4'd0);
      ring_opcode[w] = (beat_data[32*w +: 6] != 6'h05);
    end
  end

  assign ring_bhs = |(start_bhs & ring_opcode);
  assign ring_next = |(start_next & ring_opcode);
  assign beat_early = early_active | ring_bhs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      early_active <= 1'b0;
    else if (move_header & valid) begin
      if (beat.last)
        early_active <= 1'b0;
      else if (|start_next)
        early_active <= ring_next;
      else if (beat.bhs_done)
        early_active <= 1'b0;
      else
        early_active <= beat_early;
    end
  end

  // any other ringed pdu gets its bhs as three aligned pseudo-beats ahead of the completing beat
  logic [1:0] phase;

  assign pseudo_more = valid & beat.bhs_done & ring_registered & !early_active & (phase != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (adv_crc) begin
      if (pseudo_more)
        phase <= phase + 2'd1;
      else if (valid)
        phase <= '0;
    end
  end

  logic load_now;
  assign load_now = beat.load & (phase == 2'd0);

  always_comb begin
    out_beat = '0;
    out_beat.info.conn = beat.conn;
    out_beat.info.load = load_now;
    if (pseudo_more) begin
      out_beat.info.keep = 16'hFFFF;
      out_beat.info.pseudo = 1'b1;
      out_beat.info.pseudo_first = (phase == 2'd0);
      case (phase)
        2'd0: out_beat.info.data = bhs[3:0];
        2'd1: out_beat.info.data = bhs[7:4];
        default: out_beat.info.data = bhs_next[11:8];
      endcase
    end else begin
      out_beat.info.data = beat.data;
      out_beat.info.keep = beat.keep;
      out_beat.info.first = beat.first;
      out_beat.info.last = beat.last;
      out_beat.info.cls = beat.cls;
      out_beat.info.pad = beat.pad;
      out_beat.info.data_close = beat.data_close;
      out_beat.info.pdu_end = beat.pdu_end;
      out_beat.info.crc_data = beat.crc_data;
      out_beat.info.early = beat_early;
      out_beat.info.prefix = ring_next & !beat.last;
      out_beat.info.complete = beat.bhs_done;
      out_beat.info.ring = ring;
      out_beat.info.protocol = protocol;
      out_beat.info.final_flag = bhs[0][15];
      out_beat.info.task_index = target_tag[TASK_W-1:0];
      out_beat.info.gen = target_tag[23:16];
      out_beat.info.offset = offset;
      out_beat.info.dsl = dsl;
      out_beat.full = beat.full;
      out_beat.header_close = beat.header_close;
      out_beat.has_header_digest = beat.has_header_digest;
      out_beat.data_open = beat.data_open;
    end
  end

  assign out_valid = valid;
  assign out_conn = beat.conn;
  assign state_read = valid & load_now;

  // partial header and delineation state written at every segment end
  assign header_write = valid & beat.last;
  assign header_write_conn = beat.conn;
  assign high_wdata = {bhs_next[10:8], beat.saved, (256-HIGH_USED)'(0)};
  assign low_wdata = bhs_next[7:0];

endmodule
