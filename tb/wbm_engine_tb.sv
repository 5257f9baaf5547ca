module wbm_engine_tb;
  import wbm_pkg::*;

  localparam int ST_FREE = 0;
  localparam int ST_ALLOC = 1;
  localparam int ST_HANDED = 2;

  localparam int PH_CLOSED = 0;
  localparam int PH_OPENING = 1;
  localparam int PH_OPEN = 2;
  localparam int PH_CLOSING = 3;

  localparam int WHY_HIT = 0;
  localparam int WHY_INVALID = 1;
  localparam int WHY_WINDOW = 2;
  localparam int WHY_CLOSED = 3;
  localparam int WHY_GEN = 4;

  localparam int SETTLE_NONE = 0;
  localparam int SETTLE_CONTEXT = 1;
  localparam int SETTLE_SLOT = 2;
  localparam int SETTLE_STRICT = 3;

  localparam int HOLD_RELEASE = 0;
  localparam int HOLD_ABORT = 1;

  localparam int TP_CREDITS = 4;
  localparam int TEV_CREDITS = 8;
  localparam int PF_CREDITS = 4;
  localparam int RESET_CYCLES = 45;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_LIMIT = 264;
  localparam int ROUND_TRIP_LIMIT = 10;
  localparam int FENCE_BOUND = 300;
  localparam int LOOKUP_AGE_LIMIT = 4000;
  localparam int RELEASE_WAIT_LIMIT = 400;
  localparam int MAX_ERRORS = 20;
  localparam int EDTL_MAX = 1 << 24;

  // run options
  string test_name;
  int seed;
  real period_ns;
  int high_ps;
  int low_ps;
  int cycle_limit;
  int errors;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit started = 1'b0;
  int cycle;
  int reset_hold;
  int reset_assert_cycle;
  int release_cycle;
  bit sweep_done;
  int sweep_cycles;

  // dut ports
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic lk_req_valid [PORTS];
  logic [TASK_W-1:0] lk_req_task [PORTS];
  logic [GEN_W-1:0] lk_req_gen [PORTS];
  logic [SLOT_W-1:0] lk_req_slot [PORTS];
  logic [WIN_W-1:0] lk_req_window [PORTS];
  logic [TAG_W-1:0] lk_req_tag [PORTS];
  logic lk_credit [PORTS];
  logic lk_rsp_valid [PORTS];
  logic [TAG_W-1:0] lk_rsp_tag [PORTS];
  logic lk_rsp_hit [PORTS];
  logic [PAGE_W-1:0] lk_rsp_page [PORTS];
  logic lk_done [PORTS];

  logic fl_valid [PORTS];
  logic [TASK_W-1:0] fl_task [PORTS];
  logic [GEN_W-1:0] fl_gen [PORTS];
  logic [SLOT_W-1:0] fl_slot [PORTS];
  logic [WIN_W-1:0] fl_window [PORTS];
  logic [FILL_W-1:0] fl_count [PORTS];
  logic fl_final [PORTS];
  logic fl_credit [PORTS];

  logic tp_valid;
  logic [2:0] tp_op;
  logic [TASK_W-1:0] tp_task;
  logic [SLOT_W-1:0] tp_slot;
  logic tp_half;
  logic [63:0] tp_wdata;
  logic [PAGE_W-1:0] tp_page;
  logic [WIN_W-1:0] tp_window;
  logic tp_credit;
  logic tp_rsp_valid;
  logic [63:0] tp_rsp_data;

  logic tev_valid;
  logic [1:0] tev_op;
  logic [TASK_W-1:0] tev_task;
  logic [GEN_W-1:0] tev_gen;
  logic [SLOT_W-1:0] tev_slot;
  logic tev_credit;

  logic pf_valid;
  logic [PAGE_W-1:0] pf_page;
  logic pf_credit;

  logic ho_valid;
  logic ho_ready;
  logic [ADDR_W-1:12] ho_addr;
  logic [12:0] ho_length;
  logic [TASK_W-1:0] ho_task;
  logic [SLOT_W-1:0] ho_slot;
  logic ho_last;

  logic rel_valid;
  logic rel_ready;
  logic [TASK_W-1:0] rel_task;
  logic [SLOT_W-1:0] rel_slot;

  logic cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_rsp_valid;
  logic [31:0] cfg_rsp_rdata;
  logic cfg_rsp_error;

  wbm_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_task(lk_req_task[0]),
    .lk0_req_gen(lk_req_gen[0]),
    .lk0_req_slot(lk_req_slot[0]),
    .lk0_req_window(lk_req_window[0]),
    .lk0_req_tag(lk_req_tag[0]),
    .lk0_credit(lk_credit[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_tag(lk_rsp_tag[0]),
    .lk0_rsp_hit(lk_rsp_hit[0]),
    .lk0_rsp_page(lk_rsp_page[0]),
    .lk0_done(lk_done[0]),
    .fl0_valid(fl_valid[0]),
    .fl0_task(fl_task[0]),
    .fl0_gen(fl_gen[0]),
    .fl0_slot(fl_slot[0]),
    .fl0_window(fl_window[0]),
    .fl0_count(fl_count[0]),
    .fl0_final(fl_final[0]),
    .fl0_credit(fl_credit[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_task(lk_req_task[1]),
    .lk1_req_gen(lk_req_gen[1]),
    .lk1_req_slot(lk_req_slot[1]),
    .lk1_req_window(lk_req_window[1]),
    .lk1_req_tag(lk_req_tag[1]),
    .lk1_credit(lk_credit[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_tag(lk_rsp_tag[1]),
    .lk1_rsp_hit(lk_rsp_hit[1]),
    .lk1_rsp_page(lk_rsp_page[1]),
    .lk1_done(lk_done[1]),
    .fl1_valid(fl_valid[1]),
    .fl1_task(fl_task[1]),
    .fl1_gen(fl_gen[1]),
    .fl1_slot(fl_slot[1]),
    .fl1_window(fl_window[1]),
    .fl1_count(fl_count[1]),
    .fl1_final(fl_final[1]),
    .fl1_credit(fl_credit[1]),
    .lk2_req_valid(lk_req_valid[2]),
    .lk2_req_task(lk_req_task[2]),
    .lk2_req_gen(lk_req_gen[2]),
    .lk2_req_slot(lk_req_slot[2]),
    .lk2_req_window(lk_req_window[2]),
    .lk2_req_tag(lk_req_tag[2]),
    .lk2_credit(lk_credit[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_tag(lk_rsp_tag[2]),
    .lk2_rsp_hit(lk_rsp_hit[2]),
    .lk2_rsp_page(lk_rsp_page[2]),
    .lk2_done(lk_done[2]),
    .fl2_valid(fl_valid[2]),
    .fl2_task(fl_task[2]),
    .fl2_gen(fl_gen[2]),
    .fl2_slot(fl_slot[2]),
    .fl2_window(fl_window[2]),
    .fl2_count(fl_count[2]),
    .fl2_final(fl_final[2]),
    .fl2_credit(fl_credit[2]),
    .lk3_req_valid(lk_req_valid[3]),
    .lk3_req_task(lk_req_task[3]),
    .lk3_req_gen(lk_req_gen[3]),
    .lk3_req_slot(lk_req_slot[3]),
    .lk3_req_window(lk_req_window[3]),
    .lk3_req_tag(lk_req_tag[3]),
    .lk3_credit(lk_credit[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]),
    .lk3_rsp_tag(lk_rsp_tag[3]),
    .lk3_rsp_hit(lk_rsp_hit[3]),
    .lk3_rsp_page(lk_rsp_page[3]),
    .lk3_done(lk_done[3]),
    .fl3_valid(fl_valid[3]),
    .fl3_task(fl_task[3]),
    .fl3_gen(fl_gen[3]),
    .fl3_slot(fl_slot[3]),
    .fl3_window(fl_window[3]),
    .fl3_count(fl_count[3]),
    .fl3_final(fl_final[3]),
    .fl3_credit(fl_credit[3]),
    .tp_valid(tp_valid),
    .tp_op(tp_op),
    .tp_task(tp_task),
    .tp_slot(tp_slot),
    .tp_half(tp_half),
    .tp_wdata(tp_wdata),
    .tp_page(tp_page),
    .tp_window(tp_window),
    .tp_credit(tp_credit),
    .tp_rsp_valid(tp_rsp_valid),
    .tp_rsp_data(tp_rsp_data),
    .tev_valid(tev_valid),
    .tev_op(tev_op),
    .tev_task(tev_task),
    .tev_gen(tev_gen),
    .tev_slot(tev_slot),
    .tev_credit(tev_credit),
    .pf_valid(pf_valid),
    .pf_page(pf_page),
    .pf_credit(pf_credit),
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
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_rdata(cfg_rsp_rdata),
    .cfg_rsp_error(cfg_rsp_error)
  );

  // request and bookkeeping records
  typedef struct {
    int task_id;
    int slot;
    int window;
    int gen;
    int not_before;
    bit timed;
  } lookup_request_t;

  typedef struct {
    bit busy;
    int task_id;
    int slot;
    int window;
    int gen;
    bit exact;
    int reason;
    bit ok_miss;
    bit ok_hit_a;
    int page_a;
    bit ok_hit_b;
    int page_b;
    int sent;
    bit timed;
  } lookup_state_t;

  typedef struct {
    int due;
    bit hit;
    int page;
  } done_entry_t;

  typedef struct {
    int task_id;
    int slot;
    int window;
    int gen;
    int count;
    bit final_bit;
    int not_before;
  } fill_request_t;

  typedef struct {
    logic [2:0] op;
    int task_id;
    int slot;
    bit half;
    logic [63:0] wdata;
    int page;
    int window;
    int not_before;
    int settle;
  } task_request_t;

  typedef struct {
    logic [63:0] data;
    logic [63:0] mask;
    int settle;
    int task_id;
    int slot;
  } read_expect_t;

  typedef struct {
    int task_id;
    int slot;
    int not_before;
  } release_request_t;

  typedef struct {
    bit write;
    int addr;
    logic [31:0] wdata;
    bit expect_error;
    bit check_data;
    logic [31:0] expect_data;
  } cfg_request_t;

  // reference model of the engine state
  int slot_state [TASKS][SLOTS];
  int slot_page [TASKS][SLOTS];
  int slot_window [TASKS][SLOTS];
  int slot_fill [TASKS][SLOTS];
  int slot_planned [TASKS][SLOTS];
  bit slot_unsettled [TASKS][SLOTS];
  bit slot_prev_valid [TASKS][SLOTS];
  bit slot_busy [TASKS][SLOTS];
  bit slot_ho_due [TASKS][SLOTS];
  bit slot_ho_maybe [TASKS][SLOTS];
  int slot_ho_length [TASKS][SLOTS];
  bit slot_ho_last [TASKS][SLOTS];
  int slot_ho_seen [TASKS][SLOTS];
  bit slot_ho_done [TASKS][SLOTS];
  int slot_fill_sent [TASKS][SLOTS];
  int slot_block_until [TASKS][SLOTS];
  bit slot_stale_release [TASKS][SLOTS];
  ctx_lo_t ctx_lo [TASKS];
  ctx_hi_t ctx_hi [TASKS];
  ctx_lo_t ctx_prev_lo [TASKS];
  int ctx_unsettled [TASKS];
  int task_phase [TASKS];
  int task_gen [TASKS];
  int task_lookups [TASKS];
  logic [POOL_BASE_W-1:0] pool_base;

  // page pool and fence
  int pool [$];
  bit page_in_pool [PAGES];
  bit page_held [PAGES];
  bit page_maybe [PAGES];
  int held_kind [PAGES];
  int held_task [PAGES];
  int held_slot [PAGES];
  int held_need [PAGES][PORTS];
  int held_live [PAGES][PORTS];
  int held_arm_cycle [PAGES];
  bit held_live_set [PAGES];
  int held_ready_cycle [PAGES];
  int held_list [$];
  int fence_wait_max;

  // expected task events
  int expect_event [longint];
  int optional_event [longint];
  int expect_event_total;

  // lookup ports
  lookup_request_t lk_queue [PORTS][$];
  lookup_state_t lookups [PORTS][16];
  done_entry_t done_queue [PORTS][$];
  int lk_cred [PORTS];
  int lk_sent [PORTS];
  int lk_resp [PORTS];
  int lk_done_sent [PORTS];
  bit done_stall [PORTS];
  int done_keep [PORTS];
  int done_delay_max;
  int round_trip_max;
  int round_trip_min;
  int why_seen [5];

  // fill ports
  fill_request_t fl_queue [PORTS][$];
  int fl_cred [PORTS];
  int fills_sent;
  int fills_dropped;
  int fill_first_sent;

  // task port
  task_request_t tp_queue [$];
  read_expect_t read_queue [$];
  int tp_cred;

  // events, freed pages, hand-offs and releases
  int eng_tev_cred;
  int eng_pf_cred;
  int tev_return [$];
  int pf_return [$];
  bit tev_credit_stall;
  bit pf_credit_stall;
  int pf_credit_allow;
  bit pf_logging;
  int pf_log [$];
  int credit_delay_max;
  int ho_ready_percent;
  bit ho_stall;
  bit ho_pending;
  bit ho_settled;
  logic [ADDR_W-1:12] ho_hold_addr;
  logic [12:0] ho_hold_length;
  logic [TASK_W-1:0] ho_hold_task;
  logic [SLOT_W-1:0] ho_hold_slot;
  logic ho_hold_last;
  int ho_count;
  int handoffs_since_reset;
  int stale_since_reset;
  int dropped_since_reset;
  int fills_since_reset;
  int lookups_since_reset;
  int allocs_refused;
  int pages_lost;
  bit dropped_exact;
  int last_fill_sent [TASKS];
  int expect_ho_total;
  int maybe_total;
  bit auto_release;
  int release_delay_max;
  release_request_t rel_queue [$];
  bit rel_active;
  release_request_t rel_current;
  int rel_since;
  int releases_valid;
  int releases_stale;
  int release_wait_max;

  // cfg bus
  cfg_request_t cfg_queue [$];
  bit cfg_busy;
  cfg_request_t cfg_current;
  int cfg_sent;
  logic [31:0] cfg_results [$];

  // measurement
  bit measuring;
  int measure_bank;
  int measure_count;
  int measure_first;
  int measure_last;
  int measure_work;
  int measure_unpriced;

  // traffic generator settings
  int managed [$];
  int rate_open;
  int rate_alloc;
  int rate_lookup;
  int rate_fill;
  int rate_zero;
  int rate_stale;
  int rate_stale_release;
  int rate_context;
  int rate_abort;
  int rate_miss;
  int pool_floor;

  // utilities
  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int bank_of(int task_id);
    return task_id % BANKS;
  endfunction

  function automatic int page_start(int window, int slot);
    return (window << 16) | (slot << 12);
  endfunction

  function automatic int target_of(int task_id, int window, int slot);
    int rest;
    rest = int'(ctx_lo[task_id].edtl) - page_start(window, slot);
    return (rest > 4096) ? 4096 : rest;
  endfunction

  function automatic longint event_key(int op, int task_id, int detail);
    return (longint'(op) << 40) | (longint'(task_id) << 16) | longint'(detail);
  endfunction

  function automatic logic [63:0] slot_word(int state, int fill, bit valid, int window, int page);
    return {32'd0, 3'(state), 13'(fill), valid, 1'(window), 14'(page)};
  endfunction

  function automatic void expect_tev(int op, int task_id, int detail);
    longint key;
    key = event_key(op, task_id, detail);
    if (expect_event.exists(key))
      expect_event[key] = expect_event[key] + 1;
    else
      expect_event[key] = 1;
    expect_event_total++;
  endfunction

  // state reset of the model and the bench ports
  function automatic void reset_model();
    int swap;
    int other;
    for (int t = 0; t < TASKS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[t][s] = ST_FREE;
        slot_page[t][s] = 0;
        slot_window[t][s] = 0;
        slot_fill[t][s] = 0;
        slot_planned[t][s] = 0;
        slot_unsettled[t][s] = 0;
        slot_prev_valid[t][s] = 0;
        slot_busy[t][s] = 0;
        slot_ho_due[t][s] = 0;
        slot_ho_maybe[t][s] = 0;
        slot_ho_length[t][s] = 0;
        slot_ho_last[t][s] = 0;
        slot_ho_seen[t][s] = -1;
        slot_ho_done[t][s] = 0;
        slot_fill_sent[t][s] = -1000;
        slot_block_until[t][s] = 0;
        slot_stale_release[t][s] = 0;
      end
      ctx_lo[t] = '0;
      ctx_hi[t] = '0;
      ctx_prev_lo[t] = '0;
      ctx_unsettled[t] = 0;
      last_fill_sent[t] = -1000;
      task_phase[t] = PH_CLOSED;
      task_gen[t] = rnd(256);
      task_lookups[t] = 0;
    end
    pool.delete();
    for (int p = 0; p < PAGES; p++) begin
      pool.push_back(p);
      page_in_pool[p] = 1;
      page_held[p] = 0;
      page_maybe[p] = 0;
      held_live_set[p] = 0;
      held_ready_cycle[p] = -1;
      held_arm_cycle[p] = -1;
    end
    for (int p = 0; p < PAGES; p++) begin
      other = rnd(PAGES);
      swap = pool[p];
      pool[p] = pool[other];
      pool[other] = swap;
    end
    held_list.delete();
    expect_event.delete();
    optional_event.delete();
    expect_event_total = 0;
    for (int k = 0; k < PORTS; k++) begin
      lk_queue[k].delete();
      done_queue[k].delete();
      fl_queue[k].delete();
      for (int g = 0; g < 16; g++)
        lookups[k][g].busy = 0;
      lk_cred[k] = LK_CREDITS;
      fl_cred[k] = FL_CREDITS;
      lk_sent[k] = 0;
      lk_resp[k] = 0;
      lk_done_sent[k] = 0;
      done_stall[k] = 0;
      done_keep[k] = 0;
    end
    tp_queue.delete();
    read_queue.delete();
    tp_cred = TP_CREDITS;
    eng_tev_cred = TEV_CREDITS;
    eng_pf_cred = PF_CREDITS;
    tev_return.delete();
    pf_return.delete();
    ho_pending = 0;
    ho_settled = 0;
    expect_ho_total = 0;
    maybe_total = 0;
    handoffs_since_reset = 0;
    stale_since_reset = 0;
    dropped_since_reset = 0;
    fills_since_reset = 0;
    lookups_since_reset = 0;
    allocs_refused = 0;
    pages_lost = 0;
    dropped_exact = 1;
    rel_queue.delete();
    rel_active = 0;
    cfg_queue.delete();
    cfg_busy = 0;
    measuring = 0;
    managed.delete();
  endfunction

  function automatic void drive_idle();
    for (int k = 0; k < PORTS; k++) begin
      lk_req_valid[k] = 0;
      lk_req_task[k] = '0;
      lk_req_gen[k] = '0;
      lk_req_slot[k] = '0;
      lk_req_window[k] = '0;
      lk_req_tag[k] = '0;
      lk_done[k] = 0;
      fl_valid[k] = 0;
      fl_task[k] = '0;
      fl_gen[k] = '0;
      fl_slot[k] = '0;
      fl_window[k] = '0;
      fl_count[k] = '0;
      fl_final[k] = 0;
    end
    tp_valid = 0;
    tp_op = '0;
    tp_task = '0;
    tp_slot = '0;
    tp_half = 0;
    tp_wdata = '0;
    tp_page = '0;
    tp_window = '0;
    tev_credit = 0;
    pf_credit = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endfunction

  // the page map keeps bit 0 of the window only
  function automatic bit same_window_bit(int a, int b);
    return (a & 1) == (b & 1);
  endfunction

  // lookup outcome against the model
  function automatic bit model_hit(int task_id, int slot, int window, int gen);
    return slot_state[task_id][slot] == ST_ALLOC && same_window_bit(slot_window[task_id][slot], window) &&
           ctx_lo[task_id].open && int'(ctx_lo[task_id].gen) == gen;
  endfunction

  function automatic int model_reason(int task_id, int slot, int window, int gen);
    if (slot_state[task_id][slot] != ST_ALLOC)
      return WHY_INVALID;
    if (!same_window_bit(slot_window[task_id][slot], window))
      return WHY_WINDOW;
    if (!ctx_lo[task_id].open)
      return WHY_CLOSED;
    if (int'(ctx_lo[task_id].gen) != gen)
      return WHY_GEN;
    return WHY_HIT;
  endfunction

  // a change to a task or slot widens what its outstanding lookups may return
  function automatic void touch(int task_id, int slot);
    bit hit;
    int page;
    for (int k = 0; k < PORTS; k++) begin
      for (int g = 0; g < 16; g++) begin
        if (lookups[k][g].busy && lookups[k][g].task_id == task_id && (slot < 0 || lookups[k][g].slot == slot)) begin
          lookups[k][g].ok_miss = 1;
          lookups[k][g].exact = 0;
          hit = model_hit(task_id, lookups[k][g].slot, lookups[k][g].window, lookups[k][g].gen);
          page = slot_page[task_id][lookups[k][g].slot];
          if (hit && !(lookups[k][g].ok_hit_a && lookups[k][g].page_a == page) &&
              !(lookups[k][g].ok_hit_b && lookups[k][g].page_b == page)) begin
            if (!lookups[k][g].ok_hit_a) begin
              lookups[k][g].ok_hit_a = 1;
              lookups[k][g].page_a = page;
            end else begin
              lookups[k][g].ok_hit_b = 1;
              lookups[k][g].page_b = page;
            end
          end
        end
      end
    end
  endfunction

  // fence bookkeeping
  function automatic void hold_page(int page, int task_id, int slot, int kind, bit maybe);
    if (page_held[page])
      report_error($sformatf("bench: page %0d held twice", page));
    page_held[page] = 1;
    page_maybe[page] = maybe;
    held_kind[page] = kind;
    held_task[page] = task_id;
    held_slot[page] = slot;
    for (int k = 0; k < PORTS; k++)
      held_need[page][k] = lk_resp[k];
    held_live_set[page] = 0;
    held_arm_cycle[page] = -1;
    held_ready_cycle[page] = -1;
    held_list.push_back(page);
  endfunction

  function automatic void unhold_page(int page);
    page_held[page] = 0;
    page_maybe[page] = 0;
    for (int i = 0; i < held_list.size(); i++) begin
      if (held_list[i] == page) begin
        held_list.delete(i);
        break;
      end
    end
  endfunction

  function automatic void arm_page(int page);
    if (held_arm_cycle[page] < 0)
      held_arm_cycle[page] = cycle + 16;
  endfunction

  function automatic void return_to_pool(int page);
    if (page_in_pool[page])
      report_error($sformatf("bench: page %0d returned to the pool twice", page));
    page_in_pool[page] = 1;
    pool.push_back(page);
  endfunction

  // request helpers used by the tests
  function automatic void push_lookup(int k, int task_id, int slot, int window, int gen, int not_before, bit timed);
    lookup_request_t r;
    r.task_id = task_id;
    r.slot = slot;
    r.window = window & 255;
    r.gen = gen & 255;
    r.not_before = not_before;
    r.timed = timed;
    lk_queue[k].push_back(r);
    task_lookups[task_id]++;
  endfunction

  function automatic void push_fill(int k, int task_id, int slot, int window, int gen, int count, bit final_bit, int not_before);
    fill_request_t r;
    r.task_id = task_id;
    r.slot = slot;
    r.window = window & 255;
    r.gen = gen & 255;
    r.count = count;
    r.final_bit = final_bit;
    r.not_before = not_before;
    fl_queue[k].push_back(r);
    if ((gen & 255) == task_gen[task_id] && (window & 255) == slot_window[task_id][slot])
      slot_planned[task_id][slot] += count;
  endfunction

  function automatic void push_task(logic [2:0] op, int task_id, int slot, bit half, logic [63:0] wdata,
                                    int page, int window, int not_before, int settle);
    task_request_t r;
    r.op = op;
    r.task_id = task_id;
    r.slot = slot;
    r.half = half;
    r.wdata = wdata;
    r.page = page;
    r.window = window;
    r.not_before = not_before;
    r.settle = settle;
    tp_queue.push_back(r);
  endfunction

  function automatic void push_release(int task_id, int slot, int not_before);
    release_request_t r;
    r.task_id = task_id;
    r.slot = slot;
    r.not_before = not_before;
    rel_queue.push_back(r);
  endfunction

  function automatic void push_cfg(bit write, int addr, logic [31:0] wdata, bit expect_error, bit check_data,
                                   logic [31:0] expect_data);
    cfg_request_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.expect_error = expect_error;
    r.check_data = check_data;
    r.expect_data = expect_data;
    cfg_queue.push_back(r);
  endfunction

  function automatic ctx_lo_t make_lo(bit open, int gen, int edtl);
    ctx_lo_t lo;
    lo.open = open;
    lo.gen = GEN_W'(gen);
    lo.edtl = EDTL_W'(edtl);
    lo.next_offset = OFF_W'($urandom);
    lo.completed = CTX_COUNT_W'($urandom);
    return lo;
  endfunction

  function automatic ctx_hi_t make_hi();
    ctx_hi_t hi;
    hi = ctx_hi_t'({$urandom, $urandom});
    hi.unused = '0;
    return hi;
  endfunction

  // a write of open, generation or length counts as unsettled until a later read of the task returns
  function automatic void write_lo(int task_id, ctx_lo_t lo, int not_before);
    ctx_unsettled[task_id]++;
    push_task(TP_CTX_WRITE, task_id, 0, 0, 64'(lo), 0, 0, not_before, SETTLE_CONTEXT);
    push_task(TP_CTX_READ, task_id, 0, 0, '0, 0, 0, 0, SETTLE_CONTEXT);
  endfunction

  function automatic void open_task(int task_id, int gen, int edtl);
    task_gen[task_id] = gen & 255;
    task_phase[task_id] = PH_OPENING;
    push_task(TP_CTX_WRITE, task_id, 0, 1, 64'(make_hi()), 0, 0, 0, SETTLE_NONE);
    write_lo(task_id, make_lo(1, gen, edtl), 0);
  endfunction

  function automatic void close_task(int task_id, int not_before);
    ctx_lo_t lo;
    lo = ctx_lo[task_id];
    lo.open = 0;
    write_lo(task_id, lo, not_before);
  endfunction

  // the top clears the open bit first, then the engine walks the slots
  function automatic void abort_task(int task_id, int not_before);
    for (int k = 0; k < PORTS; k++) begin
      for (int i = fl_queue[k].size() - 1; i >= 0; i--) begin
        if (fl_queue[k][i].task_id == task_id)
          fl_queue[k].delete(i);
      end
    end
    if (task_phase[task_id] != PH_CLOSED || ctx_lo[task_id].open)
      close_task(task_id, not_before);
    push_task(TP_ABORT, task_id, 0, 0, '0, 0, 0, not_before, SETTLE_NONE);
    task_phase[task_id] = PH_CLOSING;
  endfunction

  // the allocation counts as unsettled until a later read of the task returns
  function automatic int push_alloc(int task_id, int slot, int window, int not_before);
    int page;
    if (pool.size() == 0) begin
      report_error("bench: page pool empty");
      return -1;
    end
    page = pool.pop_front();
    page_in_pool[page] = 0;
    slot_busy[task_id][slot] = 1;
    push_task(TP_SLOT_ALLOC, task_id, slot, 0, '0, page, window, not_before, SETTLE_NONE);
    return page;
  endfunction

  function automatic void push_settle(int task_id, int slot);
    push_task(TP_CTX_READ, task_id, slot, 0, '0, 0, 0, 0, SETTLE_SLOT);
  endfunction

  function automatic int alloc_slot(int task_id, int slot, int window, int not_before);
    int page;
    page = push_alloc(task_id, slot, window, not_before);
    if (page >= 0)
      push_settle(task_id, slot);
    return page;
  endfunction

  function automatic void slot_read(int task_id, int slot);
    push_task(TP_SLOT_READ, task_id, slot, 0, '0, 0, 0, 0, SETTLE_NONE);
  endfunction

  // bank cycles of an operation sent to the measured bank; 0 for one whose cost is not stated
  function automatic void bank_work(int task_id, int cycles);
    if (!measuring || bank_of(task_id) != measure_bank)
      return;
    if (cycles == 0)
      measure_unpriced++;
    measure_work += cycles;
  endfunction

  // model updates when a request reaches the dut
  function automatic void send_lookup(int k, lookup_request_t r, int tag);
    lookup_state_t st;
    bit hit;
    bit could_hit;
    bit valid_before;
    int t;
    int s;
    t = r.task_id;
    s = r.slot;
    hit = model_hit(t, s, r.window, r.gen);
    st.busy = 1;
    st.task_id = t;
    st.slot = s;
    st.window = r.window;
    st.gen = r.gen;
    st.reason = model_reason(t, s, r.window, r.gen);
    st.exact = 1;
    st.ok_miss = !hit;
    st.ok_hit_a = hit;
    st.page_a = slot_page[t][s];
    st.ok_hit_b = 0;
    st.page_b = 0;
    st.sent = cycle;
    st.timed = r.timed;
    if (slot_unsettled[t][s] || ctx_unsettled[t] > 0) begin
      st.exact = 0;
      st.ok_miss = 1;
      valid_before = slot_unsettled[t][s] ? slot_prev_valid[t][s] : (slot_state[t][s] == ST_ALLOC);
      could_hit = (valid_before || slot_state[t][s] == ST_ALLOC) && same_window_bit(slot_window[t][s], r.window) &&
                  ((ctx_lo[t].open && int'(ctx_lo[t].gen) == r.gen) ||
                   (ctx_unsettled[t] > 0 && ctx_prev_lo[t].open && int'(ctx_prev_lo[t].gen) == r.gen));
      if (could_hit)
        st.ok_hit_a = 1;
    end
    lookups[k][tag] = st;
    lk_sent[k]++;
    lookups_since_reset++;
  endfunction

  function automatic void complete_slot(int t, int s);
    int target;
    target = target_of(t, slot_window[t][s], s);
    slot_state[t][s] = ST_HANDED;
    slot_prev_valid[t][s] = 1;
    slot_unsettled[t][s] = 1;
    slot_ho_due[t][s] = 1;
    slot_ho_length[t][s] = target;
    slot_ho_last[t][s] = (page_start(slot_window[t][s], s) + target) == int'(ctx_lo[t].edtl);
    expect_ho_total++;
    touch(t, s);
  endfunction

  function automatic void send_fill(fill_request_t r);
    int t;
    int s;
    int target;
    t = r.task_id;
    s = r.slot;
    bank_work(t, 2);
    fills_sent++;
    fills_since_reset++;
    if (fill_first_sent < 0)
      fill_first_sent = cycle;
    last_fill_sent[t] = cycle;
    slot_fill_sent[t][s] = cycle;
    if (ctx_unsettled[t] > 0 && (ctx_prev_lo[t].open && int'(ctx_prev_lo[t].gen) == r.gen) !=
                                (ctx_lo[t].open && int'(ctx_lo[t].gen) == r.gen))
      report_error($sformatf("bench: fill to task %0d sent while its context is changing", t));
    if (!(ctx_lo[t].open && int'(ctx_lo[t].gen) == r.gen)) begin
      fills_dropped++;
      dropped_since_reset++;
      return;
    end
    if (r.final_bit)
      expect_tev(int'(TEV_R2T_DONE), t, r.gen * 16 + s);
    if (r.count == 0)
      return;
    if (slot_unsettled[t][s] || slot_ho_maybe[t][s]) begin
      report_error($sformatf("bench: fill to task %0d slot %0d while its state is changing", t, s));
      return;
    end
    if (slot_state[t][s] != ST_ALLOC || !same_window_bit(slot_window[t][s], r.window)) begin
      fills_dropped++;
      dropped_since_reset++;
      return;
    end
    if (r.window != slot_window[t][s])
      report_error($sformatf("bench: fill to task %0d slot %0d names another window of the same bit", t, s));
    target = target_of(t, slot_window[t][s], s);
    slot_fill[t][s] += r.count;
    if (slot_fill[t][s] > target)
      report_error($sformatf("bench: fills to task %0d slot %0d exceed the page", t, s));
    else if (slot_fill[t][s] == target)
      complete_slot(t, s);
  endfunction

  function automatic void send_task(task_request_t r);
    longint key;
    int t;
    int s;
    read_expect_t e;
    ctx_lo_t lo;
    logic [63:0] data;
    t = r.task_id;
    s = r.slot;
    case (r.op)
      TP_CTX_READ, TP_SLOT_READ: bank_work(t, 1);
      TP_SLOT_ALLOC: bank_work(t, 2);
      default: bank_work(t, 0);
    endcase
    case (r.op)
      TP_CTX_WRITE: begin
        if (r.half) begin
          ctx_hi[t] = ctx_hi_t'(r.wdata);
        end else begin
          lo = ctx_lo_t'(r.wdata);
          if (r.settle != SETTLE_CONTEXT && (lo.open != ctx_lo[t].open || lo.gen != ctx_lo[t].gen || lo.edtl != ctx_lo[t].edtl))
            report_error($sformatf("bench: context write of task %0d changes its state without a settling read", t));
          if (r.settle == SETTLE_CONTEXT) begin
            if (ctx_lo[t].open && !lo.open) begin
              if (cycle - last_fill_sent[t] < 200)
                dropped_exact = 0;
              // fills already sent may land before or after the close
              for (int g = 0; g < 256 * 16; g++) begin
                key = event_key(int'(TEV_R2T_DONE), t, g);
                if (expect_event.exists(key) && expect_event[key] > 0) begin
                  expect_event_total -= expect_event[key];
                  if (!optional_event.exists(key))
                    optional_event[key] = 0;
                  optional_event[key] = optional_event[key] + expect_event[key];
                  expect_event[key] = 0;
                end
              end
              for (int i = 0; i < SLOTS; i++) begin
                if (slot_ho_due[t][i]) begin
                  slot_ho_due[t][i] = 0;
                  slot_ho_maybe[t][i] = 1;
                  maybe_total++;
                  expect_ho_total--;
                end
              end
            end
            ctx_prev_lo[t] = ctx_lo[t];
            ctx_lo[t] = lo;
            touch(t, -1);
          end else begin
            ctx_lo[t] = lo;
          end
        end
      end
      TP_CTX_READ: begin
        e.data = r.half ? 64'(ctx_hi[t]) : 64'(ctx_lo[t]);
        // the bank returns its completion count in the low half's top bits
        e.mask = r.half ? '1 : {{CTX_COUNT_W{1'b0}}, {(64 - CTX_COUNT_W){1'b1}}};
        e.settle = r.settle;
        e.task_id = t;
        e.slot = s;
        read_queue.push_back(e);
      end
      TP_SLOT_ALLOC: begin
        if (slot_unsettled[t][s] || slot_ho_maybe[t][s])
          report_error($sformatf("bench: allocation of task %0d slot %0d while its state is changing", t, s));
        slot_busy[t][s] = 0;
        if (slot_state[t][s] != ST_FREE) begin
          // refused, and the page stays out of use until a reset
          allocs_refused++;
          pages_lost++;
          return;
        end
        slot_state[t][s] = ST_ALLOC;
        slot_page[t][s] = r.page;
        slot_window[t][s] = r.window;
        slot_fill[t][s] = 0;
        slot_planned[t][s] = 0;
        slot_prev_valid[t][s] = 0;
        slot_unsettled[t][s] = 1;
        slot_busy[t][s] = 0;
        slot_ho_seen[t][s] = -1;
        slot_ho_done[t][s] = 0;
        touch(t, s);
      end
      TP_ABORT: begin
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_state[t][i] == ST_ALLOC) begin
            slot_state[t][i] = ST_FREE;
            slot_prev_valid[t][i] = 1;
            slot_unsettled[t][i] = 1;
            hold_page(slot_page[t][i], t, i, HOLD_ABORT, 0);
          end else if (slot_ho_maybe[t][i] && !page_held[slot_page[t][i]]) begin
            // the completing fill may have been dropped, so the walk may free it
            hold_page(slot_page[t][i], t, i, HOLD_ABORT, 1);
          end
        end
        expect_tev(int'(TEV_ABORT_DONE), t, int'(ctx_lo[t].gen));
        touch(t, -1);
      end
      TP_SLOT_READ: begin
        case (slot_state[t][s])
          ST_ALLOC: begin
            e.data = slot_word(ST_ALLOC, slot_fill[t][s], 1, slot_window[t][s], slot_page[t][s]);
            e.mask = slot_word(7, 'h1fff, 1, 'hff, 'h3fff);
          end
          ST_HANDED: begin
            e.data = slot_word(ST_HANDED, slot_fill[t][s], 0, slot_window[t][s], slot_page[t][s]);
            e.mask = slot_word(7, 'h1fff, 1, 'hff, 'h3fff);
          end
          default: begin
            e.data = slot_word(ST_FREE, 0, 0, 0, 0);
            e.mask = slot_word(7, 0, 1, 0, 0);
          end
        endcase
        // fills and reads travel separately, so a recent fill may or may not be counted yet
        if (cycle - slot_fill_sent[t][s] < 200)
          e.mask = e.mask & ~slot_word(0, 'h1fff, 0, 0, 0);
        if (slot_unsettled[t][s] || slot_ho_maybe[t][s])
          e.mask = '0;
        if (r.settle == SETTLE_STRICT)
          e.mask = '1;
        e.settle = SETTLE_NONE;
        e.task_id = t;
        e.slot = s;
        read_queue.push_back(e);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void release_accepted(release_request_t r);
    int t;
    int s;
    t = r.task_id;
    s = r.slot;
    if (slot_state[t][s] == ST_HANDED && !slot_unsettled[t][s] && !slot_ho_maybe[t][s]) begin
      bank_work(t, 2);
      releases_valid++;
      slot_state[t][s] = ST_FREE;
      slot_prev_valid[t][s] = 0;
      slot_unsettled[t][s] = 1;
      expect_tev(int'(TEV_SLOT_FREE), t, s);
      hold_page(slot_page[t][s], t, s, HOLD_RELEASE, 0);
      touch(t, s);
    end else begin
      bank_work(t, 0);
      if (slot_state[t][s] == ST_HANDED || slot_ho_maybe[t][s] || slot_unsettled[t][s])
        report_error($sformatf("bench: release of task %0d slot %0d before its state is known", t, s));
      releases_stale++;
      stale_since_reset++;
      slot_stale_release[t][s] = 0;
      slot_block_until[t][s] = cycle + 100;
    end
  endfunction

  // monitors
  function automatic bit quiet_violation(output string name);
    for (int k = 0; k < PORTS; k++) begin
      if (lk_credit[k]) begin name = $sformatf("lk%0d_credit", k); return 1; end
      if (lk_rsp_valid[k]) begin name = $sformatf("lk%0d_rsp_valid", k); return 1; end
      if (fl_credit[k]) begin name = $sformatf("fl%0d_credit", k); return 1; end
    end
    if (tp_credit) begin name = "tp_credit"; return 1; end
    if (tp_rsp_valid) begin name = "tp_rsp_valid"; return 1; end
    if (tev_valid) begin name = "tev_valid"; return 1; end
    if (pf_valid) begin name = "pf_valid"; return 1; end
    if (ho_valid) begin name = "ho_valid"; return 1; end
    if (rel_ready) begin name = "rel_ready"; return 1; end
    if (cfg_rsp_valid) begin name = "cfg_rsp_valid"; return 1; end
    name = "";
    return 0;
  endfunction

  function automatic void monitor_credits();
    for (int k = 0; k < PORTS; k++) begin
      if (lk_credit[k]) begin
        lk_cred[k]++;
        if (lk_cred[k] > LK_CREDITS)
          report_error($sformatf("lk%0d_credit returned more credits than the queue holds", k));
      end
      if (fl_credit[k]) begin
        fl_cred[k]++;
        if (fl_cred[k] > FL_CREDITS)
          report_error($sformatf("fl%0d_credit returned more credits than the queue holds", k));
      end
    end
    if (tp_credit) begin
      tp_cred++;
      if (tp_cred > TP_CREDITS)
        report_error("tp_credit returned more credits than the task port holds");
    end
  endfunction

  function automatic void monitor_lookups();
    int tag;
    int page;
    int trip;
    bit ok;
    done_entry_t d;
    for (int k = 0; k < PORTS; k++) begin
      if (lk_rsp_valid[k]) begin
        tag = int'(lk_rsp_tag[k]);
        page = int'(lk_rsp_page[k]);
        if (!lookups[k][tag].busy) begin
          report_error($sformatf("lk%0d response with tag %0d that has no lookup outstanding", k, tag));
        end else begin
          if (lk_rsp_hit[k])
            ok = (lookups[k][tag].ok_hit_a && lookups[k][tag].page_a == page) ||
                 (lookups[k][tag].ok_hit_b && lookups[k][tag].page_b == page);
          else
            ok = lookups[k][tag].ok_miss;
          if (!ok)
            report_error($sformatf("lk%0d tag %0d task %0d slot %0d window %0d gen %0d: seen %s page %0d, expected %s%s (slot state %0d window %0d page %0d, task open %0d gen %0d)",
                                   k, tag, lookups[k][tag].task_id, lookups[k][tag].slot, lookups[k][tag].window,
                                   lookups[k][tag].gen, lk_rsp_hit[k] ? "hit" : "miss", page,
                                   lookups[k][tag].ok_miss ? "miss" : "hit",
                                   (lookups[k][tag].ok_miss && lookups[k][tag].ok_hit_a) ? " or hit" : "",
                                   slot_state[lookups[k][tag].task_id][lookups[k][tag].slot],
                                   slot_window[lookups[k][tag].task_id][lookups[k][tag].slot],
                                   slot_page[lookups[k][tag].task_id][lookups[k][tag].slot],
                                   ctx_lo[lookups[k][tag].task_id].open, ctx_lo[lookups[k][tag].task_id].gen));
          else if (lookups[k][tag].exact)
            why_seen[lookups[k][tag].reason]++;
          if (lookups[k][tag].timed) begin
            trip = cycle - lookups[k][tag].sent + 1;
            if (trip > round_trip_max)
              round_trip_max = trip;
            if (trip < round_trip_min)
              round_trip_min = trip;
            if (trip > ROUND_TRIP_LIMIT)
              report_error($sformatf("lookup round trip of %0d cycles without contention, limit %0d", trip, ROUND_TRIP_LIMIT));
          end
          if (measuring && bank_of(lookups[k][tag].task_id) == measure_bank) begin
            if (measure_count == 0)
              measure_first = cycle;
            measure_last = cycle;
            measure_count++;
          end
          lookups[k][tag].busy = 0;
          task_lookups[lookups[k][tag].task_id]--;
          lk_resp[k]++;
          d.due = cycle + rnd(done_delay_max + 1);
          d.hit = lk_rsp_hit[k];
          d.page = page;
          done_queue[k].push_back(d);
        end
      end
    end
  endfunction

  function automatic void monitor_task_port();
    read_expect_t e;
    if (!tp_rsp_valid)
      return;
    if (read_queue.size() == 0) begin
      report_error($sformatf("tp_rsp_data %h without a read", tp_rsp_data));
      return;
    end
    e = read_queue.pop_front();
    if ((tp_rsp_data & e.mask) != (e.data & e.mask))
      report_error($sformatf("tp_rsp_data of task %0d slot %0d: seen %h, expected %h under mask %h", e.task_id, e.slot,
                             tp_rsp_data, e.data, e.mask));
    if (e.settle == SETTLE_CONTEXT) begin
      ctx_unsettled[e.task_id]--;
      if (ctx_unsettled[e.task_id] == 0 && task_phase[e.task_id] == PH_OPENING)
        task_phase[e.task_id] = PH_OPEN;
    end else if (e.settle == SETTLE_SLOT) begin
      slot_unsettled[e.task_id][e.slot] = 0;
    end
  endfunction

  function automatic void monitor_events();
    longint key;
    int t;
    if (!tev_valid)
      return;
    if (eng_tev_cred == 0)
      report_error("tev_valid without a credit");
    else
      eng_tev_cred--;
    tev_return.push_back(cycle + rnd(credit_delay_max + 1));
    t = int'(tev_task);
    case (tev_op)
      TEV_R2T_DONE: key = event_key(int'(TEV_R2T_DONE), t, int'(tev_gen) * 16 + int'(tev_slot));
      TEV_SLOT_FREE: key = event_key(int'(TEV_SLOT_FREE), t, int'(tev_slot));
      TEV_ABORT_DONE: key = (tev_slot == 0) ? event_key(int'(TEV_ABORT_DONE), t, int'(tev_gen)) : -1;
      default: key = -1;
    endcase
    if (key >= 0 && expect_event.exists(key) && expect_event[key] > 0) begin
      expect_event[key]--;
      expect_event_total--;
    end else if (key >= 0 && optional_event.exists(key) && optional_event[key] > 0) begin
      optional_event[key]--;
    end else begin
      report_error($sformatf("unexpected task event op %0d task %0d gen %0d slot %0d", tev_op, t, tev_gen, tev_slot));
      return;
    end
    if (tev_op == TEV_SLOT_FREE) begin
      slot_unsettled[t][int'(tev_slot)] = 0;
      for (int i = 0; i < held_list.size(); i++) begin
        if (held_kind[held_list[i]] == HOLD_RELEASE && held_task[held_list[i]] == t &&
            held_slot[held_list[i]] == int'(tev_slot))
          arm_page(held_list[i]);
      end
    end else if (tev_op == TEV_ABORT_DONE) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_state[t][i] == ST_FREE)
          slot_unsettled[t][i] = 0;
      end
      for (int i = 0; i < held_list.size(); i++) begin
        if (held_kind[held_list[i]] == HOLD_ABORT && held_task[held_list[i]] == t && !page_maybe[held_list[i]])
          arm_page(held_list[i]);
      end
      if (task_phase[t] == PH_CLOSING)
        task_phase[t] = PH_CLOSED;
    end
  endfunction

  function automatic void monitor_pages();
    int p;
    int t;
    int s;
    if (!pf_valid)
      return;
    if (eng_pf_cred == 0)
      report_error("pf_valid without a credit");
    else
      eng_pf_cred--;
    pf_return.push_back(cycle + rnd(credit_delay_max + 1));
    p = int'(pf_page);
    if (pf_logging)
      pf_log.push_back(p);
    if (!page_held[p]) begin
      report_error($sformatf("page %0d returned to the bitmap but it was never freed", p));
      return;
    end
    for (int k = 0; k < PORTS; k++) begin
      if (lk_done_sent[k] < held_need[p][k])
        report_error($sformatf("page %0d returned while slice %0d has %0d lookups granted before its free still not done",
                               p, k, held_need[p][k] - lk_done_sent[k]));
      for (int i = 0; i < done_queue[k].size(); i++) begin
        if (done_queue[k][i].hit && done_queue[k][i].page == p)
          report_error($sformatf("page %0d returned while slice %0d still writes to it", p, k));
      end
    end
    if (held_ready_cycle[p] >= 0 && cycle - held_ready_cycle[p] > fence_wait_max)
      fence_wait_max = cycle - held_ready_cycle[p];
    if (page_maybe[p]) begin
      t = held_task[p];
      s = held_slot[p];
      slot_ho_maybe[t][s] = 0;
      maybe_total--;
      slot_state[t][s] = ST_FREE;
      slot_unsettled[t][s] = 0;
    end
    unhold_page(p);
    return_to_pool(p);
  endfunction

  function automatic void fence_checks();
    int p;
    bit ready;
    for (int i = 0; i < held_list.size(); i++) begin
      p = held_list[i];
      if (held_arm_cycle[p] >= 0 && !held_live_set[p] && cycle >= held_arm_cycle[p]) begin
        held_live_set[p] = 1;
        for (int k = 0; k < PORTS; k++)
          held_live[p][k] = lk_sent[k];
      end
      if (held_live_set[p]) begin
        ready = (eng_pf_cred > 0) && !pf_credit_stall;
        for (int k = 0; k < PORTS; k++)
          if (lk_done_sent[k] < held_live[p][k])
            ready = 0;
        if (!ready)
          held_ready_cycle[p] = -1;
        else if (held_ready_cycle[p] < 0)
          held_ready_cycle[p] = cycle;
        else if (cycle - held_ready_cycle[p] == FENCE_BOUND)
          report_error($sformatf("page %0d (task %0d slot %0d) still held %0d cycles after every lookup before its free was done",
                                 p, held_task[p], held_slot[p], FENCE_BOUND));
      end
    end
  endfunction

  function automatic void age_checks();
    for (int k = 0; k < PORTS; k++)
      for (int g = 0; g < 16; g++)
        if (lookups[k][g].busy && cycle - lookups[k][g].sent == LOOKUP_AGE_LIMIT)
          report_error($sformatf("lk%0d tag %0d without a response for %0d cycles", k, g, LOOKUP_AGE_LIMIT));
    if (cfg_busy && cycle - cfg_sent == 200)
      report_error("cfg request without a response for 200 cycles");
  endfunction

  function automatic void handoff_accepted();
    int t;
    int s;
    logic [ADDR_W-1:12] addr;
    t = int'(ho_task);
    s = int'(ho_slot);
    ho_count++;
    handoffs_since_reset++;
    if (!slot_ho_due[t][s] && !slot_ho_maybe[t][s]) begin
      report_error($sformatf("unexpected hand-off of task %0d slot %0d length %0d", t, s, ho_length));
      return;
    end
    addr = {pool_base, PAGE_W'(slot_page[t][s])};
    if (ho_addr != addr || int'(ho_length) != slot_ho_length[t][s] || ho_last != slot_ho_last[t][s])
      report_error($sformatf("hand-off task %0d slot %0d: seen addr %h length %0d last %0d, expected addr %h length %0d last %0d",
                             t, s, ho_addr, ho_length, ho_last, addr, slot_ho_length[t][s], slot_ho_last[t][s]));
    if (slot_ho_maybe[t][s]) begin
      slot_ho_maybe[t][s] = 0;
      maybe_total--;
      slot_state[t][s] = ST_HANDED;
      if (page_held[slot_page[t][s]])
        unhold_page(slot_page[t][s]);
    end else begin
      slot_ho_due[t][s] = 0;
      expect_ho_total--;
    end
    slot_unsettled[t][s] = 0;
    slot_ho_done[t][s] = 1;
    if (auto_release)
      push_release(t, s, cycle + rnd(release_delay_max + 1));
  endfunction

  // drivers
  function automatic void drive_handoff(bit active);
    bit same;
    if (active && ho_pending) begin
      same = ho_valid && ho_addr == ho_hold_addr && ho_length == ho_hold_length && ho_task == ho_hold_task &&
             ho_slot == ho_hold_slot && ho_last == ho_hold_last;
      if (!same)
        report_error("ho_valid or its fields changed before the hand-off was accepted");
    end

    // with ho_valid low the fields, the pool-base bits too, change only after a transfer
    if (active && ho_settled && !ho_valid &&
        (ho_addr != ho_hold_addr || ho_length != ho_hold_length ||
         ho_task != ho_hold_task || ho_slot != ho_hold_slot || ho_last != ho_hold_last))
      report_error($sformatf("ho fields changed while ho_valid was low: address %h length %0d task %0d slot %0d last %0d, were address %h length %0d task %0d slot %0d last %0d",
                             ho_addr, ho_length, ho_task, ho_slot, ho_last, ho_hold_addr,
                             ho_hold_length, ho_hold_task, ho_hold_slot, ho_hold_last));

    ho_ready = !ho_stall && chance(ho_ready_percent);
    if (active && ho_valid && !ho_pending && slot_ho_seen[int'(ho_task)][int'(ho_slot)] < 0)
      slot_ho_seen[int'(ho_task)][int'(ho_slot)] = cycle;
    ho_pending = active && ho_valid && !ho_ready;
    ho_settled = active && !(ho_valid && ho_ready);
    ho_hold_addr = ho_addr;
    ho_hold_length = ho_length;
    ho_hold_task = ho_task;
    ho_hold_slot = ho_slot;
    ho_hold_last = ho_last;
    if (active && ho_valid && ho_ready)
      handoff_accepted();
  endfunction

  function automatic void drive_release(bit active);
    if (!rel_active) begin
      for (int i = 0; i < rel_queue.size(); i++) begin
        if (rel_queue[i].not_before <= cycle) begin
          rel_current = rel_queue[i];
          rel_queue.delete(i);
          rel_active = 1;
          rel_since = cycle;
          break;
        end
      end
    end
    rel_valid = rel_active;
    rel_task = rel_active ? TASK_W'(rel_current.task_id) : '0;
    rel_slot = rel_active ? SLOT_W'(rel_current.slot) : '0;
    if (active && rel_active && rel_ready) begin
      if (cycle - rel_since > release_wait_max)
        release_wait_max = cycle - rel_since;
      release_accepted(rel_current);
      rel_active = 0;
    end else if (active && rel_active && cycle - rel_since == RELEASE_WAIT_LIMIT) begin
      report_error($sformatf("release of task %0d slot %0d not accepted for %0d cycles", rel_current.task_id,
                             rel_current.slot, RELEASE_WAIT_LIMIT));
    end
  endfunction

  function automatic void drive_done();
    int pick;
    for (int k = 0; k < PORTS; k++) begin
      lk_done[k] = 0;
      if (!done_stall[k] && done_queue[k].size() > done_keep[k]) begin
        pick = -1;
        for (int i = 0; i < done_queue[k].size(); i++)
          if (done_queue[k][i].due <= cycle && (pick < 0 || done_queue[k][i].due < done_queue[k][pick].due))
            pick = i;
        if (pick >= 0) begin
          done_queue[k].delete(pick);
          lk_done[k] = 1;
          lk_done_sent[k]++;
        end
      end
    end
  endfunction

  function automatic void drive_credit_returns();
    tev_credit = 0;
    pf_credit = 0;
    if (!tev_credit_stall && tev_return.size() > 0 && tev_return[0] <= cycle) begin
      void'(tev_return.pop_front());
      tev_credit = 1;
      eng_tev_cred++;
    end
    if ((!pf_credit_stall || pf_credit_allow > 0) && pf_return.size() > 0 && pf_return[0] <= cycle) begin
      if (pf_credit_stall)
        pf_credit_allow--;
      void'(pf_return.pop_front());
      pf_credit = 1;
      eng_pf_cred++;
    end
  endfunction

  function automatic void drive_lookups();
    int tags [$];
    int tag;
    lookup_request_t r;
    for (int k = 0; k < PORTS; k++) begin
      lk_req_valid[k] = 0;
      if (lk_queue[k].size() > 0 && lk_queue[k][0].not_before <= cycle && lk_cred[k] > 0) begin
        tags.delete();
        for (int g = 0; g < 16; g++)
          if (!lookups[k][g].busy)
            tags.push_back(g);
        if (tags.size() > 0) begin
          tag = tags[rnd(tags.size())];
          r = lk_queue[k].pop_front();
          lk_req_valid[k] = 1;
          lk_req_task[k] = TASK_W'(r.task_id);
          lk_req_gen[k] = GEN_W'(r.gen);
          lk_req_slot[k] = SLOT_W'(r.slot);
          lk_req_window[k] = WIN_W'(r.window);
          lk_req_tag[k] = TAG_W'(tag);
          lk_cred[k]--;
          send_lookup(k, r, tag);
        end
      end
    end
  endfunction

  function automatic void drive_fills();
    fill_request_t r;
    for (int k = 0; k < PORTS; k++) begin
      fl_valid[k] = 0;
      if (fl_queue[k].size() > 0 && fl_queue[k][0].not_before <= cycle && fl_cred[k] > 0) begin
        r = fl_queue[k].pop_front();
        fl_valid[k] = 1;
        fl_task[k] = TASK_W'(r.task_id);
        fl_gen[k] = GEN_W'(r.gen);
        fl_slot[k] = SLOT_W'(r.slot);
        fl_window[k] = WIN_W'(r.window);
        fl_count[k] = FILL_W'(r.count);
        fl_final[k] = r.final_bit;
        fl_cred[k]--;
        send_fill(r);
      end
    end
  endfunction

  function automatic void drive_task_port();
    task_request_t r;
    tp_valid = 0;
    if (tp_queue.size() > 0 && tp_queue[0].not_before <= cycle && tp_cred > 0) begin
      r = tp_queue.pop_front();
      tp_valid = 1;
      tp_op = r.op;
      tp_task = TASK_W'(r.task_id);
      tp_slot = SLOT_W'(r.slot);
      tp_half = r.half;
      tp_wdata = r.wdata;
      tp_page = PAGE_W'(r.page);
      tp_window = WIN_W'(r.window);
      tp_cred--;
      send_task(r);
    end
  endfunction

  function automatic void drive_cfg();
    cfg_valid = 0;
    if (!cfg_busy && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      cfg_valid = 1;
      cfg_write = cfg_current.write;
      cfg_addr = CFG_ADDR_W'(cfg_current.addr);
      cfg_wdata = cfg_current.wdata;
      cfg_busy = 1;
      cfg_sent = cycle;
    end
  endfunction

  function automatic void monitor_cfg();
    if (!cfg_rsp_valid)
      return;
    if (!cfg_busy) begin
      report_error("cfg response without a request");
      return;
    end
    cfg_busy = 0;
    cfg_results.push_back(cfg_rsp_rdata);
    if (cfg_rsp_error != cfg_current.expect_error)
      report_error($sformatf("cfg %s at %h: error %0d, expected %0d", cfg_current.write ? "write" : "read",
                             cfg_current.addr, cfg_rsp_error, cfg_current.expect_error));
    else if (cfg_current.check_data && cfg_rsp_rdata != cfg_current.expect_data)
      report_error($sformatf("cfg read at %h: seen %h, expected %h", cfg_current.addr, cfg_rsp_rdata,
                             cfg_current.expect_data));
  endfunction

  // one step per cycle, at the falling edge, so that both sides of every transfer are settled
  always @(negedge clk) if (started) begin
    string name;
    bit active;
    cycle++;
    if (cycle == cycle_limit) begin
      report_error($sformatf("watchdog: test %s did not finish within %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end

    // reset sequencing
    if (reset_hold > 0) begin
      if (rst_n) begin
        rst_n = 0;
        reset_assert_cycle = cycle;
        reset_model();
      end
      reset_hold--;
    end else if (!rst_n) begin
      rst_n = 1;
      release_cycle = cycle;
      sweep_done = 0;
    end

    if (!rst_n && cycle - reset_assert_cycle >= 4) begin
      if (quiet_violation(name))
        report_error($sformatf("%s asserted while the engine is in reset", name));
    end
    if (rst_n && !sweep_done) begin
      if (rel_ready) begin
        sweep_done = 1;
        sweep_cycles = cycle - release_cycle;
        if (sweep_cycles < SWEEP_MIN)
          report_error($sformatf("rel_ready raised %0d cycles after reset, before the sweep can have ended", sweep_cycles));
      end else if (cycle - release_cycle < SWEEP_MIN) begin
        if (quiet_violation(name))
          report_error($sformatf("%s asserted %0d cycles after reset, during the sweep", name, cycle - release_cycle));
      end else if (cycle - release_cycle == SWEEP_LIMIT) begin
        report_error($sformatf("rel_ready still low %0d cycles after reset", SWEEP_LIMIT));
      end
    end

    active = rst_n && (cycle - release_cycle >= SWEEP_MIN || sweep_done);
    if (active) begin
      monitor_credits();
      monitor_lookups();
      monitor_task_port();
      monitor_events();
      monitor_pages();
      monitor_cfg();
      fence_checks();
      age_checks();
    end
    drive_handoff(active);
    drive_release(active);
    if (rst_n && cycle - release_cycle >= 3) begin
      drive_done();
      drive_credit_returns();
      drive_lookups();
      drive_fills();
      drive_task_port();
      drive_cfg();
    end else begin
      drive_idle();
    end
  end

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    if (high_ps < 1)
      high_ps = 1;
    if (low_ps < 1)
      low_ps = 1;
    // verilator lint_off ZERODLY
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
    // verilator lint_on ZERODLY
  end

  // waiting helpers, run from the test process at the rising edge
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit task_port_idle();
    bit idle;
    idle = tp_queue.size() == 0 && read_queue.size() == 0;
    return idle;
  endfunction

  function automatic int lookups_busy();
    int n;
    n = 0;
    for (int k = 0; k < PORTS; k++) begin
      n += lk_queue[k].size() + done_queue[k].size();
      for (int g = 0; g < 16; g++)
        if (lookups[k][g].busy)
          n++;
    end
    return n;
  endfunction

  function automatic int fills_queued();
    int n;
    n = 0;
    for (int k = 0; k < PORTS; k++)
      n += fl_queue[k].size();
    return n;
  endfunction

  function automatic bit engine_idle();
    return task_port_idle() && lookups_busy() == 0 && fills_queued() == 0 && rel_queue.size() == 0 && !rel_active &&
           !cfg_busy && cfg_queue.size() == 0 && expect_ho_total == 0 && expect_event_total == 0 &&
           held_list.size() == 0 && tev_return.size() == 0 && pf_return.size() == 0 && maybe_total == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (!engine_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("%s: not idle after %0d cycles (task port %0d, reads %0d, lookups %0d, fills %0d, releases %0d, hand-offs %0d, events %0d, held pages %0d, undecided pages %0d)",
                               what, limit, tp_queue.size(), !task_port_idle(), lookups_busy(), fills_queued(),
                               rel_queue.size() + rel_active, expect_ho_total, expect_event_total, held_list.size(),
                               maybe_total));
        for (int i = 0; i < held_list.size() && i < 4; i++)
          $display("  held page %0d task %0d slot %0d need %0d %0d %0d %0d done %0d %0d %0d %0d", held_list[i],
                   held_task[held_list[i]], held_slot[held_list[i]], held_need[held_list[i]][0], held_need[held_list[i]][1],
                   held_need[held_list[i]][2], held_need[held_list[i]][3], lk_done_sent[0], lk_done_sent[1],
                   lk_done_sent[2], lk_done_sent[3]);
        return;
      end
    end
  endtask

  task automatic wait_task_ready(int task_id, int limit);
    int start;
    start = cycle;
    while (ctx_unsettled[task_id] > 0 || task_phase[task_id] == PH_OPENING) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("context write of task %0d not settled after %0d cycles", task_id, limit));
        return;
      end
    end
  endtask

  task automatic wait_slot_ready(int task_id, int slot, int limit);
    int start;
    start = cycle;
    while (slot_unsettled[task_id][slot] || slot_busy[task_id][slot]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("task %0d slot %0d not settled after %0d cycles", task_id, slot, limit));
        return;
      end
    end
  endtask

  task automatic wait_handed(int task_id, int slot, int limit);
    int start;
    start = cycle;
    while (!slot_ho_done[task_id][slot]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("hand-off of task %0d slot %0d missing after %0d cycles", task_id, slot, limit));
        return;
      end
    end
  endtask

  task automatic wait_page_back(int page, int limit);
    int start;
    start = cycle;
    while (page_held[page]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("page %0d not returned after %0d cycles", page, limit));
        return;
      end
    end
  endtask

  task automatic wait_lookups_answered(int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      busy = 0;
      for (int k = 0; k < PORTS; k++) begin
        if (lk_queue[k].size() > 0)
          busy = 1;
        for (int g = 0; g < 16; g++)
          if (lookups[k][g].busy)
            busy = 1;
      end
      if (busy)
        @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("lookups not answered after %0d cycles", limit));
        return;
      end
    end while (busy);
  endtask

  task automatic check_slot(int task_id, int slot);
    while (cycle - slot_fill_sent[task_id][slot] < 200)
      @(posedge clk);
    slot_read(task_id, slot);
    while (!task_port_idle())
      @(posedge clk);
  endtask

  task automatic open_and_wait(int task_id, int gen, int edtl);
    open_task(task_id, gen, edtl);
    wait_task_ready(task_id, 500);
  endtask

  task automatic alloc_and_wait(int task_id, int slot, int window, output int page);
    page = alloc_slot(task_id, slot, window, 0);
    wait_slot_ready(task_id, slot, 500);
  endtask

  // fill a slot to its end in random pieces from random ports
  function automatic void fill_rest(int task_id, int slot, bit final_last);
    int rest;
    int piece;
    rest = target_of(task_id, slot_window[task_id][slot], slot) - slot_planned[task_id][slot];
    while (rest > 0) begin
      piece = pick_piece(rest);
      push_fill(rnd(PORTS), task_id, slot, slot_window[task_id][slot], task_gen[task_id], piece,
                final_last && piece == rest, 0);
      rest -= piece;
    end
  endfunction

  function automatic int pick_piece(int rest);
    int piece;
    case (rnd(4))
      0: piece = rest;
      1: piece = 1 + rnd(rest);
      2: piece = 4 * (1 + rnd(512));
      default: piece = 1 + rnd(64);
    endcase
    return (piece > rest) ? rest : piece;
  endfunction

  function automatic int random_edtl();
    case (rnd(7))
      0: return 1 + rnd(65536);
      1: return 1 + rnd(1 << 20);
      2: return 1 + rnd(EDTL_MAX);
      3: return EDTL_MAX;
      4: return 4096 * (1 + rnd(64));
      5: return EDTL_MAX - rnd(8192);
      default: return 1 + rnd(300000);
    endcase
  endfunction

  function automatic int pick_window(int task_id, int slot);
    int edtl;
    int window;
    edtl = int'(ctx_lo[task_id].edtl);
    window = rnd(((edtl - 1) >> 16) + 1);
    if (page_start(window, slot) < edtl)
      return window;
    if (window > 0)
      return window - 1;
    return -1;
  endfunction

  // random traffic, obeying what the top and the slices may send
  function automatic bit slot_allocatable(int t, int s);
    return slot_state[t][s] == ST_FREE && !slot_unsettled[t][s] && !slot_busy[t][s] && !slot_ho_maybe[t][s] &&
           !slot_stale_release[t][s] && slot_block_until[t][s] <= cycle;
  endfunction

  function automatic int pick_open_task();
    int t;
    for (int tries = 0; tries < 4 && managed.size() > 0; tries++) begin
      t = managed[rnd(managed.size())];
      if (task_phase[t] == PH_OPEN && ctx_unsettled[t] == 0)
        return t;
    end
    return -1;
  endfunction

  function automatic void traffic_step();
    int t;
    int s;
    int w;
    int g;
    int rest;
    int piece;
    ctx_lo_t lo;
    if (managed.size() == 0)
      return;

    // open or reopen with the next generation
    if (chance(rate_open)) begin
      t = managed[rnd(managed.size())];
      if (task_phase[t] == PH_CLOSED && ctx_unsettled[t] == 0 && task_lookups[t] == 0)
        open_task(t, task_gen[t] + 1, random_edtl());
    end

    // allocate a page for a slot
    if (chance(rate_alloc) && pool.size() > pool_floor) begin
      t = pick_open_task();
      if (t >= 0) begin
        s = rnd(SLOTS);
        if (slot_allocatable(t, s)) begin
          w = pick_window(t, s);
          if (w >= 0)
            void'(alloc_slot(t, s, w, 0));
        end
      end
    end

    // lookups, mostly to allocated slots
    for (int k = 0; k < PORTS; k++) begin
      if (lk_queue[k].size() < 4 && chance(rate_lookup)) begin
        t = managed[rnd(managed.size())];
        s = rnd(SLOTS);
        for (int tries = 0; tries < 3 && slot_state[t][s] != ST_ALLOC; tries++)
          s = rnd(SLOTS);
        w = slot_window[t][s];
        g = task_gen[t];
        if (chance(rate_miss))
          w = w + 1 + rnd(255);
        if (chance(rate_miss))
          g = g + 1 + rnd(255);
        push_lookup(k, t, s, w, g, 0, 0);
      end
    end

    // fills of allocated pages
    for (int k = 0; k < PORTS; k++) begin
      if (fl_queue[k].size() < 4 && chance(rate_fill)) begin
        t = pick_open_task();
        if (t >= 0) begin
          s = rnd(SLOTS);
          for (int tries = 0; tries < 4; tries++) begin
            if (slot_state[t][s] == ST_ALLOC && !slot_unsettled[t][s] &&
                slot_planned[t][s] < target_of(t, slot_window[t][s], s))
              break;
            s = rnd(SLOTS);
          end
          if (slot_state[t][s] == ST_ALLOC && !slot_unsettled[t][s]) begin
            rest = target_of(t, slot_window[t][s], s) - slot_planned[t][s];
            if (rest > 0) begin
              piece = pick_piece(rest);
              push_fill(k, t, s, slot_window[t][s], task_gen[t], piece, chance(20), 0);
            end
          end
        end
      end
    end

    // data-less final PDUs and fills of an older generation
    if (chance(rate_zero)) begin
      t = pick_open_task();
      if (t >= 0)
        push_fill(rnd(PORTS), t, rnd(SLOTS), rnd(256), task_gen[t], 0, 1, 0);
    end
    if (chance(rate_stale)) begin
      t = managed[rnd(managed.size())];
      s = rnd(SLOTS);
      g = (task_gen[t] + 255 - rnd(100)) % 256;
      push_fill(rnd(PORTS), t, s, slot_window[t][s], g, rnd(4097), chance(50), 0);
    end

    // releases of slots that hold no handed-off page
    if (chance(rate_stale_release)) begin
      t = managed[rnd(managed.size())];
      s = rnd(SLOTS);
      if (slot_state[t][s] == ST_FREE && !slot_unsettled[t][s] && !slot_busy[t][s] && !slot_ho_maybe[t][s]) begin
        slot_stale_release[t][s] = 1;
        push_release(t, s, 0);
      end
    end

    // context updates that leave open, generation and length alone
    if (chance(rate_context)) begin
      t = pick_open_task();
      if (t >= 0) begin
        lo = ctx_lo[t];
        lo.next_offset = OFF_W'($urandom);
        lo.completed = CTX_COUNT_W'($urandom);
        push_task(TP_CTX_WRITE, t, 0, 0, 64'(lo), 0, 0, 0, SETTLE_NONE);
        if (chance(50))
          push_task(TP_CTX_WRITE, t, 0, 1, 64'(make_hi()), 0, 0, 0, SETTLE_NONE);
        if (chance(50))
          push_task(TP_CTX_READ, t, 0, rnd(2) == 1, '0, 0, 0, 0, SETTLE_NONE);
      end
    end

    // aborts
    if (rnd(1000) < rate_abort) begin
      t = pick_open_task();
      if (t >= 0)
        abort_task(t, 0);
    end
  endfunction

  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (tp_queue.size() < 8)
        traffic_step();
    end
  endtask

  function automatic void traffic_profile(int lookup, int fill, int alloc);
    rate_open = 20;
    rate_alloc = alloc;
    rate_lookup = lookup;
    rate_fill = fill;
    rate_zero = 2;
    rate_stale = 2;
    rate_stale_release = 1;
    rate_context = 3;
    rate_abort = 2;
    rate_miss = 8;
    pool_floor = 64;
  endfunction

  // settings for a quiet, fully checked engine
  function automatic void calm();
    ho_stall = 0;
    ho_ready_percent = 100;
    auto_release = 1;
    release_delay_max = 4;
    done_delay_max = 3;
    credit_delay_max = 2;
    tev_credit_stall = 0;
    pf_credit_stall = 0;
    pf_credit_allow = 0;
    pf_logging = 0;
    for (int k = 0; k < PORTS; k++) begin
      done_stall[k] = 0;
      done_keep[k] = 0;
    end
  endfunction

  // end of every run: close every task, return every page and credit
  task automatic drain();
    managed.delete();
    calm();
    while (fills_queued() > 0)
      @(posedge clk);
    wait_cycles(200);
    for (int t = 0; t < TASKS; t++) begin
      bit busy;
      busy = task_phase[t] == PH_OPEN || task_phase[t] == PH_OPENING || ctx_lo[t].open;
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[t][s] == ST_ALLOC || slot_busy[t][s])
          busy = 1;
      if (busy && task_phase[t] != PH_CLOSING)
        abort_task(t, 0);
    end
    wait_idle(30000, "drain");
    release_all_handed();
    wait_idle(30000, "drain releases");
    check_counters();
    wait_cycles(64);
    if (pool.size() != PAGES - pages_lost)
      report_error($sformatf("free pages at idle %0d, expected %0d", pool.size(), PAGES - pages_lost));
    for (int k = 0; k < PORTS; k++) begin
      if (lk_cred[k] != LK_CREDITS)
        report_error($sformatf("lk%0d holds %0d of %0d credits at idle", k, lk_cred[k], LK_CREDITS));
      if (fl_cred[k] != FL_CREDITS)
        report_error($sformatf("fl%0d holds %0d of %0d credits at idle", k, fl_cred[k], FL_CREDITS));
    end
    if (tp_cred != TP_CREDITS)
      report_error($sformatf("task port holds %0d of %0d credits at idle", tp_cred, TP_CREDITS));
    if (eng_tev_cred != TEV_CREDITS || eng_pf_cred != PF_CREDITS)
      report_error("event or page credits not all returned at idle");
    if (!rel_ready)
      report_error("rel_ready low at idle");
  endtask

  task automatic wait_sweep();
    int start;
    start = cycle;
    while (!sweep_done) begin
      @(posedge clk);
      if (cycle - start > RESET_CYCLES + SWEEP_LIMIT + 16) begin
        report_error("sweep did not end");
        return;
      end
    end
  endtask

  task automatic configure();
    push_cfg(0, 'h05, '0, 0, 1, '0);
    pool_base = POOL_BASE_W'($urandom);
    push_cfg(1, 'h05, 32'(pool_base), 0, 0, '0);
    push_cfg(0, 'h05, '0, 0, 1, 32'(pool_base));
    while (cfg_busy || cfg_queue.size() > 0)
      @(posedge clk);
  endtask

  // tests
  function automatic bit release_queued(int task_id, int slot);
    if (rel_active && rel_current.task_id == task_id && rel_current.slot == slot)
      return 1;
    for (int i = 0; i < rel_queue.size(); i++)
      if (rel_queue[i].task_id == task_id && rel_queue[i].slot == slot)
        return 1;
    return 0;
  endfunction

  function automatic void release_all_handed();
    for (int t = 0; t < TASKS; t++)
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[t][s] == ST_HANDED && !slot_unsettled[t][s] && !slot_ho_maybe[t][s] && !release_queued(t, s))
          push_release(t, s, 0);
  endfunction

  // engine counters at idle
  task automatic check_counters();
    push_cfg(0, 'h09, '0, 0, 1, 32'(stale_since_reset));
    push_cfg(0, 'h0a, '0, 0, 1, 32'(lookups_since_reset));
    push_cfg(0, 'h0c, '0, 0, 1, 32'(handoffs_since_reset));
    push_cfg(0, 'h0d, '0, 0, 1, '0);
    push_cfg(0, 'h0e, '0, 0, 1, 32'(allocs_refused));
    if (dropped_exact) begin
      push_cfg(0, 'h08, '0, 0, 1, 32'(dropped_since_reset));
      push_cfg(0, 'h0b, '0, 0, 1, 32'(fills_since_reset - dropped_since_reset));
    end
    while (cfg_busy || cfg_queue.size() > 0)
      @(posedge clk);
  endtask

  // one bank at full lookup rate, then back-to-back fills to one page, then mixed traffic
  task automatic test_workload();
    int page;
    int span;
    real rate;
    open_and_wait(0, 7, EDTL_MAX);
    open_and_wait(4, 9, EDTL_MAX);
    for (int s = 0; s < 8; s++) begin
      void'(alloc_slot(0, s, rnd(256), 0));
      void'(alloc_slot(4, s, rnd(256), 0));
    end
    for (int s = 0; s < 8; s++) begin
      wait_slot_ready(0, s, 500);
      wait_slot_ready(4, s, 500);
    end

    measuring = 1;
    measure_bank = 0;
    measure_count = 0;
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < 600; i++) begin
        int t;
        int s;
        t = (i % 2 == 0) ? 0 : 4;
        s = rnd(8);
        push_lookup(k, t, s, slot_window[t][s], task_gen[t], 0, 0);
      end
    end
    wait_lookups_answered(20000);
    measuring = 0;
    rate = real'(measure_count - 1) / real'(measure_last - measure_first);
    $display("FIGURE bank_lookups_per_cycle %0.4f", rate);
    if (rate < 0.99)
      report_error($sformatf("one bank served %0.4f lookups a cycle, the requirement is one", rate));

    alloc_and_wait(0, 12, rnd(256), page);
    wait_cycles(20);
    fill_first_sent = -1;
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 256; i++)
        push_fill(k, 0, 12, slot_window[0][12], task_gen[0], 4, 0, 0);
    wait_handed(0, 12, 20000);
    span = slot_ho_seen[0][12] - fill_first_sent;
    rate = 1024.0 / real'(span);
    $display("FIGURE bank_fills_per_cycle %0.4f", rate);
    if (rate < 0.49)
      report_error($sformatf("one bank took %0d cycles for 1024 fills to one page, %0.4f a cycle", span, rate));
    wait_idle(5000, "after the rate runs");

    for (int t = 8; t < 40; t++)
      managed.push_back(t);
    traffic_profile(45, 45, 20);
    ho_ready_percent = 90;
    done_delay_max = 6;
    run_traffic(30000);
  endtask

  // one bank with lookups waiting from every port while its own operations come in, served as
  // the R2T generator and the slices would: context and slot reads, an allocation, a fill that
  // completes the page and its release, and short fills to the slots being looked up. A lookup
  // takes one bank cycle, a fill, release or allocation two (its read and its write) and a read
  // one, so the work counted at the ports must equal the cycles of the window. Context writes and
  // aborts are left out, because their cost in bank cycles is not specified.
  task automatic busy_bank_case();
    int window;
    int work;
    int bank;
    real share;
    auto_release = 1;
    release_delay_max = 4;
    bank = bank_of(40);
    for (int n = 0; n < 5; n++)
      open_and_wait(40 + n * BANKS, 3 + 2 * n, EDTL_MAX);
    for (int s = 0; s < 8; s++) begin
      void'(alloc_slot(40, s, rnd(256), 0));
      void'(alloc_slot(40 + BANKS, s, rnd(256), 0));
    end
    wait_idle(3000, "busy bank setup");

    measuring = 1;
    measure_bank = bank;
    measure_count = 0;
    measure_work = 0;
    measure_unpriced = 0;
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 3400; i++) begin
        int t;
        int s;
        t = (i % 2 == 0) ? 40 : 40 + BANKS;
        s = rnd(8);
        push_lookup(k, t, s, slot_window[t][s], task_gen[t], 0, 0);
      end
    wait_cycles(100);

    for (int slot = 0; slot < 12; slot++) begin
      for (int n = 2; n < 5; n++) begin
        push_task(TP_CTX_READ, 40 + n * BANKS, 0, 0, '0, 0, 0, 0, SETTLE_NONE);
        push_task(TP_CTX_READ, 40 + n * BANKS, 0, 1, '0, 0, 0, 0, SETTLE_NONE);
        slot_read(40 + n * BANKS, slot);
        void'(alloc_slot(40 + n * BANKS, slot, rnd(256), 0));
      end
      for (int n = 2; n < 5; n++) begin
        int t;
        t = 40 + n * BANKS;
        wait_slot_ready(t, slot, 2000);
        push_fill(n % PORTS, t, slot, slot_window[t][slot], task_gen[t], 4096, 1, 0);
      end
      for (int i = 0; i < 8; i++) begin
        int t;
        int s;
        t = (i % 2 == 0) ? 40 : 40 + BANKS;
        s = (slot + i) % 8;
        push_fill(i % PORTS, t, s, slot_window[t][s], task_gen[t], 4, 0, 0);
      end
      wait_cycles(100);
    end
    while (!task_port_idle() || fills_queued() > 0 || rel_queue.size() > 0 || rel_active)
      @(posedge clk);
    wait_cycles(300);
    for (int k = 0; k < PORTS; k++)
      if (lk_queue[k].size() == 0)
        report_error("bench: the lookups ran out before the bank's own operations had ended");
    measuring = 0;

    window = measure_last - measure_first + 1;
    work = measure_count + measure_work;
    share = real'(work) / real'(window);
    $display("bank %0d: %0d lookups and %0d cycles of own operations in %0d cycles", bank,
             measure_count, measure_work, window);
    $display("FIGURE bank_busy_per_cycle %0.4f", share);
    if (measure_unpriced > 0)
      report_error($sformatf("bench: %0d operations of unknown cost in the measured window", measure_unpriced));
    if (work < window - 3 || work > window + 3)
      report_error($sformatf("bank %0d did %0d cycles of work in %0d cycles while lookups waited (%0.4f)", bank,
                             work, window, share));
    wait_lookups_answered(20000);
  endtask

  // hit and every miss reason from every port, latency, cfg registers
  task automatic test_lookup();
    int page;
    int t;
    int w;
    int g;
    for (int b = 0; b < BANKS; b++) begin
      open_and_wait(16 + b, 1 + rnd(250), EDTL_MAX);
      for (int s = 0; s < 6; s++)
        void'(alloc_slot(16 + b, s, rnd(256), 0));
    end
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 6; s++)
        wait_slot_ready(16 + b, s, 500);

    // round trip on an idle engine
    for (int k = 0; k < PORTS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        t = 16 + b;
        push_lookup(k, t, 0, slot_window[t][0], task_gen[t], 0, 1);
        wait_lookups_answered(200);
        wait_cycles(3);
      end
    end
    $display("FIGURE lookup_round_trip_cycles %0d", round_trip_max);

    // each reason, from each port
    for (int k = 0; k < PORTS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        t = 16 + b;
        w = slot_window[t][1];
        g = task_gen[t];
        push_lookup(k, t, 1, w, g, 0, 0);
        push_lookup(k, t, 9, w, g, 0, 0);
        push_lookup(k, t, 1, w + 1, g, 0, 0);
        push_lookup(k, t, 1, w + 255, g, 0, 0);
        push_lookup(k, t, 1, w ^ 'h80, g, 0, 0);
        push_lookup(k, t, 1, w, g + 1, 0, 0);
        push_lookup(k, t, 1, w, g + 255, 0, 0);
        push_lookup(k, t, 1, w, g ^ 'h10, 0, 0);
      end
    end
    wait_lookups_answered(2000);

    // a completed page is no longer valid, before and after its release
    auto_release = 0;
    fill_rest(16, 2, 1);
    wait_handed(16, 2, 2000);
    for (int k = 0; k < PORTS; k++)
      push_lookup(k, 16, 2, slot_window[16][2], task_gen[16], 0, 0);
    wait_lookups_answered(500);
    slot_read(16, 2);
    push_release(16, 2, 0);
    wait_slot_ready(16, 2, 500);
    for (int k = 0; k < PORTS; k++)
      push_lookup(k, 16, 2, slot_window[16][2], task_gen[16], 0, 0);
    wait_lookups_answered(500);
    auto_release = 1;

    // a closed task misses, and hits again when reopened with the same generation
    close_task(17, 0);
    wait_task_ready(17, 500);
    for (int k = 0; k < PORTS; k++)
      for (int s = 0; s < 6; s++)
        push_lookup(k, 17, s, slot_window[17][s], task_gen[17], 0, 0);
    wait_lookups_answered(1000);
    write_lo(17, make_lo(1, task_gen[17], EDTL_MAX), 0);
    wait_task_ready(17, 500);
    for (int k = 0; k < PORTS; k++)
      push_lookup(k, 17, 3, slot_window[17][3], task_gen[17], 0, 0);
    wait_lookups_answered(500);

    // bursts over every bank, answered out of order
    for (int i = 0; i < 600; i++) begin
      t = 16 + rnd(BANKS);
      w = (rnd(4) == 0) ? rnd(256) : slot_window[t][rnd(8)];
      push_lookup(rnd(PORTS), t, rnd(8), w, (rnd(8) == 0) ? rnd(256) : task_gen[t], 0, 0);
    end
    wait_lookups_answered(5000);

    // slot reads
    slot_read(16, 1);
    slot_read(18, 0);
    slot_read(19, 10);
    push_task(TP_SLOT_READ, 18, 12, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_task(TP_CTX_READ, 19, 0, 1, '0, 0, 0, 0, SETTLE_NONE);
    wait_idle(2000, "slot reads");

    // operation codes 5 to 7 are taken and dropped
    push_task(3'd5, 16, 1, 0, '1, 0, 0, 0, SETTLE_NONE);
    push_task(3'd6, 17, 2, 1, '1, 0, 0, 0, SETTLE_NONE);
    push_task(3'd7, 18, 3, 0, '1, 1, 1, 0, SETTLE_NONE);
    slot_read(16, 1);
    wait_idle(1000, "unused operations");

    // registers
    push_cfg(0, 'h00, '0, 1, 1, '0);
    push_cfg(0, 'h04, '0, 1, 1, '0);
    push_cfg(0, 'h06, '0, 1, 1, '0);
    push_cfg(0, 'h07, '0, 1, 1, '0);
    push_cfg(0, 'h0f, '0, 1, 1, '0);
    push_cfg(0, 'hff, '0, 1, 1, '0);
    push_cfg(1, 'h08, 32'h1234, 1, 0, '0);
    push_cfg(1, 'h0c, 32'h1, 1, 0, '0);
    push_cfg(1, 'h00, 32'h1, 1, 0, '0);
    push_cfg(1, 'h05, 32'h3fff, 0, 0, '0);
    push_cfg(0, 'h05, '0, 0, 1, 32'h3fff);
    push_cfg(1, 'h05, 32'(pool_base), 0, 0, '0);
    push_cfg(0, 'h05, '0, 0, 1, 32'(pool_base));
    wait_idle(2000, "registers");

    for (int i = 0; i < 5; i++)
      if (why_seen[i] < PORTS)
        report_error($sformatf("lookup reason %0d seen only %0d times", i, why_seen[i]));
  endtask

  // page completion, tails, data-less final PDUs, stale generations and releases
  task automatic complete_case(int task_id, int edtl, int window, int slot, int expect_length, bit expect_last);
    int page;
    if (task_phase[task_id] != PH_OPEN || int'(ctx_lo[task_id].edtl) != edtl) begin
      if (task_phase[task_id] == PH_OPEN) begin
        abort_task(task_id, 0);
        wait_idle(3000, "task change");
      end
      open_and_wait(task_id, task_gen[task_id] + 1, edtl);
    end
    alloc_and_wait(task_id, slot, window, page);
    if (target_of(task_id, window, slot) != expect_length)
      report_error("bench: tail case set up wrongly");
    fill_rest(task_id, slot, 1);
    wait_handed(task_id, slot, 5000);
    if (slot_ho_length[task_id][slot] != expect_length || slot_ho_last[task_id][slot] != expect_last)
      report_error("bench: tail case expectation differs from the case table");
  endtask

  task automatic test_complete();
    int page;
    int g;
    int w;
    ho_ready_percent = 60;
    complete_case(20, 3 * 4096 + 100, 0, 0, 4096, 0);
    complete_case(20, 3 * 4096 + 100, 0, 3, 100, 1);
    complete_case(21, EDTL_MAX, 255, 15, 4096, 1);
    complete_case(21, EDTL_MAX, 255, 14, 4096, 0);
    complete_case(21, EDTL_MAX, 0, 0, 4096, 0);
    complete_case(22, EDTL_MAX - 4, 255, 15, 4092, 1);
    complete_case(23, 'hfff001, 255, 15, 1, 1);
    complete_case(24, 1, 0, 0, 1, 1);
    complete_case(25, 70000, 1, 0, 4096, 0);
    complete_case(25, 70000, 1, 1, 368, 1);
    complete_case(26, 65536, 0, 15, 4096, 1);
    complete_case(26, 65536, 0, 7, 4096, 0);
    wait_idle(5000, "tails");

    // count 0 with F: an event and no page test, on a free, a partly filled and a handed-off slot
    open_and_wait(27, 40, EDTL_MAX);
    g = task_gen[27];
    push_fill(0, 27, 3, 0, g, 0, 1, 0);
    wait_idle(1000, "count 0 on a free slot");
    check_slot(27, 3);
    alloc_and_wait(27, 4, 2, page);
    push_fill(1, 27, 4, 2, g, 1000, 0, 0);
    wait_cycles(20);
    push_fill(2, 27, 4, 2, g, 0, 1, 0);
    wait_cycles(60);
    check_slot(27, 4);
    fill_rest(27, 4, 0);
    auto_release = 0;
    alloc_and_wait(27, 5, 3, page);
    fill_rest(27, 5, 0);
    wait_handed(27, 5, 2000);
    push_fill(3, 27, 5, 3, g, 0, 1, 0);
    wait_cycles(40);
    check_slot(27, 5);
    auto_release = 1;
    release_all_handed();
    alloc_and_wait(27, 3, 7, page);
    fill_rest(27, 3, 1);
    wait_idle(3000, "count 0");

    // fills of another generation or of a closed task are dropped with their F bit
    open_and_wait(28, 90, EDTL_MAX);
    g = task_gen[28];
    alloc_and_wait(28, 0, 5, page);
    push_fill(0, 28, 0, 5, g, 3596, 0, 0);
    wait_cycles(30);
    push_fill(1, 28, 0, 5, g - 1, 500, 1, 0);
    push_fill(2, 28, 0, 5, g + 1, 500, 1, 0);
    push_fill(3, 28, 0, 5, g + 128, 4096, 1, 0);
    wait_cycles(80);
    check_slot(28, 0);
    push_fill(0, 28, 0, 5, g, 500, 1, 0);
    wait_idle(2000, "stale generation");

    open_and_wait(29, 3, EDTL_MAX);
    alloc_and_wait(29, 6, 11, page);
    push_fill(0, 29, 6, 11, task_gen[29], 4000, 0, 0);
    wait_cycles(30);
    close_task(29, 0);
    wait_task_ready(29, 500);
    push_fill(1, 29, 6, 11, task_gen[29], 96, 1, 0);
    wait_cycles(60);
    write_lo(29, make_lo(1, task_gen[29], EDTL_MAX), 0);
    wait_task_ready(29, 500);
    task_phase[29] = PH_OPEN;
    slot_planned[29][6] = 4000;
    fill_rest(29, 6, 1);
    wait_idle(2000, "closed task");

    // fills with bytes for a slot that is not filling are dropped, their F bit still reports
    open_and_wait(32, 60, EDTL_MAX);
    g = task_gen[32];
    alloc_and_wait(32, 0, 6, page);
    auto_release = 0;
    alloc_and_wait(32, 1, 8, page);
    fill_rest(32, 1, 0);
    wait_handed(32, 1, 2000);
    push_fill(0, 32, 2, 4, g, 512, 1, 0);
    push_fill(1, 32, 1, 8, g, 512, 1, 0);
    push_fill(2, 32, 0, 7, g, 4096, 1, 0);
    push_fill(3, 32, 0, 9, g, 100, 0, 0);
    wait_cycles(60);
    check_slot(32, 0);
    check_slot(32, 1);
    check_slot(32, 2);
    fill_rest(32, 0, 1);
    wait_handed(32, 0, 2000);

    // allocations of a slot that is not free are refused and leave the slot alone
    void'(alloc_slot(32, 1, 8, 0));
    void'(alloc_slot(32, 0, 3, 0));
    alloc_and_wait(32, 3, 2, page);
    void'(alloc_slot(32, 3, 5, 0));
    wait_idle(1000, "refused allocations");
    for (int k = 0; k < PORTS; k++) begin
      push_lookup(k, 32, 3, 2, g, 0, 0);
      push_lookup(k, 32, 3, 5, g, 0, 0);
      push_lookup(k, 32, 1, 8, g, 0, 0);
    end
    check_slot(32, 3);
    fill_rest(32, 3, 0);
    auto_release = 1;
    release_all_handed();
    wait_idle(3000, "after refused allocations");

    // releases of slots that hold no handed-off page are dropped
    open_and_wait(30, 17, EDTL_MAX);
    alloc_and_wait(30, 0, 9, page);
    push_fill(0, 30, 0, 9, task_gen[30], 100, 0, 0);
    wait_cycles(20);
    push_release(30, 0, 0);
    push_release(30, 1, 0);
    push_release(31, 15, 0);
    wait_cycles(100);
    check_slot(30, 0);
    fill_rest(30, 0, 1);
    wait_idle(2000, "stale releases");
  endtask

  // one read-modify-write collision: a fill to slot a against a release or an allocation of slot b
  task automatic collision_case(int kind, int offset, int a, int b, bit completing);
    int t;
    int g;
    int page;
    int target;
    int piece;
    int start;
    int wa;
    int wb;
    t = 0;
    g = task_gen[t];
    auto_release = 0;
    wa = rnd(256);
    wb = rnd(256);
    alloc_and_wait(t, a, wa, page);
    target = target_of(t, wa, a);
    piece = 64 + rnd(512);
    push_fill(1, t, a, wa, g, completing ? target - piece : (target - piece) / 2, 0, 0);
    if (kind == 0) begin
      alloc_and_wait(t, b, wb, page);
      fill_rest(t, b, 0);
      wait_handed(t, b, 2000);
    end
    wait_cycles(30);

    start = cycle + 6;
    push_fill(0, t, a, wa, g, piece, 0, start);
    if (kind == 0)
      push_release(t, b, start + offset);
    else
      void'(alloc_slot(t, b, wb, start + offset));
    wait_cycles(12 + (offset > 0 ? offset : 0));

    if (kind == 0)
      wait_idle(2000, "release against a fill");
    else
      wait_slot_ready(t, b, 500);
    if (!completing)
      fill_rest(t, a, 0);
    wait_handed(t, a, 2000);

    // the other slot's new state must have survived the fill
    for (int k = 0; k < PORTS; k++)
      push_lookup(k, t, a, wa, g, 0, 0);
    if (kind == 0) begin
      push_release(t, b, 0);
    end else begin
      for (int k = 0; k < PORTS; k++)
        push_lookup(k, t, b, wb, g, 0, 0);
      wait_lookups_answered(500);
      fill_rest(t, b, 0);
      wait_handed(t, b, 2000);
    end
    wait_idle(2000, "after a collision");
    check_slot(t, a);
    check_slot(t, b);
    wait_idle(500, "slot reads");
    auto_release = 1;
    release_all_handed();
    wait_idle(2000, "collision releases");
  endtask

  // two distinct slots of one page-map word
  function automatic void word_slots(output int a, output int b);
    int word;
    word = 8 * rnd(2);
    a = word + rnd(8);
    b = word + ((a - word) + 1 + rnd(7)) % 8;
  endfunction

  task automatic reopen(int task_id);
    if (task_phase[task_id] != PH_CLOSED) begin
      abort_task(task_id, 0);
      wait_idle(3000, "task change");
    end
    open_and_wait(task_id, task_gen[task_id] + 1, EDTL_MAX);
    while (tp_cred < TP_CREDITS)
      @(posedge clk);
  endtask

  // allocation against lookups in and around its word
  task automatic alloc_lookup_case(int task_id, int other_task, int offset);
    int a;
    int b;
    int c;
    int d;
    int wa;
    int wb;
    int wd;
    int g;
    int page;
    int start;
    if (task_phase[other_task] != PH_OPEN) begin
      open_and_wait(other_task, task_gen[other_task] + 1, EDTL_MAX);
      alloc_and_wait(other_task, 3, rnd(256), page);
    end
    reopen(task_id);
    g = task_gen[task_id];
    word_slots(a, b);
    c = b;
    while (c == b)
      c = (a & 8) + ((a & 7) + 1 + rnd(7)) % 8;
    d = (a + 8) % SLOTS;
    wa = rnd(256);
    wb = rnd(256);
    wd = rnd(256);
    alloc_and_wait(task_id, b, wb, page);
    alloc_and_wait(task_id, d, wd, page);
    wait_cycles(20);
    start = cycle + 6;
    void'(alloc_slot(task_id, a, wa, start));
    // each port starts with another of the five lookups, so every kind meets the write cycle
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < 5; i++) begin
        case ((k + offset + 6 + i) % 5)
          0: push_lookup(k, task_id, b, wb, g, start + offset + k, 0);
          1: push_lookup(k, task_id, a, wa, g, start + offset + k, 0);
          2: push_lookup(k, task_id, c, rnd(256), g, start + offset + k, 0);
          3: push_lookup(k, task_id, d, wd, g, start + offset + k, 0);
          default: push_lookup(k, other_task, 3, slot_window[other_task][3], task_gen[other_task], start + offset + k, 0);
        endcase
      end
    end
    wait_lookups_answered(500);
    wait_slot_ready(task_id, a, 500);
    for (int k = 0; k < PORTS; k++) begin
      push_lookup(k, task_id, a, wa, g, 0, 0);
      push_lookup(k, task_id, b, wb, g, 0, 0);
    end
    push_task(TP_SLOT_READ, task_id, a, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_task(TP_SLOT_READ, task_id, b, 0, '0, 0, 0, 0, SETTLE_STRICT);
    wait_idle(1000, "allocation against lookups");
    abort_task(task_id, 0);
    wait_idle(3000, "abort after allocation against lookups");
  endtask

  // two allocations in one page-map word, the second one gap cycles after the first
  task automatic alloc_pair_case(int task_id, int a, int b, int gap);
    int wa;
    int wb;
    int g;
    int start;
    reopen(task_id);
    g = task_gen[task_id];
    wa = rnd(256);
    wb = rnd(256);
    start = cycle + 6;
    void'(push_alloc(task_id, a, wa, start));
    void'(push_alloc(task_id, b, wb, start + gap));
    push_settle(task_id, a);
    push_settle(task_id, b);
    wait_slot_ready(task_id, a, 500);
    wait_slot_ready(task_id, b, 500);
    for (int k = 0; k < PORTS; k++) begin
      push_lookup(k, task_id, a, wa, g, 0, 0);
      push_lookup(k, task_id, b, wb, g, 0, 0);
    end
    push_task(TP_SLOT_READ, task_id, a, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_task(TP_SLOT_READ, task_id, b, 0, '0, 0, 0, 0, SETTLE_STRICT);
    wait_idle(1000, "two allocations in one word");
    fill_rest(task_id, a, 0);
    fill_rest(task_id, b, 1);
    wait_idle(3000, "fills after two allocations in one word");
  endtask

  // fills to two slots of one word, the second one gap cycles after the first
  task automatic fill_pair_case(int task_id, int gap, bit same_port, bit completing);
    int a;
    int b;
    int wa;
    int wb;
    int g;
    int count_a;
    int count_b;
    int port_a;
    int port_b;
    int start;
    reopen(task_id);
    g = task_gen[task_id];
    word_slots(a, b);
    wa = rnd(256);
    wb = rnd(256);
    void'(alloc_slot(task_id, a, wa, 0));
    void'(alloc_slot(task_id, b, wb, 0));
    wait_slot_ready(task_id, a, 500);
    wait_slot_ready(task_id, b, 500);
    count_a = completing ? target_of(task_id, wa, a) : 1 + rnd(target_of(task_id, wa, a) - 1);
    count_b = completing ? target_of(task_id, wb, b) : 1 + rnd(target_of(task_id, wb, b) - 1);
    port_a = rnd(PORTS);
    port_b = same_port ? port_a : (port_a + 1 + rnd(PORTS - 1)) % PORTS;
    start = cycle + 6;
    push_fill(port_a, task_id, a, wa, g, count_a, completing, start);
    push_fill(port_b, task_id, b, wb, g, count_b, 0, start + gap);
    if (completing) begin
      wait_handed(task_id, a, 2000);
      wait_handed(task_id, b, 2000);
    end else begin
      check_slot(task_id, a);
      check_slot(task_id, b);
      fill_rest(task_id, a, 0);
      fill_rest(task_id, b, 1);
    end
    wait_idle(3000, "fills to two slots of one word");
  endtask

  task automatic test_interleave();
    int a;
    int b;
    open_and_wait(0, 33, EDTL_MAX);
    for (int offset = -6; offset <= 6; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        collision_case(kind, offset, 1, 5, 0);
        collision_case(kind, offset, 10, 14, 1);
        collision_case(kind, offset, 6 + rnd(2), rnd(6), rnd(2) == 1);
      end
    end

    // lookups meeting an allocation's write, allocations and fills close together in one word
    for (int offset = -6; offset <= 10; offset++)
      alloc_lookup_case(5, 9, offset);
    for (int gap = 1; gap <= 4; gap++) begin
      alloc_pair_case(6, 0, 1, gap);
      alloc_pair_case(6, 9, 8, gap);
      word_slots(a, b);
      alloc_pair_case(6, a, b, gap);
    end
    for (int gap = 0; gap <= 6; gap++)
      for (int same_port = 0; same_port < 2; same_port++)
        for (int completing = 0; completing < 2; completing++)
          fill_pair_case(7, gap, same_port == 1, completing == 1);

    // random collisions within one bank
    managed.push_back(0);
    managed.push_back(4);
    managed.push_back(8);
    managed.push_back(12);
    traffic_profile(30, 60, 40);
    rate_abort = 4;
    release_delay_max = 3;
    done_delay_max = 4;
    pool_floor = 16;
    run_traffic(8000);
  endtask

  // free-page fence: held pages, sticky bits, counts near the 8-bit wrap
  task automatic fence_case(int slot, int ahead);
    int page;
    int g;
    int w;
    int order [PORTS];
    int pick;
    int swap;
    g = task_gen[50];
    w = rnd(256);
    auto_release = 0;
    alloc_and_wait(50, slot, w, page);

    // every slice holds one to three lookups, slice 0 one that hit the page itself
    for (int k = 0; k < PORTS; k++) begin
      done_stall[k] = 1;
      order[k] = k;
    end
    push_lookup(0, 50, slot, w, g, 0, 0);
    for (int k = 0; k < PORTS; k++)
      for (int i = rnd(3); i < 3; i++)
        push_lookup(k, 51, i % 2, slot_window[51][i % 2], task_gen[51], 0, 0);
    wait_lookups_answered(500);
    fill_rest(50, slot, 0);
    wait_handed(50, slot, 2000);
    push_release(50, slot, 0);
    wait_slot_ready(50, slot, 500);
    for (int k = PORTS - 1; k > 0; k--) begin
      pick = rnd(k + 1);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end

    // the slices catch up one by one, each running far ahead while the later ones stay behind
    for (int j = 0; j < PORTS; j++) begin
      wait_cycles(60);
      if (!page_held[page])
        report_error($sformatf("page %0d left the fence while %0d slices had lookups outstanding", page, PORTS - j));
      done_stall[order[j]] = 0;
      if (j < PORTS - 1) begin
        for (int i = 0; i < ahead + 37 * j; i++)
          push_lookup(order[j], 51, i % 2, slot_window[51][i % 2], task_gen[51], 0, 0);
        wait_lookups_answered(5000);
        while (done_queue[order[j]].size() > 0)
          @(posedge clk);
      end
    end

    // the first slice keeps going while the page must come back
    for (int i = 0; i < 60; i++)
      push_lookup(order[0], 51, 0, slot_window[51][0], task_gen[51], cycle + 8 * i, 0);
    wait_page_back(page, FENCE_BOUND);
    wait_lookups_answered(2000);
    wait_idle(2000, "fence case");
    auto_release = 1;
  endtask

  // each slice in turn holds the last lookup done, so an early or late snapshot of any slice shows
  task automatic fence_exact_case(int slot, int last_port);
    int page;
    int w;
    int order [PORTS];
    int pick;
    int swap;
    w = rnd(256);
    auto_release = 0;
    alloc_and_wait(50, slot, w, page);
    for (int k = 0; k < PORTS; k++) begin
      done_stall[k] = 1;
      order[k] = k;
    end
    push_lookup(0, 50, slot, w, task_gen[50], 0, 0);
    for (int k = 0; k < PORTS; k++)
      for (int i = rnd(2); i < 3; i++)
        push_lookup(k, 51, i % 2, slot_window[51][i % 2], task_gen[51], 0, 0);
    wait_lookups_answered(500);
    fill_rest(50, slot, 0);
    wait_handed(50, slot, 2000);
    push_release(50, slot, 0);
    wait_slot_ready(50, slot, 500);

    for (int k = 0; k < PORTS; k++) begin
      done_keep[k] = 1;
      done_stall[k] = 0;
    end
    order[last_port] = PORTS - 1;
    order[PORTS - 1] = last_port;
    for (int k = PORTS - 2; k > 0; k--) begin
      pick = rnd(k + 1);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int j = 0; j < PORTS; j++) begin
      wait_cycles(40);
      if (!page_held[page])
        report_error($sformatf("page %0d left the fence while %0d slices had a lookup outstanding", page, PORTS - j));
      done_keep[order[j]] = 0;
    end
    wait_page_back(page, FENCE_BOUND);
    wait_idle(2000, "fence case");
    auto_release = 1;
  endtask

  // pages that find the fence full wait in their banks and enter it round-robin over the banks
  task automatic fence_order_case();
    int first [$];
    int later [$];
    int bank_pages [BANKS][$];
    int expect_order [$];
    int pick;
    int swap;
    int t;
    int s;
    int previous;
    int start;
    string seen;
    string wanted;
    auto_release = 0;
    for (int b = 0; b < BANKS; b++)
      if (task_phase[56 + b] != PH_OPEN)
        open_and_wait(56 + b, rnd(256), EDTL_MAX);
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 4; i++)
        void'(alloc_slot(56 + b, i, rnd(256), 0));
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 4; i++) begin
        wait_slot_ready(56 + b, i, 500);
        fill_rest(56 + b, i, 0);
      end
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 4; i++)
        wait_handed(56 + b, i, 3000);
    wait_idle(3000, "fence order setup");

    // one lookup of slice 0 stays undone, so every page freed now is held
    done_stall[0] = 1;
    push_lookup(0, 56, 15, 0, task_gen[56], 0, 0);
    wait_lookups_answered(500);
    pf_credit_stall = 1;
    pf_credit_allow = 0;
    pf_log.delete();
    pf_logging = 1;

    // slots 0 and 1 of every bank fill the fence one at a time
    for (int b = 0; b < BANKS; b++) begin
      first.push_back(4 * (56 + b));
      first.push_back(4 * (56 + b) + 1);
      later.push_back(4 * (56 + b) + 2);
      later.push_back(4 * (56 + b) + 3);
    end
    for (int i = first.size() - 1; i > 0; i--) begin
      pick = rnd(i + 1);
      swap = first[i];
      first[i] = first[pick];
      first[pick] = swap;
    end
    for (int i = 0; i < first.size(); i++) begin
      t = first[i] / 4;
      s = first[i] % 4;
      push_release(t, s, 0);
      while (release_queued(t, s))
        @(posedge clk);
      wait_slot_ready(t, s, 500);
      wait_cycles(12);
      expect_order.push_back(slot_page[t][s]);
      previous = bank_of(t);
    end
    push_cfg(0, 'h0d, '0, 0, 1, 32'd8);

    // two more pages in every bank, released in random order while the fence is full
    for (int i = later.size() - 1; i > 0; i--) begin
      pick = rnd(i + 1);
      swap = later[i];
      later[i] = later[pick];
      later[pick] = swap;
    end
    for (int i = 0; i < later.size(); i++) begin
      t = later[i] / 4;
      s = later[i] % 4;
      push_release(t, s, 0);
      bank_pages[bank_of(t)].push_back(slot_page[t][s]);
    end
    for (int i = 0; i < later.size(); i++) begin
      t = later[i] / 4;
      s = later[i] % 4;
      while (release_queued(t, s))
        @(posedge clk);
      wait_slot_ready(t, s, 500);
    end
    wait_cycles(30);
    push_cfg(0, 'h0d, '0, 0, 1, 32'd8);
    while (cfg_busy || cfg_queue.size() > 0)
      @(posedge clk);
    if (pf_log.size() != 0)
      report_error($sformatf("%0d pages left the fence while a lookup granted before them was not done", pf_log.size()));

    // round-robin from the bank granted last, each bank's pages in the order freed
    for (int n = 0; n < later.size(); n++) begin
      for (int j = 1; j <= BANKS; j++) begin
        if (bank_pages[(previous + j) % BANKS].size() > 0) begin
          previous = (previous + j) % BANKS;
          break;
        end
      end
      expect_order.push_back(bank_pages[previous].pop_front());
    end

    // the fence drains one page per returned credit
    done_stall[0] = 0;
    start = cycle;
    while (pf_log.size() < expect_order.size() && cycle - start < 2000) begin
      wait_cycles(24);
      pf_credit_allow = 1;
    end
    seen = "";
    wanted = "";
    for (int i = 0; i < expect_order.size(); i++) begin
      wanted = {wanted, $sformatf(" %0d/%0d", expect_order[i], bank_of(held_task[expect_order[i]]))};
      if (i < pf_log.size())
        seen = {seen, $sformatf(" %0d/%0d", pf_log[i], bank_of(held_task[pf_log[i]]))};
    end
    if (pf_log.size() != expect_order.size())
      report_error($sformatf("fence drained %0d of %0d pages", pf_log.size(), expect_order.size()));
    for (int i = 0; i < pf_log.size() && i < expect_order.size(); i++) begin
      if (pf_log[i] != expect_order[i]) begin
        report_error($sformatf("freed pages (page/bank) left in the order%s, expected%s", seen, wanted));
        break;
      end
    end
    pf_credit_stall = 0;
    pf_logging = 0;
    wait_idle(3000, "fence order");
    auto_release = 1;
  endtask

  task automatic test_fence();
    int page;
    auto_release = 1;
    open_and_wait(50, 21, EDTL_MAX);
    open_and_wait(51, 22, EDTL_MAX);
    alloc_and_wait(51, 0, rnd(256), page);
    alloc_and_wait(51, 1, rnd(256), page);

    // bring every slice's counts close to the wrap
    for (int k = 0; k < PORTS; k++)
      for (int i = lk_sent[k]; i < 250 + k; i++)
        push_lookup(k, 51, i % 2, slot_window[51][i % 2], task_gen[51], 0, 0);
    wait_lookups_answered(5000);
    wait_idle(2000, "wrap preset");

    // more cases than fence entries, with slices ahead by up to more than the count range
    for (int i = 0; i < 11; i++)
      fence_case(2 + i, (i * 29) % 300);

    // every fence entry with every slice last
    for (int i = 0; i < 32; i++)
      fence_exact_case(i % 16, i / 8);

    // a page freed while every slice is idle comes straight back
    alloc_and_wait(50, 14, 3, page);
    fill_rest(50, 14, 1);
    wait_handed(50, 14, 2000);
    wait_page_back(page, FENCE_BOUND + 200);

    fence_order_case();
    fence_order_case();
  endtask

  // a stalled hand-off port must not block releases or lookups
  task automatic test_handoff();
    int page;
    int start;
    auto_release = 0;
    for (int t = 40; t < 48; t++)
      open_and_wait(t, t, EDTL_MAX);
    for (int t = 40; t < 44; t++)
      for (int s = 0; s < 4; s++)
        void'(alloc_slot(t, s, rnd(256), 0));
    for (int t = 40; t < 44; t++)
      for (int s = 0; s < 4; s++) begin
        wait_slot_ready(t, s, 500);
        fill_rest(t, s, 1);
      end
    for (int t = 40; t < 44; t++)
      for (int s = 0; s < 4; s++)
        wait_handed(t, s, 3000);
    for (int t = 40; t < 44; t++)
      for (int s = 4; s < 8; s++)
        void'(alloc_slot(t, s, rnd(256), 0));
    wait_idle(2000, "hand-off setup");

    ho_stall = 1;
    for (int t = 44; t < 48; t++)
      for (int s = 0; s < SLOTS; s++)
        void'(alloc_slot(t, s, rnd(256), 0));
    for (int t = 44; t < 48; t++)
      for (int s = 0; s < SLOTS; s++) begin
        wait_slot_ready(t, s, 1000);
        fill_rest(t, s, rnd(2) == 1);
      end
    wait_cycles(400);
    if (ho_count != 16)
      report_error("bench: hand-offs accepted while ho_ready was held low");

    start = cycle;
    for (int t = 40; t < 44; t++)
      for (int s = 0; s < 4; s++)
        push_release(t, s, 0);
    for (int i = 0; i < 200; i++) begin
      int t;
      int s;
      t = 40 + rnd(4);
      s = 4 + rnd(4);
      push_lookup(rnd(PORTS), t, s, slot_window[t][s], task_gen[t], 0, 0);
    end
    while (rel_queue.size() > 0 || rel_active)
      @(posedge clk);
    wait_lookups_answered(3000);
    while (held_list.size() > 0 && cycle - start < 3000)
      @(posedge clk);
    if (held_list.size() > 0)
      report_error("released pages not returned while ho_ready was held low");
    for (int t = 40; t < 44; t++)
      for (int s = 0; s < 4; s++)
        if (slot_unsettled[t][s])
          report_error($sformatf("release of task %0d slot %0d not reported while ho_ready was held low", t, s));
    $display("releases served in %0d cycles with ho_ready low, longest wait %0d cycles", cycle - start, release_wait_max);

    ho_stall = 0;
    ho_ready_percent = 35;
    auto_release = 1;
    release_all_handed();
    wait_idle(20000, "hand-offs after the stall");

    for (int t = 40; t < 48; t++)
      managed.push_back(t);
    traffic_profile(30, 50, 20);
    ho_ready_percent = 15;
    run_traffic(5000);
  endtask

  // abort with lookups in flight, held pages, then releases and a reopened task
  // abort after data-less final PDUs, with both slots still filling
  task automatic digest_abort_case(int task_id);
    int g;
    int page [2];
    longint key [2];
    int start;
    bit waiting;
    if (task_phase[task_id] != PH_CLOSED) begin
      abort_task(task_id, 0);
      wait_idle(3000, "task change");
    end
    open_and_wait(task_id, task_gen[task_id] + 1, 2 * 4096);
    g = task_gen[task_id];
    for (int s = 0; s < 2; s++)
      alloc_and_wait(task_id, s, 0, page[s]);
    push_fill(rnd(PORTS), task_id, 0, 0, g, 1000, 0, 0);
    push_fill(rnd(PORTS), task_id, 1, 0, g, 2048, 0, 0);
    wait_cycles(30);
    push_fill(2, task_id, 0, 0, g, 0, 1, 0);
    push_fill(3, task_id, 1, 0, g, 0, 1, 0);
    for (int s = 0; s < 2; s++)
      key[s] = event_key(int'(TEV_R2T_DONE), task_id, g * 16 + s);
    start = cycle;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int s = 0; s < 2; s++)
        if (expect_event.exists(key[s]) && expect_event[key[s]] > 0)
          waiting = 1;
    end while (waiting && cycle - start < 500);
    if (waiting)
      report_error($sformatf("R2T completions of task %0d not reported 500 cycles after their final fills", task_id));
    check_slot(task_id, 0);
    check_slot(task_id, 1);

    // a hit of slot 0 stays undone on slice 3 across the abort
    done_stall[3] = 1;
    push_lookup(3, task_id, 0, 0, g, 0, 0);
    wait_lookups_answered(500);
    abort_task(task_id, 0);
    start = cycle;
    while (task_phase[task_id] != PH_CLOSED && cycle - start < 1000)
      @(posedge clk);
    if (task_phase[task_id] != PH_CLOSED)
      report_error($sformatf("TEV_ABORT_DONE of task %0d missing 1000 cycles after the abort", task_id));
    wait_cycles(60);
    if (!page_held[page[0]])
      report_error($sformatf("page %0d of aborted task %0d returned before the lookup that hit it was done", page[0], task_id));
    done_stall[3] = 0;
    wait_page_back(page[0], FENCE_BOUND + 100);
    wait_page_back(page[1], FENCE_BOUND + 100);
    slot_read(task_id, 0);
    slot_read(task_id, 1);
    wait_idle(2000, "abort after data-less final PDUs");

    // the index opens again with both slots free, and fills of the old generation are dropped
    open_and_wait(task_id, g + 1, 2 * 4096);
    for (int s = 0; s < 2; s++)
      alloc_and_wait(task_id, s, 0, page[s]);
    push_task(TP_SLOT_READ, task_id, 0, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_task(TP_SLOT_READ, task_id, 1, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_fill(0, task_id, 0, 0, g, 3096, 1, 0);
    push_fill(1, task_id, 1, 0, g, 0, 1, 0);
    wait_idle(1000, "old generation after the abort");
    auto_release = 1;
    fill_rest(task_id, 0, 0);
    fill_rest(task_id, 1, 1);
    wait_idle(3000, "reopened after the abort");
  endtask

  task automatic test_abort();
    int page;
    int g;
    int old_window [SLOTS];
    auto_release = 0;
    open_and_wait(60, 200, EDTL_MAX);
    open_and_wait(61, 5, EDTL_MAX);
    g = task_gen[60];
    for (int s = 0; s < 8; s++)
      void'(alloc_slot(60, s, rnd(256), 0));
    for (int s = 0; s < 8; s++) begin
      wait_slot_ready(60, s, 500);
      old_window[s] = slot_window[60][s];
    end
    for (int s = 0; s < 4; s++)
      push_fill(rnd(PORTS), 60, s, slot_window[60][s], g, 1000, 0, 0);
    fill_rest(60, 6, 1);
    fill_rest(60, 7, 0);
    wait_handed(60, 6, 2000);
    wait_handed(60, 7, 2000);
    wait_cycles(40);

    done_stall[0] = 1;
    done_stall[2] = 1;
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 6; i++)
        push_lookup(k, 60, i, slot_window[60][i], g, 0, 0);
    wait_cycles(3);
    abort_task(60, 0);
    while (task_phase[60] != PH_CLOSED)
      @(posedge clk);
    wait_lookups_answered(1000);
    wait_cycles(100);
    for (int s = 0; s < 6; s++)
      if (!page_held[slot_page[60][s]])
        report_error($sformatf("page of aborted slot %0d left the fence before the lookups were done", s));

    // the closed task misses everywhere
    for (int k = 0; k < PORTS; k++)
      for (int s = 0; s < 8; s++)
        push_lookup(k, 60, s, old_window[s], g, 0, 0);
    wait_lookups_answered(1000);
    done_stall[0] = 0;
    done_stall[2] = 0;
    for (int s = 0; s < 6; s++)
      wait_page_back(slot_page[60][s], FENCE_BOUND + 100);

    // handed-off pages stay until their release
    push_release(60, 6, 0);
    push_release(60, 7, 0);
    push_release(60, 0, 0);
    push_fill(1, 60, 1, old_window[1], g, 100, 1, 0);
    wait_idle(2000, "releases after the abort");

    // reopened with the next generation
    open_and_wait(60, g + 1, EDTL_MAX);
    for (int k = 0; k < PORTS; k++)
      for (int s = 0; s < 8; s++)
        push_lookup(k, 60, s, old_window[s], task_gen[60], 0, 0);
    push_fill(2, 60, 0, old_window[0], g, 200, 1, 0);
    wait_lookups_answered(1000);
    alloc_and_wait(60, 0, old_window[0], page);
    push_lookup(0, 60, 0, old_window[0], g, 0, 0);
    push_lookup(1, 60, 0, old_window[0], task_gen[60], 0, 0);
    push_fill(3, 60, 0, old_window[0], g, 4096, 1, 0);
    wait_cycles(40);
    check_slot(60, 0);
    fill_rest(60, 0, 1);
    auto_release = 1;
    wait_idle(3000, "reopened task");

    // many releases with lookups in flight, counts wrapping
    done_delay_max = 20;
    for (int round = 0; round < 24; round++) begin
      int t;
      t = 62 + round % 4;
      if (task_phase[t] != PH_OPEN)
        open_and_wait(t, task_gen[t] + 1, EDTL_MAX);
      for (int s = 0; s < SLOTS; s++)
        void'(alloc_slot(t, s, rnd(256), 0));
      for (int s = 0; s < SLOTS; s++)
        wait_slot_ready(t, s, 1000);
      for (int s = 0; s < SLOTS; s++) begin
        for (int i = 0; i < 3; i++)
          push_lookup(rnd(PORTS), t, s, slot_window[t][s], task_gen[t], 0, 0);
        if (round % 6 != 5 || s < 8)
          fill_rest(t, s, 0);
      end
      if (round % 6 == 5) begin
        wait_cycles(10 + rnd(30));
        abort_task(t, 0);
      end
      wait_idle(5000, "release rounds");
    end

    done_delay_max = 3;
    digest_abort_case(66);
    digest_abort_case(69);
  endtask

  // reset in the middle of traffic, the sweep, and requests in the first cycle after it
  task automatic reset_now(int length);
    @(posedge clk);
    reset_hold = length;
    while (rst_n)
      @(posedge clk);
  endtask

  task automatic first_cycle_requests(int old_task);
    push_release(old_task, 0, 0);
    for (int k = 0; k < PORTS; k++) begin
      push_lookup(k, old_task + k, 0, slot_window[old_task + k][0], 1, 0, 0);
      push_fill(k, old_task + k, 0, 0, 1, 100, 1, 0);
    end
    push_task(TP_CTX_READ, old_task, 0, 0, '0, 0, 0, 0, SETTLE_NONE);
    push_task(TP_SLOT_READ, old_task, 0, 0, '0, 0, 0, 0, SETTLE_STRICT);
    push_task(TP_CTX_READ, old_task + 1, 0, 1, '0, 0, 0, 0, SETTLE_NONE);
    push_task(TP_SLOT_READ, old_task + 1, 9, 0, '0, 0, 0, 0, SETTLE_STRICT);
  endtask

  task automatic sweep_checks(int first, int count);
    for (int t = first; t < first + count; t++) begin
      push_task(TP_CTX_READ, t, 0, 0, '0, 0, 0, 0, SETTLE_NONE);
      push_task(TP_CTX_READ, t, 0, 1, '0, 0, 0, 0, SETTLE_NONE);
      for (int s = 0; s < SLOTS; s += 5)
        push_task(TP_SLOT_READ, t, s, 0, '0, 0, 0, 0, SETTLE_STRICT);
    end
    wait_idle(4000, "reads after the sweep");
  endtask

  task automatic restart_traffic(int first, int count);
    managed.delete();
    for (int t = first; t < first + count; t++)
      managed.push_back(t);
    traffic_profile(40, 50, 25);
    ho_ready_percent = 80;
  endtask

  task automatic test_reset();
    restart_traffic(70, 16);
    run_traffic(2500);

    ho_ready = 1;
    reset_now(RESET_CYCLES);
    calm();
    first_cycle_requests(70);
    wait_sweep();
    wait_idle(2000, "first requests after reset");
    configure();
    sweep_checks(70, 16);

    restart_traffic(70, 16);
    ho_ready_percent = 0;
    run_traffic(2000);
    ho_stall = 1;
    run_traffic(300);
    reset_now(RESET_CYCLES + 66);
    calm();
    first_cycle_requests(74);
    wait_sweep();
    wait_idle(2000, "first requests after the second reset");
    configure();
    sweep_checks(70, 16);
    check_counters();

    restart_traffic(86, 12);
    run_traffic(2500);
  endtask

  task automatic test_random();
    for (int t = 100; t < 148; t++)
      managed.push_back(t);
    traffic_profile(35 + rnd(30), 35 + rnd(30), 10 + rnd(20));
    ho_ready_percent = 50 + rnd(50);
    done_delay_max = rnd(16);
    credit_delay_max = rnd(8);
    release_delay_max = rnd(40);
    rate_abort = 1 + rnd(4);
    run_traffic(15000);
    ho_stall = 1;
    run_traffic(600);
    ho_stall = 0;
    tev_credit_stall = 1;
    pf_credit_stall = 1;
    run_traffic(300);
    tev_credit_stall = 0;
    pf_credit_stall = 0;
    run_traffic(12000);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 0;
    reset_hold = RESET_CYCLES;
    reset_assert_cycle = 0;
    release_cycle = 0;
    sweep_done = 0;
    sweep_cycles = 0;
    scan_en = 0;
    scan_in = '0;
    ho_ready = 0;
    rel_valid = 0;
    rel_task = '0;
    rel_slot = '0;
    pool_base = '0;
    fence_wait_max = 0;
    round_trip_max = 0;
    round_trip_min = 1000;
    fills_sent = 0;
    fills_dropped = 0;
    fill_first_sent = -1;
    ho_count = 0;
    releases_valid = 0;
    releases_stale = 0;
    release_wait_max = 0;
    for (int i = 0; i < 5; i++)
      why_seen[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle_limit = 400000;
    drive_idle();
    calm();
    traffic_profile(30, 30, 10);
    reset_model();
    started = 1;
    wait_sweep();
    configure();
    case (test_name)
      "workload": test_workload();
      "busy": busy_bank_case();
      "lookup": test_lookup();
      "complete": test_complete();
      "interleave": test_interleave();
      "fence": test_fence();
      "handoff": test_handoff();
      "abort": test_abort();
      "reset": test_reset();
      "random": test_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("summary: %0d cycles, %0d fills (%0d dropped), %0d hand-offs, %0d releases (%0d stale), sweep %0d cycles, longest fence wait %0d cycles",
             cycle, fills_sent, fills_dropped, ho_count, releases_valid, releases_stale, sweep_cycles, fence_wait_max);
    $display("lookups: hit %0d, slot invalid %0d, window %0d, not open %0d, generation %0d", why_seen[WHY_HIT],
             why_seen[WHY_INVALID], why_seen[WHY_WINDOW], why_seen[WHY_CLOSED], why_seen[WHY_GEN]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
