module fkh_reorder
  import fkh_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               n_valid,
  input  tag_t                               n_tag,
  input  logic [KEY_W-1:0]                   n_key,

  input  logic                               h2_valid,
  input  tag_t                               h2_tag,
  input  logic [HASH_W-1:0]                  h2_hash,
  input  logic                               h2_work,
  input  logic [BANK_W-1:0]                  h2_target,

  input  logic [NUM_BANKS-1:0]               result_valid,
  input  logic [NUM_BANKS-1:0][2:0]          result_status,
  input  logic [NUM_BANKS-1:0]               result_hit,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]  result_entry,

  input  logic                               readback_load,
  input  logic [READBACK_W-1:0]              readback_data,

  output logic                               retire,
  output logic                               retire_credit,
  output logic [BANK_W-1:0]                  retire_bank,
  output logic                               retire_readback,

  output logic [RES_W-1:0]                   res_data,
  output logic                               res_valid,
  input  logic                               res_ready
);

  localparam int KEY_WORDS = KEY_W / 64;
  localparam int GROUPS = SLOTS / 8;

  typedef struct packed {
    logic [2:0] status;
    logic hit;
    logic [ENTRY_W-1:0] entry;
  } outcome_t;

  typedef struct packed {
    logic [64-HASH_W-8:0] zero;
    logic readback;
    logic entry_read;
    logic error;
    logic [3:0] kind;
    logic [HASH_W-1:0] hash;
  } slot_word_t;

  // slot state
  logic [SLOTS-1:0]              done;
  logic [SLOTS-1:0]              work;
  logic [SLOTS-1:0][BANK_W-1:0]  slot_bank;
  logic [SLOT_W-1:0]             head;
  logic [SLOT_W-1:0]             next_head;
  logic [SLOT_W-1:0]             target;
  logic                          fetch;
  logic                          fetched;
  logic                          head_work;
  logic [BANK_W-1:0]             head_bank;
  logic                          done_head;
  logic                          done_next;

  // key sram window
  logic [KEY_WORDS-1:0][63:0]    key_word;
  slot_word_t                    slot_word_in;
  slot_word_t                    slot_word;

  // bank result queues
  outcome_t                      outcome_queue [NUM_BANKS][4];
  logic [NUM_BANKS-1:0][2:0]     outcome_write;
  logic [NUM_BANKS-1:0][2:0]     outcome_read;
  logic [NUM_BANKS-1:0]          outcome_ready;
  outcome_t [NUM_BANKS-1:0]      outcome_head;
  outcome_t                      outcome;

  // readback register
  logic [READBACK_W-1:0]         readback;
  logic                          readback_enable;
  logic                          readback_clk;

  // result assembly
  logic                          room;
  logic                          readback_kind;
  logic                          entry_kind;
  logic [READBACK_W-1:0]         field;
  logic [RES_W-1:0]              result;

  // output buffer
  logic [1:0]                    count;
  logic [1:0]                    count_next;
  logic                          pop;
  logic                          first_load;
  logic                          second_load;
  logic [RES_W-1:0]              second;
  logic                          first_clk;
  logic                          second_clk;
  logic                          offered;

  // key words written from n
  for (genvar i = 0; i < KEY_WORDS; i++) begin : g_key
    fkh_key_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .write(n_valid),
      .write_address(n_tag.slot),
      .write_data(n_key[64 * i +: 64]),
      .read(fetch),
      .read_address(target),
      .read_data(key_word[i])
    );
  end

  // hash and slot word written from h2
  // result selects decoded ahead of the sram, off the read path
  assign slot_word_in.zero = '0;
  assign slot_word_in.readback = ~h2_tag.error & ((h2_tag.kind == KIND_READ_SECRET) | (h2_tag.kind == KIND_READ_TABLE));
  assign slot_word_in.entry_read = ~h2_tag.error & (h2_tag.kind == KIND_READ_ENTRY);
  assign slot_word_in.error = h2_tag.error;
  assign slot_word_in.kind = h2_tag.kind;
  assign slot_word_in.hash = h2_hash;

  fkh_key_sram u_slot_sram (
    .clk(clk),
    .scan_en(scan_en),
    .write(h2_valid),
    .write_address(h2_tag.slot),
    .write_data(slot_word_in),
    .read(fetch),
    .read_address(target),
    .read_data(slot_word)
  );

  // bank and work bit per slot, gated in groups of eight slots
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = h2_valid & (h2_tag.slot[SLOT_W-1:3] == g);

    fkh_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar s = 8 * g; s < 8 * g + 8; s++) begin : g_slot
      always_ff @(posedge group_clk) begin
        if (h2_tag.slot[2:0] == 3'(s % 8)) begin
          work[s] <= h2_work;
          slot_bank[s] <= h2_target;
        end
      end
    end
  end

  // done bits, set at d and cleared at retirement
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (h2_valid & (h2_tag.slot == SLOT_W'(s))) begin
          done[s] <= 1'b1;
        end else if (retire & (head == SLOT_W'(s))) begin
          done[s] <= 1'b0;
        end
      end
    end
  end

  // bank results, captured as they leave c
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic entry_enable;
      logic entry_clk;

      assign entry_enable = result_valid[b] & (outcome_write[b][1:0] == e);

      fkh_clock_gate u_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        outcome_queue[b][e] <= '{status: result_status[b], hit: result_hit[b], entry: result_entry[b]};
      end
    end

    assign outcome_ready[b] = outcome_write[b] != outcome_read[b];
    assign outcome_head[b] = outcome_queue[b][outcome_read[b][1:0]];

    always_ff @(posedge clk) begin
      if (rst) begin
        outcome_write[b] <= '0;
        outcome_read[b] <= '0;
      end else begin
        outcome_write[b] <= outcome_write[b] + 3'(result_valid[b]);
        outcome_read[b] <= outcome_read[b] + 3'(retire_credit & (head_bank == b));
      end
    end
  end

  // readback register
  assign readback_enable = readback_load;

  fkh_clock_gate u_readback_gate (
    .clk(clk),
    .enable(readback_enable),
    .test_enable(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback <= readback_data;
  end

  // retirement in slot order
  // The slot words of the head are read ahead of its retirement. A slot is
  // read only once its done bit is registered, so the read never meets the
  // write of the same word. Its work bit and bank are final by then, so they
  // are copied at the read, and retirement decides on registers alone.
  assign retire = fetched & room & (~head_work | outcome_ready[head_bank]);
  assign retire_credit = retire & head_work;
  assign retire_bank = head_bank;
  assign next_head = head + SLOT_W'(1);
  assign target = retire ? next_head : head;
  assign done_head = done[head];
  assign done_next = done[next_head];
  assign fetch = retire ? done_next : (done_head & ~fetched);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      fetched <= 1'b0;
    end else begin
      head <= target;
      fetched <= fetch | (fetched & ~retire);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      head_work <= retire ? work[next_head] : work[head];
      head_bank <= retire ? slot_bank[next_head] : slot_bank[head];
    end
  end

  // result fields
  assign outcome = head_work ? outcome_head[head_bank] : '{status: slot_word.error ? STATUS_ERROR : STATUS_OK, hit: 1'b0, entry: '0};
  assign readback_kind = slot_word.readback;
  assign entry_kind = slot_word.entry_read;
  assign retire_readback = retire & readback_kind;

  always_comb begin
    if (readback_kind) begin
      field = readback;
    end else if (entry_kind) begin
      field = {{(READBACK_W - ENTRY_W){1'b0}}, outcome.entry};
    end else begin
      field = {32'b0, slot_word.hash, key_word};
    end
  end

  always_comb begin
    result = '0;
    result[READBACK_W-1:0] = field;
    result[R_HIT] = outcome.hit;
    result[R_HANDLE +: 13] = outcome.entry[E_HANDLE +: 13];
    result[R_STATE +: 3] = outcome.entry[E_STATE +: 3];
    result[R_AGE +: 2] = outcome.entry[E_AGE +: 2];
    result[R_KIND +: 4] = slot_word.kind;
    result[R_STATUS +: 3] = outcome.status;
  end

  // two-entry output buffer, the retire side sees only the registered room
  assign pop = res_valid & res_ready;
  assign count_next = count + 2'(retire) - 2'(pop);
  assign first_load = (retire & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign second_load = retire & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  fkh_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  fkh_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    res_data <= (count == 2'd2) ? second : result;
  end

  always_ff @(posedge second_clk) begin
    second <= result;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      offered <= 1'b0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      offered <= count_next != 2'd0;
      room <= count_next != 2'd2;
    end
  end

  assign res_valid = offered & ~rst;

endmodule
