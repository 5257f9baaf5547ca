package slice_pkg;

  import wbm_pkg::*;

  // class of a 32-bit lane group
  localparam logic [2:0] CLS_NONE = 3'd0;
  localparam logic [2:0] CLS_BHS = 3'd1;
  localparam logic [2:0] CLS_AHS = 3'd2;
  localparam logic [2:0] CLS_HD = 3'd3;
  localparam logic [2:0] CLS_DATA = 3'd4;
  localparam logic [2:0] CLS_DD = 3'd5;
  localparam logic [2:0] CLS_NEXT = 3'd6;

  // handling of a pdu once its bhs is complete
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RING = 2'd1;
  localparam logic [1:0] KIND_PLACE = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  // staging entry types
  localparam logic [1:0] ENTRY_PLACE = 2'd0;
  localparam logic [1:0] ENTRY_RING = 2'd1;
  localparam logic [1:0] ENTRY_MARKER = 2'd2;
  localparam logic [1:0] ENTRY_RECORD = 2'd3;

  // ring record flags
  localparam int FLAG_START = 0;
  localparam int FLAG_END = 1;
  localparam int FLAG_HEADER_ERROR = 2;
  localparam int FLAG_DATA_ERROR = 3;
  localparam int FLAG_PROTOCOL = 4;

  localparam logic [31:0] CRC_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;
  localparam int MAX_DATA_SEGMENT = 8192;
  localparam int RING_W = 20;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [CONN_W-1:0] conn;
    logic last;
    logic first;
  } beat_t;

  // delineation state of a connection between segments; in the bhs the distances count
  // from the bhs end, after it from the current word
  typedef struct packed {
    logic [3:0] bhs_pos;
    logic [23:0] to_header;
    logic [23:0] to_digest;
    logic [23:0] to_data;
    logic [23:0] to_pdu;
    logic has_data;
    logic [1:0] dsl_low;
    logic [23:0] residue;
    logic [1:0] residue_count;
  } delin_state_t;

  // beat with the residue merged and its words counted
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [CONN_W-1:0] conn;
    logic first;
    logic last;
    logic load;
    logic [3:0] full;
    logic [3:0] present;
    logic [1:0] first_word;
    logic [2:0] full_count;
    logic [23:0] residue;
    logic [1:0] residue_count;
  } prepared_t;

  // placement and record state of a connection between segments
  typedef struct packed {
    logic [1:0] kind;
    logic [TASK_W-1:0] task_index;
    logic [GEN_W-1:0] gen;
    logic final_flag;
    logic dsl_zero;
    logic protocol;
    logic [11:0] base_page;
    logic [24:0] offset;
    logic [12:0] page_left;
    logic [2:0][12:0] count;
  } runs_state_t;

  // header-high word: bhs words 8 to 10, delineation state and bounds
  localparam int HIGH_USED = 96 + $bits(delin_state_t);
  localparam int STATE_USED = 32 + $bits(runs_state_t);

  // beat after delineation
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [CONN_W-1:0] conn;
    logic first;
    logic last;
    logic load;
    logic [3:0][2:0] cls;
    logic [3:0] full;
    logic [3:0][3:0] index;
    logic [15:0] pad;
    logic header_close;
    logic has_header_digest;
    logic data_open;
    logic data_close;
    logic bhs_done;
    logic pdu_end;
    logic crc_data;
    delin_state_t saved;
    logic [95:0] load_words;
  } delin_beat_t;

  // fields that travel from the header stage to the runs stage
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [CONN_W-1:0] conn;
    logic first;
    logic last;
    logic load;
    logic [3:0][2:0] cls;
    logic [15:0] pad;
    logic data_close;
    logic pdu_end;
    logic crc_data;
    logic pseudo;
    logic pseudo_first;
    logic early;
    logic prefix;
    logic complete;
    logic ring;
    logic protocol;
    logic final_flag;
    logic [TASK_W-1:0] task_index;
    logic [GEN_W-1:0] gen;
    logic [31:0] offset;
    logic [23:0] dsl;
  } info_t;

  typedef struct packed {
    info_t info;
    logic [3:0] full;
    logic header_close;
    logic has_header_digest;
    logic data_open;
  } header_beat_t;

  // beat after the crc contributions
  typedef struct packed {
    info_t info;
    logic [31:0] header_fold;
    logic [2:0] header_count;
    logic [31:0] open_fold;
    logic header_open;
    logic [31:0] data_fold;
    logic [2:0] data_count;
    logic data_open;
    logic [31:0] header_digest;
    logic [1:0] header_digest_pos;
    logic header_digest_seen;
    logic header_verdict;
    logic [31:0] data_digest;
    logic [1:0] data_digest_pos;
    logic data_digest_seen;
    logic offset_error;
    logic [12:0] page_left;
    logic [2:0][12:0] page_counts;
    logic [15:0] place_lanes;
    logic [15:0] ring_lanes;
    logic [15:0] prefix_lanes;
    logic [4:0] place_count;
    logic [4:0] ring_count;
    logic [4:0] ring_count_error;
    logic [4:0] prefix_count;
    logic [3:0] place_first;
    logic [3:0] place_last;
    logic [3:0] ring_first;
    logic [3:0] ring_last;
    logic [1:0] prefix_word;
  } crc_beat_t;

  // beat after the digest checks
  typedef struct packed {
    info_t info;
    logic [15:0] place_lanes;
    logic [4:0] place_count;
    logic [15:0] ring_lanes;
    logic [4:0] ring_count;
    logic [15:0] prefix_lanes;
    logic [4:0] prefix_count;
    logic [1:0] prefix_word;
    logic [3:0] place_first;
    logic [3:0] place_last;
    logic [3:0] ring_first;
    logic [3:0] ring_last;
    logic stopped;
    logic header_error;
    logic data_error;
    logic offset_error;
    logic [12:0] page_left;
    logic [2:0][12:0] page_counts;
    logic [31:0] crc_save;
  } check_beat_t;

  // beat handed to the staging writer
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] lanes;
    logic [3:0] rotate;
    logic ring;
    logic main_emit;
    logic flush_emit;
    logic main_last;
    logic flush_last;
    logic [TAG_W-1:0] main_tag;
    logic [TAG_W-1:0] flush_tag;
    logic [7:0] word;
    logic record_start;
    logic record_emit;
    logic marker_emit;
    logic prefix_start;
    logic [1:0] prefix_word;
    logic [15:0] prefix_lanes;
    logic cancel;
    logic pending;
    logic [79:0] extra;
  } stage_beat_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [127:0] data;
    logic [15:0] strobe;
    logic [RING_W-1:0] address;
    logic run_last;
  } entry_t;

  // marker payload, in the low bits of a marker entry
  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic data_ok;
    logic final_flag;
    logic dsl_zero;
    logic [TASK_W-1:0] task_index;
    logic [GEN_W-1:0] gen;
    logic [11:0] base_page;
    logic [2:0][12:0] count;
  } marker_t;

  // crc32c, reflected, one 32-bit word (byte 0 in bits 7:0)
  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] value;
    value = state ^ word;
    for (int b = 0; b < 32; b++)
      value = (value >> 1) ^ (CRC_POLY & {32{value[0]}});
    return value;
  endfunction

  function automatic logic [31:0] crc_fold_reference(input logic [127:0] words);
    logic [31:0] value;
    value = '0;
    for (int w = 0; w < 4; w++)
      value = crc_word(value, words[32*w +: 32]);
    return value;
  endfunction

  function automatic logic [31:0] crc_advance_reference(input logic [31:0] state, input int count);
    logic [31:0] value;
    value = state;
    for (int w = 0; w < count; w++)
      value = crc_word(value, 32'h0);
    return value;
  endfunction

  // rows of the fold matrix, so each output bit is one xor tree; the matrices are flat vectors
  // because the four-state simulator takes no packed-array parameters
  function automatic logic [32*128-1:0] fold_rows();
    logic [32*128-1:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 128; j++) begin
      column = crc_fold_reference(128'(1) << j);
      for (int k = 0; k < 32; k++)
        rows[128*k + j] = column[k];
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] advance_rows(input int count);
    logic [32*32-1:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_advance_reference(32'(1) << j, count);
      for (int k = 0; k < 32; k++)
        rows[32*k + j] = column[k];
    end
    return rows;
  endfunction

  localparam logic [32*128-1:0] FOLD_ROWS = fold_rows();
  localparam logic [32*32-1:0] ADVANCE1_ROWS = advance_rows(1);
  localparam logic [32*32-1:0] ADVANCE2_ROWS = advance_rows(2);
  localparam logic [32*32-1:0] ADVANCE3_ROWS = advance_rows(3);
  localparam logic [32*32-1:0] ADVANCE4_ROWS = advance_rows(4);

  // contribution of four words from a zero state, last word in bits 127:96
  function automatic logic [31:0] crc_fold(input logic [127:0] words);
    logic [31:0] value;
    for (int k = 0; k < 32; k++)
      value[k] = ^(words & FOLD_ROWS[128*k +: 128]);
    return value;
  endfunction

  function automatic logic [31:0] apply_rows(input logic [32*32-1:0] rows, input logic [31:0] state);
    logic [31:0] value;
    for (int k = 0; k < 32; k++)
      value[k] = ^(state & rows[32*k +: 32]);
    return value;
  endfunction

  // state advanced over count zero words
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [2:0] count);
    logic [31:0] value;
    case (count)
      3'd1: value = apply_rows(ADVANCE1_ROWS, state);
      3'd2: value = apply_rows(ADVANCE2_ROWS, state);
      3'd3: value = apply_rows(ADVANCE3_ROWS, state);
      3'd4: value = apply_rows(ADVANCE4_ROWS, state);
      default: value = state;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // lowest and highest set lane of a mask
  function automatic logic [3:0] lowest_lane(input logic [15:0] mask);
    logic [3:0] lane;
    lane = '0;
    for (int i = 15; i >= 0; i--)
      if (mask[i])
        lane = 4'(i);
    return lane;
  endfunction

  function automatic logic [3:0] highest_lane(input logic [15:0] mask);
    logic [3:0] lane;
    lane = '0;
    for (int i = 0; i < 16; i++)
      if (mask[i])
        lane = 4'(i);
    return lane;
  endfunction

  function automatic logic [4:0] count_lanes(input logic [15:0] mask);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(mask[i]);
    return count;
  endfunction

  // bytes move from lane L to lane (L + amount) mod 16
  function automatic logic [127:0] rotate_bytes(input logic [127:0] data, input logic [3:0] amount);
    logic [255:0] doubled;
    doubled = {data, data} << (8 * amount);
    return doubled[255:128];
  endfunction

  function automatic logic [15:0] rotate_lanes(input logic [15:0] mask, input logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {mask, mask} << amount;
    return doubled[31:16];
  endfunction

endpackage
