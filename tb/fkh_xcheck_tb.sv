`timescale 1ns/1ps

module fkh_xcheck_tb;

  logic clk;
  logic rst_n;
  logic [639:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [447:0] res_data;
  logic res_valid;
  logic res_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  integer cycle;
  integer errors;
  integer hold_cycles;
  integer results;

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

  initial clk = 1'b0;
  always #0.4545 clk = ~clk;

  // control outputs must be known from the first edge after rst_n falls
  always @(negedge clk) begin
    if (cycle >= hold_cycles && (^{desc_ready, res_valid, scan_out} === 1'bx)) begin
      $display("unknown control output in cycle %0d: desc_ready=%b res_valid=%b", cycle, desc_ready, res_valid);
      errors = errors + 1;
    end
    if (res_valid === 1'b1) begin
      results = results + 1;
      if (^res_data[409:384] === 1'bx) begin
        $display("unknown status, kind or entry fields in cycle %0d: %b", cycle, res_data[409:384]);
        errors = errors + 1;
      end
    end
    cycle = cycle + 1;
  end

  initial begin
    errors = 0;
    results = 0;
    cycle = 0;
    hold_cycles = 1;
    desc_data = '0;
    desc_valid = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'bx;

    // a run with +no_reset must fail: nothing defines the state
    if (!$test$plusargs("no_reset")) begin
      #0.1 rst_n = 1'b0;
    end
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // bank clear, then a lookup
    repeat (400) @(posedge clk);
    if (desc_ready !== 1'b1) begin
      $display("desc_ready is %b after the clear", desc_ready);
      errors = errors + 1;
    end
    #0.1 desc_valid = 1'b1;
    @(posedge clk);
    #0.1 desc_valid = 1'b0;
    repeat (30) @(posedge clk);
    if (results != 1) begin
      $display("%0d results offered for one lookup", results);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
    end
    $finish;
  end

endmodule
