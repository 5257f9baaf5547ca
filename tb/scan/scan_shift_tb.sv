`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int lengths [CHAINS];
  int inversions [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] received [$];

  // the length and polarity at which a broken chain's output would match, if any
  task automatic find_length(input int chain, input int cycles);
    for (int length = 1; length <= cycles - 16; length++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length - 1; cycle < cycles && match; cycle++) begin
          match = received[cycle][chain] == (sent[cycle - length + 1][chain] ^ 1'(flip));
        end
        if (match) begin
          $display("scan shift: chain %0d comes out intact as %0d flops with %0s inversion",
                   chain, length, flip ? "an odd" : "an even");
          return;
        end
      end
    end
    $display("scan shift: chain %0d matches no length", chain);
  endtask

  initial begin
    string file;
    int handle;
    int index;
    int length;
    int inverted;
    int longest;
    int cycles;
    int failures;

    // chain lengths and inversions from the netlist
    if (!$value$plusargs("chains=%s", file)) begin
      $display("scan shift: FAIL no +chains file");
      $fatal(1);
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("scan shift: FAIL cannot read %s", file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
    end
    while ($fscanf(handle, "%d %d %d", index, length, inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        lengths[index] = length;
        inversions[index] = inverted;
      end
    end
    $fclose(handle);

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0) begin
        $display("scan shift: FAIL chain %0d is missing from %s", chain, file);
        failures++;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (failures > 0) begin
      $fatal(1);
    end

    // a random pattern of twice the longest chain, driven away from the rising edge
    cycles = 2 * longest + 16;
    sent.push_back(CHAINS'({$urandom, $urandom}));
    scan_in = sent[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received.push_back(scan_out);
      sent.push_back(CHAINS'({$urandom, $urandom}));
      scan_in = sent[cycle + 1];
    end

    // bit n leaves the last of L flops after edge n + L - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      int checked;
      bit flip;
      errors = 0;
      first = -1;
      checked = 0;
      flip = 1'(inversions[chain]);
      for (int cycle = lengths[chain] - 1; cycle < cycles; cycle++) begin
        checked++;
        if (received[cycle][chain] != (sent[cycle - lengths[chain] + 1][chain] ^ flip)) begin
          if (first < 0) begin
            first = cycle;
          end
          errors++;
        end
      end
      $display("scan shift: chain %0d, %0d flops, %0d inversions, %0d bits checked, %0d wrong%s",
               chain, lengths[chain], inversions[chain], checked, errors,
               errors > 0 ? $sformatf(", first at edge %0d", first) : "");
      if (errors > 0) begin
        failures++;
        find_length(chain, cycles);
      end
    end

    if (failures > 0) begin
      $display("scan shift: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
