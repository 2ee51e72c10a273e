`timescale 1ns/1ps

module fkh_eco_scan_clock_tb;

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
  integer write_edges;
  integer read_edges;
  integer functional_writes;
  integer functional_reads;
  integer errors;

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

  // traffic in both phases
  always @(posedge clk) begin
    #0.1;
    desc_data <= {20{$urandom}};
    scan_in <= $urandom;
  end

  initial begin
    errors = 0;
    write_edges = 0;
    read_edges = 0;
    desc_data = '0;
    desc_valid = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // functional traffic must clock both ports, or the count below proves nothing
    #0.1 desc_valid = 1'b1;
    write_edges = 0;
    read_edges = 0;
    repeat (200) @(posedge clk);
    functional_writes = write_edges;
    functional_reads = read_edges;
    if (functional_writes == 0 || functional_reads == 0) begin
      $display("no key SRAM clock edge under traffic: %0d write, %0d read", functional_writes, functional_reads);
      errors = errors + 1;
    end

    // shift with traffic still offered: no key SRAM port may see an edge
    #0.1 scan_en = 1'b1;
    @(negedge clk);
    write_edges = 0;
    read_edges = 0;
    repeat (1000) @(posedge clk);
    @(negedge clk);
    if (write_edges != 0 || read_edges != 0) begin
      $display("key SRAM clock edges while scan_en is high: %0d write, %0d read", write_edges, read_edges);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("SCAN CLOCK PASS: %0d write and %0d read edges in 200 traffic cycles, none in 1000 shift cycles",
               functional_writes, functional_reads);
    end else begin
      $display("SCAN CLOCK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
