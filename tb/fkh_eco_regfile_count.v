// key SRAM model for the scan clock bench: the platform model's behaviour, and every clock
// edge counted in the bench while it counts
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    fkh_eco_scan_clock_tb.write_edges = fkh_eco_scan_clock_tb.write_edges + 1;
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    fkh_eco_scan_clock_tb.read_edges = fkh_eco_scan_clock_tb.read_edges + 1;
  end

endmodule
