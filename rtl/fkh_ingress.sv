module fkh_ingress
  import fkh_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [DESC_W-1:0] desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,

  input  logic              clear_done,
  input  logic              g_valid,
  input  logic              n_valid,
  input  logic              h1_valid,
  input  logic              h2_valid,
  input  logic              dispatch_empty,
  input  logic [3:0]        dispatch_count_next,
  input  logic              readback_busy,
  input  logic              retire,

  output logic              in_valid,
  output logic              in_advance,
  output tag_t              in_tag,
  output logic [DESC_W-1:0] in_desc,
  output logic              config_act
);

  logic              ready;
  logic              accept;
  logic              accept_waits;
  logic              held;
  logic [3:0]        kind;
  logic              flow_kind;
  logic              waits;
  logic              readback;
  logic              pipeline_empty;
  logic              hold;
  logic [BANK_W:0]   entry_bank;
  logic              bad_kind;
  logic              bad_bank;
  logic              bad_table;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W-1:0] slot;
  logic [SLOT_W:0]   window_count;
  logic [SLOT_W:0]   window_count_next;
  logic [2:0]        front_count;
  logic [2:0]        front_count_next;
  logic [4:0]        admitted;
  logic              hold_next;
  logic              ready_next;
  logic              input_enable;
  logic              input_clk;

  // transfer
  assign desc_ready = ready & ~rst;
  assign accept = desc_valid & desc_ready;

  // input register, loaded only by a transfer
  assign input_enable = accept;

  fkh_clock_gate u_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_desc <= desc_data;
    slot <= tail;
  end

  // kind decode
  assign kind = in_desc[D_KIND +: 4];
  assign flow_kind = (kind == KIND_LOOKUP) | (kind == KIND_INSERT) | (kind == KIND_DELETE);
  assign readback = (kind == KIND_READ_SECRET) | (kind == KIND_READ_TABLE);
  assign waits = (kind >= KIND_WRITE_SECRET) & (kind <= KIND_READ_TABLE);

  // configuration waits until the stages ahead and the dispatch queue are empty
  assign pipeline_empty = ~g_valid & ~n_valid & ~h1_valid & ~h2_valid & dispatch_empty;
  assign hold = in_valid & waits & (~pipeline_empty | (readback & readback_busy));
  assign config_act = in_valid & waits & ~hold;
  assign in_advance = in_valid & ~hold;

  // malformed configuration
  assign entry_bank = in_desc[D_RB_BANK +: BANK_W + 1];
  assign bad_kind = kind > KIND_READ_ENTRY;
  assign bad_bank = (kind == KIND_READ_ENTRY) & (entry_bank >= (BANK_W + 1)'(NUM_BANKS));

  always_comb begin
    bad_table = 1'b0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      bad_table = bad_table | ({1'b0, in_desc[D_PAYLOAD + BANK_W * i +: BANK_W]} >= (BANK_W + 1)'(NUM_BANKS));
    end
    bad_table = bad_table & (kind == KIND_WRITE_TABLE);
  end

  // tag, a bank readback carries its bucket and way in the handle and its bank in the state
  always_comb begin
    in_tag.slot = slot;
    in_tag.kind = kind;
    in_tag.error = bad_kind | bad_bank | bad_table;
    if (kind == KIND_READ_ENTRY) begin
      in_tag.handle = {3'b000, in_desc[D_RB_WAY +: 2], in_desc[D_RB_BUCKET +: 8]};
      in_tag.state = entry_bank[BANK_W-1:0];
    end else if (flow_kind) begin
      in_tag.handle = in_desc[D_HANDLE +: 13];
      in_tag.state = in_desc[D_STATE +: 3];
    end else begin
      in_tag.handle = '0;
      in_tag.state = '0;
    end
  end

  // occupancy
  assign accept_waits = (desc_data[D_KIND +: 4] >= KIND_WRITE_SECRET) & (desc_data[D_KIND +: 4] <= KIND_READ_TABLE);
  assign held = in_valid & hold;
  assign window_count_next = window_count + (SLOT_W + 1)'(accept) - (SLOT_W + 1)'(retire);
  assign front_count_next = front_count + 3'(accept) - 3'(h2_valid);
  assign admitted = 5'(front_count_next) + 5'(dispatch_count_next);
  assign hold_next = (accept & accept_waits) | held;

  // ready for the next cycle, raised when every descriptor ahead fits the dispatch queue
  assign ready_next = clear_done & ~hold_next & (window_count_next < (SLOT_W + 1)'(SLOTS)) & (admitted < 5'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready <= 1'b0;
      tail <= '0;
      window_count <= '0;
      front_count <= '0;
    end else begin
      in_valid <= accept | held;
      ready <= ready_next;
      tail <= tail + SLOT_W'(accept);
      window_count <= window_count_next;
      front_count <= front_count_next;
    end
  end

endmodule
