// simulation model of the kit's integrated clock gate at three times the drive of ICGx1, used
// by the release 1.2 ECO, for the project's own simulations
module ICGx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
