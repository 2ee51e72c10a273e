module fkh_dispatch
  import fkh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 h2_valid,
  input  tag_t                 h2_tag,
  input  logic [HASH_W-1:0]    h2_hash,
  input  logic [BANK_W-1:0]    h2_bank,
  input  logic [1:0]           epoch,

  input  logic                 retire_credit,
  input  logic [BANK_W-1:0]    retire_bank,

  output logic                 h2_work,
  output logic [BANK_W-1:0]    h2_target,
  output logic                 dispatch_empty,
  output logic [3:0]           dispatch_count_next,

  output logic [NUM_BANKS-1:0] request_valid,
  output logic [1:0]           request_op,
  output logic [7:0]           request_bucket,
  output logic [13:0]          request_signature,
  output logic [12:0]          request_handle,
  output logic [2:0]           request_state,
  output logic [1:0]           request_epoch
);

  localparam int DEPTH = 8;
  localparam int CREDITS = 4;

  typedef struct packed {
    logic [BANK_W-1:0] bank;
    logic [1:0] op;
    logic [7:0] bucket;
    logic [13:0] signature;
    logic [12:0] handle;
    logic [2:0] state;
  } request_t;

  request_t                 queue [DEPTH];
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [3:0]               count;
  request_t                 arrival;
  request_t                 candidate;
  logic                     candidate_valid;
  logic                     queued;
  logic [2:0]               credits [NUM_BANKS];
  logic                     credit;
  logic                     dispatch;
  logic                     push;
  logic                     pop;
  logic                     entry_read;
  logic                     request_enable;
  logic                     request_clk;

  // bank work from h2, a bank readback names its own bank
  assign entry_read = h2_tag.kind == KIND_READ_ENTRY;
  assign h2_work = ~h2_tag.error & ((h2_tag.kind <= KIND_DELETE) | entry_read);
  assign h2_target = entry_read ? h2_tag.state : h2_bank;

  always_comb begin
    arrival.bank = h2_target;
    if (entry_read) begin
      arrival.op = 2'b11;
      arrival.bucket = h2_tag.handle[7:0];
      arrival.signature = {12'b0, h2_tag.handle[9:8]};
    end else begin
      arrival.op = h2_tag.kind[1:0];
      arrival.bucket = h2_hash[H_BUCKET +: 8];
      arrival.signature = h2_hash[H_SIGNATURE +: 14];
    end
    arrival.handle = h2_tag.handle;
    arrival.state = h2_tag.state;
  end

  // in-order dispatch, h2 passes an empty queue
  assign queued = count != 4'd0;
  assign candidate = queued ? queue[read_pointer[2:0]] : arrival;
  assign candidate_valid = queued | (h2_valid & h2_work);
  assign credit = credits[candidate.bank] != 3'd0;
  assign dispatch = candidate_valid & credit;
  assign pop = queued & dispatch;
  assign push = h2_valid & h2_work & (queued | ~dispatch);

  assign dispatch_empty = ~queued;
  assign dispatch_count_next = count + 4'(push) - 4'(pop);

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push & (write_pointer[2:0] == i);

    fkh_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[i] <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      count <= dispatch_count_next;
    end
  end

  // credits, spent at dispatch and returned at retirement
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    logic spend;
    logic refund;

    assign spend = dispatch & (candidate.bank == b);
    assign refund = retire_credit & (retire_bank == b);

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[b] <= 3'(CREDITS);
      end else begin
        credits[b] <= credits[b] - 3'(spend) + 3'(refund);
      end
    end
  end

  // request register, one cycle across the block to the banks
  assign request_enable = dispatch | rst;

  fkh_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op <= candidate.op;
    request_bucket <= candidate.bucket;
    request_signature <= candidate.signature;
    request_handle <= candidate.handle;
    request_state <= candidate.state;
    request_epoch <= epoch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_valid[b] <= dispatch & (candidate.bank == BANK_W'(b));
      end
    end
  end

  // bounds
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) push |-> count != 4'(DEPTH));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit_bound
    assert property (@(posedge clk) disable iff (rst) credits[b] <= 3'(CREDITS));
  end
`endif

endmodule
