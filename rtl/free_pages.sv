module free_pages
  import wbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              ready,

  // pages returned by the engine
  input  logic              pf_valid,
  input  logic [PAGE_W-1:0] pf_page,
  output logic              pf_credit,

  // prefetched free pages
  output logic              page_available,
  output logic [PAGE_W-1:0] page_number,
  input  logic              page_take,

  output logic [PAGE_W:0]   free_count
);

  localparam int WORDS = 64;
  localparam int WORD_W = 256;
  localparam int PREFETCH = 8;

  typedef enum logic [1:0] {
    IDLE,
    FREE_WRITE,
    ALLOC_FIND,
    ALLOC_WRITE
  } step_t;

  logic [6:0] sweep_count;
  logic sweeping;
  logic [WORDS-1:0] summary;

  // returned pages, one entry per engine credit
  logic returned_valid;
  logic [PAGE_W-1:0] returned_page;
  logic returned_empty;
  logic returned_full;
  logic [PAGE_W-1:0] returned_head;

  // read-modify-write, one operation at a time
  step_t step;
  logic [5:0] op_word;
  logic [7:0] op_bit;
  logic last_was_free;
  logic [3:0] queued;
  logic alloc_wanted;
  logic start_free;
  logic start_alloc;
  logic [5:0] alloc_word;
  logic page_out;
  logic count_up;
  logic count_down;

  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_addr;
  logic [WORD_W-1:0] sram_wdata;
  logic [WORD_W-1:0] sram_rdata;

  logic [WORD_W-1:0] tree_any [9];
  logic [7:0] tree_index [9][WORD_W];
  logic [WORD_W-1:0] op_mask;
  logic [WORD_W-1:0] free_new;
  logic [WORD_W-1:0] alloc_new;
  logic freed_was_busy;

  logic prefetch_push;
  logic prefetch_empty;
  logic prefetch_full;

  // set every bitmap word to free after reset
  assign sweeping = !sweep_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !sweeping;
  end

  // engine returns
  always_ff @(posedge clk) begin
    if (!rst_n)
      returned_valid <= 1'b0;
    else
      returned_valid <= pf_valid;
  end

  always_ff @(posedge clk) begin
    if (pf_valid)
      returned_page <= pf_page;
  end

  top_fifo #(
    .WIDTH(PAGE_W),
    .DEPTH(4)
  ) u_returned (
    .clk(clk),
    .rst_n(rst_n),
    .push(returned_valid),
    .push_data(returned_page),
    .pop(start_free),
    .pop_data(returned_head),
    .empty(returned_empty),
    .full(returned_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pf_credit <= 1'b0;
    else
      pf_credit <= start_free;
  end

  // choose the next operation, frees and allocations in turn
  assign alloc_wanted = ready && (queued != 4'(PREFETCH)) && (summary != '0);
  assign start_free = ready && (step == IDLE) && !returned_empty && !(alloc_wanted && last_was_free);
  assign start_alloc = ready && (step == IDLE) && alloc_wanted && !start_free;

  always_comb begin
    alloc_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (summary[w])
        alloc_word = 6'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      last_was_free <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (start_free)
            step <= FREE_WRITE;
          else if (start_alloc)
            step <= ALLOC_FIND;
          if (start_free || start_alloc)
            last_was_free <= start_free;
        end
        ALLOC_FIND: begin
          step <= ALLOC_WRITE;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // lowest free bit, by a binary tree of eight levels
  always_comb begin
    for (int l = 0; l <= 8; l++) begin
      tree_any[l] = '0;
      for (int n = 0; n < WORD_W; n++)
        tree_index[l][n] = '0;
    end
    tree_any[0] = sram_rdata;
    for (int l = 1; l <= 8; l++) begin
      for (int n = 0; n < WORD_W / 2; n++) begin
        if (n < (WORD_W >> l)) begin
          tree_any[l][n] = tree_any[l-1][2*n] || tree_any[l-1][2*n+1];
          if (tree_any[l-1][2*n])
            tree_index[l][n] = tree_index[l-1][2*n];
          else
            tree_index[l][n] = tree_index[l-1][2*n+1] | 8'(1 << (l - 1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_free) begin
      op_word <= returned_head[PAGE_W-1:8];
      op_bit <= returned_head[7:0];
    end else if (start_alloc) begin
      op_word <= alloc_word;
    end else if (step == ALLOC_FIND) begin
      op_bit <= tree_index[8][0];
    end
  end

  // an allocation reads its word twice, to search it and then to clear the bit found
  assign op_mask = WORD_W'(1) << op_bit;
  assign free_new = sram_rdata | op_mask;
  assign alloc_new = sram_rdata & ~op_mask;
  assign freed_was_busy = !sram_rdata[op_bit];

  assign sram_enable = sweeping || start_free || start_alloc || (step != IDLE);
  assign sram_write = sweeping || (step == FREE_WRITE) || (step == ALLOC_WRITE);

  always_comb begin
    sram_addr = op_word;
    if (sweeping)
      sram_addr = sweep_count[5:0];
    else if (start_free)
      sram_addr = returned_head[PAGE_W-1:8];
    else if (start_alloc)
      sram_addr = alloc_word;
  end

  always_comb begin
    sram_wdata = alloc_new;
    if (sweeping)
      sram_wdata = '1;
    else if (step == FREE_WRITE)
      sram_wdata = free_new;
  end

  sram_64x256 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      summary <= '0;
    else if (sweeping)
      summary <= '1;
    else if (step == FREE_WRITE)
      summary[op_word] <= 1'b1;
    else if (step == ALLOC_WRITE)
      summary[op_word] <= (alloc_new != '0);
  end

  // prefetch queue
  assign prefetch_push = (step == ALLOC_WRITE);

  top_fifo #(
    .WIDTH(PAGE_W),
    .DEPTH(PREFETCH)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .push(prefetch_push),
    .push_data({op_word, op_bit}),
    .pop(page_take),
    .pop_data(page_number),
    .empty(prefetch_empty),
    .full(prefetch_full)
  );

  assign page_available = !prefetch_empty;
  assign page_out = page_take && page_available;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queued <= '0;
    else if (start_alloc && !page_out)
      queued <= queued + 1'b1;
    else if (page_out && !start_alloc)
      queued <= queued - 1'b1;
  end

  // pages in the bitmap and in the prefetch queue, counted a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up <= 1'b0;
      count_down <= 1'b0;
    end else begin
      count_up <= (step == FREE_WRITE) && freed_was_busy;
      count_down <= page_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= (PAGE_W+1)'(PAGES);
    else if (count_up && !count_down)
      free_count <= free_count + 1'b1;
    else if (count_down && !count_up)
      free_count <= free_count - 1'b1;
  end

endmodule
