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

  logic [6:0] sweep_count;
  logic sweeping;
  logic [WORDS-1:0] summary;

  // returned pages, one entry per engine credit
  logic returned_valid;
  logic [PAGE_W-1:0] returned_page;
  logic returned_empty;
  logic returned_full;
  logic [PAGE_W-1:0] returned_head;

  // read-modify-write, one operation every two cycles
  logic modify;
  logic modify_free;
  logic [5:0] modify_word;
  logic [7:0] modify_bit;
  logic last_was_free;
  logic [3:0] queued;
  logic alloc_wanted;
  logic start_free;
  logic start_alloc;
  logic [5:0] alloc_word;

  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_addr;
  logic [WORD_W-1:0] sram_wdata;
  logic [WORD_W-1:0] sram_rdata;

  logic [WORD_W-1:0] below_or;
  logic [WORD_W-1:0] lowest;
  logic [WORD_W-1:0] alloc_new;
  logic [WORD_W-1:0] free_new;
  logic [7:0] lowest_index;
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

  // the engine sends a page only with a credit
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(returned_valid && returned_full));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pf_credit <= 1'b0;
    else
      pf_credit <= start_free;
  end

  // choose the next operation
  assign alloc_wanted = ready && (queued != 4'(PREFETCH)) && (summary != '0);
  assign start_free = ready && !modify && !returned_empty && !(alloc_wanted && last_was_free);
  assign start_alloc = ready && !modify && alloc_wanted && !start_free;

  always_comb begin
    alloc_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (summary[w])
        alloc_word = 6'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify <= 1'b0;
      last_was_free <= 1'b0;
    end else begin
      modify <= start_free || start_alloc;
      if (start_free || start_alloc)
        last_was_free <= start_free;
    end
  end

  always_ff @(posedge clk) begin
    if (start_free || start_alloc) begin
      modify_free <= start_free;
      modify_word <= start_free ? returned_head[PAGE_W-1:8] : alloc_word;
      modify_bit <= returned_head[7:0];
    end
  end

  // lowest free bit of the word read
  always_comb begin
    below_or = sram_rdata;
    for (int s = 0; s < 8; s++)
      below_or = below_or | (below_or << (1 << s));
  end

  assign alloc_new = sram_rdata & {below_or[WORD_W-2:0], 1'b0};
  assign lowest = sram_rdata & ~{below_or[WORD_W-2:0], 1'b0};

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < WORD_W; i++) begin
      if (lowest[i])
        lowest_index = lowest_index | 8'(i);
    end
  end

  assign free_new = sram_rdata | (WORD_W'(1) << modify_bit);
  assign freed_was_busy = !sram_rdata[modify_bit];

  // single port: sweep writes, reads to start, writes to finish
  assign sram_enable = sweeping || start_free || start_alloc || modify;
  assign sram_write = sweeping || modify;
  assign sram_addr = sweeping ? sweep_count[5:0] : (modify ? modify_word : (start_free ? returned_head[PAGE_W-1:8] : alloc_word));
  assign sram_wdata = sweeping ? '1 : (modify_free ? free_new : alloc_new);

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
    else if (modify)
      summary[modify_word] <= modify_free || (alloc_new != '0);
  end

  // prefetch queue
  assign prefetch_push = modify && !modify_free;

  top_fifo #(
    .WIDTH(PAGE_W),
    .DEPTH(PREFETCH)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .push(prefetch_push),
    .push_data({modify_word, lowest_index}),
    .pop(page_take),
    .pop_data(page_number),
    .empty(prefetch_empty),
    .full(prefetch_full)
  );

  assign page_available = !prefetch_empty;

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(prefetch_push && prefetch_full));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queued <= '0;
    else if (start_alloc && !(page_take && page_available))
      queued <= queued + 1'b1;
    else if ((page_take && page_available) && !start_alloc)
      queued <= queued - 1'b1;
  end

  // pages in the bitmap and in the prefetch queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= (PAGE_W+1)'(PAGES);
    else if (modify && modify_free && freed_was_busy && !(page_take && page_available))
      free_count <= free_count + 1'b1;
    else if ((page_take && page_available) && !(modify && modify_free && freed_was_busy))
      free_count <= free_count - 1'b1;
  end

endmodule
