module fkh_key_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // no access while scan shifts through the registers that drive the pins
  logic write_enable;
  logic read_enable;

  assign write_enable = write & ~scan_en;
  assign read_enable = read & ~scan_en;

  fakeregfile_64x64 u_ram (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
