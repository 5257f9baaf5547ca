module eng_bank
  import wbm_pkg::*;
#(
  parameter int INDEX = 0,
  localparam int ROW_W = $clog2(TASKS_PER_BANK)
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                ready,

  // lookups
  output logic                lookup_open,
  input  logic                lookup_valid,
  input  logic [ROW_W-1:0]    lookup_row,
  input  logic [SLOT_W-1:0]   lookup_slot,
  input  logic                lookup_window,
  input  logic [GEN_W-1:0]    lookup_gen,
  input  logic [TAG_W-1:0]    lookup_tag,
  input  logic [PORT_W-1:0]   lookup_port,
  output logic                response_valid,
  output logic [PORT_W-1:0]   response_port,
  output logic [TAG_W-1:0]    response_tag,
  output logic                response_hit,
  output logic [PAGE_W-1:0]   response_page,

  // fills
  output logic                fill_ready,
  input  logic                fill_load,
  input  logic [ROW_W-1:0]    fill_row,
  input  logic [SLOT_W-1:0]   fill_slot,
  input  logic [WIN_W-1:0]    fill_window,
  input  logic [GEN_W-1:0]    fill_gen,
  input  logic [FILL_W-1:0]   fill_count,
  input  logic                fill_final,

  // releases
  output logic                release_ready,
  input  logic                release_load,
  input  logic [ROW_W-1:0]    release_row,
  input  logic [SLOT_W-1:0]   release_slot,

  // task port
  output logic                task_ready,
  input  logic                task_load,
  input  logic [2:0]          task_op,
  input  logic [ROW_W-1:0]    task_row,
  input  logic [SLOT_W-1:0]   task_slot,
  input  logic                task_half,
  input  logic [63:0]         task_wdata,
  input  logic [PAGE_W-1:0]   task_page,
  input  logic                task_window,
  output logic                task_response_valid,
  output logic [63:0]         task_response_data,

  // hand-off queue
  output logic                handoff_valid,
  output logic [PAGE_W-1:0]   handoff_page,
  output logic [FILL_W-1:0]   handoff_length,
  output logic [TASK_W-1:0]   handoff_task,
  output logic [SLOT_W-1:0]   handoff_slot,
  output logic                handoff_last,
  input  logic                handoff_pop,

  // task events
  output logic                event_valid,
  output logic [1:0]          event_op,
  output logic [TASK_W-1:0]   event_task,
  output logic [GEN_W-1:0]    event_gen,
  output logic [SLOT_W-1:0]   event_slot,
  input  logic                event_pop,

  // freed pages
  output logic                freed_valid,
  output logic [PAGE_W-1:0]   freed_page,
  input  logic                freed_pop,

  // counter pulses
  output logic                fill_accepted,
  output logic                fill_dropped,
  output logic                release_stale,
  output logic                alloc_refused
);

  localparam int FIELD_W = 16;
  localparam int QUEUE_DEPTH = 2;
  localparam int FILL_ENTRY_W = ROW_W + SLOT_W + WIN_W + GEN_W + FILL_W + 1;
  localparam int HANDOFF_W = PAGE_W + FILL_W + TASK_W + SLOT_W + 1;
  localparam int EVENT_W = 2 + TASK_W + GEN_W + SLOT_W;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ALLOC = 3'd1;
  localparam logic [2:0] STATE_HANDED = 3'd2;

  localparam logic [2:0] KIND_FILL = 3'd0;
  localparam logic [2:0] KIND_RELEASE = 3'd1;
  localparam logic [2:0] KIND_ALLOC = 3'd2;
  localparam logic [2:0] KIND_ABORT = 3'd3;
  localparam logic [2:0] KIND_CTX_WRITE = 3'd4;
  localparam logic [2:0] KIND_SLOT_READ = 3'd5;
  localparam logic [2:0] KIND_CTX_READ = 3'd6;

  localparam logic [1:0] SOURCE_TASK = 2'd0;
  localparam logic [1:0] SOURCE_RELEASE = 2'd1;
  localparam logic [1:0] SOURCE_FILL = 2'd2;

  // clearing sweep after reset
  logic       sweeping;
  logic       sweeping_next;
  logic [7:0] sweep_addr;

  assign sweeping_next = sweeping && (sweep_addr != 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else begin
      sweeping <= sweeping_next;
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
      end
    end
  end

  assign ready = !sweeping;

  // fill queue of two
  logic [1:0]                   fill_queued;
  logic [1:0]                   fill_queued_next;
  logic [1:0][FILL_ENTRY_W-1:0] fill_entry;
  logic [FILL_ENTRY_W-1:0]      fill_incoming;
  logic                         issue_fill;

  assign fill_incoming = {fill_row, fill_slot, fill_window, fill_gen, fill_count, fill_final};
  assign fill_queued_next = fill_queued + 2'(fill_load) - 2'(issue_fill);

  // ready from a flop, since the crossbar arbitrates on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_queued <= '0;
      fill_ready <= 1'b0;
    end else begin
      fill_queued <= fill_queued_next;
      fill_ready <= !sweeping_next && (fill_queued_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fill) begin
      fill_entry[0] <= (fill_load && fill_queued == 2'd1) ? fill_incoming : fill_entry[1];
    end else if (fill_load && fill_queued == 2'd0) begin
      fill_entry[0] <= fill_incoming;
    end
    if (fill_load && (fill_queued - 2'(issue_fill)) == 2'd1) begin
      fill_entry[1] <= fill_incoming;
    end
  end

  logic [ROW_W-1:0]  fill_head_row;
  logic [SLOT_W-1:0] fill_head_slot;
  logic [WIN_W-1:0]  fill_head_window;
  logic [GEN_W-1:0]  fill_head_gen;
  logic [FILL_W-1:0] fill_head_count;
  logic              fill_head_final;

  assign {fill_head_row, fill_head_slot, fill_head_window, fill_head_gen, fill_head_count, fill_head_final} = fill_entry[0];

  // release register
  logic              release_held;
  logic [ROW_W-1:0]  release_held_row;
  logic [SLOT_W-1:0] release_held_slot;
  logic              issue_release;

  assign release_ready = !sweeping && !release_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_held <= 1'b0;
    end else if (release_load) begin
      release_held <= 1'b1;
    end else if (issue_release) begin
      release_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_held_row <= release_row;
      release_held_slot <= release_slot;
    end
  end

  // task register, and the abort walk over its sixteen slots
  logic              task_held;
  logic [2:0]        task_held_op;
  logic [ROW_W-1:0]  task_held_row;
  logic [SLOT_W-1:0] task_held_slot;
  logic              task_held_half;
  logic [63:0]       task_held_wdata;
  logic [PAGE_W-1:0] task_held_page;
  logic              task_held_window;
  logic              issue_task;
  logic              task_last;

  assign task_ready = !sweeping && !task_held;
  assign task_last = (task_held_op != TP_ABORT) || (task_held_slot == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_held <= 1'b0;
    end else if (task_load) begin
      task_held <= 1'b1;
    end else if (issue_task && task_last) begin
      task_held <= 1'b0;
    end
  end

  // a context write reaches the SRAM in its write cycle, two cycles after issue, and no other
  // task op issues before then
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (issue_task)
      write_data <= task_held_wdata;
  end

  always_ff @(posedge clk) begin
    if (task_load) begin
      task_held_op <= task_op;
      task_held_row <= task_row;
      task_held_slot <= (task_op == TP_ABORT) ? '0 : task_slot;
      task_held_half <= task_half;
      task_held_wdata <= task_wdata;
      task_held_page <= task_page;
      task_held_window <= task_window;
    end else if (issue_task) begin
      task_held_slot <= task_held_slot + 1'b1;
    end
  end

  // output queues with reservations taken at issue
  logic [1:0] handoff_queued;
  logic [1:0] event_queued;
  logic [1:0] freed_queued;
  logic [1:0] handoff_reserved;
  logic [1:0] event_reserved;
  logic [1:0] freed_reserved;
  logic       handoff_room;
  logic       event_room;
  logic       freed_room;

  assign handoff_room = (3'(handoff_queued) + 3'(handoff_reserved)) < 3'(QUEUE_DEPTH);
  assign event_room = (3'(event_queued) + 3'(event_reserved)) < 3'(QUEUE_DEPTH);
  assign freed_room = (3'(freed_queued) + 3'(freed_reserved)) < 3'(QUEUE_DEPTH);

  // stage registers
  logic              op1_valid;
  logic [2:0]        op1_kind;
  logic [ROW_W-1:0]  op1_row;
  logic [SLOT_W-1:0] op1_slot;
  logic [WIN_W-1:0]  op1_window;
  logic [GEN_W-1:0]  op1_gen;
  logic [FILL_W-1:0] op1_count;
  logic              op1_final;
  logic [PAGE_W-1:0] op1_page;
  logic              op2_valid;
  logic [2:0]        op2_kind;
  logic              op2_rmw;
  logic [ROW_W-1:0]  op2_row;
  logic [SLOT_W-1:0] op2_slot;
  logic [WIN_W-1:0]  op2_window;
  logic [GEN_W-1:0]  op2_gen;
  logic [FILL_W-1:0] op2_count;
  logic              op2_final;
  logic [PAGE_W-1:0] op2_page;
  logic              op1_half;
  logic              op2_half;

  assign op2_rmw = op2_valid && (op2_kind <= KIND_CTX_WRITE);

  // op issued in this cycle
  logic              own_valid;
  logic [2:0]        own_kind;
  logic [ROW_W-1:0]  own_row;
  logic [SLOT_W-1:0] own_slot;
  logic [WIN_W-1:0]  own_window;
  logic [GEN_W-1:0]  own_gen;
  logic [FILL_W-1:0] own_count;
  logic              own_final;
  logic              own_uses_map;
  logic              own_uses_context;
  logic              own_half;

  // issue: a granted lookup has the slot, and an own op takes any other slot
  // that is not a write cycle. a lookup that passes a waiting own op sets
  // own_turn, which closes the next slot still open to lookups and holds the
  // op for it, so no slot closed to lookups is left empty
  logic       own_turn;
  logic       own_turn_next;
  logic       task_needs_freed;
  logic       task_needs_event;
  logic       avail_task;
  logic       avail_release;
  logic       avail_fill;
  logic       own_wanted;
  logic       own_go;
  logic [1:0] own_source;
  logic       take_handoff;
  logic       take_event;
  logic       take_freed;

  assign task_needs_freed = (task_held_op == TP_ABORT);
  assign task_needs_event = (task_held_op == TP_ABORT) && (task_held_slot == 4'd15);
  assign avail_task = task_held && (!task_needs_freed || freed_room) && (!task_needs_event || event_room);
  assign avail_release = release_held && freed_room && event_room;
  assign avail_fill = (fill_queued != 2'd0) && handoff_room && (!fill_head_final || event_room);
  assign own_wanted = avail_task || avail_release || avail_fill;
  assign own_go = !sweeping && !op2_rmw && !lookup_valid && !own_turn && own_wanted;
  assign own_source = avail_task ? SOURCE_TASK : (avail_release ? SOURCE_RELEASE : SOURCE_FILL);

  assign issue_task = own_go && (own_source == SOURCE_TASK);
  assign issue_release = own_go && (own_source == SOURCE_RELEASE);
  assign issue_fill = own_go && (own_source == SOURCE_FILL);

  assign take_handoff = issue_fill;
  assign take_event = (issue_fill && fill_head_final) || issue_release || (issue_task && task_needs_event);
  assign take_freed = issue_release || (issue_task && task_needs_freed);

  assign own_turn_next = own_wanted && lookup_valid && !own_turn;

  // the lookup grant for the next slot, closed when the op issued now
  // writes in two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_turn <= 1'b0;
      lookup_open <= 1'b0;
    end else begin
      own_turn <= own_turn_next;
      lookup_open <= !sweeping_next && !(own_go && (own_kind <= KIND_CTX_WRITE)) && !own_turn_next;
    end
  end

  // fields of the issued op
  assign own_valid = own_go;

  always_comb begin
    own_kind = KIND_FILL;
    own_row = fill_head_row;
    own_slot = fill_head_slot;
    own_window = fill_head_window;
    own_gen = fill_head_gen;
    own_count = fill_head_count;
    own_final = fill_head_final;
    if (own_source == SOURCE_RELEASE) begin
      own_kind = KIND_RELEASE;
      own_row = release_held_row;
      own_slot = release_held_slot;
    end else if (own_source == SOURCE_TASK) begin
      own_row = task_held_row;
      own_slot = task_held_slot;
      own_window = WIN_W'(task_held_window);
      case (task_held_op)
        TP_CTX_READ: own_kind = KIND_CTX_READ;
        TP_CTX_WRITE: own_kind = KIND_CTX_WRITE;
        TP_SLOT_ALLOC: own_kind = KIND_ALLOC;
        TP_ABORT: own_kind = KIND_ABORT;
        default: own_kind = KIND_SLOT_READ;
      endcase
    end
  end

  assign own_uses_map = (own_kind <= KIND_ABORT) || (own_kind == KIND_SLOT_READ);
  assign own_uses_context = (own_kind == KIND_FILL) || (own_kind == KIND_RELEASE) || (own_kind == KIND_ABORT) || (own_kind == KIND_CTX_READ) || (own_kind == KIND_CTX_WRITE);
  assign own_half = ((own_kind == KIND_CTX_READ) || (own_kind == KIND_CTX_WRITE)) && task_held_half;

  // memories
  logic         map_enable;
  logic         map_write;
  logic [7:0]   map_addr;
  logic [127:0] map_wdata;
  logic [127:0] map_rdata;
  logic         fill_enable;
  logic         fill_write;
  logic [7:0]   fill_addr;
  logic [127:0] fill_wdata;
  logic [127:0] fill_rdata;
  logic         context_enable;
  logic         context_write;
  logic [7:0]   context_addr;
  logic [63:0]  context_wdata;
  logic [63:0]  context_rdata;

  sram_256x128 u_page_map (
    .clk(clk),
    .enable(map_enable),
    .write(map_write),
    .addr(map_addr),
    .wdata(map_wdata),
    .rdata(map_rdata)
  );

  sram_256x128 u_fill (
    .clk(clk),
    .enable(fill_enable),
    .write(fill_write),
    .addr(fill_addr),
    .wdata(fill_wdata),
    .rdata(fill_rdata)
  );

  sram_256x64 u_context (
    .clk(clk),
    .enable(context_enable),
    .write(context_write),
    .addr(context_addr),
    .wdata(context_wdata),
    .rdata(context_rdata)
  );

  logic [127:0] map_new;
  logic [127:0] fill_new;
  logic [63:0]  context_new;
  logic         map_change;
  logic         fill_change;
  logic         context_change;
  logic [7:0]   op2_addr;

  assign op2_addr = {op2_row, op2_slot[3]};

  always_comb begin
    map_enable = 1'b1;
    map_write = 1'b1;
    map_addr = sweep_addr;
    map_wdata = '0;
    fill_enable = 1'b1;
    fill_write = 1'b1;
    fill_addr = sweep_addr;
    fill_wdata = '0;
    context_enable = 1'b1;
    context_write = 1'b1;
    context_addr = sweep_addr;
    context_wdata = '0;
    if (!sweeping) begin
      map_enable = op2_rmw ? map_change : (lookup_valid || (own_valid && own_uses_map));
      map_write = op2_rmw;
      map_addr = op2_rmw ? op2_addr : (lookup_valid ? {lookup_row, lookup_slot[3]} : {own_row, own_slot[3]});
      map_wdata = map_new;
      fill_enable = op2_rmw ? fill_change : (own_valid && own_uses_map);
      fill_write = op2_rmw;
      fill_addr = op2_rmw ? op2_addr : {own_row, own_slot[3]};
      fill_wdata = fill_new;
      context_enable = op2_rmw ? context_change : (lookup_valid || (own_valid && own_uses_context));
      context_write = op2_rmw;
      context_addr = op2_rmw ? {op2_row, op2_half} : (lookup_valid ? {lookup_row, 1'b0} : {own_row, own_half});
      context_wdata = context_new;
    end
  end

  // stage 1: lookup check on the memory outputs
  logic              lk1_valid;
  logic [PORT_W-1:0] lk1_port;
  logic [TAG_W-1:0]  lk1_tag;
  logic [2:0]        lk1_slot;
  logic              lk1_window;
  logic [GEN_W-1:0]  lk1_gen;
  logic [FIELD_W-1:0] lk1_field;
  /* verilator lint_off UNUSEDSIGNAL */
  ctx_lo_t           lk1_context;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk1_valid <= 1'b0;
    end else begin
      lk1_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk1_port <= lookup_port;
    lk1_tag <= lookup_tag;
    lk1_slot <= lookup_slot[2:0];
    lk1_window <= lookup_window;
    lk1_gen <= lookup_gen;
  end

  assign lk1_field = map_rdata[lk1_slot*FIELD_W +: FIELD_W];
  assign lk1_context = ctx_lo_t'(context_rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lk1_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_port <= lk1_port;
    response_tag <= lk1_tag;
    response_hit <= lk1_field[15] && (lk1_field[14] == lk1_window) && lk1_context.open && (lk1_context.gen == lk1_gen);
    response_page <= lk1_field[PAGE_W-1:0];
  end

  // stage 1: op registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
    end else begin
      op1_valid <= own_valid;
      op2_valid <= op1_valid;
    end
  end

  always_ff @(posedge clk) begin
    op1_kind <= own_kind;
    op1_row <= own_row;
    op1_slot <= own_slot;
    op1_window <= own_window;
    op1_gen <= own_gen;
    op1_count <= own_count;
    op1_final <= own_final;
    op1_page <= task_held_page;
    op1_half <= own_half;
    op2_kind <= op1_kind;
    op2_row <= op1_row;
    op2_slot <= op1_slot;
    op2_window <= op1_window;
    op2_gen <= op1_gen;
    op2_count <= op1_count;
    op2_final <= op1_final;
    op2_page <= op1_page;
    op2_half <= op1_half;
  end

  // registered memory outputs, where the word written by the op in stage 2
  // replaces the stale read of the op just behind it
  logic         forward;
  logic         context_forward;
  logic [127:0] map_read;
  logic [127:0] fill_read;
  logic [63:0]  context_read;

  assign forward = op2_rmw && (op2_kind != KIND_CTX_WRITE) && (op2_addr == {op1_row, op1_slot[3]});
  assign context_forward = op2_rmw && context_change && ({op2_row, op2_half} == {op1_row, op1_half});

  always_ff @(posedge clk) begin
    if (op1_valid) begin
      map_read <= forward ? map_new : map_rdata;
      fill_read <= forward ? fill_new : fill_rdata;
      context_read <= context_forward ? context_new : context_rdata;
    end
  end

  // stage 2: update and write back
  logic [FIELD_W-1:0] map_old;
  logic [FIELD_W-1:0] fill_old;
  logic [FIELD_W-1:0] map_field;
  logic [FIELD_W-1:0] fill_field;
  /* verilator lint_off UNUSEDSIGNAL */
  ctx_lo_t            context_lo;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]         old_state;
  logic [FILL_W-1:0]  old_fill;
  logic               old_window;
  logic [PAGE_W-1:0]  old_page;
  logic [EDTL_W:0]    remaining;
  logic               tail;
  logic [FILL_W-1:0]  target;
  logic [FILL_W-1:0]  sum;
  logic               gen_ok;
  logic               slot_filling;
  logic               apply;
  logic               complete;
  logic               fill_ok;
  logic               release_ok;
  logic               alloc_ok;
  logic               abort_ok;
  logic               event_go;
  logic [1:0]         event_code;
  logic [GEN_W-1:0]   event_generation;
  logic [SLOT_W-1:0]  event_slot_index;
  logic               freed_go;
  logic [TASK_W-1:0]  op2_task;

  assign map_old = map_read[op2_slot[2:0]*FIELD_W +: FIELD_W];
  assign fill_old = fill_read[op2_slot[2:0]*FIELD_W +: FIELD_W];
  assign context_lo = ctx_lo_t'(context_read);
  assign {old_state, old_fill} = fill_old;
  assign old_window = map_old[14];
  assign old_page = map_old[PAGE_W-1:0];
  assign op2_task = TASK_W'(int'(op2_row) * BANKS + INDEX);

  // page target, 4096 or the task tail
  assign remaining = {1'b0, context_lo.edtl} - (EDTL_W + 1)'({op2_window, op2_slot, 12'h000});
  assign tail = !remaining[EDTL_W] && (remaining <= (EDTL_W + 1)'(4096)) && (remaining != '0);
  assign target = tail ? remaining[FILL_W-1:0] : 13'd4096;
  assign sum = old_fill + op2_count;

  assign gen_ok = context_lo.open && (context_lo.gen == op2_gen);
  assign slot_filling = (old_state == STATE_ALLOC) && (old_window == op2_window[0]);
  assign apply = (op2_kind == KIND_FILL) && gen_ok && slot_filling && (op2_count != '0);
  assign complete = apply && (sum >= target);
  assign fill_ok = gen_ok && (slot_filling || (op2_count == '0));
  assign release_ok = (op2_kind == KIND_RELEASE) && (old_state == STATE_HANDED);
  assign alloc_ok = (op2_kind == KIND_ALLOC) && (old_state == STATE_FREE);
  assign abort_ok = (op2_kind == KIND_ABORT) && (old_state == STATE_ALLOC);

  always_comb begin
    fill_field = fill_old;
    map_field = map_old;
    if (apply) begin
      fill_field = {complete ? STATE_HANDED : STATE_ALLOC, sum};
    end
    if (complete || abort_ok) begin
      map_field[15] = 1'b0;
    end
    if (release_ok || abort_ok) begin
      fill_field = {STATE_FREE, 13'd0};
    end
    if (alloc_ok) begin
      fill_field = {STATE_ALLOC, 13'd0};
      map_field = {1'b1, op2_window[0], op2_page};
    end
  end

  assign fill_change = apply || release_ok || alloc_ok || abort_ok;
  assign map_change = complete || alloc_ok || abort_ok;

  // the slot is written through constant part-selects, because yosys turns
  // a variable part-select on the left into a negative shift that Verilator
  // misreads in the netlist
  always_comb begin
    map_new = map_read;
    fill_new = fill_read;
    for (int i = 0; i < 8; i++) begin
      if (op2_slot[2:0] == 3'(i)) begin
        map_new[i*FIELD_W +: FIELD_W] = map_field;
        fill_new[i*FIELD_W +: FIELD_W] = fill_field;
      end
    end
  end

  // events and freed pages
  always_comb begin
    event_go = 1'b0;
    event_code = TEV_R2T_DONE;
    event_generation = context_lo.gen;
    event_slot_index = op2_slot;
    freed_go = 1'b0;
    if (op2_valid) begin
      case (op2_kind)
        KIND_FILL: begin
          event_go = gen_ok && op2_final;
        end
        KIND_RELEASE: begin
          event_go = release_ok;
          event_code = TEV_SLOT_FREE;
          freed_go = release_ok;
        end
        KIND_ABORT: begin
          event_go = (op2_slot == 4'd15);
          event_code = TEV_ABORT_DONE;
          event_slot_index = '0;
          freed_go = abort_ok;
        end
        default: begin
        end
      endcase
    end
  end

  logic [1:0] handoff_count;
  logic [1:0] event_count;
  logic [1:0] freed_count;
  logic [HANDOFF_W-1:0] handoff_head;
  logic [EVENT_W-1:0]   event_head;

  eng_fifo #(
    .WIDTH(HANDOFF_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_handoff_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(op2_valid && complete),
    .push_data({old_page, target, op2_task, op2_slot, tail}),
    .pop(handoff_pop),
    .head(handoff_head),
    .count(handoff_count)
  );

  eng_fifo #(
    .WIDTH(EVENT_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(event_go),
    .push_data({event_code, op2_task, event_generation, event_slot_index}),
    .pop(event_pop),
    .head(event_head),
    .count(event_count)
  );

  eng_fifo #(
    .WIDTH(PAGE_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_freed_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(freed_go),
    .push_data(old_page),
    .pop(freed_pop),
    .head(freed_page),
    .count(freed_count)
  );

  assign handoff_queued = handoff_count;
  assign event_queued = event_count;
  assign freed_queued = freed_count;
  assign handoff_valid = (handoff_count != '0);
  assign event_valid = (event_count != '0);
  assign freed_valid = (freed_count != '0);
  assign {handoff_page, handoff_length, handoff_task, handoff_slot, handoff_last} = handoff_head;
  assign {event_op, event_task, event_gen, event_slot} = event_head;

  // reservations held from issue to stage 2
  logic done_handoff;
  logic done_event;
  logic done_freed;

  assign done_handoff = op2_valid && (op2_kind == KIND_FILL);
  assign done_event = op2_valid && (((op2_kind == KIND_FILL) && op2_final) || (op2_kind == KIND_RELEASE) || ((op2_kind == KIND_ABORT) && (op2_slot == 4'd15)));
  assign done_freed = op2_valid && ((op2_kind == KIND_RELEASE) || (op2_kind == KIND_ABORT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_reserved <= '0;
      event_reserved <= '0;
      freed_reserved <= '0;
    end else begin
      handoff_reserved <= handoff_reserved + 2'(take_handoff) - 2'(done_handoff);
      event_reserved <= event_reserved + 2'(take_event) - 2'(done_event);
      freed_reserved <= freed_reserved + 2'(take_freed) - 2'(done_freed);
    end
  end

  // task port responses and counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_response_valid <= 1'b0;
      fill_accepted <= 1'b0;
      fill_dropped <= 1'b0;
      release_stale <= 1'b0;
      alloc_refused <= 1'b0;
    end else begin
      task_response_valid <= op2_valid && ((op2_kind == KIND_SLOT_READ) || (op2_kind == KIND_CTX_READ));
      fill_accepted <= op2_valid && (op2_kind == KIND_FILL) && fill_ok;
      fill_dropped <= op2_valid && (op2_kind == KIND_FILL) && !fill_ok;
      release_stale <= op2_valid && (op2_kind == KIND_RELEASE) && !release_ok;
      alloc_refused <= op2_valid && (op2_kind == KIND_ALLOC) && !alloc_ok;
    end
  end

  // R2T completions of each task, counted modulo 32 in the top bits of the context's low half by
  // the F-bit fills that pass the generation check. A context write keeps the count that it
  // reads, so the generator's write-back never loses a completion.
  logic [CTX_COUNT_W-1:0] completed;
  logic                   completion;

  assign completed = context_read[63 -: CTX_COUNT_W];
  assign completion = (op2_kind == KIND_FILL) && gen_ok && op2_final;
  assign context_change = (op2_kind == KIND_CTX_WRITE) || completion;

  always_comb begin
    if (op2_kind != KIND_CTX_WRITE)
      context_new = {completed + 1'b1, context_read[63-CTX_COUNT_W:0]};
    else if (op2_half)
      context_new = write_data;
    else
      context_new = {completed, write_data[63-CTX_COUNT_W:0]};
  end

  always_ff @(posedge clk) begin
    task_response_data <= (op2_kind == KIND_CTX_READ) ? context_read : {32'd0, fill_old, map_old};
  end

  // context budget of two 64-bit halves
  always_ff @(posedge clk) begin
    assert (CTX_BITS <= 128);
    assert ($bits(ctx_lo_t) == 64);
    assert ($bits(ctx_hi_t) == 64);
  end

endmodule
