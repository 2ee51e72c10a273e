module fkh_config
  import fkh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  config_act,
  input  tag_t                  in_tag,
  input  logic [DESC_W-1:0]     in_desc,
  input  logic [SECRET_W-1:0]   secret,
  input  logic                  retire_readback,

  output logic                  secret_write,
  output logic [SECRET_W-1:0]   secret_data,
  output logic [TABLE_W-1:0]    table_entries,
  output logic [1:0]            epoch,
  output logic                  readback_load,
  output logic [READBACK_W-1:0] readback_data,
  output logic                  readback_busy
);

  logic                     valid_act;
  logic                     acted;
  logic [3:0]               acted_kind;
  logic                     table_write;
  logic                     epoch_write;
  logic                     table_enable;
  logic                     table_clk;
  logic [TABLE_W-1:0]       table_reset;

  assign valid_act = config_act & ~in_tag.error;

  // The writes and the readback copy take effect one edge after the descriptor
  // acts, so the long admission path ends at a flop and not at a gate enable.
  // No descriptor behind it reaches H1 before then, and the input register
  // still holds the payload at that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      acted <= 1'b0;
    end else begin
      acted <= valid_act;
    end
  end

  always_ff @(posedge clk) begin
    acted_kind <= in_tag.kind;
  end

  // strobes
  assign secret_write = acted & (acted_kind == KIND_WRITE_SECRET);
  assign table_write = acted & (acted_kind == KIND_WRITE_TABLE);
  assign epoch_write = acted & (acted_kind == KIND_WRITE_EPOCH);
  assign readback_load = acted & ((acted_kind == KIND_READ_SECRET) | (acted_kind == KIND_READ_TABLE));
  assign secret_data = in_desc[D_PAYLOAD +: SECRET_W];

  // indirection table, entry i resets to i mod NUM_BANKS
  always_comb begin
    table_reset = '0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      table_reset[BANK_W * i +: BANK_W] = BANK_W'(i % NUM_BANKS);
    end
  end

  assign table_enable = table_write | rst;

  fkh_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_entries <= table_reset;
    end else begin
      table_entries <= in_desc[D_PAYLOAD +: TABLE_W];
    end
  end

  // epoch and readback ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      readback_busy <= 1'b0;
    end else begin
      if (epoch_write) begin
        epoch <= in_desc[D_PAYLOAD +: 2];
      end
      if (readback_load) begin
        readback_busy <= 1'b1;
      end else if (retire_readback) begin
        readback_busy <= 1'b0;
      end
    end
  end

  // readback value
  assign readback_data = (acted_kind == KIND_READ_SECRET) ? {32'b0, secret} : table_entries;

endmodule
