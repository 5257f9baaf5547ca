module slice_conn
  import wbm_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ingress head
  input  logic in_valid,
  input  beat_t in_beat,
  output logic in_take,
  output logic open,

  // stall sources
  input  logic runs_stall,
  input  logic stage_stall,
  input  logic pseudo_more,

  // stage contents that read or wait
  input  logic delin_valid,
  input  logic delin_load,
  input  logic [CONN_W-1:0] delin_conn,
  input  logic header_valid,
  input  logic header_read,
  input  logic [CONN_W-1:0] header_conn,
  input  logic crc_valid,
  input  logic crc_load,
  input  logic [CONN_W-1:0] crc_conn,
  input  logic check_valid,
  input  logic runs_valid,

  // pipeline advance
  output logic adv_runs,
  output logic adv_crc,
  output logic move_header,
  output logic adv_delin,
  output logic adv_conn,

  // conn stage 2 towards delineation
  output logic c2_valid,
  output prepared_t c2_prepared,

  // partial header write-back from the header stage
  input  logic header_write,
  input  logic [CONN_W-1:0] header_write_conn,
  input  logic [255:0] high_wdata,
  input  logic [255:0] low_wdata,

  // state write-back from the runs stage
  input  logic state_push,
  input  logic [CONN_W-1:0] state_push_conn,
  input  logic [255:0] state_push_data,

  // sram read data
  output logic [255:0] high_rdata,
  output logic [255:0] low_rdata,
  output logic [255:0] state_rdata,

  // pending connection resets from cfg
  input  logic reset_request,
  input  logic [CONN_W-1:0] reset_conn,
  output logic reset_done,
  output logic [CONN_W-1:0] reset_done_conn
);

  // sweep after reset
  logic sweeping;
  logic [5:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63)
        sweeping <= 1'b0;
    end
  end

  assign open = !sweeping;

  // stage registers
  logic c1_valid;
  beat_t c1_beat;
  logic c1_load;
  beat_t c2_beat;
  logic c2_load;

  // state write-back register
  logic wb_valid;
  logic [CONN_W-1:0] wb_conn;
  logic [255:0] wb_data;

  // read grants of the last cycle
  logic high_read_ok;
  logic low_read_ok;
  logic state_read_ok;

  logic block_c2;
  logic block_delin;
  logic block_crc;

  assign block_c2 = c2_valid & c2_load & !high_read_ok;
  assign block_delin = delin_valid & delin_load & !low_read_ok;
  assign block_crc = crc_valid & crc_load & !state_read_ok;

  // advance chain, from the staging writer back to the ingress
  assign adv_runs = !(runs_stall | stage_stall);
  assign adv_crc = adv_runs & !block_crc;
  assign move_header = adv_crc & !pseudo_more;
  assign adv_delin = move_header & !block_delin;
  assign adv_conn = adv_delin & !block_c2;

  // live state and waits
  logic last_valid;
  logic [CONN_W-1:0] last_conn;
  logic segment_open;
  logic restart;
  logic start;
  logic live;
  logic need_load;
  logic conflict;
  logic admit;

  // a reset that closed an open segment makes the next beat a segment start
  assign start = in_beat.first | restart;
  assign live = last_valid & (last_conn == in_beat.conn);
  assign need_load = start & !live;

  // the new segment's reads must follow every write-back of the same connection
  assign conflict = (c1_valid & (c1_beat.conn == in_beat.conn))
                  | (c2_valid & (c2_beat.conn == in_beat.conn))
                  | (delin_valid & (delin_conn == in_beat.conn))
                  | (header_valid & (header_conn == in_beat.conn));

  // loading beats are kept apart so each read window holds one of them
  assign admit = open & !reset_request & !(need_load & ((c1_valid & c1_load) | conflict));
  assign in_take = in_valid & adv_conn & admit;

  // A reset of the connection whose segment is open first sends an empty last beat after the
  // segment's beats, so that every stage closes its runs, record and carry as at a segment end.
  logic close_request;
  logic close_beat;
  beat_t entering;

  assign close_request = reset_request & segment_open & (reset_conn == last_conn);
  assign close_beat = close_request & adv_conn;

  always_comb begin
    entering = in_beat;
    entering.first = start;
    if (close_request) begin
      entering.keep = '0;
      entering.conn = last_conn;
      entering.last = 1'b1;
      entering.first = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      last_valid <= 1'b0;
      last_conn <= '0;
      segment_open <= 1'b0;
      restart <= 1'b0;
    end else begin
      if (adv_conn) begin
        c1_valid <= in_take | close_beat;
        c2_valid <= c1_valid;
      end
      if (in_take & start) begin
        last_valid <= 1'b1;
        last_conn <= in_beat.conn;
      end
      if (reset_done)
        last_valid <= 1'b0;
      if (in_take) begin
        segment_open <= !in_beat.last;
        restart <= 1'b0;
      end
      if (close_beat) begin
        segment_open <= 1'b0;
        restart <= 1'b1;
      end
    end
  end

  logic gated_c1;
  logic gated_c2;

  clock_gate u_gate_c1 (
    .clk(clk),
    .enable(adv_conn & (in_take | close_beat)),
    .scan_en(scan_en),
    .gated_clk(gated_c1)
  );

  clock_gate u_gate_c2 (
    .clk(clk),
    .enable(adv_conn & c1_valid),
    .scan_en(scan_en),
    .gated_clk(gated_c2)
  );

  always_ff @(posedge gated_c1) begin
    c1_beat <= entering;
    c1_load <= need_load & !close_request;
  end

  always_ff @(posedge gated_c2) begin
    c2_beat <= c1_beat;
    c2_load <= c1_load;
  end

  // residue of the last segment merged by lane, and the words counted
  delin_state_t loaded_state;
  logic [23:0] live_residue;
  logic [1:0] live_residue_count;
  logic [23:0] residue;
  logic [1:0] residue_count;
  logic [3:0] start_lane;
  logic [15:0] fill;
  logic [15:0] keep;
  logic [127:0] merged;
  logic [3:0] present;
  logic [3:0] full;
  logic [1:0] first_word;
  logic [2:0] full_count;

  assign loaded_state = high_rdata[255-96 -: $bits(delin_state_t)];
  assign residue = c2_load ? loaded_state.residue : live_residue;
  assign residue_count = c2_beat.first ? (c2_load ? loaded_state.residue_count : live_residue_count) : 2'd0;
  assign start_lane = lowest_lane(c2_beat.keep);

  // plain copies of the fields that loops index, for the four-state simulator
  logic [15:0] c2_keep;
  logic [127:0] c2_data;

  assign c2_keep = c2_beat.keep;
  assign c2_data = c2_beat.data;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      fill[lane] = (lane[3:2] == start_lane[3:2]) & (2'(lane) < residue_count);
      keep[lane] = c2_keep[lane] | fill[lane];
      merged[8*lane +: 8] = fill[lane] ? residue[8*lane[1:0] +: 8] : c2_data[8*lane +: 8];
    end
  end

  logic [3:0] end_lane;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      present[w] = |keep[4*w +: 4];
      full[w] = &keep[4*w +: 4];
    end
    first_word = start_lane[3:2];
    full_count = 3'(full[0]) + 3'(full[1]) + 3'(full[2]) + 3'(full[3]);
  end

  // the trailing partial word of a last beat is the one holding its last byte
  assign end_lane = highest_lane(c2_beat.keep);

  always_comb begin
    c2_prepared.data = merged;
    c2_prepared.keep = c2_beat.keep;
    c2_prepared.conn = c2_beat.conn;
    c2_prepared.first = c2_beat.first;
    c2_prepared.last = c2_beat.last;
    c2_prepared.load = c2_load;
    c2_prepared.present = present;
    c2_prepared.full = full;
    c2_prepared.first_word = first_word;
    c2_prepared.full_count = full_count;
    c2_prepared.residue = merged[32*end_lane[3:2] +: 24];
    c2_prepared.residue_count = c2_beat.last ? (end_lane[1:0] + 2'd1) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      live_residue_count <= '0;
    else if (adv_conn & c2_valid & c2_beat.last)
      live_residue_count <= c2_prepared.residue_count;
  end

  always_ff @(posedge clk) begin
    if (adv_conn & c2_valid & c2_beat.last)
      live_residue <= c2_prepared.residue;
  end

  // pending resets are applied one at a time once the pipeline is empty
  logic pipeline_empty;
  logic reset_write;
  logic reset_settle;

  assign pipeline_empty = !(c1_valid | c2_valid | delin_valid | header_valid | crc_valid
                          | check_valid | runs_valid | wb_valid | in_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      reset_settle <= 1'b0;
    end else begin
      reset_done <= reset_write;
      reset_settle <= reset_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_write)
      reset_done_conn <= reset_conn;
  end

  // cfg clears a pending bit with reset_done and its request follows a cycle later, so the next
  // reset waits two cycles to avoid repeating the last one
  assign reset_write = reset_request & !reset_done & !reset_settle & pipeline_empty & !sweeping
                     & !close_request;

  // header srams, written by the header stage and read by the loading beat
  logic high_enable;
  logic high_write;
  logic [5:0] high_addr;
  logic [255:0] high_data;
  logic high_read;
  logic low_enable;
  logic low_write;
  logic [5:0] low_addr;
  logic [255:0] low_data;
  logic low_read;

  assign high_read = !sweeping & !reset_write & !header_write & ((c1_valid & c1_load) | (c2_valid & c2_load));
  assign low_read = !sweeping & !reset_write & !header_write & ((c2_valid & c2_load) | (delin_valid & delin_load));

  always_comb begin
    high_write = 1'b1;
    high_data = '0;
    if (sweeping) begin
      high_addr = sweep_row;
    end else if (reset_write) begin
      high_addr = reset_conn;
    end else if (header_write) begin
      high_addr = header_write_conn;
      high_data = high_wdata;
    end else begin
      high_write = 1'b0;
      high_addr = (c2_valid & c2_load) ? c2_beat.conn : c1_beat.conn;
    end
    high_enable = high_write | high_read;
  end

  always_comb begin
    low_write = 1'b1;
    low_data = '0;
    if (sweeping) begin
      low_addr = sweep_row;
    end else if (reset_write) begin
      low_addr = reset_conn;
    end else if (header_write) begin
      low_addr = header_write_conn;
      low_data = low_wdata;
    end else begin
      low_write = 1'b0;
      low_addr = (delin_valid & delin_load) ? delin_conn : c2_beat.conn;
    end
    low_enable = low_write | low_read;
  end

  sram_64x256 u_high (
    .clk(clk),
    .enable(high_enable),
    .write(high_write),
    .addr(high_addr),
    .wdata(high_data),
    .rdata(high_rdata)
  );

  sram_64x256 u_low (
    .clk(clk),
    .enable(low_enable),
    .write(low_write),
    .addr(low_addr),
    .wdata(low_data),
    .rdata(low_rdata)
  );

  // state sram, written back from the runs stage with priority over reads
  logic state_enable;
  logic state_write;
  logic [5:0] state_addr;
  logic [255:0] state_data;
  logic state_read;

  assign state_read = !sweeping & !reset_write & !wb_valid & ((header_valid & header_read) | (crc_valid & crc_load));

  always_comb begin
    state_write = 1'b1;
    state_data = '0;
    if (sweeping) begin
      state_addr = sweep_row;
    end else if (reset_write) begin
      state_addr = reset_conn;
    end else if (wb_valid) begin
      state_addr = wb_conn;
      state_data = wb_data;
    end else begin
      state_write = 1'b0;
      state_addr = (crc_valid & crc_load) ? crc_conn : header_conn;
    end
    state_enable = state_write | state_read;
  end

  sram_64x256 u_state (
    .clk(clk),
    .enable(state_enable),
    .write(state_write),
    .addr(state_addr),
    .wdata(state_data),
    .rdata(state_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      high_read_ok <= 1'b0;
      low_read_ok <= 1'b0;
      state_read_ok <= 1'b0;
    end else begin
      wb_valid <= state_push;
      high_read_ok <= high_read;
      low_read_ok <= low_read;
      state_read_ok <= state_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state_push) begin
      wb_conn <= state_push_conn;
      wb_data <= state_push_data;
    end
  end

endmodule
