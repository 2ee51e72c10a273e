`timescale 1ns/1ps

module fkh_scan_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic          clk;
  logic          rst_n;
  logic [639:0]  desc_data;
  logic          desc_valid;
  logic          desc_ready;
  logic [447:0]  res_data;
  logic          res_valid;
  logic          res_ready;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  fkh dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
  bit history [CHAINS][$];
  int inverted [CHAINS];
  int errors;

  // chain lengths from the stitching report: one line "chain INDEX LENGTH" per chain
  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int found;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    found = 0;
    while ($fscanf(file, "%s %d %d\n", word, index, flops) == 3) begin
      if (word == "chain" && index >= 0 && index < CHAINS) begin
        length[index] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("SCAN FAIL %0d of %0d chains listed in %s", found, CHAINS, path);
      $finish;
    end
  endtask

  initial begin
    string path;
    int cycles;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
      inverted[c] = -1;
    end

    // shift with the functional inputs quiet and the reset released
    clk = 1'b0;
    rst_n = 1'b1;
    desc_data = '0;
    desc_valid = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    cycles = 2 * longest + 64;

    for (int t = 0; t < cycles; t++) begin
      scan_in = 16'($urandom);
      #(PERIOD_NS / 2.0);

      // scan_out before the edge carries the bit shifted in length cycles ago
      for (int c = 0; c < CHAINS; c++) begin
        history[c].push_back(scan_in[c]);
        if (history[c].size() > length[c]) begin
          bit expected;
          bit seen;
          expected = history[c].pop_front();
          seen = scan_out[c];
          if (inverted[c] < 0) begin
            inverted[c] = int'(seen ^ expected);
          end else if ((seen ^ expected) != bit'(inverted[c])) begin
            if (errors < 20) begin
              $display("SCAN FAIL chain %0d cycle %0d: expected %0b, seen %0b", c, t, expected ^ bit'(inverted[c]), seen);
            end
            errors++;
          end
        end
      end

      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s", c, length[c], inverted[c] ? "inverting" : "non-inverting");
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end
endmodule
