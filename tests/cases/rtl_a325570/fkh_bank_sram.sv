module fkh_bank_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // no access while scan shifts through the registers that drive the pins
  logic chip_enable;
  logic write_enable;

  assign chip_enable = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
