module fkh_bank
  import fkh_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               request_valid,
  input  logic [1:0]         request_op,
  input  logic [7:0]         request_bucket,
  input  logic [13:0]        request_signature,
  input  logic [12:0]        request_handle,
  input  logic [2:0]         request_state,
  input  logic [1:0]         request_epoch,

  output logic               clear_done,

  output logic               result_valid,
  output logic [2:0]         result_status,
  output logic               result_hit,
  output logic [ENTRY_W-1:0] result_entry
);

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] bucket;
    logic [13:0] signature;
    logic [12:0] handle;
    logic [2:0] state;
    logic [1:0] epoch;
  } request_t;

  typedef struct packed {
    logic [2:0] state;
    logic [1:0] age;
    logic [12:0] handle;
    logic [13:0] signature;
  } entry_t;

  request_t queue [4];
  logic [2:0] write_pointer;
  logic [2:0] issue_pointer;
  logic queue_nonempty;
  logic [3:0] capture;
  logic [7:0] head_bucket;
  logic [7:0] read_bucket;
  logic [7:0] next_head_bucket;
  logic [7:0] next_read_bucket;

  logic read_valid;
  logic [1:0] read_index;
  logic compare_valid;
  logic [WORD_W-1:0] read_word;
  logic writeback_valid;
  logic [7:0] writeback_bucket;
  logic [WORD_W-1:0] writeback_word;
  logic clearing;
  logic [7:0] clear_address;

  logic read_hazard;
  logic compare_hazard;
  logic issue;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [WORD_W-1:0] sram_read_data;

  request_t request;
  entry_t [WAYS-1:0] entry;
  logic lookup;
  logic insert;
  logic delete;
  logic entry_read;
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] first_empty;
  logic any_match;
  logic any_empty;
  logic [WAYS-1:0] handle_equal;
  logic [WAYS-1:0] owned;
  logic same_handle;
  logic write_back;
  logic flow_hit;
  logic [WAYS-1:0] report;
  entry_t placed;
  logic [WAYS-1:0] refresh;
  logic [WAYS-1:0] place;
  logic [WAYS-1:0] remove;
  entry_t [WAYS-1:0] next_entry;

  logic bank_enable;
  logic bank_clk;
  logic read_enable;
  logic read_clk;
  logic writeback_enable;
  logic writeback_clk;

  // clock gates
  assign queue_nonempty = write_pointer != issue_pointer;
  assign bank_enable = rst | clearing | request_valid | queue_nonempty | read_valid | compare_valid | writeback_valid;
  assign read_enable = rst | read_valid;
  assign writeback_enable = rst | compare_valid | clearing;

  fkh_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  fkh_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fkh_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(writeback_enable),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  // request capture, one gate per entry
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic capture_clk;

    assign capture[i] = rst | (request_valid & (write_pointer[1:0] == i));

    fkh_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture[i]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      queue[i].op <= request_op;
      queue[i].bucket <= request_bucket;
      queue[i].signature <= request_signature;
      queue[i].handle <= request_handle;
      queue[i].state <= request_state;
      queue[i].epoch <= request_epoch;
    end
  end

  // issue with bucket hazard check
  // A request keeps its queue entry until it leaves R, so R reads its fields
  // from the queue. Four credits per bank keep the entry from being reused
  // before then. C works on a copy taken with the read word.
  assign read_hazard = read_valid & (read_bucket == head_bucket);
  assign compare_hazard = compare_valid & (request.bucket == head_bucket);
  assign issue = queue_nonempty & ~writeback_valid & ~read_hazard & ~compare_hazard;

  // bucket copies for the issue path
  // head_bucket and read_bucket always equal the bucket of the entry at
  // issue_pointer and at read_index. They follow every capture into those
  // entries, including the capture in reset, so the hazard compare and the
  // SRAM address start from flops instead of the queue multiplexers. They do
  // not follow the captures that scan_en forces, so a reset must follow scan.
  assign next_read_bucket = capture[issue_pointer[1:0]] ? request_bucket : head_bucket;
  assign next_head_bucket = capture[issue_pointer[1:0] + 2'd1] ? request_bucket : queue[issue_pointer[1:0] + 2'd1].bucket;

  always_ff @(posedge bank_clk) begin
    head_bucket <= issue ? next_head_bucket : next_read_bucket;
    read_bucket <= next_read_bucket;
  end

  // bank port, write-back first
  assign sram_enable = writeback_valid | clearing | issue;
  assign sram_write = writeback_valid | clearing;
  assign sram_address = writeback_valid ? writeback_bucket : (clearing ? clear_address : head_bucket);

  fkh_bank_sram u_sram (
    .clk(bank_clk),
    .scan_en(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(writeback_word),
    .read_data(sram_read_data)
  );

  // pipeline control
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      writeback_valid <= 1'b0;
      clearing <= 1'b1;
      clear_address <= '0;
    end else begin
      if (request_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (issue) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      read_valid <= issue;
      compare_valid <= read_valid;
      writeback_valid <= compare_valid & write_back;
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
        clearing <= ~&clear_address;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    read_index <= issue_pointer[1:0];
  end

  // read register and the request beside it
  always_ff @(posedge read_clk) begin
    read_word <= sram_read_data;
    request <= queue[read_index];
  end

  // compare across the ways
  assign entry = read_word;
  assign lookup = request.op == KIND_LOOKUP[1:0];
  assign insert = request.op == KIND_INSERT[1:0];
  assign delete = request.op == KIND_DELETE[1:0];
  assign entry_read = &request.op;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      occupied[w] = entry[w].state != 3'd0;
      match[w] = occupied[w] & (entry[w].signature == request.signature);
    end
  end

  // lowest matching and lowest empty way
  function automatic logic [WAYS-1:0] lower_ways(input int way);
    lower_ways = (WAYS'(1) << way) - WAYS'(1);
  endfunction

  always_comb begin
    first_hit[0] = match[0];
    first_empty[0] = ~occupied[0];
    for (int w = 1; w < WAYS; w++) begin
      first_hit[w] = match[w] & ~|(match & lower_ways(w));
      first_empty[w] = ~occupied[w] & &(occupied | ~lower_ways(w));
    end
  end

  // handle check beside the signature check
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      handle_equal[w] = entry[w].handle == request.handle;
    end
  end

  assign owned = first_hit & handle_equal;
  assign any_match = |match;
  assign any_empty = ~&occupied;
  assign same_handle = |owned;

  // write-back word
  assign placed = '{state: request.state, age: request.epoch, handle: request.handle, signature: request.signature};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      refresh[w] = lookup & first_hit[w];
      place[w] = insert & (owned[w] | (~any_match & first_empty[w]));
      remove[w] = clearing | (delete & owned[w]);
      next_entry[w] = entry[w];
      if (refresh[w]) begin
        next_entry[w].age = request.epoch;
      end
      if (place[w]) begin
        next_entry[w] = placed;
      end
      if (remove[w]) begin
        next_entry[w] = '0;
      end
    end
  end

  assign write_back = (lookup & any_match) | (insert & (same_handle | (~any_match & any_empty))) | (delete & same_handle);

  always_ff @(posedge writeback_clk) begin
    writeback_bucket <= request.bucket;
    writeback_word <= next_entry;
  end

  // result to the retire unit
  // The entry is chosen by one-hot way terms, so that no compare waits for
  // a multiplexed entry. A delete reports its entry only for its own handle.
  assign flow_hit = delete ? same_handle : any_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (entry_read) begin
        report[w] = request.signature[1:0] == 2'(w);
      end else begin
        report[w] = delete ? owned[w] : first_hit[w];
      end
    end
  end

  always_comb begin
    if (entry_read) begin
      result_status = STATUS_OK;
    end else if (insert) begin
      if (same_handle) begin
        result_status = STATUS_OK;
      end else if (any_match) begin
        result_status = STATUS_COLLISION;
      end else begin
        result_status = any_empty ? STATUS_OK : STATUS_FULL;
      end
    end else begin
      result_status = flow_hit ? STATUS_OK : STATUS_MISS;
    end
  end

  always_comb begin
    result_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      result_entry = result_entry | (report[w] ? entry[w] : '0);
    end
  end

  assign result_valid = compare_valid;
  assign result_hit = entry_read ? occupied[request.signature[1:0]] : flow_hit;
  assign clear_done = ~clearing;

  // queue bound
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) request_valid |-> (write_pointer - issue_pointer) != 3'd4);
`endif

endmodule
