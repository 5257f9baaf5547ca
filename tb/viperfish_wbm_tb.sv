`timescale 1ns/1ps

module viperfish_wbm_tb;

  import wbm_tb_pkg::*;

  localparam int TASK_W = wbm_pkg::TASK_W;
  localparam int TASKS = wbm_pkg::TASKS;

  // clocks and resets
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  logic scan_en;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

  // tcp streams
  logic [3:0] tcp_valid;
  wire [3:0] tcp_ready;
  logic [127:0] tcp_data [4];
  logic [15:0] tcp_keep [4];
  logic [5:0] tcp_conn [4];
  logic [3:0] tcp_last;

  // buffer writes
  wire [3:0] bw_valid;
  logic [3:0] bw_ready;
  wire [39:4] bw_addr [4];
  wire [127:0] bw_data [4];
  wire [15:0] bw_strb [4];

  // commands and r2t
  logic cmd_valid;
  wire cmd_ready;
  logic cmd_op;
  logic [TASK_W-1:0] cmd_task;
  logic [1:0] cmd_port;
  logic [5:0] cmd_conn;
  logic [31:0] cmd_itt;
  logic [24:0] cmd_edtl;
  wire r2t_valid;
  logic r2t_ready;
  wire [1:0] r2t_port;
  wire [5:0] r2t_conn;
  wire [31:0] r2t_itt;
  wire [TASK_W-1:0] r2t_task;
  wire [7:0] r2t_gen;
  wire [15:0] r2t_r2tsn;
  wire [23:0] r2t_offset;
  wire [16:0] r2t_length;

  // hand-off and release
  wire ho_valid;
  logic ho_ready;
  wire [39:12] ho_addr;
  wire [12:0] ho_length;
  wire [TASK_W-1:0] ho_task;
  wire [3:0] ho_slot;
  wire ho_last;
  logic rel_valid;
  wire rel_ready;
  logic [TASK_W-1:0] rel_task;
  logic [3:0] rel_slot;

  // apb
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  viperfish_wbm dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tcp0_valid(tcp_valid[0]),
    .tcp0_ready(tcp_ready[0]),
    .tcp0_data(tcp_data[0]),
    .tcp0_keep(tcp_keep[0]),
    .tcp0_conn(tcp_conn[0]),
    .tcp0_last(tcp_last[0]),
    .tcp1_valid(tcp_valid[1]),
    .tcp1_ready(tcp_ready[1]),
    .tcp1_data(tcp_data[1]),
    .tcp1_keep(tcp_keep[1]),
    .tcp1_conn(tcp_conn[1]),
    .tcp1_last(tcp_last[1]),
    .tcp2_valid(tcp_valid[2]),
    .tcp2_ready(tcp_ready[2]),
    .tcp2_data(tcp_data[2]),
    .tcp2_keep(tcp_keep[2]),
    .tcp2_conn(tcp_conn[2]),
    .tcp2_last(tcp_last[2]),
    .tcp3_valid(tcp_valid[3]),
    .tcp3_ready(tcp_ready[3]),
    .tcp3_data(tcp_data[3]),
    .tcp3_keep(tcp_keep[3]),
    .tcp3_conn(tcp_conn[3]),
    .tcp3_last(tcp_last[3]),
    .bw0_valid(bw_valid[0]),
    .bw0_ready(bw_ready[0]),
    .bw0_addr(bw_addr[0]),
    .bw0_data(bw_data[0]),
    .bw0_strb(bw_strb[0]),
    .bw1_valid(bw_valid[1]),
    .bw1_ready(bw_ready[1]),
    .bw1_addr(bw_addr[1]),
    .bw1_data(bw_data[1]),
    .bw1_strb(bw_strb[1]),
    .bw2_valid(bw_valid[2]),
    .bw2_ready(bw_ready[2]),
    .bw2_addr(bw_addr[2]),
    .bw2_data(bw_data[2]),
    .bw2_strb(bw_strb[2]),
    .bw3_valid(bw_valid[3]),
    .bw3_ready(bw_ready[3]),
    .bw3_addr(bw_addr[3]),
    .bw3_data(bw_data[3]),
    .bw3_strb(bw_strb[3]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_task(cmd_task),
    .cmd_port(cmd_port),
    .cmd_conn(cmd_conn),
    .cmd_itt(cmd_itt),
    .cmd_edtl(cmd_edtl),
    .r2t_valid(r2t_valid),
    .r2t_ready(r2t_ready),
    .r2t_port(r2t_port),
    .r2t_conn(r2t_conn),
    .r2t_itt(r2t_itt),
    .r2t_task(r2t_task),
    .r2t_gen(r2t_gen),
    .r2t_r2tsn(r2t_r2tsn),
    .r2t_offset(r2t_offset),
    .r2t_length(r2t_length),
    .ho_valid(ho_valid),
    .ho_ready(ho_ready),
    .ho_addr(ho_addr),
    .ho_length(ho_length),
    .ho_task(ho_task),
    .ho_slot(ho_slot),
    .ho_last(ho_last),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_task(rel_task),
    .rel_slot(rel_slot),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run state
  string test_name;
  string case_dir;
  int max_errors;
  bit verbose;
  int seed;
  int errors;
  longint cycle;
  longint max_cycles;
  int clk_high_ps;
  int clk_low_ps;
  logic [31:0] random_state;
  logic [127:0] case_mem [CASE_WORDS];
  int ops_off;
  int pdu_off;
  int pdu_count;
  int r2t_off;
  int r2t_count_total;
  int ho_off;
  int ho_count_total;
  int seg_off [4];
  int seg_count [4];
  int ring_off [4];
  int ring_count [4];
  int epoch;

  // back-pressure, in percent ready
  int bw_ready_pct;
  int ho_ready_pct;
  int r2t_ready_pct;
  int cmd_gap_pct;
  int tcp_gap_pct;
  int release_delay;
  bit release_held;

  // reset state seen by the monitors
  bit core_in_reset;
  longint core_reset_fall;
  longint core_reset_rise;
  bit apb_in_reset;
  int apb_resets;

  // pool
  logic [13:0] pool_base;
  int r2ts_since_reset;

  // tasks as the initiator and flash back end see them
  bit t_open [TASKS];
  int t_opens [TASKS];
  logic [31:0] t_itt [TASKS];
  int t_edtl [TASKS];
  int t_port [TASKS];
  int t_conn [TASKS];
  int t_gen [TASKS];
  int t_gen_by_open [TASKS][int];
  int t_last_gen [TASKS];
  int t_r2t_count [TASKS];
  int t_next [TASKS];
  int t_f_sent [TASKS];
  int t_ho_count [TASKS];
  int t_burst [TASKS];
  int t_outstanding_limit [TASKS];

  // slot of a task: 0 free, 1 allocated, 2 handed off, 3 freed by an abort unless handed off
  int s_state [TASKS][16];
  int s_window [TASKS][16];
  int s_page [TASKS][16];
  logic [31:0] s_itt [TASKS][16];
  int s_edtl [TASKS][16];
  longint s_cover_cycle [TASKS][16];

  // pages: 0 not handed off, 2 handed off
  int page_state [16384];
  bit page_seen [16384];

  // buffer shadow by 16-byte word address: {valid strobes, data}
  logic [143:0] shadow [longint];
  // the last write to each word: its cycle and strobes
  longint shadow_cycle [longint];
  logic [15:0] shadow_strobe [longint];

  // sessions
  int session_burst [256];
  int session_limit [256];

  // expected R2Ts and hand-offs by task, as case line indices
  int r2t_queue [TASKS][$];
  int ho_queue [TASKS][$];

  // connection streams
  int conn_pdus [256][$];
  byte unsigned conn_bytes [256][$];
  longint conn_seq [256];
  // task whose F bit the last PDU built on a connection counted, or -1
  int conn_f_task [256];

  // connection resets in the middle of a PDU: bw_ready of a port held low, and pages of a task
  // whose hand-off found a byte missing or wrong
  bit bw_hold [4];
  int t_ho_bad [TASKS];

  // streamers
  bit flood_go [4];
  int flood_conn [4];
  int flood_count [4];
  logic [31:0] flood_ttt [4];
  bit stream_go [4];
  bit stream_busy [4];
  bit stream_abort [4];
  int seg_ptr [4];
  longint stream_beats [4];
  longint timed_first [4];
  longint timed_last [4];
  int timed_beats [4];
  int timed_extra [4];

  // rings
  bit ring_on [4];
  bit ring_auto [4];
  bit ring_hold [4];
  logic [39:0] ring_base [4];
  int ring_size [4];
  int ring_rp [4];
  int ring_rp_written [4];
  int ring_rp_sent [4];
  int ring_expect_ptr [4];
  int ring_expect_line [4];
  logic [143:0] ring_shadow [4][int];
  int ring_boundaries [4][$];
  longint ring_last_write [4];

  // directed records of the withdrawn-record phase
  localparam int WITHDRAW_CONN = 50;
  localparam int WITHDRAW_RING = 256;
  bit withdraw_on [4];
  bit withdraw_done;
  byte unsigned withdraw_image [4][$];
  int withdraw_lengths [4][$];
  int withdraw_offset [4];
  int withdraw_records [4];

  // directed records of the connection-reset phase, by {port, connection}
  bit direct_on [4];
  byte unsigned direct_image [256][$];
  int direct_lengths [256][$];
  int direct_offset [256];

  // releases due: {due cycle, task, slot}
  longint release_due [$];
  int release_task_q [$];
  int release_slot_q [$];
  int held_task_q [$];
  int held_slot_q [$];

  // activity
  longint last_activity;
  bit apb_busy;

  // throughput window
  bit window_armed;
  bit window_open;
  bit window_closed;
  longint window_cycles;
  longint window_beats [4];

  // live initiator
  typedef struct packed {
    logic [TASK_W-1:0] task_index;
    logic [7:0] gen;
    logic [31:0] itt;
    logic [15:0] datasn;
    logic [24:0] offset;
    logic [13:0] length;
    logic final_pdu;
  } live_pdu_t;

  typedef struct packed {
    logic [15:0] delay;
    logic op;
    logic [TASK_W-1:0] task_index;
    logic [1:0] port;
    logic [5:0] conn;
    logic [31:0] itt;
    logic [24:0] edtl;
  } live_cmd_t;

  bit live_task [TASKS];
  bit live_dropped [TASKS];
  bit live_done [TASKS];
  bit live_conn_on [256];
  bit live_header_digest [256];
  bit live_data_digest [256];
  live_pdu_t live_pdus [256][$];
  bit live_go [4];
  int live_segment_low;
  int live_segment_high;
  int live_pdu_low;
  int live_pdu_high;
  live_cmd_t live_cmds [$];
  bit live_cmd_busy;
  bit live_cancel;

  // helpers

  function automatic int urand(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (range <= 0)
      return 0;
    return int'(random_state % 32'(range));
  endfunction

  function automatic bit chance(int percent);
    return urand(100) < percent;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s cycles=%0d errors=%0d", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR @%0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  function automatic logic [127:0] line_at(int index);
    return case_mem[index];
  endfunction

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    clk = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.37;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
  end

  // pdu building

  task automatic build_pdu(int index, int gen, int key_index);
    logic [127:0] head;
    logic [127:0] values;
    byte unsigned header [48];
    logic [31:0] state;
    logic [31:0] key;
    logic [31:0] base;
    int ahs_words;
    int dsl;
    int pad;
    bit solicited;
    bit header_digest;
    bit data_digest;
    head = line_at(pdu_off + 5 * index);
    values = line_at(pdu_off + 5 * index + 1);
    solicited = head[119];
    header_digest = head[118];
    data_digest = head[117];
    ahs_words = int'(head[89:82]);
    dsl = int'(head[81:58]);
    key = head[57:26];
    base = values[127:96];
    for (int i = 0; i < 48; i++) begin
      logic [127:0] bytes_line;
      bytes_line = line_at(pdu_off + 5 * index + 2 + i / 16);
      header[i] = bytes_line[8 * (i % 16) +: 8];
    end
    if (solicited)
      header[21] = 8'(gen);

    state = 32'hFFFFFFFF;
    for (int i = 0; i < 48; i++) begin
      conn_bytes[key_index].push_back(header[i]);
      state = crc32c_byte(state, header[i]);
    end
    for (int i = 0; i < 4 * ahs_words; i++) begin
      byte unsigned value;
      value = pattern_byte(key ^ 32'h00A5A5A5, 32'h2000 + i);
      conn_bytes[key_index].push_back(value);
      state = crc32c_byte(state, value);
    end
    state = ~state;
    if (solicited && gen == int'(values[31:24]) && state != values[95:64])
      fail($sformatf("bench header digest %08x differs from the model's %08x (pdu %0d)", state,
                     values[95:64], index));
    if (!solicited && state != values[95:64])
      fail($sformatf("bench header digest %08x differs from the model's %08x (pdu %0d)", state,
                     values[95:64], index));
    if (head[116])
      state = state ^ 32'h00000100;
    if (header_digest) begin
      for (int i = 0; i < 4; i++)
        conn_bytes[key_index].push_back(state[8 * i +: 8]);
    end

    state = 32'hFFFFFFFF;
    for (int i = 0; i < dsl; i++) begin
      byte unsigned value;
      value = pattern_byte(key, base + 32'(i));
      conn_bytes[key_index].push_back(value);
      state = crc32c_byte(state, value);
    end
    pad = (4 - dsl % 4) % 4;
    for (int i = 0; i < pad; i++) begin
      conn_bytes[key_index].push_back(8'h00);
      state = crc32c_byte(state, 8'h00);
    end
    state = ~state;
    if (state != values[63:32])
      fail($sformatf("bench data digest %08x differs from the model's %08x (pdu %0d)", state,
                     values[63:32], index));
    if (head[115])
      state = state ^ 32'h00010000;
    if (data_digest && dsl > 0) begin
      for (int i = 0; i < 4; i++)
        conn_bytes[key_index].push_back(state[8 * i +: 8]);
    end
  endtask

  // waits until the R2T that a solicited PDU answers has been seen in the PDU's own open
  task automatic wait_for_r2t(int port, int task_index, int r2tsn, int number, int index);
    longint start;
    start = cycle;
    forever begin
      if (t_opens[task_index] > number && t_gen_by_open[task_index].exists(number))
        return;
      if (t_opens[task_index] == number && t_gen[task_index] >= 0 &&
          t_r2t_count[task_index] > r2tsn)
        return;
      @(posedge clk);
      if (stream_abort[port])
        return;
      if (cycle - start > 200000) begin
        fail($sformatf("pdu %0d waits for R2T %0d of task %0d (open %0d) that never came", index,
                       r2tsn, task_index, number));
        return;
      end
    end
  endtask

  task automatic ensure_bytes(int port, int conn, int count);
    int key;
    key = port * 64 + conn;
    while (conn_bytes[key].size() < count) begin
      int index;
      logic [127:0] head;
      int task_index;
      int gen;
      if (conn_pdus[key].size() == 0) begin
        fail($sformatf("port %0d conn %0d: segment runs past the case's PDUs", port, conn));
        return;
      end
      index = conn_pdus[key].pop_front();
      head = line_at(pdu_off + 5 * index);
      if (int'(head[25:18]) != epoch)
        continue;
      gen = 0;
      task_index = int'(head[114:106]);
      if (head[119]) begin
        int number;
        number = int'(head[16:9]);
        wait_for_r2t(port, task_index, int'(head[105:90]), number, index);
        if (stream_abort[port])
          return;
        gen = t_gen_by_open[task_index].exists(number) ? t_gen_by_open[task_index][number] : 0;
        if (head[17] && number == t_opens[task_index])
          t_f_sent[task_index]++;
      end
      conn_f_task[key] = (head[119] && head[17] && int'(head[16:9]) == t_opens[task_index]) ?
                         task_index : -1;
      build_pdu(index, gen, key);
    end
  endtask

  // streamers

  // open_end: the last beat sent is not the segment's last, and the segment goes on with the
  // next entry; hold_beats: bw_ready of the port is held low from that many beats before the end
  task automatic send_segment(int port, int conn, int length, bit timed, int extra,
                              bit open_end = 1'b0, int hold_beats = 0);
    int key;
    int left;
    int lane;
    int beats;
    longint first_taken;
    longint last_taken;
    key = port * 64 + conn;
    left = length;
    beats = 0;
    first_taken = -1;
    last_taken = -1;
    while (left > 0 && !stream_abort[port]) begin
      int count;
      logic [127:0] data;
      logic [15:0] keep;
      lane = int'(conn_seq[key] % 16);
      count = 16 - lane;
      if (count > left)
        count = left;
      ensure_bytes(port, conn, count);
      if (stream_abort[port])
        break;
      if (hold_beats > 0 && (lane + left + 15) / 16 <= hold_beats)
        bw_hold[port] = 1'b1;
      data = '0;
      keep = '0;
      for (int i = 0; i < count; i++) begin
        data[8 * (lane + i) +: 8] = conn_bytes[key].pop_front();
        keep[lane + i] = 1'b1;
      end
      while (tcp_gap_pct > 0 && chance(tcp_gap_pct)) begin
        tcp_valid[port] = 1'b0;
        @(negedge clk);
      end
      tcp_valid[port] = 1'b1;
      tcp_data[port] = data;
      tcp_keep[port] = keep;
      tcp_conn[port] = 6'(conn);
      tcp_last[port] = (left == count) && !open_end;
      forever begin
        bit taken;
        taken = tcp_ready[port];
        @(negedge clk);
        if (taken || stream_abort[port])
          break;
      end
      if (stream_abort[port])
        break;
      stream_beats[port]++;
      beats++;
      if (first_taken < 0)
        first_taken = cycle;
      last_taken = cycle;
      tcp_valid[port] = 1'b0;
      conn_seq[key] += count;
      left -= count;
    end
    if (timed && beats > 0) begin
      if (timed_beats[port] == 0)
        timed_first[port] = first_taken;
      timed_last[port] = last_taken;
      timed_beats[port] += beats;
      timed_extra[port] += extra;
    end
  endtask

  // timed segments run back to back, and each ringed PDU among them costs three cycles more than
  // its beats; they are measured together because a stall can fall into the next segment
  task automatic check_timed(int port);
    if (timed_beats[port] > 0 && !stream_abort[port] &&
        timed_last[port] - timed_first[port] + 1 > longint'(timed_beats[port] + timed_extra[port]))
      fail($sformatf("port %0d: %0d beats with %0d ringed BHS took %0d cycles", port,
                     timed_beats[port], timed_extra[port] / 3,
                     timed_last[port] - timed_first[port] + 1));
    timed_beats[port] = 0;
    timed_extra[port] = 0;
  endtask

  task automatic stream_loop(int port);
    forever begin
      logic [127:0] entry;
      @(negedge clk);
      if (flood_go[port]) begin
        flood(port, flood_conn[port], flood_count[port], flood_ttt[port]);
        flood_go[port] = 1'b0;
        continue;
      end
      if (live_go[port]) begin
        live_stream(port);
        continue;
      end
      if (!stream_go[port])
        continue;
      stream_busy[port] = 1'b1;
      forever begin
        if (stream_abort[port]) begin
          while (seg_ptr[port] < seg_count[port]) begin
            entry = line_at(seg_off[port] + seg_ptr[port]);
            seg_ptr[port]++;
            if (int'(entry[127:120]) == SEG_STOP)
              break;
          end
          break;
        end
        if (seg_ptr[port] >= seg_count[port]) begin
          fail($sformatf("port %0d runs past its segment list", port));
          break;
        end
        entry = line_at(seg_off[port] + seg_ptr[port]);
        seg_ptr[port]++;
        if (int'(entry[127:120]) == SEG_STOP) begin
          check_timed(port);
          break;
        end
        repeat (int'(entry[97:82]))
          @(negedge clk);
        send_segment(port, int'(entry[119:114]), int'(entry[113:98]), entry[81], int'(entry[80:66]),
                     entry[65], int'(entry[64:57]));
      end
      tcp_valid[port] = 1'b0;
      stream_go[port] = 1'b0;
      stream_busy[port] = 1'b0;
    end
  endtask

  for (genvar p = 0; p < 4; p++) begin : stream
    initial begin
      stream_loop(p);
    end
  end

  // apb master

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    int resets_at_start;
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1'b1;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    resets_at_start = apb_resets;
    forever begin
      bit ready;
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge apb_clk);
      if (apb_resets != resets_at_start || apb_in_reset) begin
        while (apb_in_reset)
          @(negedge apb_clk);
        break;
      end
      if (ready) begin
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("apb access to %04x never completed", addr));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, addr, data, rdata, error, done);
    if (!done || error)
      fail($sformatf("apb write %04x = %08x: done %0d error %0d", addr, data, done, error));
  endtask

  task automatic apb_read(logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, addr, 32'h0, data, error, done);
    if (!done || error)
      fail($sformatf("apb read %04x: done %0d error %0d", addr, done, error));
  endtask

  // commands

  task automatic send_command(bit op, int task_index, int port, int conn, logic [31:0] itt,
                              int edtl);
    @(negedge clk);
    while (cmd_gap_pct > 0 && chance(cmd_gap_pct))
      @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_task = TASK_W'(task_index);
    cmd_port = 2'(port);
    cmd_conn = 6'(conn);
    cmd_itt = itt;
    cmd_edtl = 25'(edtl);
    begin
      longint start;
      start = cycle;
      forever begin
        bit taken;
        taken = cmd_ready;
        @(negedge clk);
        if (taken || live_cancel)
          break;
        if (cycle - start > 20000) begin
          fail($sformatf("command %0d for task %0d never accepted", op, task_index));
          break;
        end
      end
    end
    cmd_valid = 1'b0;
    if (verbose && !live_cancel)
      $display("CMD op %0d task %0d port %0d conn %0d itt %08x edtl %0d accepted @%0d", op,
               task_index, port, conn, itt, edtl, cycle);
  endtask

  task automatic open_task(int task_index, int port, int conn, logic [31:0] itt, int edtl,
                           bit refused);
    if (t_open[task_index] && !refused)
      fail($sformatf("case opens task %0d twice", task_index));
    if (!refused) begin
      t_opens[task_index]++;
      t_open[task_index] = 1'b1;
      t_itt[task_index] = itt;
      t_edtl[task_index] = edtl;
      t_port[task_index] = port;
      t_conn[task_index] = conn;
      t_last_gen[task_index] = t_gen[task_index];
      t_gen[task_index] = -1;
      t_r2t_count[task_index] = 0;
      t_next[task_index] = 0;
      t_f_sent[task_index] = 0;
      t_ho_count[task_index] = 0;
      t_burst[task_index] = session_burst[port * 64 + conn];
      t_outstanding_limit[task_index] = session_limit[port * 64 + conn];
    end
    send_command(1'b0, task_index, port, conn, itt, edtl);
  endtask

  task automatic abort_task(int task_index);
    send_command(1'b1, task_index, 0, 0, 32'h0, 0);
    t_open[task_index] = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (s_state[task_index][s] == 1)
        s_state[task_index][s] = 3;
    end
  endtask

  // r2t monitor

  always @(posedge clk) begin
    if (r2t_valid && r2t_ready && !core_in_reset)
      check_r2t();
    r2t_ready <= chance(r2t_ready_pct);
  end

  task automatic check_r2t();
    int task_index;
    int offset;
    int length;
    int expected;
    logic [127:0] entry;
    task_index = int'(r2t_task);
    offset = int'(r2t_offset);
    length = int'(r2t_length);
    last_activity = cycle;
    if (verbose)
      $display("R2T task %0d gen %0d r2tsn %0d offset %0d length %0d @%0d", task_index, r2t_gen,
               r2t_r2tsn, offset, length, cycle);
    if (!t_open[task_index]) begin
      fail($sformatf("R2T for task %0d, which is not open", task_index));
      return;
    end
    if (int'(r2t_port) != t_port[task_index] || int'(r2t_conn) != t_conn[task_index] ||
        r2t_itt != t_itt[task_index])
      fail($sformatf("R2T task %0d names port %0d conn %0d itt %08x, opened as %0d %0d %08x",
                     task_index, r2t_port, r2t_conn, r2t_itt, t_port[task_index],
                     t_conn[task_index], t_itt[task_index]));
    if (t_gen[task_index] < 0) begin
      t_gen[task_index] = int'(r2t_gen);
      t_gen_by_open[task_index][t_opens[task_index]] = int'(r2t_gen);
      if (t_last_gen[task_index] >= 0 && t_last_gen[task_index] == int'(r2t_gen))
        fail($sformatf("task %0d reopened with its old generation %0d", task_index, r2t_gen));
    end else if (t_gen[task_index] != int'(r2t_gen))
      fail($sformatf("task %0d R2T generation %0d, earlier %0d", task_index, r2t_gen,
                     t_gen[task_index]));
    if (int'(r2t_r2tsn) != t_r2t_count[task_index])
      fail($sformatf("task %0d R2TSN %0d, expected %0d", task_index, r2t_r2tsn,
                     t_r2t_count[task_index]));
    if (offset != t_next[task_index])
      fail($sformatf("task %0d R2T offset %0d, expected %0d", task_index, offset,
                     t_next[task_index]));
    if (length <= 0 || offset + length > t_edtl[task_index] || length > t_burst[task_index] ||
        length > 65536)
      fail($sformatf("task %0d R2T length %0d at %0d (EDTL %0d, MaxBurstLength %0d)",
                     task_index, length, offset, t_edtl[task_index], t_burst[task_index]));
    if ((offset + length) % 4096 != 0 && length != t_burst[task_index] && length != 65536 &&
        offset + length != t_edtl[task_index])
      fail($sformatf("task %0d R2T at %0d +%0d ends inside a page below its limits", task_index,
                     offset, length));
    if (t_r2t_count[task_index] - t_f_sent[task_index] >= t_outstanding_limit[task_index])
      fail($sformatf("task %0d R2T %0d with %0d outstanding (MaxOutstandingR2T %0d)", task_index,
                     r2t_r2tsn, t_r2t_count[task_index] - t_f_sent[task_index],
                     t_outstanding_limit[task_index]));
    cover_slots(task_index, offset, length);

    if (live_task[task_index])
      live_answer(task_index, offset, length, int'(r2t_gen));
    else if (r2t_queue[task_index].size() == 0)
      fail($sformatf("task %0d R2T %0d at %0d +%0d that the case does not expect", task_index,
                     r2t_r2tsn, offset, length));
    else begin
      expected = r2t_queue[task_index].pop_front();
      entry = line_at(expected);
      if (int'(entry[12:5]) != t_opens[task_index])
        fail($sformatf("task %0d R2T %0d in open %0d, the model's next R2T is of open %0d",
                       task_index, r2t_r2tsn, t_opens[task_index], entry[12:5]));
      else if (int'(entry[118:103]) != int'(r2t_r2tsn) || int'(entry[62:38]) != offset ||
          (entry[37:21] != 0 && int'(entry[37:21]) != length) || entry[94:63] != r2t_itt)
        fail($sformatf("task %0d R2T %0d at %0d +%0d, model gives R2T %0d at %0d +%0d",
                       task_index, r2t_r2tsn, offset, length, entry[118:103], entry[62:38],
                       entry[37:21]));
    end
    t_r2t_count[task_index]++;
    t_next[task_index] = offset + length;
    r2ts_since_reset++;
  endtask

  task automatic cover_slots(int task_index, int offset, int length);
    int position;
    position = offset;
    while (position < offset + length) begin
      int slot;
      int window;
      slot = (position >> 12) & 15;
      window = position >> 16;
      if (s_state[task_index][slot] == 1 && s_window[task_index][slot] == window) begin
      end else if (s_state[task_index][slot] == 0 || s_state[task_index][slot] == 3) begin
        s_state[task_index][slot] = 1;
        s_window[task_index][slot] = window;
        s_itt[task_index][slot] = t_itt[task_index];
        s_edtl[task_index][slot] = t_edtl[task_index];
        s_cover_cycle[task_index][slot] = cycle;
      end else
        fail($sformatf("task %0d R2T covers slot %0d (window %0d) while it holds window %0d in state %0d",
                       task_index, slot, window, s_window[task_index][slot],
                       s_state[task_index][slot]));
      position = ((position >> 12) + 1) << 12;
    end
  endtask

  // buffer write monitor

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      bit ready;
      if (bw_valid[p] && bw_ready[p] && !core_in_reset)
        check_write(p);
      ready = chance(bw_ready_pct);
      bw_ready[p] <= ready && !bw_hold[p];
    end
  end

  task automatic check_write(int port);
    logic [39:0] addr;
    longint word;
    logic [143:0] old;
    addr = {bw_addr[port], 4'h0};
    word = longint'(addr >> 4);
    last_activity = cycle;
    if (bw_strb[port] == 16'h0)
      fail($sformatf("bw%0d write with no strobe at %010x", port, addr));
    if (addr[39:26] == pool_base) begin
      int page;
      page = int'(addr[25:12]);
      if (page_state[page] == 2)
        fail($sformatf("bw%0d write to page %0d, which is handed off", port, page));
      old = shadow.exists(word) ? shadow[word] : '0;
      for (int i = 0; i < 16; i++) begin
        if (bw_strb[port][i]) begin
          old[128 + i] = 1'b1;
          old[8 * i +: 8] = bw_data[port][8 * i +: 8];
        end
      end
      shadow[word] = old;
      shadow_cycle[word] = cycle;
      shadow_strobe[word] = bw_strb[port];
    end else if (ring_on[port] && addr >= ring_base[port] &&
                 {1'b0, addr} < {1'b0, ring_base[port]} + 41'(ring_size[port])) begin
      int offset;
      offset = int'(addr - ring_base[port]);
      if (ring_shadow[port].exists(offset))
        fail($sformatf("bw%0d ring write at offset %0d overwrites a word not yet consumed", port,
                       offset));
      // words read by firmware but not yet given back through RING_RPTR
      if ((offset - ring_rp_sent[port] + ring_size[port]) % ring_size[port] <
          (ring_rp[port] - ring_rp_sent[port] + ring_size[port]) % ring_size[port])
        fail($sformatf("bw%0d ring write at offset %0d, which RING_RPTR %0d has not released (read up to %0d)",
                       port, offset, ring_rp_sent[port], ring_rp[port]));
      old = '0;
      old[143:128] = bw_strb[port];
      old[127:0] = bw_data[port];
      ring_shadow[port][offset] = old;
      ring_last_write[port] = cycle;
      if (verbose)
        $display("RING %0d write offset %0d strb %04x @%0d", port, offset, bw_strb[port], cycle);
    end else
      fail($sformatf("bw%0d write at %010x, outside the pool and the port's ring (ring on %0d base %010x size %0d)",
                     port, addr, ring_on[port], ring_base[port], ring_size[port]));
  endtask

  // hand-off monitor

  always @(posedge clk) begin
    if (ho_valid && ho_ready && !core_in_reset)
      check_handoff();
    ho_ready <= chance(ho_ready_pct);
  end

  task automatic check_handoff();
    int task_index;
    int slot;
    int page;
    int window;
    int start;
    int expected_length;
    int errors_before;
    bit found;
    task_index = int'(ho_task);
    slot = int'(ho_slot);
    page = int'(ho_addr[25:12]);
    last_activity = cycle;
    if (verbose)
      $display("HO task %0d slot %0d page %0d length %0d last %0d @%0d", task_index, slot, page,
               ho_length, ho_last, cycle);
    if (ho_addr[39:26] != pool_base)
      fail($sformatf("hand-off address %010x outside the pool", {ho_addr, 12'h0}));
    if (s_state[task_index][slot] != 1 && s_state[task_index][slot] != 3) begin
      fail($sformatf("hand-off of task %0d slot %0d in state %0d", task_index, slot,
                     s_state[task_index][slot]));
      return;
    end
    if (page_state[page] == 2)
      fail($sformatf("hand-off of page %0d, which is already handed off", page));
    window = s_window[task_index][slot];
    start = (window << 16) | (slot << 12);
    expected_length = s_edtl[task_index][slot] - start;
    if (expected_length > 4096)
      expected_length = 4096;
    if (int'(ho_length) != expected_length ||
        ho_last != (start + expected_length == s_edtl[task_index][slot]))
      fail($sformatf("hand-off task %0d slot %0d: length %0d last %0d, expected %0d %0d",
                     task_index, slot, ho_length, ho_last, expected_length,
                     start + expected_length == s_edtl[task_index][slot]));

    // every byte of the page accepted on bw before the hand-off
    errors_before = errors;
    for (int w = 0; w < 256 && 16 * w < expected_length; w++) begin
      longint word;
      logic [143:0] entry;
      word = longint'({pool_base, 14'(page), 8'(w)});
      entry = shadow.exists(word) ? shadow[word] : '0;
      for (int i = 0; i < 16 && 16 * w + i < expected_length; i++) begin
        logic [7:0] expected;
        expected = pattern_byte(s_itt[task_index][slot], 32'(start + 16 * w + i));
        if (!entry[128 + i]) begin
          fail($sformatf("hand-off task %0d slot %0d page %0d: byte %0d never written", task_index,
                         slot, page, 16 * w + i));
          w = 256;
          break;
        end
        if (entry[8 * i +: 8] != expected) begin
          fail($sformatf("hand-off task %0d slot %0d page %0d: byte %0d is %02x, expected %02x",
                         task_index, slot, page, 16 * w + i, entry[8 * i +: 8], expected));
          w = 256;
          break;
        end
      end
    end

    // no byte past the end of the task is written once the slot holds the page; earlier writes
    // to those bytes came from the page's last owner
    for (int w = expected_length / 16; w < 256; w++) begin
      longint word;
      logic [15:0] tail;
      word = longint'({pool_base, 14'(page), 8'(w)});
      tail = (16 * w >= expected_length) ? 16'hFFFF : 16'hFFFF << (expected_length % 16);
      if (shadow_cycle.exists(word) && shadow_cycle[word] > s_cover_cycle[task_index][slot] &&
          (shadow_strobe[word] & tail) != 16'h0) begin
        fail($sformatf("hand-off task %0d slot %0d page %0d: bytes past its length %0d written (word %0d strobes %04x)",
                       task_index, slot, page, expected_length, w, shadow_strobe[word]));
        break;
      end
    end

    if (errors != errors_before)
      t_ho_bad[task_index]++;

    found = 1'b0;
    for (int i = 0; i < ho_queue[task_index].size(); i++) begin
      logic [127:0] entry;
      entry = line_at(ho_queue[task_index][i]);
      if (int'(entry[118:115]) == slot && int'(entry[114:107]) == window &&
          int'(entry[84:77]) == t_opens[task_index]) begin
        if (int'(entry[106:94]) != int'(ho_length) || entry[93] != ho_last)
          fail($sformatf("hand-off task %0d slot %0d: model gives length %0d last %0d", task_index,
                         slot, entry[106:94], entry[93]));
        ho_queue[task_index].delete(i);
        found = 1'b1;
        break;
      end
    end
    if (!found && !live_task[task_index])
      fail($sformatf("hand-off task %0d slot %0d window %0d that the case does not expect",
                     task_index, slot, window));

    s_state[task_index][slot] = 2;
    s_page[task_index][slot] = page;
    page_state[page] = 2;
    page_seen[page] = 1'b1;
    t_ho_count[task_index]++;
    if (release_held) begin
      held_task_q.push_back(task_index);
      held_slot_q.push_back(slot);
    end else begin
      release_due.push_back(cycle + longint'(urand(release_delay + 1)));
      release_task_q.push_back(task_index);
      release_slot_q.push_back(slot);
    end
  endtask

  // release driver

  always @(posedge clk) begin
    if (core_in_reset) begin
      rel_valid <= 1'b0;
    end else if (rel_valid && rel_ready) begin
      int task_index;
      int slot;
      int page;
      task_index = int'(rel_task);
      slot = int'(rel_slot);
      if (s_state[task_index][slot] == 2) begin
        page = s_page[task_index][slot];
        s_state[task_index][slot] = 0;
        page_state[page] = 0;
        for (int w = 0; w < 256; w++) begin
          longint word;
          word = longint'({pool_base, 14'(page), 8'(w)});
          if (shadow.exists(word))
            shadow.delete(word);
          if (shadow_cycle.exists(word)) begin
            shadow_cycle.delete(word);
            shadow_strobe.delete(word);
          end
        end
      end
      rel_valid <= 1'b0;
      last_activity = cycle;
    end else if (!rel_valid && release_due.size() > 0) begin
      int pick;
      pick = urand(release_due.size());
      if (release_due[pick] <= cycle) begin
        rel_valid <= 1'b1;
        rel_task <= TASK_W'(release_task_q[pick]);
        rel_slot <= 4'(release_slot_q[pick]);
        release_due.delete(pick);
        release_task_q.delete(pick);
        release_slot_q.delete(pick);
      end
    end
  end

  // reset monitors: no transfer while the logic behind a port is in reset

  always @(posedge clk) begin
    if (!rst_n && cycle - core_reset_fall >= 6) begin
      if (tcp_ready != 4'h0 || cmd_ready || rel_ready)
        fail($sformatf("core in reset: tcp_ready %b cmd_ready %0d rel_ready %0d", tcp_ready,
                       cmd_ready, rel_ready));
      if (bw_valid != 4'h0 || r2t_valid || ho_valid)
        fail($sformatf("core in reset: bw_valid %b r2t_valid %0d ho_valid %0d", bw_valid, r2t_valid,
                       ho_valid));
    end
    if (rst_n && cycle - core_reset_rise < 4 && core_reset_rise > 0) begin
      if (tcp_ready != 4'h0 || cmd_ready || rel_ready)
        fail($sformatf("core reset just released: tcp_ready %b cmd_ready %0d rel_ready %0d",
                       tcp_ready, cmd_ready, rel_ready));
    end
  end

  // payload hold: a payload changes only in a cycle that offers a new item, one with valid high
  // after an idle cycle or a transfer; it holds while valid is low and until the transfer
  logic [113:0] r2t_payload;
  logic [54:0] ho_payload;
  logic [179:0] bw_payload [4];
  logic [113:0] r2t_payload_last;
  logic [54:0] ho_payload_last;
  logic [179:0] bw_payload_last [4];
  logic [39:12] ho_addr_last;
  logic r2t_valid_last;
  logic r2t_ready_last;
  logic ho_valid_last;
  logic ho_ready_last;
  logic [3:0] bw_valid_last;
  logic [3:0] bw_ready_last;
  bit hold_armed;

  assign r2t_payload = {r2t_port, r2t_conn, r2t_itt, r2t_task, r2t_gen, r2t_r2tsn, r2t_offset,
                        r2t_length};
  // the pool-base bits of ho_addr may follow POOL_BASE while no hand-off waits
  assign ho_payload = {14'h0, ho_addr[25:12], ho_length, ho_task, ho_slot, ho_last};
  for (genvar p = 0; p < 4; p++) begin : bw_pack
    assign bw_payload[p] = {bw_addr[p], bw_data[p], bw_strb[p]};
  end

  function automatic bit payload_held(bit valid_now, bit valid_last, bit ready_last);
    return !valid_now || (valid_last && !ready_last);
  endfunction

  always @(posedge clk) begin
    if (hold_armed && rst_n) begin
      // an offered item stays offered until it is taken
      if (r2t_valid_last && !r2t_ready_last && !r2t_valid)
        fail("r2t_valid fell before the R2T was taken");
      if (ho_valid_last && !ho_ready_last && !ho_valid)
        fail("ho_valid fell before the hand-off was taken");
      for (int p = 0; p < 4; p++) begin
        if (bw_valid_last[p] && !bw_ready_last[p] && !bw_valid[p])
          fail($sformatf("bw%0d_valid fell before the write was taken", p));
      end
      if (payload_held(r2t_valid, r2t_valid_last, r2t_ready_last) &&
          r2t_payload != r2t_payload_last)
        fail($sformatf("r2t payload changed with valid %0d (last valid %0d ready %0d): %029x, was %029x",
                       r2t_valid, r2t_valid_last, r2t_ready_last, r2t_payload, r2t_payload_last));
      if (payload_held(ho_valid, ho_valid_last, ho_ready_last) && ho_payload != ho_payload_last)
        fail($sformatf("ho payload changed with valid %0d (last valid %0d ready %0d): %014x, was %014x",
                       ho_valid, ho_valid_last, ho_ready_last, ho_payload, ho_payload_last));
      if (ho_valid && ho_valid_last && !ho_ready_last && ho_addr[39:26] != ho_addr_last[39:26])
        fail($sformatf("ho_addr changed from %07x to %07x while the hand-off waited", ho_addr_last,
                       ho_addr));
      for (int p = 0; p < 4; p++) begin
        if (payload_held(bw_valid[p], bw_valid_last[p], bw_ready_last[p]) &&
            bw_payload[p] != bw_payload_last[p])
          fail($sformatf("bw%0d payload changed with valid %0d (last valid %0d ready %0d): addr %09x strb %04x, was %09x %04x",
                         p, bw_valid[p], bw_valid_last[p], bw_ready_last[p], bw_addr[p],
                         bw_strb[p], bw_payload_last[p][179:144], bw_payload_last[p][15:0]));
      end
    end
    r2t_payload_last <= r2t_payload;
    r2t_valid_last <= r2t_valid;
    r2t_ready_last <= r2t_ready;
    ho_payload_last <= ho_payload;
    ho_addr_last <= ho_addr;
    ho_valid_last <= ho_valid;
    ho_ready_last <= ho_ready;
    for (int p = 0; p < 4; p++)
      bw_payload_last[p] <= bw_payload[p];
    bw_valid_last <= bw_valid;
    bw_ready_last <= bw_ready;
    // the partitions see a core reset through their own synchronizer flops, so payload flops with
    // a reset may still clear a few cycles after rst_n rises
    hold_armed <= rst_n && cycle - core_reset_rise >= 8;
  end

  realtime apb_reset_fall;

  always @(negedge apb_rst_n)
    apb_reset_fall = $realtime;

  // pready falls at the first apb_clk edge after apb_rst_n falls, and an access may still end at
  // that edge; from the second edge on nothing completes and pready stays low
  int apb_edges_in_reset;

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_edges_in_reset >= 1) begin
      if (apb_psel && apb_penable && apb_pready)
        fail($sformatf("APB transfer completed during the APB reset, %0.2f ns after it began",
                       $realtime - apb_reset_fall));
      else if (apb_pready)
        fail($sformatf("apb_pready high during the APB reset, %0.2f ns after it began",
                       $realtime - apb_reset_fall));
    end
    apb_edges_in_reset <= apb_rst_n ? 0 : apb_edges_in_reset + 1;
  end

  // rings

  task automatic ring_write_pointer(int port);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit done;
    int epoch_before;
    int apb_resets_before;
    epoch_before = epoch;
    apb_resets_before = apb_resets;
    value = 32'(ring_rp[port]);
    ring_rp_sent[port] = int'(value);
    apb_access(1'b1, slice_reg(port, RING_RPTR), value, rdata, error, done);
    // an access that meets a reset of either domain is abandoned, and the pointer is written again
    if (done && !error)
      ring_rp_written[port] = int'(value);
    else if (epoch == epoch_before && apb_resets == apb_resets_before && !apb_in_reset &&
             !core_in_reset)
      fail($sformatf("ring %0d RING_RPTR write: done %0d error %0d", port, done, error));
  endtask

  task automatic ring_consume(int port);
    logic [143:0] header;
    logic [127:0] expected;
    int length;
    int words;
    int offset;
    if (!ring_on[port] || !ring_shadow[port].exists(ring_rp[port]))
      return;
    header = ring_shadow[port][ring_rp[port]];
    length = int'(header[15:0]);
    words = (length + 15) / 16;
    offset = ring_rp[port];
    for (int w = 1; w <= words; w++) begin
      int at;
      at = (offset + 16 * w) % ring_size[port];
      if (!ring_shadow[port].exists(at)) begin
        fail($sformatf("ring %0d record at %0d: header written before data word %0d", port, offset,
                       w));
        return;
      end
    end
    if (withdraw_on[port]) begin
      withdraw_record(port, header, offset, length, words);
    end else if (direct_on[port]) begin
      direct_record(port, header, offset, length, words);
    end else begin
      ring_skip_old(port);
      if (ring_expect_ptr[port] >= ring_count[port]) begin
        fail($sformatf("ring %0d record at %0d (length %0d) that the case does not expect", port,
                       offset, length));
      end else begin
        expected = line_at(ring_expect_line[port]);
        if (header[119:0] != expected[119:0] || header[127:120] != 8'h0 ||
            header[143:128] != 16'hFFFF)
          fail($sformatf("ring %0d record %0d header %032x, model gives %032x", port,
                         ring_expect_ptr[port], header[127:0], {8'h00, expected[119:0]}));
        else begin
          for (int w = 1; w <= words; w++) begin
            logic [143:0] got;
            logic [127:0] want;
            got = ring_shadow[port][(offset + 16 * w) % ring_size[port]];
            want = line_at(ring_expect_line[port] + w);
            for (int i = 0; i < 16; i++) begin
              if (16 * (w - 1) + i >= length) begin
                if (got[128 + i])
                  fail($sformatf("ring %0d record %0d: strobe of byte %0d past its length %0d",
                                 port, ring_expect_ptr[port], 16 * (w - 1) + i, length));
                continue;
              end
              if (!got[128 + i] || got[8 * i +: 8] != want[8 * i +: 8]) begin
                fail($sformatf("ring %0d record %0d byte %0d is %02x (strobe %0d), model %02x",
                               port, ring_expect_ptr[port], 16 * (w - 1) + i, got[8 * i +: 8],
                               got[128 + i], want[8 * i +: 8]));
                w = words + 1;
                break;
              end
            end
          end
        end
        ring_expect_ptr[port]++;
        ring_expect_line[port] += 1 + (int'(expected[15:0]) + 15) / 16;
      end
    end
    for (int w = 0; w <= words; w++)
      ring_shadow[port].delete((offset + 16 * w) % ring_size[port]);
    ring_rp[port] = (offset + 16 * (words + 1)) % ring_size[port];
    ring_boundaries[port].push_back(ring_rp[port]);
    if (ring_boundaries[port].size() > 256)
      void'(ring_boundaries[port].pop_front());
  endtask

  function automatic int ring_used(int port);
    return (ring_rp[port] - ring_rp_written[port] + ring_size[port]) % ring_size[port];
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        ring_consume(p);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : ring_pointer
    initial begin
      forever begin
        @(posedge clk);
        if (ring_on[p] && ring_auto[p] && !ring_hold[p] && !apb_busy && !core_in_reset &&
            !apb_in_reset &&
            ring_used(p) > 0 && (ring_used(p) >= ring_size[p] / 4 ||
                                 cycle - ring_last_write[p] > 64))
          ring_write_pointer(p);
      end
    end
  end

  // records of an earlier epoch were cut by a core reset
  task automatic ring_skip_old(int port);
    while (ring_expect_ptr[port] < ring_count[port]) begin
      logic [127:0] expected;
      expected = line_at(ring_expect_line[port]);
      if (int'(expected[127:120]) >= epoch)
        break;
      ring_expect_ptr[port]++;
      ring_expect_line[port] += 1 + (int'(expected[15:0]) + 15) / 16;
    end
  endtask

  // case loading

  task automatic load_case();
    string path;
    logic [127:0] head [8];
    path = {case_dir, "/", test_name, ".hex"};
    for (int i = 0; i < 8; i++)
      case_mem[i] = '0;
    $readmemh(path, case_mem);
    for (int i = 0; i < 8; i++)
      head[i] = case_mem[i];
    if (head[0][127:96] != CASE_MAGIC) begin
      fail($sformatf("case file %s missing or unreadable", path));
      finish_run();
    end
    ops_off = int'(head[0][95:64]);
    pdu_off = int'(head[0][63:32]);
    pdu_count = int'(head[0][31:0]);
    r2t_off = int'(head[1][127:96]);
    r2t_count_total = int'(head[1][95:64]);
    ho_off = int'(head[1][63:32]);
    ho_count_total = int'(head[1][31:0]);
    for (int p = 0; p < 4; p++) begin
      seg_off[p] = int'(head[2][127 - 32 * p -: 32]);
      seg_count[p] = int'(head[3][127 - 32 * p -: 32]);
      ring_off[p] = int'(head[4][127 - 32 * p -: 32]);
      ring_count[p] = int'(head[5][127 - 32 * p -: 32]);
      ring_expect_line[p] = ring_off[p];
    end
    if (int'(head[6][127:96]) > CASE_WORDS) begin
      fail($sformatf("case file %s has %0d words, more than the bench holds", path,
                     head[6][127:96]));
      finish_run();
    end

    for (int i = 0; i < pdu_count; i++) begin
      logic [127:0] entry;
      entry = case_mem[pdu_off + 5 * i];
      conn_pdus[int'(entry[127:120])].push_back(i);
    end
    for (int i = 0; i < r2t_count_total; i++) begin
      logic [127:0] entry;
      entry = case_mem[r2t_off + i];
      r2t_queue[int'(entry[127:119])].push_back(r2t_off + i);
    end
    for (int i = 0; i < ho_count_total; i++) begin
      logic [127:0] entry;
      entry = case_mem[ho_off + i];
      ho_queue[int'(entry[127:119])].push_back(ho_off + i);
    end
  endtask

  // expectations of one epoch

  function automatic int r2t_pending(int task_index);
    int count;
    count = 0;
    foreach (r2t_queue[task_index][i]) begin
      logic [127:0] entry;
      entry = case_mem[r2t_queue[task_index][i]];
      if (int'(entry[20:13]) == epoch && int'(entry[12:5]) == t_opens[task_index])
        count++;
    end
    return count;
  endfunction

  function automatic int ho_pending(int task_index);
    int count;
    count = 0;
    foreach (ho_queue[task_index][i]) begin
      logic [127:0] entry;
      entry = case_mem[ho_queue[task_index][i]];
      if (int'(entry[92:85]) == epoch && int'(entry[84:77]) == t_opens[task_index])
        count++;
    end
    return count;
  endfunction

  // idle: every expected R2T and hand-off seen, every release done, no traffic for a while
  function automatic bit idle_now(output string reason);
    for (int p = 0; p < 4; p++) begin
      if (stream_busy[p] || stream_go[p]) begin
        reason = $sformatf("port %0d still streaming", p);
        return 1'b0;
      end
    end
    for (int t = 0; t < TASKS; t++) begin
      if (r2t_pending(t) > 0) begin
        reason = $sformatf("task %0d waits for %0d R2Ts", t, r2t_pending(t));
        return 1'b0;
      end
      if (ho_pending(t) > 0) begin
        reason = $sformatf("task %0d waits for %0d hand-offs", t, ho_pending(t));
        return 1'b0;
      end
    end
    if (release_due.size() > 0 || rel_valid) begin
      reason = "releases pending";
      return 1'b0;
    end
    if (cycle - last_activity < 200) begin
      reason = "recent activity";
      return 1'b0;
    end
    reason = "";
    return 1'b1;
  endfunction

  task automatic wait_idle(int timeout);
    longint start;
    string reason;
    start = cycle;
    while (!idle_now(reason)) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("not idle after %0d cycles: %s", timeout, reason));
        return;
      end
    end
  endtask

  // waits until every record that the case has sent so far has been consumed
  task automatic ring_drain(int mask, int timeout, logic [63:0] targets);
    longint start;
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      int target;
      target = int'(targets[63 - 16 * p -: 16]);
      if (!(mask >> p & 1) || !ring_on[p])
        continue;
      forever begin
        ring_skip_old(p);
        if (ring_expect_ptr[p] >= target)
          break;
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("ring %0d: record %0d of %0d never written", p, ring_expect_ptr[p],
                         target));
          break;
        end
      end
      check_write_pointer(p);
    end
  endtask

  // the published write pointer never runs ahead of whole records
  task automatic check_write_pointer(int port);
    logic [31:0] value;
    bit found;
    apb_read(slice_reg(port, RING_WPTR), value);
    found = int'(value) == ring_rp[port];
    foreach (ring_boundaries[port][i]) begin
      if (ring_boundaries[port][i] == int'(value))
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("ring %0d RING_WPTR %0d is not the end of a record the bench has seen",
                     port, value));
  endtask

  // operations

  task automatic run_ops();
    int pc;
    pc = ops_off;
    forever begin
      logic [127:0] op;
      op = case_mem[pc];
      pc++;
      case (int'(op[127:120]))
        OP_END: return;
        OP_MARK: $display("MARK %0d @%0t cycle %0d", op[119:88], $time, cycle);
        OP_APB: do_apb_op(op);
        OP_CMD: begin
          if (op[119:118] == 2'd0)
            open_task(int'(op[117:109]), int'(op[108:107]), int'(op[106:101]), op[100:69],
                      int'(op[68:44]), op[43]);
          else
            abort_task(int'(op[117:109]));
        end
        OP_START: begin
          for (int p = 0; p < 4; p++) begin
            if (op[116 + p]) begin
              stream_abort[p] = 1'b0;
              stream_go[p] = 1'b1;
            end
          end
          @(posedge clk);
        end
        OP_WAIT_PORTS: wait_ports(int'(op[119:116]), int'(op[115:84]));
        OP_WAIT_IDLE: wait_idle(int'(op[119:88]));
        OP_WAIT: repeat (int'(op[119:88])) @(posedge clk);
        OP_PRESSURE: begin
          bw_ready_pct = int'(op[119:112]);
          ho_ready_pct = int'(op[111:104]);
          r2t_ready_pct = int'(op[103:96]);
          release_delay = int'(op[95:80]);
          tcp_gap_pct = int'(op[79:72]);
          cmd_gap_pct = 100 - int'(op[71:64]);
        end
        OP_RING: configure_ring(int'(op[119:118]), op[117], op[111:72], int'(op[71:47]));
        OP_RING_HOLD: begin
          ring_hold[int'(op[119:118])] = op[117];
          if (!op[117])
            ring_write_pointer(int'(op[119:118]));
        end
        OP_CONN: begin
          int port;
          int conn;
          port = int'(op[119:118]);
          conn = int'(op[117:112]);
          conn_seq[port * 64 + conn] = conn_seq[port * 64 + conn] - conn_seq[port * 64 + conn] % 16
                                       + longint'(op[111:108]);
          // a reset in the middle of a PDU: the rest of that PDU is never sent, and its F bit
          // answers nothing
          if (op[75])
            conn_drop(port, conn);
          apb_write(slice_reg(port, CONN_CTRL + conn), op[107:76]);
        end
        OP_BW_HOLD: begin
          for (int p = 0; p < 4; p++) begin
            if (op[116 + p])
              bw_hold[p] = op[115];
          end
        end
        OP_CONN_STATE: conn_state(int'(op[119:118]), int'(op[117:112]), op[111:80], op[79],
                                  int'(op[78:47]));
        OP_CONN_RESET_CHECK: conn_reset_check(int'(op[119:118]), int'(op[117:112]),
                                              int'(op[111:103]), int'(op[102:101]),
                                              int'(op[100:99]), int'(op[98:83]),
                                              int'(op[82:79]), int'(op[78:47]));
        OP_STOP_ON_ERROR: begin
          if (errors > 0) begin
            $display("%s: %0d errors above; the run ends here, before the Data-Outs that answer R2T 1",
                     test_name, errors);
            finish_run();
            @(posedge clk);
          end
        end
        OP_SESSION: begin
          int key;
          key = int'(op[119:112]);
          session_burst[key] = int'(op[111:88]);
          session_limit[key] = int'(op[87:83]);
          // open tasks of the connection size their next R2Ts with the new entry
          for (int t = 0; t < TASKS; t++) begin
            if (t_open[t] && t_port[t] * 64 + t_conn[t] == key) begin
              t_burst[t] = session_burst[key];
              t_outstanding_limit[t] = session_limit[key];
            end
          end
          apb_write(SESSION_BASE + 16'(4 * key), {1'b1, 2'b00, op[87:83], op[111:88]});
        end
        OP_RING_DRAIN: ring_drain(int'(op[119:116]), int'(op[115:84]), op[83:20]);
        // a refused OPEN gives no R2T: the monitor fails any R2T that the case does not expect
        OP_NO_R2T: repeat (200) @(posedge clk);
        OP_WINDOW: begin
          if (op[119])
            window_armed = 1'b1;
          else if (window_open)
            window_closed = 1'b1;
        end
        OP_WAIT_R2T: wait_count(1'b0, int'(op[119:111]), int'(op[110:95]), int'(op[94:63]));
        OP_WAIT_HO: wait_count(1'b1, int'(op[119:111]), int'(op[110:95]), int'(op[94:63]));
        OP_RELEASE_HOLD: begin
          release_held = op[119];
          if (!release_held) begin
            while (held_task_q.size() > 0) begin
              release_due.push_back(cycle);
              release_task_q.push_back(held_task_q.pop_front());
              release_slot_q.push_back(held_slot_q.pop_front());
            end
          end
        end
        OP_POOL: begin
          apb_write(REG_POOL_BASE, {18'h0, op[119:106]});
          pool_base = op[119:106];
        end
        OP_WAIT_FREE: wait_free(int'(op[119:88]));
        OP_EXPECT_STALL: expect_stall(int'(op[119:118]), int'(op[117:86]));
        OP_EVENTS: begin
          check_events(int'(op[119:104]), pc);
          pc += int'(op[119:104]);
        end
        OP_CHECK_R2TS: begin
          logic [31:0] value;
          apb_read(REG_R2TS, value);
          if (int'(value) != r2ts_since_reset)
            fail($sformatf("R2TS reads %0d, the bench saw %0d R2Ts", value, r2ts_since_reset));
        end
        OP_RELEASE_ONE: release_one(int'(op[119:111]), int'(op[110:107]));
        OP_FLOOD: begin
          for (int p = 0; p < 4; p++) begin
            if (op[116 + p]) begin
              flood_conn[p] = int'(op[115:110]);
              flood_count[p] = int'(op[109:78]);
              flood_ttt[p] = op[77:46];
              flood_go[p] = 1'b1;
            end
          end
          for (int p = 0; p < 4; p++)
            while (flood_go[p])
              @(posedge clk);
        end
        OP_FLOOD_EVENTS: check_flood_events(int'(op[119:116]), int'(op[115:100]));
        OP_PAGES: begin
          for (int i = 0; i < 16384; i++) begin
            if (page_seen[i] != (i < int'(op[119:104]))) begin
              fail($sformatf("page %0d %s handed off; the pages since the last check should be 0 to %0d",
                             i, page_seen[i] ? "was" : "was not", int'(op[119:104]) - 1));
              break;
            end
          end
          for (int i = 0; i < 16384; i++)
            page_seen[i] = 1'b0;
        end
        OP_R2T_COUNT: begin
          if (t_r2t_count[int'(op[119:111])] != int'(op[110:95]))
            fail($sformatf("task %0d has had %0d R2Ts, expected %0d by now", op[119:111],
                           t_r2t_count[int'(op[119:111])], op[110:95]));
        end
        // the withdrawn-record phase where the case places it, so that later ops follow it
        OP_WITHDRAW: begin
          withdraw_phase();
          withdraw_done = 1'b1;
        end
        OP_RESET_FULL: reset_full_phase();
        OP_RESET: do_reset(int'(op[119:116]), int'(op[115:84]));
        OP_RESET_APB_PHASE: reset_in_access(int'(op[119:116]), op[115], op[114:99], op[98:67],
                                            int'(op[66:51]));
        OP_HO_OFFERED: wait_ho_offered(int'(op[119:88]));
        OP_LIVE_CONN: begin
          int port;
          int conn;
          int key;
          port = int'(op[119:118]);
          conn = int'(op[117:112]);
          key = port * 64 + conn;
          conn_seq[key] = conn_seq[key] - conn_seq[key] % 16 + longint'(op[111:108]);
          live_header_digest[key] = op[107];
          live_data_digest[key] = op[106];
          live_conn_on[key] = 1'b1;
          session_burst[key] = int'(op[105:82]);
          session_limit[key] = int'(op[81:77]);
          apb_write(slice_reg(port, CONN_CTRL + conn), {30'h0, op[106], op[107]});
          apb_write(SESSION_BASE + 16'(4 * key), {1'b1, 2'b00, op[81:77], op[105:82]});
        end
        OP_LIVE_SHAPE: begin
          live_segment_low = int'(op[119:104]);
          live_segment_high = int'(op[103:88]);
          live_pdu_low = int'(op[87:74]);
          live_pdu_high = int'(op[73:60]);
        end
        OP_LIVE_CMD: live_cmds.push_back(live_cmd_t'(op[119:29]));
        OP_LIVE_START: begin
          for (int p = 0; p < 4; p++) begin
            if (op[116 + p]) begin
              stream_abort[p] = 1'b0;
              live_go[p] = 1'b1;
            end
          end
        end
        OP_LIVE_END: live_end(int'(op[119:88]), int'(op[87:56]));
        OP_LIVE_WINDOW: live_window(int'(op[119:88]), int'(op[87:56]));
        default: begin
          fail($sformatf("unknown op %02x at line %0d", op[127:120], pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic do_apb_op(logic [127:0] op);
    logic [31:0] rdata;
    bit error;
    bit done;
    logic [15:0] addr;
    addr = op[115:100];
    apb_access(op[119], addr, op[95:64], rdata, error, done);
    if (!done)
      fail($sformatf("apb access %04x did not complete", addr));
    else if (error != op[118])
      fail($sformatf("apb %s %04x ended with PSLVERR %0d, expected %0d", op[119] ? "write" : "read",
                     addr, error, op[118]));
    else if (op[117] && ((rdata ^ op[63:32]) & op[31:0]) != 0)
      fail($sformatf("apb read %04x = %08x, expected %08x (mask %08x)", addr, rdata, op[63:32],
                     op[31:0]));
  endtask

  // the ring is disabled while it moves, so no intermediate ring can overlap the pool
  task automatic configure_ring(int port, bit automatic_pointer, logic [39:0] base, int size);
    apb_write(slice_reg(port, RING_SIZE), 32'h0);
    apb_write(slice_reg(port, RING_BASE_LO), {base[31:4], 4'h0});
    apb_write(slice_reg(port, RING_BASE_HI), {24'h0, base[39:32]});
    apb_write(slice_reg(port, RING_SIZE), 32'(size));
    ring_base[port] = base;
    ring_size[port] = size;
    ring_auto[port] = automatic_pointer;
    ring_on[port] = size != 0;
    ring_rp[port] = 0;
    ring_rp_written[port] = 0;
    ring_rp_sent[port] = 0;
    ring_shadow[port].delete();
    ring_boundaries[port].delete();
    ring_boundaries[port].push_back(0);
    ring_skip_old(port);
  endtask

  task automatic wait_ports(int mask, int timeout);
    longint start;
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      while ((mask >> p & 1) && (stream_go[p] || stream_busy[p])) begin
        @(posedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("port %0d stream not done after %0d cycles (segment %0d of %0d)", p,
                         timeout, seg_ptr[p], seg_count[p]));
          return;
        end
      end
    end
  endtask

  // count copies of one 52-byte Data-Out (no digests) on a connection, in segments of 1,000
  task automatic flood(int port, int conn, int count, logic [31:0] ttt);
    byte unsigned image [52];
    int key;
    int left;
    key = port * 64 + conn;
    for (int i = 0; i < 52; i++)
      image[i] = 8'h00;
    image[0] = 8'h05;
    image[1] = 8'h80;
    image[7] = 8'h04;
    for (int i = 0; i < 4; i++) begin
      image[20 + i] = ttt[31 - 8 * i -: 8];
      image[48 + i] = 8'(8'hA0 + i);
    end
    // BufferOffset 16 MiB, so the PDU ends past the task limit
    image[40] = 8'h01;
    stream_busy[port] = 1'b1;
    left = count;
    while (left > 0) begin
      int chunk;
      chunk = left < 1000 ? left : 1000;
      for (int n = 0; n < chunk; n++)
        for (int i = 0; i < 52; i++)
          conn_bytes[key].push_back(image[i]);
      send_segment(port, conn, 52 * chunk, 1'b0, 0);
      left -= chunk;
    end
    tcp_valid[port] = 1'b0;
    stream_busy[port] = 1'b0;
  endtask

  // after a flood, EVENT_LOST reads saturated and the queue and holding registers give up
  // exactly their events, all protocol errors of the flooded ports
  task automatic check_flood_events(int mask, int expected);
    logic [31:0] value;
    int seen;
    apb_read(REG_EVENT_LOST, value);
    if (value != 32'h0000FFFF)
      fail($sformatf("EVENT_LOST reads %08x after the flood, expected 0000ffff", value));
    seen = 0;
    for (int i = 0; i < 64; i++) begin
      apb_read(REG_EVENT, value);
      if (!value[31])
        break;
      seen++;
      if (value[30:28] != 3'b010 || !(mask >> value[27:26] & 1) || value[TASK_W-1:0] != '0)
        fail($sformatf("event %08x during the flood", value));
    end
    if (seen != expected)
      fail($sformatf("%0d events queued after the flood, expected %0d", seen, expected));
    apb_read(REG_EVENT_LOST, value);
    if (value != 32'h0)
      fail($sformatf("EVENT_LOST reads %08x after a read, expected 0", value));
  endtask

  task automatic release_one(int task_index, int slot);
    for (int i = 0; i < held_task_q.size(); i++) begin
      if (held_task_q[i] == task_index && held_slot_q[i] == slot) begin
        held_task_q.delete(i);
        held_slot_q.delete(i);
        release_due.push_back(cycle);
        release_task_q.push_back(task_index);
        release_slot_q.push_back(slot);
        return;
      end
    end
    fail($sformatf("release of task %0d slot %0d, which the back end does not hold", task_index,
                   slot));
  endtask

  task automatic wait_count(bit handoffs, int task_index, int count, int timeout);
    longint start;
    start = cycle;
    while ((handoffs ? t_ho_count[task_index] : t_r2t_count[task_index]) < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("task %0d: %0d %s after %0d cycles, expected %0d", task_index,
                       handoffs ? t_ho_count[task_index] : t_r2t_count[task_index],
                       handoffs ? "hand-offs" : "R2Ts", timeout, count));
        return;
      end
    end
  endtask

  task automatic wait_free(int timeout);
    longint start;
    logic [31:0] value;
    start = cycle;
    forever begin
      apb_read(REG_FREE_PAGES, value);
      if (value == 32'd16384)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("FREE_PAGES %0d after %0d cycles, expected 16384", value, timeout));
        return;
      end
      repeat (100) @(posedge clk);
    end
  endtask

  // the port stops accepting once its ring is full, and the ring really is full
  task automatic expect_stall(int port, int cycles);
    longint beats_before;
    longint quiet_since;
    longint start;
    start = cycle;
    beats_before = stream_beats[port];
    quiet_since = cycle;
    while (cycle - quiet_since < 100) begin
      @(negedge clk);
      if (stream_beats[port] != beats_before) begin
        beats_before = stream_beats[port];
        quiet_since = cycle;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("port %0d never stalled on its full ring", port));
        return;
      end
    end
    repeat (cycles) @(negedge clk);
    if (!stream_busy[port])
      fail($sformatf("port %0d ran out of data while a stall was expected", port));
    if (stream_beats[port] != beats_before)
      fail($sformatf("port %0d accepted %0d beats while its ring was full", port,
                     stream_beats[port] - beats_before));
    // the record in progress is the next one the model expects, and it must not fit
    begin
      logic [127:0] expected;
      int need;
      expected = line_at(ring_expect_line[port]);
      need = 16 + 16 * ((int'(expected[15:0]) + 15) / 16);
      if (ring_used(port) + need < ring_size[port] - 16)
        fail($sformatf("port %0d stalled with %0d of %0d ring bytes in use and a %0d-byte record next",
                       port, ring_used(port), ring_size[port], need));
    end
  endtask

  // the events read, with those lost, are exactly the expected ones in any order across sources
  task automatic check_events(int expected, int first_line);
    logic [31:0] value;
    logic [31:0] lost;
    logic [31:0] want [$];
    int seen;
    for (int i = 0; i < expected; i++)
      want.push_back(case_mem[first_line + i][31:0]);
    seen = 0;
    for (int i = 0; i < 64; i++) begin
      bit found;
      apb_read(REG_EVENT, value);
      if (!value[31])
        break;
      if (verbose)
        $display("EVENT %08x", value);
      seen++;
      found = 1'b0;
      foreach (want[k]) begin
        if (want[k] == value) begin
          want.delete(k);
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("event %08x that the case does not expect", value));
    end
    apb_read(REG_EVENT_LOST, lost);
    if (seen + int'(lost[15:0]) != expected)
      fail($sformatf("%0d events read and %0d lost, expected %0d", seen, lost[15:0], expected));
  endtask

  // resets

  task automatic core_reset_assert();
    core_in_reset = 1'b1;
    core_reset_fall = cycle;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_reset_rise = cycle;
  endtask

  // forget what the core held: tasks, pages, rings, streams of the old epoch
  task automatic core_state_clear();
    for (int p = 0; p < 4; p++) begin
      stream_abort[p] = 1'b1;
      ring_on[p] = 1'b0;
      ring_shadow[p].delete();
    end
    for (int t = 0; t < TASKS; t++) begin
      t_open[t] = 1'b0;
      t_gen[t] = -1;
      t_last_gen[t] = -1;
      for (int s = 0; s < 16; s++)
        s_state[t][s] = 0;
    end
    for (int i = 0; i < 16384; i++) begin
      page_state[i] = 0;
      page_seen[i] = 1'b0;
    end
    shadow.delete();
    shadow_cycle.delete();
    shadow_strobe.delete();
    release_due.delete();
    release_task_q.delete();
    release_slot_q.delete();
    held_task_q.delete();
    held_slot_q.delete();
    for (int k = 0; k < 256; k++) begin
      conn_bytes[k].delete();
      conn_seq[k] = 0;
    end
    pool_base = '0;
    r2ts_since_reset = 0;
    probe_value = 32'h0;
    for (int k = 0; k < 256; k++) begin
      session_burst[k] = 0;
      session_limit[k] = 0;
    end
    epoch++;
    for (int t = 0; t < TASKS; t++) begin
      while (r2t_queue[t].size() > 0 && int'(case_mem[r2t_queue[t][0]][20:13]) < epoch)
        void'(r2t_queue[t].pop_front());
      for (int i = ho_queue[t].size() - 1; i >= 0; i--) begin
        if (int'(case_mem[ho_queue[t][i]][92:85]) < epoch)
          ho_queue[t].delete(i);
      end
    end
  endtask

  // a core reset sweeps the session table, so around a core reset the probe is a slice ring read
  // pointer and the replay check uses CTRL; an APB reset alone leaves traffic and rings running, so
  // there both use the session entries of {3, 62} and {3, 63}, which carry no traffic
  localparam logic [15:0] PROBE_SESSION = SESSION_BASE + 16'(4 * 255);
  localparam logic [15:0] REPLAY_SESSION = SESSION_BASE + 16'(4 * 254);
  logic [31:0] probe_value;
  logic [31:0] replay_value;
  int probe_count;

  function automatic logic [31:0] next_probe(bit ring);
    probe_count++;
    if (ring)
      return 32'(16 * (1 + probe_count % 65536));
    return {1'b1, 2'b00, 5'(1 + probe_count % 16), 24'(32'h0200 + 4 * probe_count)};
  endfunction

  task automatic read_until_done(logic [15:0] addr, output logic [31:0] value);
    bit error;
    bit done;
    for (int i = 0; i < 100; i++) begin
      apb_access(1'b0, addr, 32'h0, value, error, done);
      if (done && !error)
        return;
      repeat (20) @(negedge clk);
    end
    fail($sformatf("apb read %04x keeps failing after a reset", addr));
  endtask

  // an access in the first APB cycle after the reset ends, executed once or not at all
  task automatic probe_apb(bit core);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [15:0] addr;
    bit error;
    bit done;
    addr = core ? slice_reg(3, RING_RPTR) : PROBE_SESSION;
    old_value = core ? 32'h0 : probe_value;
    value = next_probe(core);
    apb_access(1'b1, addr, value, rdata, error, done);
    if (!done)
      fail("probe write after a reset did not complete");
    read_until_done(addr, rdata);
    if (done && !error && rdata != value)
      fail($sformatf("probe write after a reset ended OKAY but %04x reads %08x, wrote %08x", addr,
                     rdata, value));
    if (done && error && rdata != old_value)
      fail($sformatf("probe write after a reset ended with PSLVERR but %04x reads %08x, expected %08x",
                     addr, rdata, old_value));
    if (!core && done && !error)
      probe_value = value;
  endtask

  // a command and a release presented in the first core cycle after the reset ends
  task automatic probe_core_ports();
    release_due.push_back(cycle);
    release_task_q.push_back(511);
    release_slot_q.push_back(15);
    send_command(1'b0, 511, 3, 63, 32'hFFFF0000, 0);
  endtask

  // every port presents a segment as soon as its old stream has stopped
  task automatic probe_streams();
    for (int p = 0; p < 4; p++)
      while (stream_busy[p] || stream_go[p])
        @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      stream_abort[p] = 1'b0;
      stream_go[p] = 1'b1;
    end
    for (int p = 0; p < 4; p++)
      while (stream_busy[p] || stream_go[p])
        @(negedge clk);
  endtask

  task automatic do_reset(int kind, int length_ps);
    bit core;
    bit apb;
    logic [31:0] rdata;
    core = (kind & RESET_CORE) != 0;
    apb = (kind & RESET_APB) != 0;

    // the access held in the handshake when the reset comes
    if (core) begin
      replay_value = 32'h1;
      apb_write(REG_CTRL, replay_value);
    end else begin
      replay_value = next_probe(1'b0);
      apb_write(REPLAY_SESSION, replay_value);
    end

    @(negedge clk);
    #(real'(urand(400)) / 1000.0);
    if (core)
      core_reset_assert();
    if (apb) begin
      apb_in_reset = 1'b1;
      apb_resets++;
      apb_rst_n = 1'b0;
    end
    if (core && length_ps >= 100000) begin
      // an access that starts while the APB side sees the core in reset is refused at once
      logic [31:0] rdata;
      bit error;
      bit done;
      realtime started;
      #60.0;
      started = $realtime;
      apb_access(1'b1, PROBE_SESSION, 32'h81000300, rdata, error, done);
      if (!done || !error)
        fail($sformatf("access started in a core reset: done %0d error %0d", done, error));
      if ($realtime - started > 40.0)
        fail($sformatf("access started in a core reset took %0.1f ns", $realtime - started));
      #(real'(length_ps) / 1000.0 - ($realtime - started) - 60.0);
    end else
      #(real'(length_ps) / 1000.0);
    if (core)
      core_state_clear();
    if (core)
      core_reset_release();
    if (apb) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_rst_n = 1'b1;
      apb_in_reset = 1'b0;
    end
    if (core)
      core_in_reset = 1'b0;

    fork
      if (core)
        probe_core_ports();
      probe_apb(core);
      if (core)
        probe_streams();
    join

    // no access replayed or launched by the reset
    read_until_done(core ? REG_CTRL : REPLAY_SESSION, rdata);
    if (rdata != (core ? 32'h0 : replay_value))
      fail($sformatf("after the reset the last written register reads %08x, expected %08x", rdata,
                     core ? 32'h0 : replay_value));
    if (!core) begin
      repeat (100) @(negedge clk);
      read_until_done(PROBE_SESSION, rdata);
      if (rdata != probe_value)
        fail($sformatf("probe register reads %08x, expected %08x", rdata, probe_value));
    end
  endtask

  // a reset in one cycle of an APB access; phase counts core cycles (APB cycles for an APB reset)
  task automatic reset_in_access(int kind, bit write, logic [15:0] addr, logic [31:0] data,
                                 int phase);
    bit core;
    bit apb;
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit done;
    realtime asserted;
    realtime ended;
    core = (kind & RESET_CORE) != 0;
    apb = (kind & RESET_APB) != 0;
    if (verbose)
      $display("RESET kind %0d in %s of %04x, phase %0d @%0d", kind, write ? "write" : "read", addr,
               phase, cycle);
    read_until_done(addr, old_value);
    value = data ^ 32'(phase << 4);
    ended = 0;
    asserted = 0;
    fork
      begin
        apb_access(write, addr, value, rdata, error, done);
        ended = $realtime;
      end
      begin
        @(posedge apb_psel);
        if (apb) begin
          repeat (phase) @(posedge apb_clk);
          #(real'(urand(9000)) / 1000.0);
        end else begin
          repeat (phase) @(posedge clk);
          #(real'(urand(800)) / 1000.0);
        end
        asserted = $realtime;
        if (core)
          core_reset_assert();
        if (apb) begin
          apb_in_reset = 1'b1;
          apb_resets++;
          apb_rst_n = 1'b0;
        end
        #40.0;
        if (core) begin
          core_state_clear();
          core_reset_release();
        end
        if (apb) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_rst_n = 1'b1;
          apb_in_reset = 1'b0;
        end
        if (core)
          core_in_reset = 1'b0;
      end
    join
    for (int p = 0; p < 4; p++)
      stream_abort[p] = 1'b0;

    if (core && !apb && !done)
      fail($sformatf("access to %04x around a core reset (phase %0d) did not end", addr, phase));
    if (!apb && done && !error && !write && rdata != old_value)
      fail($sformatf("read of %04x around a reset returned %08x, expected %08x", addr, rdata,
                     old_value));

    // executed at most once, never replayed or launched by the reset
    read_until_done(addr, rdata);
    if (core) begin
      if (rdata != 32'h0)
        fail($sformatf("after a core reset in phase %0d, %04x reads %08x, expected 0", phase, addr,
                       rdata));
    end else if (!(rdata == old_value || (write && rdata == value)))
      fail($sformatf("after an APB reset in phase %0d, %04x reads %08x (old %08x, written %08x)",
                     phase, addr, rdata, old_value, value));
    else if (write && done && !error && rdata != value)
      fail($sformatf("write of %04x ended OKAY but reads %08x", addr, rdata));
    value = next_probe(addr[15:12] != 4'h0);
    apb_write(addr, value);
    repeat (60) @(negedge clk);
    read_until_done(addr, rdata);
    if (rdata != value)
      fail($sformatf("%04x reads %08x after a write of %08x following a reset", addr, rdata,
                     value));
  endtask

  // throughput window over the cycles when every port offers a beat
  always @(posedge clk) begin
    if (window_armed && !window_open && tcp_valid == 4'hF) begin
      window_open <= 1'b1;
      window_cycles <= 0;
      for (int p = 0; p < 4; p++)
        window_beats[p] <= 0;
    end
    if (window_open && !window_closed) begin
      bit any_done;
      any_done = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (!stream_busy[p])
          any_done = 1'b1;
      end
      if (any_done)
        window_closed <= 1'b1;
      else begin
        window_cycles <= window_cycles + 1;
        for (int p = 0; p < 4; p++) begin
          if (tcp_valid[p] && tcp_ready[p])
            window_beats[p] <= window_beats[p] + 1;
        end
      end
    end
  end

  task automatic report_window();
    real least;
    if (!window_open || window_cycles == 0) begin
      fail("throughput window never opened");
      return;
    end
    least = 1.0;
    for (int p = 0; p < 4; p++) begin
      real rate;
      rate = real'(window_beats[p]) / real'(window_cycles);
      $display("offered window, port %0d: %0d beats in %0d cycles, %0.4f a cycle", p,
               window_beats[p], window_cycles, rate);
      if (rate < least)
        least = rate;
    end
    // every port has data throughout this window, so a slice that takes less than one beat a
    // cycle is stalling on its own
    if (least < 0.99)
      fail($sformatf("slice took %0.4f beats a cycle with data offered throughout, below 0.99",
                     least));
  endtask

  // withdrawn records: a command PDU cut inside its BHS at a segment end, the port idle, then
  // more records than the ring holds with RING_RPTR held; the port must stall and write no word
  // that firmware has not released

  // the record must continue the PDU stream where the last one ended
  task automatic withdraw_record(int port, logic [143:0] header, int at, int length, int words);
    int offset;
    int pdu_length;
    logic [7:0] flags;
    offset = int'(header[63:32]);
    flags = header[31:24];
    withdraw_records[port]++;
    if (withdraw_lengths[port].size() == 0) begin
      fail($sformatf("ring %0d: record at %0d after every PDU of the phase was seen", port, at));
      return;
    end
    pdu_length = withdraw_lengths[port][0];
    if (header[127:64] != 64'h0 || header[143:128] != 16'hFFFF ||
        int'(header[23:16]) != WITHDRAW_CONN || flags[7:2] != 6'h0 || length == 0 ||
        offset != withdraw_offset[port] || flags[0] != (offset == 0) ||
        (offset == 0 && length < 48) || offset + length > pdu_length ||
        flags[1] != (offset + length == pdu_length)) begin
      fail($sformatf("ring %0d: record header %032x at %0d, expected PDU offset %0d of %0d bytes",
                     port, header[127:0], at, withdraw_offset[port], pdu_length));
      return;
    end
    for (int i = 0; i < 16 * words; i++) begin
      logic [143:0] word;
      word = ring_shadow[port][(at + 16 + 16 * (i / 16)) % ring_size[port]];
      if (i >= length) begin
        if (word[128 + i % 16])
          fail($sformatf("ring %0d: strobe of byte %0d past the record length %0d", port, i,
                         length));
      end else if (!word[128 + i % 16] ||
                   word[8 * (i % 16) +: 8] != withdraw_image[port][offset + i]) begin
        fail($sformatf("ring %0d: byte %0d of the record at PDU offset %0d is %02x (strobe %0d), sent %02x",
                       port, i, offset, word[8 * (i % 16) +: 8], word[128 + i % 16],
                       withdraw_image[port][offset + i]));
        return;
      end
    end
    if (flags[1]) begin
      for (int i = 0; i < pdu_length; i++)
        void'(withdraw_image[port].pop_front());
      void'(withdraw_lengths[port].pop_front());
      withdraw_offset[port] = 0;
    end else
      withdraw_offset[port] = offset + length;
  endtask

  // a NOP-Out without digests, data from the pattern
  task automatic withdraw_pdu(int port, int dsl, int number);
    byte unsigned header [48];
    int key;
    int pad;
    key = port * 64 + WITHDRAW_CONN;
    for (int i = 0; i < 48; i++)
      header[i] = 8'h00;
    header[0] = 8'h40;
    header[1] = 8'h80;
    header[5] = 8'(dsl >> 16);
    header[6] = 8'(dsl >> 8);
    header[7] = 8'(dsl);
    header[19] = 8'(number);
    for (int i = 20; i < 24; i++)
      header[i] = 8'hFF;
    pad = (4 - dsl % 4) % 4;
    for (int i = 0; i < 48; i++) begin
      conn_bytes[key].push_back(header[i]);
      withdraw_image[port].push_back(header[i]);
    end
    for (int i = 0; i < dsl + pad; i++) begin
      byte unsigned value;
      value = i < dsl ? pattern_byte(32'(key + 1000 * number), 32'(i)) : 8'h00;
      conn_bytes[key].push_back(value);
      withdraw_image[port].push_back(value);
    end
    withdraw_lengths[port].push_back(48 + dsl + pad);
  endtask

  task automatic withdraw_port(int port);
    int key;
    int total;
    longint beats_before;
    longint quiet_since;
    longint start;
    bit stalled;
    logic [31:0] value;
    key = port * 64 + WITHDRAW_CONN;
    apb_write(slice_reg(port, CONN_CTRL + WITHDRAW_CONN), 32'h80000000);
    configure_ring(port, 1'b0, {pool_base ^ 14'h1, 26'h0} + 40'(port) * 40'h1000, WITHDRAW_RING);
    withdraw_image[port].delete();
    withdraw_lengths[port].delete();
    withdraw_offset[port] = 0;
    withdraw_records[port] = 0;
    conn_bytes[key].delete();
    withdraw_on[port] = 1'b1;
    conn_seq[key] = conn_seq[key] - conn_seq[key] % 16 + longint'(4 * port);
    withdraw_pdu(port, 40, 0);
    for (int n = 1; n <= 4; n++)
      withdraw_pdu(port, 52 + 4 * n + port, n);
    total = conn_bytes[key].size();

    // the BHS stops after 20 to 23 bytes; a beat is offered at a falling edge, as by the streamers
    stream_busy[port] = 1'b1;
    @(negedge clk);
    send_segment(port, WITHDRAW_CONN, 20 + port, 1'b0, 0);
    repeat (200) @(negedge clk);

    // the rest cannot fit while RING_RPTR stays at 0
    stalled = 1'b0;
    fork
      begin
        send_segment(port, WITHDRAW_CONN, total - 20 - port, 1'b0, 0);
        tcp_valid[port] = 1'b0;
      end
      begin
        start = cycle;
        beats_before = stream_beats[port];
        quiet_since = cycle;
        while (!stalled && cycle - start < 5000) begin
          @(negedge clk);
          if (stream_beats[port] != beats_before) begin
            beats_before = stream_beats[port];
            quiet_since = cycle;
          end
          if (cycle - quiet_since >= 100)
            stalled = 1'b1;
          if (conn_bytes[key].size() == 0)
            break;
        end
        if (!stalled)
          fail($sformatf("port %0d took %0d bytes of records into a %0d-byte ring without RING_RPTR moving",
                         port, total, WITHDRAW_RING));
        else begin
          apb_read(slice_reg(port, RING_WPTR), value);
          if (int'(value) != ring_rp[port])
            fail($sformatf("ring %0d full: RING_WPTR %0d, records seen up to %0d", port, value,
                           ring_rp[port]));
          $display("ring %0d: stalled after a withdrawn record with %0d records, RING_WPTR %0d",
                   port, withdraw_records[port], value);
        end
        ring_auto[port] = 1'b1;
      end
    join
    stream_busy[port] = 1'b0;

    start = cycle;
    while (withdraw_lengths[port].size() > 0 && cycle - start < 5000)
      @(posedge clk);
    if (withdraw_lengths[port].size() > 0)
      fail($sformatf("ring %0d: %0d PDUs of the phase still without their records", port,
                     withdraw_lengths[port].size()));
    while (apb_busy || ring_used(port) > 0) begin
      @(posedge clk);
      if (cycle - start > 10000) begin
        fail($sformatf("ring %0d: RING_RPTR never caught up", port));
        break;
      end
    end
    apb_read(slice_reg(port, RING_WPTR), value);
    if (int'(value) != ring_rp[port])
      fail($sformatf("ring %0d after the phase: RING_WPTR %0d, records seen up to %0d", port, value,
                     ring_rp[port]));
    withdraw_on[port] = 1'b0;
    ring_on[port] = 1'b0;
    apb_write(slice_reg(port, RING_SIZE), 32'h0);
  endtask

  task automatic withdraw_phase();
    fork
      withdraw_port(0);
      withdraw_port(1);
      withdraw_port(2);
      withdraw_port(3);
    join
  endtask

  task automatic wait_ho_offered(int timeout);
    longint start;
    start = cycle;
    while (!ho_valid) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no hand-off offered after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // connection resets while a ring is full: a CONN_CTRL write with bit 31 is answered at once,
  // and bit 31 reads 1 until the slice has emptied and the reset has been applied

  localparam int FULL_RING = 256;
  // enough 48-byte commands to fill the ring and every buffer of the slice ahead of it
  localparam int FULL_COMMANDS = 40;
  localparam int FULL_ANSWER_LIMIT = 400;

  // the record continues its connection's PDU where the last record of that connection ended
  task automatic direct_record(int port, logic [143:0] header, int at, int length, int words);
    int key;
    int offset;
    int pdu_length;
    logic [7:0] flags;
    key = port * 64 + int'(header[21:16]);
    offset = int'(header[63:32]);
    flags = header[31:24];
    if (direct_lengths[key].size() == 0) begin
      fail($sformatf("ring %0d: record %032x at %0d of a connection with no PDU in flight", port,
                     header[127:0], at));
      return;
    end
    pdu_length = direct_lengths[key][0];
    if (header[127:64] != 64'h0 || header[143:128] != 16'hFFFF || header[23:22] != 2'b00 ||
        flags[7:2] != 6'h0 || length == 0 || offset != direct_offset[key] ||
        flags[0] != (offset == 0) || (offset == 0 && length < 48) ||
        offset + length > pdu_length || flags[1] != (offset + length == pdu_length)) begin
      fail($sformatf("ring %0d: record header %032x at %0d, expected conn %0d at PDU offset %0d of %0d bytes",
                     port, header[127:0], at, key % 64, direct_offset[key], pdu_length));
      return;
    end
    for (int i = 0; i < 16 * words; i++) begin
      logic [143:0] word;
      word = ring_shadow[port][(at + 16 + 16 * (i / 16)) % ring_size[port]];
      if (i >= length) begin
        if (word[128 + i % 16])
          fail($sformatf("ring %0d: strobe of byte %0d past the record length %0d", port, i,
                         length));
      end else if (!word[128 + i % 16] ||
                   word[8 * (i % 16) +: 8] != direct_image[key][offset + i]) begin
        fail($sformatf("ring %0d conn %0d: byte %0d of the record at PDU offset %0d is %02x (strobe %0d), sent %02x",
                       port, key % 64, i, offset, word[8 * (i % 16) +: 8], word[128 + i % 16],
                       direct_image[key][offset + i]));
        return;
      end
    end
    if (flags[1])
      direct_drop(key);
    else
      direct_offset[key] = offset + length;
  endtask

  function automatic void direct_drop(int key);
    for (int i = 0; i < direct_lengths[key][0]; i++)
      void'(direct_image[key].pop_front());
    void'(direct_lengths[key].pop_front());
    direct_offset[key] = 0;
  endfunction

  // a PDU without digests: a SCSI Command (opcode 0x01) or a NOP-Out with data from the pattern
  task automatic direct_pdu(int port, int conn, bit command, int dsl, int number);
    byte unsigned header [48];
    int key;
    int pad;
    key = port * 64 + conn;
    for (int i = 0; i < 48; i++)
      header[i] = 8'h00;
    header[0] = command ? 8'h01 : 8'h40;
    header[1] = command ? 8'hA0 : 8'h80;
    header[5] = 8'(dsl >> 16);
    header[6] = 8'(dsl >> 8);
    header[7] = 8'(dsl);
    header[18] = 8'(conn);
    header[19] = 8'(number);
    if (command)
      header[23] = 8'h10;
    else
      for (int i = 20; i < 24; i++)
        header[i] = 8'hFF;
    pad = (4 - dsl % 4) % 4;
    for (int i = 0; i < 48; i++) begin
      conn_bytes[key].push_back(header[i]);
      direct_image[key].push_back(header[i]);
    end
    for (int i = 0; i < dsl + pad; i++) begin
      byte unsigned value;
      value = i < dsl ? pattern_byte(32'(key + 1000 * number), 32'(i)) : 8'h00;
      conn_bytes[key].push_back(value);
      direct_image[key].push_back(value);
    end
    direct_lengths[key].push_back(48 + dsl + pad);
  endtask

  // bytes of a PDU that the stream will never send, since the connection has been reset
  task automatic direct_abandon(int port, int conn);
    int key;
    key = port * 64 + conn;
    conn_bytes[key].delete();
    if (direct_lengths[key].size() > 0)
      direct_drop(key);
  endtask

  task automatic direct_wait(int port, int conn, int offset, string what);
    int key;
    longint start;
    key = port * 64 + conn;
    start = cycle;
    while (!(offset == 0 ? direct_lengths[key].size() == 0 : direct_offset[key] == offset)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("ring %0d conn %0d: %s not written after 5000 cycles", port, conn, what));
        return;
      end
    end
  endtask

  // live initiator. It answers each R2T of its own tasks as soon as the R2T is taken, so its
  // stimulus follows the design's timing. Its R2Ts and pages are checked by rule and by the page
  // scoreboard, not against the case's lists.
  function automatic int live_range(int low, int high);
    return low + urand(high - low + 1);
  endfunction

  // the Data-Out PDUs of one R2T, the last with the F bit
  function automatic void live_answer(int task_index, int offset, int length, int gen);
    int key;
    int position;
    int datasn;
    if (live_dropped[task_index])
      return;
    key = t_port[task_index] * 64 + t_conn[task_index];
    position = offset;
    datasn = 0;
    while (position < offset + length) begin
      live_pdu_t pdu;
      int size;
      size = live_range(live_pdu_low, live_pdu_high);
      if (size > offset + length - position)
        size = offset + length - position;
      pdu.task_index = 9'(task_index);
      pdu.gen = 8'(gen);
      pdu.itt = t_itt[task_index];
      pdu.datasn = 16'(datasn);
      pdu.offset = 25'(position);
      pdu.length = 14'(size);
      pdu.final_pdu = position + size == offset + length;
      live_pdus[key].push_back(pdu);
      datasn++;
      position += size;
    end
    t_f_sent[task_index]++;
  endfunction

  function automatic void live_build(int key, live_pdu_t pdu);
    byte unsigned header [48];
    logic [31:0] state;
    logic [31:0] ttt;
    logic [31:0] datasn;
    logic [31:0] offset;
    int pad;
    ttt = {8'h00, pdu.gen, 6'h00, 1'b0, pdu.task_index};
    datasn = 32'(pdu.datasn);
    offset = 32'(pdu.offset);
    for (int i = 0; i < 48; i++)
      header[i] = 8'h00;
    header[0] = 8'h05;
    header[1] = pdu.final_pdu ? 8'h80 : 8'h00;
    header[6] = 8'(pdu.length >> 8);
    header[7] = 8'(pdu.length);
    for (int i = 0; i < 4; i++) begin
      header[16 + i] = pdu.itt[31 - 8 * i -: 8];
      header[20 + i] = ttt[31 - 8 * i -: 8];
      header[36 + i] = datasn[31 - 8 * i -: 8];
      header[40 + i] = offset[31 - 8 * i -: 8];
    end

    state = 32'hFFFFFFFF;
    for (int i = 0; i < 48; i++) begin
      conn_bytes[key].push_back(header[i]);
      state = crc32c_byte(state, header[i]);
    end
    state = ~state;
    if (live_header_digest[key]) begin
      for (int i = 0; i < 4; i++)
        conn_bytes[key].push_back(state[8 * i +: 8]);
    end

    state = 32'hFFFFFFFF;
    for (int i = 0; i < int'(pdu.length); i++) begin
      byte unsigned value;
      value = pattern_byte(pdu.itt, offset + 32'(i));
      conn_bytes[key].push_back(value);
      state = crc32c_byte(state, value);
    end
    pad = (4 - int'(pdu.length) % 4) % 4;
    for (int i = 0; i < pad; i++) begin
      conn_bytes[key].push_back(8'h00);
      state = crc32c_byte(state, 8'h00);
    end
    state = ~state;
    if (live_data_digest[key] && pdu.length != 0) begin
      for (int i = 0; i < 4; i++)
        conn_bytes[key].push_back(state[8 * i +: 8]);
    end
  endfunction

  // whole PDUs until count bytes are ready
  function automatic int live_fill(int key, int count);
    while (conn_bytes[key].size() < count && live_pdus[key].size() > 0)
      live_build(key, live_pdus[key].pop_front());
    return conn_bytes[key].size() < count ? conn_bytes[key].size() : count;
  endfunction

  function automatic int live_pick(int port);
    int ready [$];
    for (int conn = 0; conn < 64; conn++) begin
      int key;
      key = port * 64 + conn;
      if (live_conn_on[key] && (conn_bytes[key].size() > 0 || live_pdus[key].size() > 0))
        ready.push_back(conn);
    end
    if (ready.size() == 0)
      return -1;
    return ready[urand(ready.size())];
  endfunction

  // segments of random connections back to back, for as long as there is data
  task automatic live_stream(int port);
    stream_busy[port] = 1'b1;
    while (!stream_abort[port]) begin
      int conn;
      conn = live_pick(port);
      if (conn < 0) begin
        if (!live_go[port])
          break;
        @(negedge clk);
        continue;
      end
      send_segment(port, conn,
                   live_fill(port * 64 + conn, live_range(live_segment_low, live_segment_high)),
                   1'b0, 0);
    end
    if (stream_abort[port])
      live_go[port] = 1'b0;
    tcp_valid[port] = 1'b0;
    stream_busy[port] = 1'b0;
  endtask

  // the next command is presented as soon as an ABORT is taken, and the ABORT's service has
  // ended when cmd_ready rises again
  task automatic live_command(live_cmd_t command);
    int task_index;
    int key;
    task_index = int'(command.task_index);
    if (command.op == 1'b0) begin
      live_task[task_index] = 1'b1;
      live_dropped[task_index] = 1'b0;
      live_done[task_index] = 1'b0;
      open_task(task_index, int'(command.port), int'(command.conn), command.itt,
                int'(command.edtl), 1'b0);
      last_activity = cycle;
      return;
    end

    // the initiator sends nothing more for the task
    live_dropped[task_index] = 1'b1;
    key = t_port[task_index] * 64 + t_conn[task_index];
    for (int i = live_pdus[key].size() - 1; i >= 0; i--) begin
      if (int'(live_pdus[key][i].task_index) == task_index)
        live_pdus[key].delete(i);
    end
    send_command(1'b1, task_index, 0, 0, 32'h0, 0);
    last_activity = cycle;
    fork
      begin
        @(negedge clk);
        while (!cmd_ready && !live_cancel)
          @(negedge clk);
        t_open[task_index] = 1'b0;
        for (int s = 0; s < 16; s++) begin
          if (s_state[task_index][s] == 1)
            s_state[task_index][s] = 3;
        end
        live_done[task_index] = 1'b1;
      end
    join_none
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (live_cmds.size() == 0)
        continue;
      live_cmd_busy = 1'b1;
      begin
        live_cmd_t command;
        command = live_cmds.pop_front();
        repeat (int'(command.delay))
          @(negedge clk);
        if (!live_cancel)
          live_command(command);
      end
      live_cmd_busy = 1'b0;
    end
  end

  function automatic bit live_task_done(int task_index);
    int pages;
    pages = (t_edtl[task_index] + 4095) / 4096;
    return live_done[task_index] ||
           (!live_dropped[task_index] && t_next[task_index] == t_edtl[task_index] &&
            t_ho_count[task_index] == pages);
  endfunction

  function automatic bit live_idle(output string reason);
    if (live_cmds.size() > 0 || live_cmd_busy) begin
      reason = $sformatf("%0d commands not yet taken", live_cmds.size() + int'(live_cmd_busy));
      return 1'b0;
    end
    for (int t = 0; t < TASKS; t++) begin
      if (live_task[t] && !live_task_done(t)) begin
        reason = $sformatf("task %0d has had R2Ts up to %0d of %0d bytes and %0d of %0d pages handed off",
                           t, t_next[t], t_edtl[t], t_ho_count[t], (t_edtl[t] + 4095) / 4096);
        return 1'b0;
      end
    end
    for (int key = 0; key < 256; key++) begin
      if (live_conn_on[key] && (conn_bytes[key].size() > 0 || live_pdus[key].size() > 0)) begin
        reason = $sformatf("port %0d conn %0d has %0d bytes and %0d PDUs to send", key / 64,
                           key % 64, conn_bytes[key].size(), live_pdus[key].size());
        return 1'b0;
      end
    end
    if (release_due.size() > 0 || rel_valid) begin
      reason = "releases pending";
      return 1'b0;
    end
    if (cycle - last_activity < 200) begin
      reason = "recent activity";
      return 1'b0;
    end
    reason = "";
    return 1'b1;
  endfunction

  function automatic longint beats_taken();
    longint total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += stream_beats[p];
    return total;
  endfunction

  task automatic live_stop();
    live_cmds.delete();
    live_cancel = 1'b1;
    while (live_cmd_busy)
      @(negedge clk);
    @(negedge clk);
    live_cancel = 1'b0;
    for (int p = 0; p < 4; p++)
      live_go[p] = 1'b0;
    for (int key = 0; key < 256; key++) begin
      live_pdus[key].delete();
      live_conn_on[key] = 1'b0;
    end
    for (int t = 0; t < TASKS; t++)
      live_task[t] = 1'b0;
  endtask

  // live tasks ended, pages back, generator idle
  task automatic live_end(int timeout, int stall);
    longint start;
    longint quiet_since;
    longint beats;
    longint activity;
    string reason;
    logic [31:0] status;
    start = cycle;
    quiet_since = cycle;
    beats = beats_taken();
    activity = last_activity;
    while (!live_idle(reason)) begin
      @(posedge clk);
      if (beats_taken() != beats || last_activity != activity) begin
        beats = beats_taken();
        activity = last_activity;
        quiet_since = cycle;
      end
      if (cycle - quiet_since >= stall || cycle - start >= timeout) begin
        string state;
        state = cycle - quiet_since >= stall ?
                $sformatf("stopped for %0d cycles", cycle - quiet_since) :
                $sformatf("still running after %0d cycles", cycle - start);
        apb_read(REG_STATUS, status);
        fail($sformatf("live traffic %s: %s; cmd_ready %0d, tcp_ready %b, STATUS %08x", state,
                       reason, cmd_ready, tcp_ready, status));
        live_stop();
        return;
      end
    end
    live_stop();
    wait_free(40000);
    apb_read(REG_STATUS, status);
    if (status[2] != 1'b1)
      fail($sformatf("STATUS %08x once every live task has ended, the R2T generator not idle",
                     status));
  endtask

  // sustained rate, once every live task has had its first 16 pages handed off
  task automatic live_window(int cycles, int timeout);
    longint start;
    longint beats [4];
    real least;
    start = cycle;
    forever begin
      bit ready;
      ready = live_cmds.size() == 0 && !live_cmd_busy;
      for (int t = 0; t < TASKS; t++) begin
        if (live_task[t] && t_open[t] && t_ho_count[t] < 16)
          ready = 1'b0;
      end
      if (ready)
        break;
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("live tasks without their first 16 pages after %0d cycles", timeout));
        return;
      end
    end
    $display("sustained window of %0d cycles from cycle %0d, %0d cycles after the OPENs were queued",
             cycles, cycle, cycle - start);
    for (int p = 0; p < 4; p++)
      beats[p] = stream_beats[p];
    repeat (cycles) @(posedge clk);
    least = 1.0;
    for (int p = 0; p < 4; p++) begin
      real rate;
      rate = real'(stream_beats[p] - beats[p]) / real'(cycles);
      $display("port %0d: %0d beats in %0d cycles, %0.4f a cycle", p, stream_beats[p] - beats[p],
               cycles, rate);
      if (rate < least)
        least = rate;
    end
    $display("FIGURE slice_beats_per_cycle %0.4f", least);
  endtask

  // the stream of a connection stalls: no beat accepted for 100 cycles with bytes still to send
  task automatic direct_stall(int port, int conn, output bit stalled);
    longint beats_before;
    longint quiet_since;
    longint start;
    start = cycle;
    beats_before = stream_beats[port];
    quiet_since = cycle;
    stalled = 1'b0;
    while (cycle - start < 5000 && conn_bytes[port * 64 + conn].size() > 0) begin
      @(negedge clk);
      if (stream_beats[port] != beats_before) begin
        beats_before = stream_beats[port];
        quiet_since = cycle;
      end
      if (cycle - quiet_since >= 100) begin
        stalled = 1'b1;
        break;
      end
    end
    if (!stalled)
      fail($sformatf("port %0d did not stall on its full %0d-byte ring", port, FULL_RING));
  endtask

  // a connection reset written while the ring is full is answered within the limit; the run
  // ends when it is not, because every later APB access would wait behind it
  task automatic reset_while_full(int port, int conn);
    logic [31:0] rdata;
    bit error;
    bit done;
    bit finished;
    longint start;
    finished = 1'b0;
    start = cycle;
    fork
      begin
        apb_access(1'b1, slice_reg(port, CONN_CTRL + conn), 32'h80000000, rdata, error, done);
        finished = 1'b1;
      end
    join_none
    while (!finished && cycle - start < FULL_ANSWER_LIMIT)
      @(posedge clk);
    if (!finished) begin
      fail($sformatf("CONN_CTRL reset of port %0d conn %0d, written while the ring is full, not answered in %0d cycles",
                     port, conn, FULL_ANSWER_LIMIT));
      finish_run();
      return;
    end
    if (!done || error)
      fail($sformatf("CONN_CTRL reset of port %0d conn %0d: done %0d error %0d", port, conn, done,
                     error));
    if (verbose)
      $display("CONN_CTRL reset of port %0d conn %0d answered in %0d cycles", port, conn,
               cycle - start);
    apb_read(slice_reg(port, CONN_CTRL + conn), rdata);
    if (rdata != 32'h80000000)
      fail($sformatf("CONN_CTRL of port %0d conn %0d reads %08x while its reset is pending, expected 80000000",
                     port, conn, rdata));
  endtask

  task automatic reset_applied(int port, int conn);
    logic [31:0] rdata;
    longint start;
    start = cycle;
    forever begin
      apb_read(slice_reg(port, CONN_CTRL + conn), rdata);
      if (rdata == 32'h0)
        return;
      if (cycle - start > 2000) begin
        fail($sformatf("CONN_CTRL of port %0d conn %0d reads %08x 2000 cycles after the ring drained",
                       port, conn, rdata));
        return;
      end
    end
  endtask

  // the ring is full with RING_WPTR at the end of the records seen, and the port takes no beat
  task automatic check_full(int port);
    logic [31:0] value;
    longint beats;
    beats = stream_beats[port];
    apb_read(slice_reg(port, RING_WPTR), value);
    if (int'(value) != ring_rp[port])
      fail($sformatf("ring %0d full: RING_WPTR %0d, records seen up to %0d", port, value,
                     ring_rp[port]));
    if (ring_used(port) + 64 <= FULL_RING - 16)
      fail($sformatf("port %0d stalled with %0d of %0d ring bytes in use", port, ring_used(port),
                     FULL_RING));
    if (stream_beats[port] != beats)
      fail($sformatf("port %0d took a beat while its ring was full", port));
  endtask

  task automatic reset_full_phase();
    int port;
    bit stalled;
    logic [31:0] value;
    longint start;
    port = 0;
    for (int conn = 1; conn <= 5; conn++) begin
      int key;
      key = port * 64 + conn;
      apb_write(slice_reg(port, CONN_CTRL + conn), 32'h80000000);
      conn_bytes[key].delete();
      direct_image[key].delete();
      direct_lengths[key].delete();
      direct_offset[key] = 0;
      conn_seq[key] = conn_seq[key] - conn_seq[key] % 16;
    end
    configure_ring(port, 1'b0, {pool_base ^ 14'h1, 26'h0} + 40'h8000, FULL_RING);
    direct_on[port] = 1'b1;
    stream_busy[port] = 1'b1;

    // conn 2 stops inside the data of a NOP-Out, then conn 1 fills the ring with commands
    direct_pdu(port, 2, 1'b0, 200, 0);
    @(negedge clk);
    send_segment(port, 2, 60, 1'b0, 0);
    tcp_valid[port] = 1'b0;
    direct_wait(port, 2, 60, "the record of the cut NOP-Out");
    for (int n = 0; n < FULL_COMMANDS; n++)
      direct_pdu(port, 1, 1'b1, 0, n);
    fork
      begin
        @(negedge clk);
        send_segment(port, 1, FULL_COMMANDS * 48, 1'b0, 0);
        tcp_valid[port] = 1'b0;
      end
      begin
        direct_stall(port, 1, stalled);
        if (stalled)
          check_full(port);
        reset_while_full(port, 2);
        reset_while_full(port, 5);
        if (stalled)
          check_full(port);
        ring_auto[port] = 1'b1;
      end
    join
    direct_wait(port, 1, 0, "the commands");
    reset_applied(port, 2);
    reset_applied(port, 5);

    // the reset dropped the rest of the NOP-Out, so conn 2 starts a new PDU
    direct_abandon(port, 2);
    direct_pdu(port, 2, 1'b0, 24, 1);
    @(negedge clk);
    send_segment(port, 2, 72, 1'b0, 0);
    tcp_valid[port] = 1'b0;
    direct_wait(port, 2, 0, "the NOP-Out after the reset");

    // conn 5 fills the ring again, and every other connection is reset while it is full, one of
    // them cut inside a BHS
    while (apb_busy)
      @(posedge clk);
    ring_auto[port] = 1'b0;
    direct_pdu(port, 3, 1'b1, 0, 0);
    @(negedge clk);
    send_segment(port, 3, 20, 1'b0, 0);
    tcp_valid[port] = 1'b0;
    for (int n = 0; n < FULL_COMMANDS; n++)
      direct_pdu(port, 5, 1'b1, 0, n);
    fork
      begin
        @(negedge clk);
        send_segment(port, 5, FULL_COMMANDS * 48, 1'b0, 0);
        tcp_valid[port] = 1'b0;
      end
      begin
        direct_stall(port, 5, stalled);
        for (int conn = 0; conn < 64; conn++) begin
          if (conn != 5)
            reset_while_full(port, conn);
        end
        if (stalled)
          check_full(port);
        ring_auto[port] = 1'b1;
      end
    join
    direct_wait(port, 5, 0, "the commands");
    for (int conn = 0; conn < 64; conn++)
      reset_applied(port, conn);
    direct_abandon(port, 3);
    direct_pdu(port, 3, 1'b1, 0, 1);
    direct_pdu(port, 4, 1'b1, 0, 0);
    @(negedge clk);
    send_segment(port, 3, 48, 1'b0, 0);
    send_segment(port, 4, 48, 1'b0, 0);
    tcp_valid[port] = 1'b0;
    direct_wait(port, 3, 0, "the command after the reset");
    direct_wait(port, 4, 0, "the command after the reset");
    stream_busy[port] = 1'b0;

    start = cycle;
    while (apb_busy || ring_used(port) > 0) begin
      @(posedge clk);
      if (cycle - start > 10000) begin
        fail($sformatf("ring %0d: RING_RPTR never caught up", port));
        break;
      end
    end
    apb_read(slice_reg(port, RING_WPTR), value);
    if (int'(value) != ring_rp[port])
      fail($sformatf("ring %0d after the phase: RING_WPTR %0d, records seen up to %0d", port, value,
                     ring_rp[port]));
    direct_on[port] = 1'b0;
    ring_on[port] = 1'b0;
    apb_write(slice_reg(port, RING_SIZE), 32'h0);
  endtask

  // connection resets in the middle of a PDU (last phase of +test=limits). A reset applied between two
  // beats of one segment, as well as one applied between two segments, clears the connection's
  // delineation state, and the bytes that the port accepts after the write's response start a
  // new PDU (Interface, "Slice registers" and "Where requests meet").

  // the unsent rest of the connection's PDU in progress is dropped
  function automatic void conn_drop(int port, int conn);
    int key;
    key = port * 64 + conn;
    if (conn_bytes[key].size() > 0 && conn_f_task[key] >= 0)
      t_f_sent[conn_f_task[key]]--;
    conn_bytes[key].delete();
    conn_f_task[key] = -1;
  endfunction

  function automatic string conn_cut_text(int kind, int region, int count, int pending);
    string where;
    string others;
    string part;
    part = region == 0 ? "BHS" : "data segment";
    where = $sformatf("after %0d bytes of the %s of its PDU", count, part);
    others = "";
    if (pending > 1)
      others = $sformatf(", one of %0d resets pending at once", pending);
    case (kind)
      0: return $sformatf("reset between two segments %s%s", where, others);
      1: return $sformatf("reset between two beats of one segment %s, one of %0d resets pending at once, next beat from lane 0",
                          where, pending);
      default: return $sformatf("stopped between two beats of one segment %s while another connection was reset, then the segment went on",
                                where);
    endcase
  endfunction

  // CONN_CTRL reads the wanted value, once or until it does
  task automatic conn_state(int port, int conn, logic [31:0] wanted, bit poll, int timeout);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      apb_read(slice_reg(port, CONN_CTRL + conn), value);
      if (value == wanted)
        return;
      if (!poll) begin
        fail($sformatf("CONN_CTRL of port %0d conn %0d reads %08x with bw_ready of the port held low and its writes waiting in the slice, expected %08x (reset pending)",
                       port, conn, value, wanted));
        return;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("CONN_CTRL of port %0d conn %0d reads %08x %0d cycles after the slice could empty, expected %08x (reset applied)",
                       port, conn, value, timeout, wanted));
        return;
      end
    end
  endtask

  // the Data-Out that ends R2T 0 of the task (EDTL 8192, MaxBurstLength 4096, MaxOutstandingR2T
  // 1) has been placed: its page is handed off with every byte right, and R2T 1 follows, which
  // the generator presents only once R2T 0 has been completed
  task automatic conn_reset_check(int port, int conn, int task_index, int kind, int region,
                                  int count, int pending, int timeout);
    longint start;
    string what;
    string page;
    string r2t;
    start = cycle;
    while ((t_ho_count[task_index] < 1 || t_r2t_count[task_index] < 2) &&
           cycle - start < timeout)
      @(posedge clk);
    what = conn_cut_text(kind, region, count, pending);
    if (t_ho_count[task_index] < 1)
      page = "never handed off";
    else if (t_ho_bad[task_index] > 0)
      page = "handed off with bytes that are not the Data-Out's";
    else
      page = "handed off";
    if (t_r2t_count[task_index] < 2)
      r2t = "never came (R2T 0 not completed)";
    else
      r2t = "presented";
    if (t_ho_count[task_index] < 1 || t_r2t_count[task_index] < 2 || t_ho_bad[task_index] > 0)
      fail($sformatf("%s: port %0d conn %0d %s: its next Data-Out (task %0d, the one that ends R2T 0) was not placed: page %s, R2T 1 %s after %0d cycles",
                     test_name, port, conn, what, task_index, page, r2t, timeout));
    else
      $display("%s: port %0d conn %0d %s: Data-Out of task %0d placed, page handed off, R2T 1 presented",
               test_name, port, conn, what, task_index);
  endtask

  // main
  initial begin
    errors = 0;
    cycle = 0;
    epoch = 0;
    seed = 1;
    max_cycles = 1000000;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    probe_value = 32'h0;
    replay_value = 32'h0;
    probe_count = 0;
    apb_resets = 0;
    withdraw_done = 1'b0;
    test_name = "workload";
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545F491 ^ 32'(seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;

    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tcp_valid = '0;
    tcp_last = '0;
    for (int p = 0; p < 4; p++) begin
      tcp_data[p] = '0;
      tcp_keep[p] = '0;
      tcp_conn[p] = '0;
      stream_go[p] = 1'b0;
      flood_go[p] = 1'b0;
      stream_busy[p] = 1'b0;
      stream_abort[p] = 1'b0;
      seg_ptr[p] = 0;
      stream_beats[p] = 0;
      timed_first[p] = 0;
      timed_last[p] = 0;
      timed_beats[p] = 0;
      timed_extra[p] = 0;
      ring_on[p] = 1'b0;
      ring_auto[p] = 1'b0;
      ring_hold[p] = 1'b0;
      ring_rp[p] = 0;
      ring_rp_written[p] = 0;
      ring_rp_sent[p] = 0;
      withdraw_on[p] = 1'b0;
      direct_on[p] = 1'b0;
      bw_hold[p] = 1'b0;
      ring_expect_ptr[p] = 0;
      ring_last_write[p] = 0;
      window_beats[p] = 0;
    end
    bw_ready = '0;
    cmd_valid = 1'b0;
    cmd_op = 1'b0;
    cmd_task = '0;
    cmd_port = '0;
    cmd_conn = '0;
    cmd_itt = '0;
    cmd_edtl = '0;
    r2t_ready = 1'b0;
    ho_ready = 1'b0;
    rel_valid = 1'b0;
    rel_task = '0;
    rel_slot = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_busy = 1'b0;
    bw_ready_pct = 100;
    ho_ready_pct = 100;
    r2t_ready_pct = 100;
    cmd_gap_pct = 0;
    tcp_gap_pct = 0;
    release_delay = 8;
    release_held = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall = 0;
    core_reset_rise = 0;
    apb_reset_fall = 0.0;
    apb_edges_in_reset = 0;
    apb_in_reset = 1'b1;
    pool_base = '0;
    r2ts_since_reset = 0;
    last_activity = 0;
    window_armed = 1'b0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_cycles = 0;
    live_cmd_busy = 1'b0;
    live_cancel = 1'b0;
    live_segment_low = 1448;
    live_segment_high = 8948;
    live_pdu_low = 8192;
    live_pdu_high = 8192;
    for (int p = 0; p < 4; p++)
      live_go[p] = 1'b0;
    for (int t = 0; t < TASKS; t++) begin
      t_open[t] = 1'b0;
      t_opens[t] = 0;
      t_gen[t] = -1;
      t_last_gen[t] = -1;
      t_r2t_count[t] = 0;
      t_ho_count[t] = 0;
      t_f_sent[t] = 0;
      t_ho_bad[t] = 0;
      for (int s = 0; s < 16; s++) begin
        s_state[t][s] = 0;
        s_window[t][s] = 0;
        s_page[t][s] = 0;
        s_cover_cycle[t][s] = 0;
      end
    end
    for (int i = 0; i < 16384; i++) begin
      page_state[i] = 0;
      page_seen[i] = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      conn_seq[k] = 0;
      conn_f_task[k] = -1;
      session_burst[k] = 0;
      session_limit[k] = 0;
    end

    load_case();

    // power-on reset of both domains
    #40.0;
    @(posedge apb_clk);
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    @(posedge clk);
    rst_n = 1'b1;
    core_reset_rise = cycle;
    core_in_reset = 1'b0;
    repeat (300) @(posedge clk);

    run_ops();
    if (test_name == "commands" && !withdraw_done)
      withdraw_phase();
    if (window_armed)
      report_window();
    finish_run();
  end

endmodule
