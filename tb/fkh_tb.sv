`timescale 1ns/1ps

module fkh_tb;
  import fkh_pkg::*;
  import fkh_model_pkg::*;

  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real PROBE_NS = 0.02;
  localparam int HANG_CYCLES = 2000;
  localparam longint MAX_CYCLES = 40000;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_LIMIT = 1000;
  localparam int MAX_ERRORS = 10;
  localparam int PLANNED_LATENCY = 11;
  localparam int LATENCY_LIMIT = 13;
  localparam int RANDOM_RATE_TARGET = 850;
  localparam int SINGLE_FLOW_RATE = 250;

  // lookups to one bank with res_ready low: four credits, eight dispatch queue entries
  // and the two-entry output buffer, whose results have returned their credits
  localparam int HELD_ONE_BANK = 4 + 8 + 2;

  typedef logic [BANK_W-1:0] table_t [TABLE_SIZE];

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;

  typedef struct {
    logic version;
    logic [7:0] protocol;
    logic [15:0] zone;
    logic [127:0] source_address;
    logic [127:0] destination_address;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0] icmp_type;
    logic [4:0] offset;
    logic [12:0] handle;
    logic [2:0] state;
  } flow_t;

  // a directed expectation checks the entry fields and status apart from the model
  typedef struct {
    logic check;
    logic [2:0] status;
    logic hit;
    logic [12:0] handle;
    logic [2:0] state;
    logic [1:0] age;
    string label;
  } directed_t;

  typedef struct {
    logic [DESC_W-1:0] desc;
    int gap;
    int stall;
    directed_t directed;
  } stimulus_t;

  typedef struct {
    logic [RES_W-1:0] result;
    logic [DESC_W-1:0] desc;
    longint accept_edge;
    longint number;
    directed_t directed;
  } expected_t;

  logic clk;
  logic rst_n;
  logic [DESC_W-1:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [RES_W-1:0] res_data;
  logic res_valid;
  logic res_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;

  // run state
  longint edge_count;
  int errors;
  logic armed;
  logic reset_window;
  logic scanning;
  longint release_edge;
  longint ready_edge;
  longint first_accept_edge;
  longint last_progress_edge;

  // driver
  stimulus_t stimulus_queue [$];
  stimulus_t offer;
  logic offer_active;
  logic offer_taken;
  int gap_count;
  int stall_count;
  ready_mode_t ready_mode;
  int burst_count;
  logic burst_level;
  logic ready_probe;

  // scoreboard
  expected_t expected_queue [$];
  longint accepted_count;
  longint retired_count;
  longint discarded_count;
  logic hold_previous;
  logic [RES_W-1:0] data_previous;
  logic head_seen;
  int worst_latency;
  logic show_latency;
  int latency_misses;
  logic recording;
  longint retire_edges [$];
  real retire_times [$];

  // configuration as written, for planning
  logic [SECRET_W-1:0] bench_secret;
  table_t bench_table;
  flow_t flows [$];
  int planned_count [NUM_BANKS*BUCKETS];
  logic [13:0] planned_signature [NUM_BANKS*BUCKETS][WAYS];
  flow_t symbol [string];

  // directed cases
  string case_name;
  int case_errors;
  longint accept_edge_of [string];
  longint offer_edge_of [string];
  int outstanding;
  int outstanding_peak;

  // reporting

  function automatic void finish_run();
    if (case_name != "")
      $display("case %s FAIL", case_name);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void check_directed(expected_t head);
    directed_t want;
    string text;
    want = head.directed;
    text = "";
    if (res_data[R_STATUS +: 3] !== want.status)
      text = {text, $sformatf(" status %0d (expected %0d)", res_data[R_STATUS +: 3], want.status)};
    if (res_data[R_HIT] !== want.hit)
      text = {text, $sformatf(" hit %0d (expected %0d)", res_data[R_HIT], want.hit)};
    if (res_data[R_HANDLE +: 13] !== want.handle)
      text = {text, $sformatf(" handle %0d (expected %0d)", res_data[R_HANDLE +: 13], want.handle)};
    if (res_data[R_STATE +: 3] !== want.state)
      text = {text, $sformatf(" state %0d (expected %0d)", res_data[R_STATE +: 3], want.state)};
    if (res_data[R_AGE +: 2] !== want.age)
      text = {text, $sformatf(" age %0d (expected %0d)", res_data[R_AGE +: 2], want.age)};
    if (text != "")
      fail($sformatf("%s, result %0d:%s", want.label == "" ? case_name : want.label, head.number, text));
  endfunction

  // an isolated descriptor with bank work is offered exactly at t+10, any other one no later
  function automatic void check_latency(expected_t head, int latency);
    logic bank_work;
    string work;
    bank_work = head.result[R_STATUS +: 3] != STATUS_ERROR
                && (head.desc[D_KIND +: 4] <= KIND_DELETE || head.desc[D_KIND +: 4] == KIND_READ_ENTRY);
    work = bank_work ? "bank work" : "no bank work";
    $display("latency %0d cycles, kind %0d, %s, accepted at edge %0d", latency, head.desc[D_KIND +: 4], work,
             head.accept_edge);
    if (latency > LATENCY_LIMIT || (bank_work ? latency != PLANNED_LATENCY : latency > PLANNED_LATENCY))
      latency_misses++;
  endfunction

  // sampling just before each rising edge

  function automatic void sample();
    longint current_edge;
    expected_t head;
    expected_t entry;

    current_edge = edge_count + 1;
    if (!armed)
      return;

    // watchdog
    if (current_edge > MAX_CYCLES) begin
      fail("cycle limit reached");
      finish_run();
    end
    if (!offer_active && stimulus_queue.size() == 0 && expected_queue.size() == 0)
      last_progress_edge = current_edge;
    else if (current_edge - last_progress_edge > HANG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with %0d results outstanding", HANG_CYCLES, expected_queue.size()));
      finish_run();
    end

    // scan use leaves every flop arbitrary until the reset that must follow it
    if (scanning) begin
      hold_previous = 1'b0;
      head_seen = 1'b0;
      last_progress_edge = current_edge;
      return;
    end

    // in reset
    if (!rst_n) begin
      if (desc_ready)
        fail("desc_ready high while rst_n is low");
      if (res_valid)
        fail("res_valid high while rst_n is low");
      hold_previous = 1'b0;
      head_seen = 1'b0;
      last_progress_edge = current_edge;
      return;
    end

    // release and bank clear
    if (reset_window) begin
      if (res_valid)
        fail("res_valid high before the first acceptance after reset");
      if (desc_ready) begin
        reset_window = 1'b0;
        ready_edge = current_edge;
        first_accept_edge = -1;
        if (current_edge - release_edge <= CLEAR_CYCLES)
          fail($sformatf("desc_ready rose %0d edges after rst_n rose, before the bank clear", current_edge - release_edge));
      end else if (current_edge - release_edge > CLEAR_LIMIT) begin
        fail("desc_ready never rose after reset");
        finish_run();
      end
      last_progress_edge = current_edge;
    end

    // result held while stalled
    if (hold_previous && !res_valid)
      fail("res_valid fell before its transfer");
    if (hold_previous && res_valid && res_data !== data_previous)
      fail("res_data changed while res_ready was low");

    // first sight of a result
    if (res_valid && !head_seen) begin
      head_seen = 1'b1;
      if (expected_queue.size() == 0)
        fail("result offered with no descriptor outstanding");
      else begin
        if (show_latency)
          check_latency(expected_queue[0], int'(current_edge - expected_queue[0].accept_edge));
        if (int'(current_edge - expected_queue[0].accept_edge) > worst_latency)
          worst_latency = int'(current_edge - expected_queue[0].accept_edge);
        if (expected_queue[0].directed.label != "")
          offer_edge_of[expected_queue[0].directed.label] = current_edge;
      end
    end

    // retirement
    if (res_valid && res_ready) begin
      head_seen = 1'b0;
      last_progress_edge = current_edge;
      if (expected_queue.size() != 0) begin
        head = expected_queue.pop_front();
        retired_count++;
        if (res_data !== head.result) begin
          $display("result %0d of kind %0d, accepted at edge %0d, differs:", head.number, head.desc[D_KIND +: 4], head.accept_edge);
          show_difference(head.result, res_data);
          $display("  descriptor %h", head.desc);
          $display("  expected   %h", head.result);
          $display("  actual     %h", res_data);
          fail("result mismatch");
        end
        if (head.directed.check)
          check_directed(head);
        if (recording) begin
          retire_edges.push_back(current_edge);
          retire_times.push_back($realtime + SAMPLE_LEAD_NS);
        end
      end
    end

    // acceptance
    if (desc_valid && desc_ready) begin
      entry.result = model_apply(desc_data);
      entry.desc = desc_data;
      entry.accept_edge = current_edge;
      entry.number = accepted_count;
      entry.directed = offer.directed;
      if (first_accept_edge < 0)
        first_accept_edge = current_edge;
      if (offer.directed.label != "")
        accept_edge_of[offer.directed.label] = current_edge;
      expected_queue.push_back(entry);
      accepted_count++;
      offer_taken = 1'b1;
      last_progress_edge = current_edge;
    end

    outstanding = int'(accepted_count - retired_count - discarded_count);
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;

    hold_previous = res_valid && !res_ready;
    data_previous = res_data;
  endfunction

  // driving on the falling edge

  function automatic void drive();
    if (scanning)
      return;
    if (offer_active && offer_taken)
      offer_active = 1'b0;
    offer_taken = 1'b0;
    while (!offer_active && stimulus_queue.size() != 0) begin
      if (gap_count < stimulus_queue[0].gap) begin
        gap_count++;
        break;
      end
      gap_count = 0;
      if (stimulus_queue[0].stall > 0) begin
        stall_count = stimulus_queue[0].stall;
        void'(stimulus_queue.pop_front());
      end else begin
        offer = stimulus_queue.pop_front();
        offer_active = 1'b1;
      end
    end
    desc_valid = offer_active;
    if (offer_active)
      desc_data = offer.desc;

    if (stall_count > 0) begin
      stall_count--;
      res_ready = 1'b0;
    end else begin
      case (ready_mode)
        READY_HIGH: res_ready = 1'b1;
        READY_LOW: res_ready = 1'b0;
        READY_RANDOM: res_ready = 1'($urandom_range(1, 0));
        default: begin
          if (burst_count == 0) begin
            burst_count = $urandom_range(24, 1);
            burst_level = !burst_level;
          end
          burst_count--;
          res_ready = burst_level;
        end
      endcase
    end
  endfunction

  // desc_ready must not follow desc_valid or desc_data within a cycle, so both are inverted briefly after
  // the falling edge and restored. the power runs skip this to keep their input activity that of the traffic
  task automatic check_ready_independence();
    logic valid_driven;
    logic [DESC_W-1:0] data_driven;
    logic ready_before;
    logic reset_before;

    #(PROBE_NS / 2.0);
    if (!armed || !ready_probe || scanning) begin
      #(PROBE_NS / 2.0);
      return;
    end
    valid_driven = desc_valid;
    data_driven = desc_data;
    ready_before = desc_ready;
    reset_before = rst_n;
    desc_valid = !valid_driven;
    desc_data = ~data_driven;
    #(PROBE_NS / 2.0);
    if (rst_n === reset_before && desc_ready !== ready_before)
      fail($sformatf("desc_ready went from %b to %b when desc_valid went from %b to %b in the same cycle", ready_before,
                     desc_ready, valid_driven, desc_valid));
    desc_valid = valid_driven;
    desc_data = data_driven;
  endtask

  task automatic run_clock();
    forever begin
      check_ready_independence();
      #(low_ns - SAMPLE_LEAD_NS - PROBE_NS);
      sample();
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      edge_count++;
      #(high_ns);
      clk = 1'b0;
      drive();
    end
  endtask

  // reset discards every result in flight
  always @(negedge rst_n) begin
    if (armed) begin
      discarded_count += expected_queue.size();
      expected_queue.delete();
      model_reset();
      hold_previous = 1'b0;
      head_seen = 1'b0;
      reset_window = 1'b1;
      #0.01;
      if (desc_ready)
        fail("desc_ready did not fall with rst_n");
      if (res_valid)
        fail("res_valid did not fall with rst_n");
    end
  end

  // descriptors and random flows, kept out of line to keep the compiled bench small
  class stimulus;

    static function logic [DESC_W-1:0] noise();
      logic [DESC_W-1:0] value;
      for (int i = 0; i < DESC_W / 32; i++)
        value[32*i +: 32] = $urandom();
      return value;
    endfunction

    static function logic [DESC_W-1:0] config_desc(logic [3:0] kind);
      logic [DESC_W-1:0] desc;
      desc = noise();
      desc[D_KIND +: 4] = kind;
      return desc;
    endfunction

    static function logic [DESC_W-1:0] secret_desc(logic [SECRET_W-1:0] secret);
      logic [DESC_W-1:0] desc;
      desc = config_desc(KIND_WRITE_SECRET);
      desc[D_PAYLOAD +: SECRET_W] = secret;
      return desc;
    endfunction

    static function logic [DESC_W-1:0] table_desc(table_t entries);
      logic [DESC_W-1:0] desc;
      desc = config_desc(KIND_WRITE_TABLE);
      for (int i = 0; i < TABLE_SIZE; i++)
        desc[D_PAYLOAD + BANK_W*i +: BANK_W] = entries[i];
      return desc;
    endfunction

    static function logic [DESC_W-1:0] epoch_desc(logic [1:0] epoch);
      logic [DESC_W-1:0] desc;
      desc = config_desc(KIND_WRITE_EPOCH);
      desc[D_PAYLOAD +: 2] = epoch;
      return desc;
    endfunction

    static function logic [DESC_W-1:0] entry_desc(int bank, int bucket, int way);
      logic [DESC_W-1:0] desc;
      desc = config_desc(KIND_READ_ENTRY);
      desc[D_RB_BANK +: 4] = 4'(bank);
      desc[D_RB_BUCKET +: 8] = 8'(bucket);
      desc[D_RB_WAY +: 2] = 2'(way);
      return desc;
    endfunction

    static function void put_byte(inout logic [DESC_W-1:0] desc, input int index, input logic [7:0] value);
      if (index < 32)
        desc[D_WINDOW + 8*index +: 8] = value;
    endfunction

    static function void put_half(inout logic [DESC_W-1:0] desc, input int index, input logic [15:0] value);
      put_byte(desc, index, value[15:8]);
      put_byte(desc, index + 1, value[7:0]);
    endfunction

    static function logic [7:0] echo_partner(logic [7:0] protocol, logic [7:0] icmp_type);
      if (!flow_rules::is_echo(protocol, icmp_type))
        return icmp_type;
      case (icmp_type)
        8'd0: return 8'd8;
        8'd8: return 8'd0;
        8'd128: return 8'd129;
        default: return 8'd128;
      endcase
    endfunction

    // the reverse direction swaps the endpoints, and an echo reply answers a request
    static function logic [DESC_W-1:0] flow_desc(logic [3:0] kind, flow_t flow, logic reverse);
      logic [DESC_W-1:0] desc;
      logic [127:0] source;
      logic [127:0] destination;
      logic [15:0] source_port;
      logic [15:0] destination_port;
      int offset;

      desc = noise();
      source = reverse ? flow.destination_address : flow.source_address;
      destination = reverse ? flow.source_address : flow.destination_address;
      source_port = reverse ? flow.destination_port : flow.source_port;
      destination_port = reverse ? flow.source_port : flow.destination_port;
      offset = int'(flow.offset);

      desc[D_KIND +: 4] = kind;
      desc[D_VERSION] = flow.version;
      desc[D_PROTOCOL +: 8] = flow.protocol;
      desc[D_ZONE +: 16] = flow.zone;
      desc[D_OFFSET +: 5] = flow.offset;
      if (flow.version) begin
        desc[D_SRC_ADDR +: 128] = source;
        desc[D_DST_ADDR +: 128] = destination;
      end else begin
        desc[D_SRC_ADDR +: 32] = source[31:0];
        desc[D_DST_ADDR +: 32] = destination[31:0];
      end
      if (kind != KIND_LOOKUP)
        desc[D_HANDLE +: 13] = flow.handle;
      if (kind == KIND_INSERT)
        desc[D_STATE +: 3] = flow.state;

      case (flow.protocol)
        PROTO_TCP, PROTO_UDP, PROTO_SCTP: begin
          put_half(desc, offset, source_port);
          put_half(desc, offset + 2, destination_port);
        end
        PROTO_ICMP, PROTO_ICMPV6: begin
          put_byte(desc, offset, reverse ? echo_partner(flow.protocol, flow.icmp_type) : flow.icmp_type);
          put_half(desc, offset + 4, flow.source_port);
        end
        PROTO_ESP: begin
          put_half(desc, offset, flow.source_port);
          put_half(desc, offset + 2, flow.destination_port);
        end
        default: ;
      endcase
      return desc;
    endfunction

    static function logic [127:0] random_address(logic version);
      logic [127:0] address;
      address = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (!version)
        address[127:32] = '0;
      return address;
    endfunction

    static function int last_offset(logic [7:0] protocol, logic [7:0] icmp_type);
      if (flow_rules::is_echo(protocol, icmp_type))
        return 26;
      if (protocol == PROTO_TCP || protocol == PROTO_UDP || protocol == PROTO_SCTP || protocol == PROTO_ESP)
        return 28;
      return 31;
    endfunction

    static function flow_t random_flow(logic [7:0] protocol, logic version);
      flow_t flow;
      flow.version = version;
      flow.protocol = protocol;
      flow.zone = 16'($urandom());
      flow.source_address = random_address(version);
      flow.destination_address = random_address(version);
      flow.source_port = 16'($urandom());
      flow.destination_port = 16'($urandom());
      if (protocol == PROTO_ICMP)
        flow.icmp_type = $urandom_range(1, 0) ? 8'd8 : 8'd0;
      else if (protocol == PROTO_ICMPV6)
        flow.icmp_type = $urandom_range(1, 0) ? 8'd128 : 8'd129;
      else
        flow.icmp_type = 8'($urandom());
      flow.offset = 5'($urandom_range(last_offset(protocol, flow.icmp_type), 0));
      flow.handle = 13'($urandom());
      flow.state = (protocol == PROTO_TCP) ? 3'($urandom_range(7, 2)) : 3'd1;
      return flow;
    endfunction

    static function flow_t mixed_flow();
      int choice;
      logic version;
      choice = $urandom_range(99, 0);
      version = ($urandom_range(3, 0) == 0);
      if (choice < 40)
        return random_flow(PROTO_TCP, version);
      if (choice < 65)
        return random_flow(PROTO_UDP, version);
      if (choice < 72)
        return random_flow(PROTO_ICMP, 1'b0);
      if (choice < 77)
        return random_flow(PROTO_ICMPV6, 1'b1);
      if (choice < 84)
        return random_flow(PROTO_ESP, version);
      if (choice < 90)
        return random_flow(PROTO_SCTP, version);
      return random_flow(8'd47, version);
    endfunction

    static function logic [SECRET_W-1:0] random_secret();
      logic [SECRET_W-1:0] secret;
      for (int i = 0; i < SECRET_W / 32; i++)
        secret[32*i +: 32] = $urandom();
      return secret;
    endfunction

    static function table_t modulo_table();
      table_t entries;
      for (int i = 0; i < TABLE_SIZE; i++)
        entries[i] = BANK_W'(i % NUM_BANKS);
      return entries;
    endfunction

    static function table_t balanced_table();
      table_t entries;
      logic [BANK_W-1:0] swap;
      int other;
      entries = modulo_table();
      for (int i = TABLE_SIZE - 1; i > 0; i--) begin
        other = $urandom_range(i, 0);
        swap = entries[i];
        entries[i] = entries[other];
        entries[other] = swap;
      end
      return entries;
    endfunction

    static function table_t random_table();
      table_t entries;
      for (int i = 0; i < TABLE_SIZE; i++)
        entries[i] = BANK_W'($urandom_range(NUM_BANKS - 1, 0));
      return entries;
    endfunction

    static function logic same_table(table_t left, table_t right);
      for (int i = 0; i < TABLE_SIZE; i++)
        if (left[i] != right[i])
          return 1'b0;
      return 1'b1;
    endfunction

  endclass

  // stimulus queue

  function automatic void send(logic [DESC_W-1:0] desc, int gap = 0);
    stimulus_t entry;
    entry.desc = desc;
    entry.gap = gap;
    entry.stall = 0;
    entry.directed.check = 1'b0;
    entry.directed.label = "";
    stimulus_queue.push_back(entry);
  endfunction

  // expected status and entry fields of the descriptor queued last
  function automatic void expect_last(logic [2:0] status, logic hit, logic [12:0] handle = '0, logic [2:0] state = '0,
                                      logic [1:0] age = '0, string label = "");
    stimulus_queue[$].directed.check = 1'b1;
    stimulus_queue[$].directed.status = status;
    stimulus_queue[$].directed.hit = hit;
    stimulus_queue[$].directed.handle = handle;
    stimulus_queue[$].directed.state = state;
    stimulus_queue[$].directed.age = age;
    stimulus_queue[$].directed.label = label;
  endfunction

  function automatic void expect_hit(flow_t flow, logic [1:0] age, logic [2:0] status = STATUS_OK, string label = "");
    expect_last(status, 1'b1, flow.handle, flow.state, age, label);
  endfunction

  function automatic void expect_none(logic [2:0] status, string label = "");
    expect_last(status, 1'b0, '0, '0, '0, label);
  endfunction

  task automatic case_begin(string name);
    drain();
    case_name = name;
    case_errors = errors;
  endtask

  task automatic case_end();
    drain();
    $display("case %s %s", case_name, errors == case_errors ? "pass" : "FAIL");
    case_name = "";
  endtask

  function automatic void stall(int cycles);
    stimulus_t entry;
    entry.desc = '0;
    entry.gap = 0;
    entry.stall = cycles;
    entry.directed.check = 1'b0;
    entry.directed.label = "";
    stimulus_queue.push_back(entry);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (offer_active || stimulus_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic drain();
    while (offer_active || stimulus_queue.size() != 0 || expected_queue.size() != 0)
      @(posedge clk);
  endtask

  // descriptors

  function automatic flow_view_t view_of(flow_t flow);
    return flow_rules::flow_view(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0), bench_secret);
  endfunction

  function automatic int bank_of(flow_t flow);
    return int'(bench_table[hash_index(view_of(flow).hash)]);
  endfunction

  function automatic int bucket_of(flow_t flow);
    return int'(hash_bucket(view_of(flow).hash));
  endfunction

  // flows

  // a TCP flow in the given bank and bucket (any bucket if negative), found by its lower port
  // and, when the port columns of the secret cannot reach the bucket, by another zone
  function automatic flow_t flow_in_bucket(flow_t base, int bank, int bucket, logic [13:0] avoid [$]);
    logic [HASH_W-1:0] start_hash;
    logic [HASH_W-1:0] hash;
    logic [HASH_W-1:0] column [16];
    logic [KEY_W-1:0] unit;
    logic [127:0] address;
    logic [15:0] port;
    int start;
    logic clash;

    base.protocol = PROTO_TCP;
    if (base.source_address == base.destination_address)
      base.destination_address[0] = !base.destination_address[0];
    if (base.source_address > base.destination_address) begin
      address = base.source_address;
      base.source_address = base.destination_address;
      base.destination_address = address;
    end
    for (int j = 0; j < 16; j++) begin
      unit = '0;
      unit[48 + j] = 1'b1;
      column[j] = flow_rules::toeplitz(unit, bench_secret);
    end

    for (int attempt = 0; attempt < 16; attempt++) begin
      if (attempt > 0)
        base.zone = 16'($urandom());
      base.source_port = '0;
      start_hash = view_of(base).hash;
      start = $urandom();
      for (int t = 0; t < 65536; t++) begin
        port = 16'(start + t);
        hash = start_hash;
        for (int j = 0; j < 16; j++)
          if (port[j])
            hash ^= column[j];
        if (int'(bench_table[hash_index(hash)]) != bank)
          continue;
        if (bucket >= 0 && int'(hash_bucket(hash)) != bucket)
          continue;
        clash = 1'b0;
        foreach (avoid[k])
          if (avoid[k] == hash_signature(hash))
            clash = 1'b1;
        if (clash)
          continue;
        base.source_port = port;
        if (view_of(base).hash != hash)
          fail("port search and model hash disagree");
        return base;
      end
    end
    fail($sformatf("no flow found for bank %0d bucket %0d", bank, bucket));
    return base;
  endfunction

  // configuration values

  function automatic void write_secret(logic [SECRET_W-1:0] secret);
    bench_secret = secret;
    send(stimulus::secret_desc(secret));
  endfunction

  function automatic void write_table(table_t entries);
    bench_table = entries;
    send(stimulus::table_desc(entries));
  endfunction

  function automatic void read_bucket(int bank, int bucket, int gap = 0);
    for (int way = 0; way < WAYS; way++)
      send(stimulus::entry_desc(bank, bucket, way), way == 0 ? gap : 0);
  endfunction

  function automatic void read_flow_bucket(flow_t flow, int gap = 0);
    read_bucket(bank_of(flow), bucket_of(flow), gap);
  endfunction

  // preloaded flows, spread evenly over the banks when asked, never more than a bucket holds
  function automatic void plan_flows(int per_bank, logic even);
    int bank_count [NUM_BANKS];
    flow_t flow;
    flow_view_t view;
    int bank;
    int slot;
    logic clash;

    flows.delete();
    for (int i = 0; i < NUM_BANKS; i++)
      bank_count[i] = 0;
    for (int i = 0; i < NUM_BANKS * BUCKETS; i++)
      planned_count[i] = 0;

    while (flows.size() < per_bank * NUM_BANKS) begin
      flow = stimulus::mixed_flow();
      view = view_of(flow);
      bank = int'(bench_table[hash_index(view.hash)]);
      slot = bank * BUCKETS + int'(hash_bucket(view.hash));
      if ((even && bank_count[bank] >= per_bank) || planned_count[slot] >= WAYS)
        continue;
      clash = 1'b0;
      for (int way = 0; way < planned_count[slot]; way++)
        if (planned_signature[slot][way] == hash_signature(view.hash))
          clash = 1'b1;
      if (clash)
        continue;
      planned_signature[slot][planned_count[slot]] = hash_signature(view.hash);
      planned_count[slot]++;
      bank_count[bank]++;
      flow.handle = 13'(flows.size() + 1);
      flows.push_back(flow);
    end
  endfunction

  task automatic preload_flows(int per_bank, logic even = 1'b1);
    write_secret(stimulus::random_secret());
    write_table(stimulus::balanced_table());
    send(stimulus::epoch_desc(2'd1));
    plan_flows(per_bank, even);
    foreach (flows[i])
      send(stimulus::flow_desc(KIND_INSERT, flows[i], 1'($urandom_range(1, 0))));
    drain();
  endtask

  // preloaded flows were inserted under epoch 1 and are refreshed with it
  function automatic void send_planned_lookup(int gap = 0);
    flow_t flow;
    flow = flows[$urandom_range(flows.size() - 1, 0)];
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'($urandom_range(1, 0))), gap);
    expect_hit(flow, 2'd1);
  endfunction

  function automatic int rate(int first, int last);
    return int'((longint'(last - first) * 1000) / (retire_edges[last] - retire_edges[first]));
  endfunction

  function automatic void print_window(real start_ns, real end_ns);
    $display("FIGURE power_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE power_end_ns %0d", $rtoi(end_ns));
  endfunction

  // reset and start of every run

  task automatic power_up();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    idle(3);
    armed = 1'b1;
    reset_window = 1'b1;
    last_progress_edge = edge_count;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
    while (reset_window)
      @(posedge clk);
  endtask

  task automatic finish_checks();
    ready_mode = READY_HIGH;
    drain();
    idle(40);
    $display("%0d descriptors accepted, %0d results checked, %0d discarded by reset, %0d edges",
             accepted_count, retired_count, discarded_count, edge_count);
    if (accepted_count != retired_count + discarded_count)
      fail($sformatf("%0d accepted, %0d retired, %0d discarded by reset", accepted_count, retired_count, discarded_count));
    finish_run();
  endtask

  // workload

  task automatic run_workload();
    int count;
    int keys;
    preload_flows(48, 1'b0);
    recording = 1'b1;
    for (int i = 0; i < 4000; i++)
      send_planned_lookup();
    drain();
    recording = 1'b0;
    count = retire_edges.size();
    keys = rate(600, count - 600);
    $display("FIGURE random_flow_keys_per_kcycle %0d", keys);
    print_window(retire_times[600], retire_times[count - 600]);

    if (keys < RANDOM_RATE_TARGET)
      fail($sformatf("%0d keys per kilocycle on random flows, below %0d at %0d banks", keys,
                     RANDOM_RATE_TARGET, NUM_BANKS));
  endtask

  task automatic run_quarter();
    int count;
    preload_flows(48, 1'b0);
    recording = 1'b1;
    for (int i = 0; i < 1200; i++)
      send_planned_lookup(3);
    drain();
    recording = 1'b0;
    count = retire_edges.size();
    $display("quarter load: %0d keys per kilocycle", rate(100, count - 100));
    print_window(retire_times[100], retire_times[count - 100]);
    if (rate(100, count - 100) != 250)
      fail("one descriptor in four was not carried at its offered rate");
  endtask

  task automatic run_idle();
    real start_ns;
    real end_ns;
    preload_flows(2);
    idle(100);
    start_ns = $realtime;
    idle(2800);
    end_ns = $realtime;
    print_window(start_ns, end_ns);
    for (int i = 0; i < 8; i++)
      send_planned_lookup();
  endtask

  task automatic run_single_flow();
    flow_t flow;
    write_secret(stimulus::random_secret());
    write_table(stimulus::balanced_table());
    flow = stimulus::random_flow(PROTO_TCP, 1'b0);
    send(stimulus::flow_desc(KIND_INSERT, flow, 1'b0));
    drain();
    recording = 1'b1;
    for (int i = 0; i < 400; i++) begin
      send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'($urandom_range(1, 0))));
      expect_hit(flow, 2'd0);
    end
    drain();
    recording = 1'b0;
    $display("FIGURE single_flow_keys_per_kcycle %0d", rate(100, 356));
    if (rate(100, 356) != SINGLE_FLOW_RATE)
      fail($sformatf("one flow gave %0d keys per kilocycle, exactly %0d expected", rate(100, 356), SINGLE_FLOW_RATE));
  endtask

  // every kind spaced apart, the first access to each bank after idle included

  task automatic spaced(logic [DESC_W-1:0] desc);
    drain();
    send(desc, 30);
  endtask

  function automatic void label_last(string label);
    stimulus_queue[$].directed.label = label;
  endfunction

  // a TCP flow with the given bucket and signature, found by its zone
  function automatic flow_t flow_by_zone(flow_t base, int bucket, logic [13:0] signature);
    logic [HASH_W-1:0] start_hash;
    logic [HASH_W-1:0] hash;
    logic [HASH_W-1:0] column [16];
    logic [KEY_W-1:0] unit;
    logic [15:0] zone;
    int start;

    base.protocol = PROTO_TCP;
    base.zone = '0;
    start_hash = view_of(base).hash;
    for (int j = 0; j < 16; j++) begin
      unit = '0;
      unit[8 + j] = 1'b1;
      column[j] = flow_rules::toeplitz(unit, bench_secret);
    end
    start = $urandom();
    for (int t = 0; t < 65536; t++) begin
      zone = 16'(start + t);
      hash = start_hash;
      for (int j = 0; j < 16; j++)
        if (zone[j])
          hash ^= column[j];
      if (int'(hash_bucket(hash)) != bucket || hash_signature(hash) != signature)
        continue;
      base.zone = zone;
      if (view_of(base).hash != hash)
        fail("zone search and model hash disagree");
      return base;
    end
    fail($sformatf("no zone gives bucket %0d and signature %0d", bucket, signature));
    return base;
  endfunction

  // a bank readback travels to its bank with its way as the signature and {way, bucket} as the handle,
  // so entries with exactly those fields make each readback match an entry of its own handle. it must
  // still not write back: a lookup to another bucket of the bank, accepted three edges later, reads in
  // the cycle after the readback's compare, meets no contention and is offered at t+11
  task automatic lookup_behind_entry_read();
    logic [SECRET_W-1:0] secret;
    table_t one_bank;
    flow_t stored [WAYS];
    flow_t other;
    int bucket;
    logic empty;
    string entry_label;
    string lookup_label;
    longint spacing;

    // with secret bit 32 alone, hash bit b is key bit 31-b: zone bits 15:9 give bucket bits 7:1
    // and zone bits 8:0 give signature bits 0:8, while a TCP key keeps bucket bit 0 at zero
    secret = '0;
    secret[32] = 1'b1;
    bench_secret = secret;
    spaced(stimulus::secret_desc(secret));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < TABLE_SIZE; i++)
        one_bank[i] = BANK_W'(bank);
      bench_table = one_bank;
      spaced(stimulus::table_desc(one_bank));
      do begin
        bucket = 2 * $urandom_range(BUCKETS / 2 - 1, 0);
        empty = 1'b1;
        for (int way = 0; way < WAYS; way++)
          if (model_entry(bank, bucket, way) != '0)
            empty = 1'b0;
      end while (!empty);

      for (int way = 0; way < WAYS; way++) begin
        stored[way] = flow_by_zone(stimulus::random_flow(PROTO_TCP, 1'b0), bucket, 14'(way));
        stored[way].handle = {3'b000, 2'(way), 8'(bucket)};
        stored[way].state = 3'(1 + way);
        spaced(stimulus::flow_desc(KIND_INSERT, stored[way], 1'b0));
      end
      other = flow_by_zone(stimulus::random_flow(PROTO_TCP, 1'b0), bucket ^ 2, 14'($urandom_range(511, 0)));

      for (int way = 0; way < WAYS; way++) begin
        entry_label = $sformatf("entry read of way %0d in bank %0d", way, bank);
        lookup_label = $sformatf("lookup behind the entry read of way %0d in bank %0d", way, bank);
        drain();
        send(stimulus::entry_desc(bank, bucket, way));
        label_last(entry_label);
        send(stimulus::flow_desc(KIND_LOOKUP, other, 1'(way % 2)), 2);
        label_last(lookup_label);
        drain();
        spacing = accept_edge_of[lookup_label] - accept_edge_of[entry_label];
        if (spacing != 3)
          fail($sformatf("%s accepted %0d edges after the entry read, 3 intended", lookup_label, spacing));
        if (offer_edge_of[entry_label] - accept_edge_of[entry_label] != PLANNED_LATENCY)
          fail($sformatf("%s offered after %0d cycles, %0d expected", entry_label,
                         offer_edge_of[entry_label] - accept_edge_of[entry_label], PLANNED_LATENCY));
        if (offer_edge_of[lookup_label] - accept_edge_of[lookup_label] != PLANNED_LATENCY)
          fail($sformatf("%s offered after %0d cycles, %0d expected", lookup_label,
                         offer_edge_of[lookup_label] - accept_edge_of[lookup_label], PLANNED_LATENCY));
      end

      for (int way = 0; way < WAYS; way++)
        spaced(stimulus::flow_desc(KIND_DELETE, stored[way], 1'b1));
    end
  endtask

  task automatic run_latency();
    preload_flows(1);
    flows.shuffle();
    worst_latency = 0;
    show_latency = 1'b1;
    idle(40);
    foreach (flows[i])
      spaced(stimulus::flow_desc(KIND_LOOKUP, flows[i], 1'b0));
    foreach (flows[i])
      spaced(stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0));
    foreach (flows[i])
      spaced(stimulus::flow_desc(KIND_DELETE, flows[i], 1'b1));
    foreach (flows[i])
      spaced(stimulus::flow_desc(KIND_INSERT, flows[i], 1'b0));
    spaced(stimulus::entry_desc(bank_of(flows[0]), bucket_of(flows[0]), 0));
    spaced(stimulus::config_desc(KIND_READ_SECRET));
    spaced(stimulus::config_desc(KIND_READ_TABLE));
    spaced(stimulus::epoch_desc(2'd3));
    spaced(stimulus::secret_desc(bench_secret));
    spaced(stimulus::table_desc(bench_table));
    spaced(stimulus::config_desc(4'd9));
    spaced(stimulus::flow_desc(KIND_LOOKUP, flows[0], 1'b1));
    lookup_behind_entry_read();
    drain();
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (latency_misses != 0)
      fail($sformatf("%0d isolated descriptors missed the latency of %0d cycles (limit %0d)", latency_misses,
                     PLANNED_LATENCY, LATENCY_LIMIT));
  endtask

  // configuration, readback, bucket outcomes and malformed descriptors

  task automatic run_config();
    logic [SECRET_W-1:0] secret;
    table_t wrong_table;
    flow_t flow_a;
    flow_t flow_b;
    flow_t flow_c [4];
    flow_t flow_other;
    flow_t flow_m;
    flow_t flow_z;
    flow_t variant;
    logic [13:0] avoid [$];
    int bank_a;
    int bucket_a;
    logic [7:0] protocols [4];
    logic [7:0] echo_protocols [4];
    logic [7:0] echo_types [4];

    // write then readback on the next cycle
    write_secret(stimulus::random_secret());
    send(stimulus::config_desc(KIND_READ_SECRET));
    write_table(stimulus::random_table());
    send(stimulus::config_desc(KIND_READ_TABLE));
    send(stimulus::config_desc(KIND_READ_SECRET));
    send(stimulus::config_desc(KIND_READ_TABLE));
    send(stimulus::config_desc(KIND_READ_TABLE));
    send(stimulus::config_desc(KIND_READ_SECRET));
    write_secret(stimulus::random_secret());
    write_table(stimulus::random_table());
    send(stimulus::config_desc(KIND_READ_SECRET));
    send(stimulus::config_desc(KIND_READ_TABLE));
    write_table(stimulus::random_table());
    write_table(stimulus::random_table());
    send(stimulus::config_desc(KIND_READ_TABLE));
    write_secret(stimulus::random_secret());
    write_secret(stimulus::random_secret());
    send(stimulus::config_desc(KIND_READ_SECRET));
    drain();

    // readbacks between lookups
    for (int i = 0; i < 24; i++) begin
      send(stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'($urandom_range(1, 0))));
      case (i % 4)
        0: send(stimulus::config_desc(KIND_READ_SECRET));
        1: send(stimulus::config_desc(KIND_READ_TABLE));
        2: write_secret(stimulus::random_secret());
        default: write_table(stimulus::random_table());
      endcase
      send(stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0));
      if (i % 3 == 0)
        send(stimulus::config_desc(i % 2 ? KIND_READ_TABLE : KIND_READ_SECRET));
    end
    drain();

    // two keys that differ only in zone share bank, bucket and signature
    secret = stimulus::random_secret();
    secret[55:0] = '0;
    write_secret(secret);
    write_table(stimulus::modulo_table());
    send(stimulus::epoch_desc(2'd1));
    flow_a = stimulus::random_flow(PROTO_TCP, 1'b0);
    flow_a.zone = 16'h0001;
    flow_a.handle = 13'd100;
    flow_a.state = 3'd2;
    flow_b = flow_a;
    flow_b.zone = 16'h0002;
    flow_b.handle = 13'd200;
    flow_b.state = 3'd3;
    if (view_of(flow_a).hash != view_of(flow_b).hash)
      fail("zone changes the model hash although the secret ends in 56 zero bits");
    bank_a = bank_of(flow_a);
    bucket_a = bucket_of(flow_a);

    // same bank, bucket and signature under two handles
    case_begin("collision_same_bucket_and_signature");
    for (int way = 0; way < WAYS; way++)
      if (model_entry(bank_a, bucket_a, way) != '0)
        fail("bucket of the collision case is not empty");
    send(stimulus::flow_desc(KIND_INSERT, flow_a, 1'b0));
    expect_none(STATUS_OK);
    send(stimulus::flow_desc(KIND_INSERT, flow_b, 1'b1));
    expect_hit(flow_a, 2'd1, STATUS_COLLISION);
    send(stimulus::entry_desc(bank_a, bucket_a, 0));
    expect_hit(flow_a, 2'd1);
    send(stimulus::entry_desc(bank_a, bucket_a, 1));
    expect_none(STATUS_OK);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_b, 1'b0));
    expect_hit(flow_a, 2'd1);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_a, 1'b1));
    expect_hit(flow_a, 2'd1);
    send(stimulus::flow_desc(KIND_DELETE, flow_b, 1'b0));
    expect_none(STATUS_MISS);
    read_bucket(bank_a, bucket_a);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_b, 1'b1));
    expect_hit(flow_a, 2'd1);
    case_end();

    // duplicate insert updates
    send(stimulus::epoch_desc(2'd2));
    flow_a.state = 3'd4;
    send(stimulus::flow_desc(KIND_INSERT, flow_a, 1'b0));
    read_bucket(bank_a, bucket_a);
    send(stimulus::flow_desc(KIND_DELETE, flow_a, 1'b1));
    send(stimulus::flow_desc(KIND_INSERT, flow_b, 1'b0));
    send(stimulus::flow_desc(KIND_DELETE, flow_a, 1'b0));
    read_bucket(bank_a, bucket_a);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_a, 1'b1));
    drain();

    // insert with state 0 is malformed
    case_begin("insert_with_state_zero");
    send(stimulus::epoch_desc(2'd3));
    flow_z = stimulus::random_flow(PROTO_UDP, 1'b1);
    flow_z.handle = 13'd777;
    flow_z.state = 3'd0;
    send(stimulus::flow_desc(KIND_INSERT, flow_z, 1'b0));
    expect_none(STATUS_ERROR);
    read_flow_bucket(flow_z);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_z, 1'b1));
    expect_none(STATUS_MISS);
    flow_z.state = 3'd1;
    send(stimulus::flow_desc(KIND_INSERT, flow_z, 1'b1));
    expect_none(STATUS_OK);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_z, 1'b0));
    expect_hit(flow_z, 2'd3);
    send(stimulus::epoch_desc(2'd0));
    variant = flow_z;
    variant.state = 3'd0;
    send(stimulus::flow_desc(KIND_INSERT, variant, 1'b0));
    expect_none(STATUS_ERROR);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_z, 1'b1));
    expect_hit(flow_z, 2'd3);
    read_flow_bucket(flow_z);
    send(stimulus::flow_desc(KIND_DELETE, flow_z, 1'b0));
    expect_hit(flow_z, 2'd0);
    case_end();

    // full bucket
    avoid.push_back(hash_signature(view_of(flow_b).hash));
    for (int i = 0; i < 4; i++) begin
      flow_c[i] = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'($urandom_range(1, 0))), bank_a, bucket_a, avoid);
      avoid.push_back(hash_signature(view_of(flow_c[i]).hash));
      flow_c[i].handle = 13'(300 + i);
      flow_c[i].state = 3'(1 + i);
    end
    for (int i = 0; i < 4; i++)
      send(stimulus::flow_desc(KIND_INSERT, flow_c[i], 1'b0));
    read_bucket(bank_a, bucket_a);
    send(stimulus::flow_desc(KIND_DELETE, flow_c[1], 1'b0));
    send(stimulus::flow_desc(KIND_INSERT, flow_c[3], 1'b1));
    read_bucket(bank_a, bucket_a);

    // delete not found
    flow_other = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b0), bank_a, bucket_a, avoid);
    flow_other.handle = 13'd350;
    send(stimulus::flow_desc(KIND_DELETE, flow_other, 1'b0));
    variant = flow_c[0];
    variant.handle = 13'd999;
    send(stimulus::flow_desc(KIND_DELETE, variant, 1'b0));
    send(stimulus::flow_desc(KIND_DELETE, flow_c[1], 1'b0));
    read_bucket(bank_a, bucket_a);

    // every state and age, every way and every bank
    send(stimulus::epoch_desc(2'd3));
    send(stimulus::flow_desc(KIND_LOOKUP, flow_c[2], 1'b0));
    read_bucket(bank_a, bucket_a);
    for (int state = 1; state < 8; state++) begin
      variant = flow_c[2];
      variant.state = 3'(state);
      send(stimulus::epoch_desc(2'(state)));
      send(stimulus::flow_desc(KIND_INSERT, variant, 1'b0));
      send(stimulus::entry_desc(bank_a, bucket_a, 2));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      variant = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b1), bank, -1, avoid);
      variant.handle = 13'(400 + bank);
      variant.state = 3'(1 + bank % 7);
      send(stimulus::epoch_desc(2'(bank)));
      send(stimulus::flow_desc(KIND_INSERT, variant, 1'b0));
      read_flow_bucket(variant);
      send(stimulus::entry_desc(bank, $urandom_range(255, 0), $urandom_range(3, 0)));
    end
    drain();

    // malformed flow descriptors, where only the addresses reach the hash
    secret = stimulus::random_secret();
    secret[95:0] = '0;
    write_secret(secret);
    send(stimulus::epoch_desc(2'd1));
    flow_m = stimulus::random_flow(PROTO_TCP, 1'b0);
    flow_m.handle = 13'd500;
    flow_m.state = 3'd2;
    send(stimulus::flow_desc(KIND_INSERT, flow_m, 1'b0));
    send(stimulus::epoch_desc(2'd2));
    read_flow_bucket(flow_m);

    protocols = '{PROTO_TCP, PROTO_UDP, PROTO_SCTP, PROTO_ESP};
    foreach (protocols[p])
      for (int offset = 29; offset < 32; offset++) begin
        variant = flow_m;
        variant.protocol = protocols[p];
        variant.offset = 5'(offset);
        variant.state = 3'd5;
        send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
        send(stimulus::flow_desc(KIND_INSERT, variant, 1'b1));
        send(stimulus::flow_desc(KIND_DELETE, variant, 1'b0));
      end
    echo_protocols = '{PROTO_ICMP, PROTO_ICMP, PROTO_ICMPV6, PROTO_ICMPV6};
    echo_types = '{8'd0, 8'd8, 8'd128, 8'd129};
    foreach (echo_protocols[p])
      for (int offset = 27; offset < 32; offset++) begin
        variant = flow_m;
        variant.protocol = echo_protocols[p];
        variant.icmp_type = echo_types[p];
        variant.offset = 5'(offset);
        variant.state = 3'd6;
        send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
        send(stimulus::flow_desc(KIND_INSERT, variant, 1'b0));
        send(stimulus::flow_desc(KIND_DELETE, variant, 1'b1));
      end
    variant = flow_m;
    variant.state = 3'd0;
    send(stimulus::flow_desc(KIND_INSERT, variant, 1'b0));
    variant.handle = 13'd501;
    send(stimulus::flow_desc(KIND_INSERT, variant, 1'b1));
    read_flow_bucket(flow_m);

    // malformed configuration
    for (int kind = 9; kind < 16; kind++)
      send(stimulus::config_desc(4'(kind)));
    for (int bank = NUM_BANKS; bank < 16; bank++)
      send(stimulus::entry_desc(bank, bucket_of(flow_m), $urandom_range(3, 0)));
    if (NUM_BANKS < 8)
      for (int i = 0; i < TABLE_SIZE; i++) begin
        wrong_table = bench_table;
        wrong_table[i] = BANK_W'($urandom_range(7, NUM_BANKS));
        send(stimulus::table_desc(wrong_table));
        expect_none(STATUS_ERROR);
        if (i % 16 == 15)
          send(stimulus::config_desc(KIND_READ_TABLE));
      end
    send(stimulus::config_desc(KIND_READ_SECRET));
    send(stimulus::config_desc(KIND_READ_TABLE));
    read_flow_bucket(flow_m);
    send(stimulus::flow_desc(KIND_LOOKUP, flow_m, 1'b1));

    // last offsets inside the window
    variant = flow_m;
    variant.offset = 5'd28;
    send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
    variant.protocol = PROTO_ESP;
    send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
    variant.protocol = PROTO_ICMP;
    variant.icmp_type = 8'd8;
    variant.offset = 5'd26;
    send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b1));
    variant.icmp_type = 8'd3;
    variant.offset = 5'd31;
    send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
    variant.protocol = 8'd47;
    send(stimulus::flow_desc(KIND_LOOKUP, variant, 1'b0));
    read_flow_bucket(flow_m);

    every_way_of_every_bank();
    handle_bits_every_way();
  endtask

  // each way of each bank holds a handle and then its complement, and is met by an insert and a delete
  // whose handle differs in one bit, so every bit of every per-way handle compare is seen at 0 and at 1
  task automatic handle_bits_every_way();
    logic [12:0] patterns [WAYS] = '{13'h0a5a, 13'h1336, 13'h05c3, 13'h18e9};
    flow_t flow [WAYS];
    flow_t variant;
    logic [13:0] avoid [$];
    int bucket;
    logic empty;

    write_secret(stimulus::random_secret());
    write_table(stimulus::balanced_table());
    send(stimulus::epoch_desc(2'd1));
    case_begin("handle_bits_every_way");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      do begin
        bucket = $urandom_range(BUCKETS - 1, 0);
        empty = 1'b1;
        for (int way = 0; way < WAYS; way++)
          if (model_entry(bank, bucket, way) != '0)
            empty = 1'b0;
      end while (!empty);
      avoid.delete();
      for (int way = 0; way < WAYS; way++) begin
        flow[way] = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'($urandom_range(1, 0))), bank, bucket, avoid);
        avoid.push_back(hash_signature(view_of(flow[way]).hash));
        flow[way].state = 3'(1 + way);
      end

      for (int round = 0; round < 2; round++) begin
        for (int way = 0; way < WAYS; way++) begin
          flow[way].handle = round ? ~patterns[way] : patterns[way];
          send(stimulus::flow_desc(KIND_INSERT, flow[way], 1'($urandom_range(1, 0))));
          expect_none(STATUS_OK);
        end

        // one handle bit flipped, then the owner's delete empties the way
        for (int way = 0; way < WAYS; way++) begin
          for (int bit_index = 0; bit_index < 13; bit_index++) begin
            variant = flow[way];
            variant.handle[bit_index] = !variant.handle[bit_index];
            variant.state = 3'd7;
            send(stimulus::flow_desc(KIND_INSERT, variant, 1'($urandom_range(1, 0))));
            expect_hit(flow[way], 2'd1, STATUS_COLLISION,
                       $sformatf("insert with handle bit %0d flipped, way %0d of bank %0d", bit_index, way, bank));
            send(stimulus::flow_desc(KIND_DELETE, variant, 1'($urandom_range(1, 0))));
            expect_none(STATUS_MISS, $sformatf("delete with handle bit %0d flipped, way %0d of bank %0d", bit_index,
                                               way, bank));
          end
          send(stimulus::flow_desc(KIND_DELETE, flow[way], 1'($urandom_range(1, 0))));
          expect_hit(flow[way], 2'd1, STATUS_OK, $sformatf("delete by handle %h, way %0d of bank %0d", flow[way].handle,
                                                           way, bank));
        end
      end
      read_bucket(bank, bucket);
    end
    case_end();
  endtask

  // a full bucket in every bank: each way hit, a fifth flow refused, a freed way refilled
  task automatic every_way_of_every_bank();
    flow_t flow [WAYS];
    flow_t extra;
    logic [13:0] avoid [$];
    int bucket;
    logic empty;

    write_secret(stimulus::random_secret());
    write_table(stimulus::balanced_table());
    send(stimulus::epoch_desc(2'd2));
    case_begin("every_way_of_every_bank");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      do begin
        bucket = $urandom_range(BUCKETS - 1, 0);
        empty = 1'b1;
        for (int way = 0; way < WAYS; way++)
          if (model_entry(bank, bucket, way) != '0)
            empty = 1'b0;
      end while (!empty);

      // fill ways 0 to 3 in order
      avoid.delete();
      for (int way = 0; way < WAYS; way++) begin
        flow[way] = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'($urandom_range(1, 0))), bank, bucket, avoid);
        avoid.push_back(hash_signature(view_of(flow[way]).hash));
        flow[way].handle = 13'(600 + WAYS * bank + way);
        flow[way].state = 3'(2 + way);
        send(stimulus::flow_desc(KIND_INSERT, flow[way], 1'b0));
        expect_none(STATUS_OK);
      end
      extra = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b0), bank, bucket, avoid);
      extra.handle = 13'(700 + bank);
      extra.state = 3'd1;

      // every way hits, highest first
      for (int way = WAYS - 1; way >= 0; way--) begin
        send(stimulus::flow_desc(KIND_LOOKUP, flow[way], 1'($urandom_range(1, 0))));
        expect_hit(flow[way], 2'd2, STATUS_OK, $sformatf("lookup of way %0d in bank %0d", way, bank));
      end

      // update in the last way, refuse a fifth signature, refill way 1
      send(stimulus::flow_desc(KIND_INSERT, flow[WAYS - 1], 1'b1));
      expect_hit(flow[WAYS - 1], 2'd2);
      flow[WAYS - 1].state = 3'd7;
      send(stimulus::flow_desc(KIND_INSERT, flow[WAYS - 1], 1'b0));
      expect_last(STATUS_OK, 1'b1, flow[WAYS - 1].handle, 3'(1 + WAYS), 2'd2,
                  $sformatf("update of way %0d in bank %0d", WAYS - 1, bank));
      send(stimulus::flow_desc(KIND_INSERT, extra, 1'b0));
      expect_none(STATUS_FULL);
      send(stimulus::flow_desc(KIND_DELETE, flow[1], 1'b1));
      expect_hit(flow[1], 2'd2);
      send(stimulus::flow_desc(KIND_INSERT, extra, 1'b1));
      expect_none(STATUS_OK);
      send(stimulus::entry_desc(bank, bucket, 1));
      expect_hit(extra, 2'd2, STATUS_OK, $sformatf("refilled way 1 in bank %0d", bank));
      send(stimulus::flow_desc(KIND_LOOKUP, flow[WAYS - 1], 1'b1));
      expect_hit(flow[WAYS - 1], 2'd2);
      send(stimulus::flow_desc(KIND_LOOKUP, flow[1], 1'b0));
      expect_none(STATUS_MISS);

      // empty the bucket again, last way first
      for (int way = WAYS - 1; way >= 0; way--) begin
        send(stimulus::flow_desc(KIND_DELETE, way == 1 ? extra : flow[way], 1'($urandom_range(1, 0))));
        expect_hit(way == 1 ? extra : flow[way], 2'd2, STATUS_OK, $sformatf("delete of way %0d in bank %0d", way, bank));
      end
      send(stimulus::flow_desc(KIND_LOOKUP, flow[0], 1'b0));
      expect_none(STATUS_MISS);
      read_bucket(bank, bucket);
    end
    case_end();
  endtask

  // gather and normalize over every protocol class, offset and direction

  function automatic int check_rss_table(string path);
    int file;
    int rows;
    int count;
    string line;
    logic [319:0] rss_key;
    int destination [5];
    int source [5];
    int ports [2];
    logic [31:0] hash_addresses;
    logic [31:0] hash_ports;
    logic [KEY_W-1:0] key;
    logic [63:0] addresses;
    logic [31:0] port_pair;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    rows = 0;
    rss_key = '0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line.substr(0, 3) == "key ") begin
        count = $sscanf(line, "key %h", rss_key);
        continue;
      end
      count = $sscanf(line, "%d.%d.%d.%d:%d %d.%d.%d.%d:%d %h %h",
                      destination[0], destination[1], destination[2], destination[3], ports[1],
                      source[0], source[1], source[2], source[3], ports[0], hash_addresses, hash_ports);
      if (count != 12) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      addresses = {8'(source[0]), 8'(source[1]), 8'(source[2]), 8'(source[3]),
                   8'(destination[0]), 8'(destination[1]), 8'(destination[2]), 8'(destination[3])};
      port_pair = {16'(ports[0]), 16'(ports[1])};
      key = {addresses, 256'b0};
      if (flow_rules::toeplitz(key, {rss_key, 32'b0}) != hash_addresses)
        fail($sformatf("model hash %h of addresses, table gives %h", flow_rules::toeplitz(key, {rss_key, 32'b0}), hash_addresses));
      key = {addresses, port_pair, 224'b0};
      if (flow_rules::toeplitz(key, {rss_key, 32'b0}) != hash_ports)
        fail($sformatf("model hash %h with ports, table gives %h", flow_rules::toeplitz(key, {rss_key, 32'b0}), hash_ports));
      rows++;
    end
    $fclose(file);
    return rows;
  endfunction

  function automatic void check_model_key(flow_t flow, logic [KEY_W-1:0] expected);
    flow_view_t view;
    view = flow_rules::flow_view(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0), '0);
    if (view.key != expected)
      fail($sformatf("model key %h, hand-worked key %h", view.key, expected));
    view = flow_rules::flow_view(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1), '0);
    if (view.key != expected)
      fail($sformatf("model key of the reverse direction %h, hand-worked key %h", view.key, expected));
  endfunction

  task automatic check_model_keys();
    flow_t flow;

    // tcp, higher address first
    flow = stimulus::random_flow(PROTO_TCP, 1'b0);
    flow.source_address = 128'h0a000002;
    flow.destination_address = 128'h0a000001;
    flow.source_port = 16'd80;
    flow.destination_port = 16'd1234;
    flow.zone = 16'h0102;
    check_model_key(flow, {128'h0a000001, 128'h0a000002, 16'd1234, 16'd80, 8'd6, 16'h0102, 1'b0, 7'b0});

    // echo identifier in both ports
    flow = stimulus::random_flow(PROTO_ICMP, 1'b0);
    flow.source_address = 128'hc0a80001;
    flow.destination_address = 128'h08080808;
    flow.icmp_type = 8'd8;
    flow.source_port = 16'h1234;
    flow.zone = 16'h00ff;
    check_model_key(flow, {128'h08080808, 128'hc0a80001, 16'h1234, 16'h1234, 8'd1, 16'h00ff, 1'b0, 7'b0});

    // esp keeps the spi halves in place
    flow = stimulus::random_flow(PROTO_ESP, 1'b0);
    flow.source_address = 128'h0a000009;
    flow.destination_address = 128'h0a000003;
    flow.source_port = 16'hdead;
    flow.destination_port = 16'hbeef;
    flow.zone = 16'h0000;
    check_model_key(flow, {128'h0a000003, 128'h0a000009, 16'hdead, 16'hbeef, 8'd50, 16'h0000, 1'b0, 7'b0});

    // equal addresses, ordered by port
    flow = stimulus::random_flow(PROTO_UDP, 1'b1);
    flow.source_address = 128'h20010db8000000000000000000000001;
    flow.destination_address = flow.source_address;
    flow.source_port = 16'd5;
    flow.destination_port = 16'd3;
    flow.zone = 16'habcd;
    check_model_key(flow, {flow.source_address, flow.source_address, 16'd3, 16'd5, 8'd17, 16'habcd, 1'b1, 7'b0});

    // other protocols carry no ports
    flow = stimulus::random_flow(8'd47, 1'b1);
    flow.source_address = 128'd7;
    flow.destination_address = 128'd6;
    flow.zone = 16'h0001;
    check_model_key(flow, {128'd6, 128'd7, 16'd0, 16'd0, 8'd47, 16'h0001, 1'b1, 7'b0});
  endtask

  task automatic run_gather();
    logic [7:0] class_protocol [14];
    logic [7:0] class_type [14];
    flow_t flow;
    logic [3:0] kind;
    int rows;
    string rss_path;

    if (!$value$plusargs("rss_table=%s", rss_path))
      rss_path = "tests/cases/toeplitz_rss_verification.txt";
    case_begin("toeplitz_rss_verification");
    rows = check_rss_table(rss_path);
    if (rows != 5)
      fail($sformatf("%0d rows read from the RSS verification table, 5 expected", rows));
    case_end();
    case_begin("model_keys_by_hand");
    check_model_keys();
    case_end();
    if (errors != 0)
      finish_run();

    write_secret(stimulus::random_secret());
    write_table(stimulus::balanced_table());
    class_protocol = '{PROTO_TCP, PROTO_UDP, PROTO_SCTP, PROTO_ICMP, PROTO_ICMP, PROTO_ICMP, PROTO_ICMP,
                       PROTO_ICMPV6, PROTO_ICMPV6, PROTO_ICMPV6, PROTO_ESP, 8'd47, 8'd0, 8'd255};
    class_type = '{8'd0, 8'd0, 8'd0, 8'd8, 8'd0, 8'd3, 8'd128, 8'd128, 8'd129, 8'd8, 8'd0, 8'd0, 8'd0, 8'd0};
    for (int offset = 0; offset < 32; offset++)
      foreach (class_protocol[c])
        for (int version = 0; version < 2; version++) begin
          flow = stimulus::random_flow(class_protocol[c], 1'(version));
          flow.icmp_type = class_type[c];
          flow.offset = 5'(offset);
          if (view_of(flow).key != flow_rules::flow_view(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1), bench_secret).key)
            fail("model keys of the two directions differ");
          case ($urandom_range(9, 0))
            0: kind = KIND_INSERT;
            1: kind = KIND_DELETE;
            default: kind = KIND_LOOKUP;
          endcase
          send(stimulus::flow_desc(kind, flow, 1'b0));
          send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1));
          if (c < 3 && (offset + version) % 2 == 0) begin
            flow.destination_address = flow.source_address;
            send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0));
            send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1));
          end
        end
  endtask

  // bank ordering: flows a0 to a3 share a bucket of bank 0, b0 to b3 one of bank 1,
  // and m0 to m15 sit in other buckets of bank 1

  task automatic build_symbols();
    logic [13:0] avoid [$];
    int bucket_a;
    int bucket_b;
    flow_t flow;

    symbol.delete();
    bucket_a = $urandom_range(255, 0);
    bucket_b = (bucket_a + 1 + $urandom_range(253, 0)) % 256;
    for (int i = 0; i < 4; i++) begin
      flow = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'($urandom_range(1, 0))), 0, bucket_a, avoid);
      avoid.push_back(hash_signature(view_of(flow).hash));
      flow.handle = 13'(10 + i);
      flow.state = 3'd2;
      symbol[$sformatf("a%0d", i)] = flow;
    end
    avoid.delete();
    for (int i = 0; i < 4; i++) begin
      flow = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'($urandom_range(1, 0))), 1, bucket_b, avoid);
      avoid.push_back(hash_signature(view_of(flow).hash));
      flow.handle = 13'(20 + i);
      flow.state = 3'd3;
      symbol[$sformatf("b%0d", i)] = flow;
    end
    for (int i = 0; i < 16; i++) begin
      do
        flow = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b0), 1, -1, avoid);
      while (bucket_of(flow) == bucket_b);
      flow.handle = 13'(40 + i);
      flow.state = 3'd1;
      symbol[$sformatf("m%0d", i)] = flow;
    end
  endtask

  // empty every bucket that a symbolic flow reached, then restore table and epoch
  task automatic clear_symbols(table_t base_table);
    table_t moved;
    logic [ENTRY_W-1:0] entry;
    flow_view_t view;
    flow_t flow;
    logic found;

    drain();
    send(stimulus::epoch_desc(2'd0));
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++) begin
          entry = model_entry(bank, bucket, way);
          if (entry[E_STATE +: 3] == 3'd0)
            continue;
          found = 1'b0;
          foreach (symbol[name]) begin
            view = view_of(symbol[name]);
            if (!found && int'(hash_bucket(view.hash)) == bucket && hash_signature(view.hash) == entry[E_SIGNATURE +: 14]) begin
              found = 1'b1;
              flow = symbol[name];
              moved = bench_table;
              moved[hash_index(view.hash)] = BANK_W'(bank);
              if (!stimulus::same_table(moved, bench_table))
                write_table(moved);
              flow.handle = entry[E_HANDLE +: 13];
              send(stimulus::flow_desc(KIND_DELETE, flow, 1'b0));
            end
          end
          if (!found)
            fail($sformatf("entry %h in bank %0d bucket %0d belongs to no flow of the test", entry, bank, bucket));
        end
    if (!stimulus::same_table(bench_table, base_table))
      write_table(base_table);
    drain();
  endtask

  function automatic logic [3:0] random_flow_kind();
    int choice;
    choice = $urandom_range(9, 0);
    if (choice < 5)
      return KIND_LOOKUP;
    if (choice < 8)
      return KIND_INSERT;
    return KIND_DELETE;
  endfunction

  function automatic int random_gap();
    return ($urandom_range(9, 0) < 6) ? 0 : $urandom_range(6, 1);
  endfunction

  task automatic run_sequences(string path, table_t base_table);
    int file;
    int count;
    int sequences;
    int pending_gap;
    int gap;
    string line;
    string word;
    string argument [4];
    flow_t flow;
    table_t moved;
    logic [3:0] kind;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    sequences = 0;
    pending_gap = 0;
    while ($fgets(line, file) != 0) begin
      foreach (argument[i])
        argument[i] = "";
      word = "";
      // count the words read, because a short line ends the scan early and $sscanf may then return -1
      void'($sscanf(line, "%s %s %s %s %s", word, argument[0], argument[1], argument[2], argument[3]));
      if (word.len() == 0 || word[0] == "#")
        continue;
      count = 1;
      foreach (argument[i])
        if (argument[i].len() != 0)
          count = 2 + i;
      if (word != "sequence" && word != "epoch" && word != "stall" && word != "idle" && word != "drain"
          && !symbol.exists(argument[0])) begin
        fail($sformatf("unknown flow in %s: %s", path, line));
        continue;
      end
      if (symbol.exists(argument[0]))
        flow = symbol[argument[0]];
      gap = pending_gap;
      case (word)
        "sequence": begin
          if (case_name != "")
            case_end();
          clear_symbols(base_table);
          sequences++;
          case_begin({"sequence_", argument[0]});
        end
        "lookup", "insert", "delete": begin
          kind = (word == "lookup") ? KIND_LOOKUP : (word == "insert") ? KIND_INSERT : KIND_DELETE;
          if (count > 2)
            gap += argument[1].atoi();
          if (count > 3)
            flow.handle = 13'(argument[2].atoi());
          if (count > 4)
            flow.state = 3'(argument[3].atoi());
          send(stimulus::flow_desc(kind, flow, 1'($urandom_range(1, 0))), gap);
          pending_gap = 0;
        end
        "epoch": begin
          if (count > 2)
            gap += argument[1].atoi();
          send(stimulus::epoch_desc(2'(argument[0].atoi())), gap);
          pending_gap = 0;
        end
        "move": begin
          if (count > 3)
            gap += argument[2].atoi();
          moved = bench_table;
          moved[hash_index(view_of(flow).hash)] = BANK_W'(argument[1].atoi());
          bench_table = moved;
          send(stimulus::table_desc(moved), gap);
          pending_gap = 0;
        end
        "entry": begin
          if (count > 2)
            gap += argument[1].atoi();
          read_flow_bucket(flow, gap);
          pending_gap = 0;
        end
        "stall": stall(argument[0].atoi());
        "idle": pending_gap += argument[0].atoi();
        "drain": drain();
        default: fail($sformatf("unknown step in %s: %s", path, line));
      endcase
    end
    $fclose(file);
    if (case_name != "")
      case_end();
    $display("%0d sequences from %s", sequences, path);
    if (sequences == 0)
      fail($sformatf("no sequence in %s", path));
  endtask

  // four hits on one flow queue in its bank behind the bucket hazard while the epoch changes
  task automatic epoch_behind_queued_hits();
    flow_t flow;
    logic [13:0] avoid [$];

    case_begin("epoch_write_behind_queued_hits");
    flow = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b0), 2 % NUM_BANKS, -1, avoid);
    flow.handle = 13'd1234;
    flow.state = 3'd5;
    for (int way = 0; way < WAYS; way++)
      if (model_entry(bank_of(flow), bucket_of(flow), way) != '0)
        fail("bucket of the epoch case is not empty");
    send(stimulus::epoch_desc(2'd1));
    send(stimulus::flow_desc(KIND_INSERT, flow, 1'b0));
    expect_none(STATUS_OK);
    send(stimulus::epoch_desc(2'd2));
    drain();

    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0));
    expect_hit(flow, 2'd1);
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1));
    expect_hit(flow, 2'd2);
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0));
    expect_hit(flow, 2'd2);
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1));
    expect_hit(flow, 2'd2, STATUS_OK, "fourth queued hit");
    send(stimulus::epoch_desc(2'd3));
    expect_none(STATUS_OK);
    send(stimulus::entry_desc(bank_of(flow), bucket_of(flow), 0));
    expect_hit(flow, 2'd2, STATUS_OK, "entry after the epoch write");
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0));
    expect_hit(flow, 2'd2);
    send(stimulus::entry_desc(bank_of(flow), bucket_of(flow), 0));
    expect_hit(flow, 2'd3);
    send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b1));
    expect_hit(flow, 2'd3);
    drain();

    // the write must have been accepted while the fourth hit was still in the bank
    if (accept_edge_of["entry after the epoch write"] >= offer_edge_of["fourth queued hit"])
      fail($sformatf("no contention: descriptor after the epoch write accepted at edge %0d, fourth hit offered at edge %0d",
                     accept_edge_of["entry after the epoch write"], offer_edge_of["fourth queued hit"]));
    else
      $display("epoch case: next descriptor accepted at edge %0d, fourth queued hit offered at edge %0d",
               accept_edge_of["entry after the epoch write"], offer_edge_of["fourth queued hit"]);
    send(stimulus::flow_desc(KIND_DELETE, flow, 1'b0));
    expect_hit(flow, 2'd3);
    send(stimulus::epoch_desc(2'd0));
    case_end();
  endtask

  task automatic run_hazard();
    table_t base_table;
    logic [3:0] kinds [3];
    flow_t first;
    flow_t second;
    string names [8];
    int pick;

    write_secret(stimulus::random_secret());
    base_table = stimulus::modulo_table();
    write_table(base_table);
    drain();
    build_symbols();
    epoch_behind_queued_hits();

    // two requests to one bucket in every order and spacing
    case_begin("two_requests_one_bucket");
    kinds = '{KIND_LOOKUP, KIND_INSERT, KIND_DELETE};
    foreach (kinds[k])
      foreach (kinds[l])
        for (int same = 0; same < 2; same++)
          for (int gap = 0; gap < 7; gap++) begin
            first = symbol["a0"];
            second = same ? symbol["a0"] : symbol["a1"];
            first.state = 3'($urandom_range(7, 2));
            second.state = 3'($urandom_range(7, 2));
            send(stimulus::flow_desc(KIND_INSERT, symbol["a0"], 1'b0));
            send(stimulus::flow_desc(KIND_INSERT, symbol["a1"], 1'b1));
            send(stimulus::flow_desc(kinds[k], first, 1'($urandom_range(1, 0))), 10);
            send(stimulus::flow_desc(kinds[l], second, 1'($urandom_range(1, 0))), gap);
            if (gap % 3 == 0)
              send(stimulus::entry_desc(0, bucket_of(first), $urandom_range(1, 0)), $urandom_range(3, 0));
          end
    case_end();
    clear_symbols(base_table);

    // random mix on two buckets
    case_begin("random_mix_two_buckets");
    names = '{"a0", "a1", "a2", "a3", "b0", "b1", "b2", "b3"};
    for (int i = 0; i < 500; i++) begin
      pick = $urandom_range(99, 0);
      first = symbol[names[$urandom_range(7, 0)]];
      first.state = 3'($urandom_range(7, 1));
      if (pick < 4)
        first.handle = 13'($urandom());
      if (pick < 3)
        send(stimulus::epoch_desc(2'($urandom())), random_gap());
      else if (pick < 8)
        send(stimulus::entry_desc(bank_of(first), bucket_of(first), $urandom_range(3, 0)), random_gap());
      else
        send(stimulus::flow_desc(random_flow_kind(), first, 1'($urandom_range(1, 0))), random_gap());
    end
    case_end();
    clear_symbols(base_table);

    run_sequences("tests/cases/hazard_sequences.txt", base_table);
  endtask

  // random traffic of every kind, with results held back

  function automatic logic [DESC_W-1:0] random_traffic();
    int choice;
    flow_t flow;
    table_t moved;
    logic [BANK_W-1:0] swap;
    int left;
    int right;

    choice = $urandom_range(99, 0);
    flow = flows[$urandom_range(flows.size() - 1, 0)];
    if (choice < 50)
      return stimulus::flow_desc(KIND_LOOKUP, flow, 1'($urandom_range(1, 0)));
    if (choice < 60)
      return stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0);
    if (choice < 68) begin
      flow.state = 3'($urandom_range(7, 1));
      return stimulus::flow_desc(KIND_INSERT, flow, 1'($urandom_range(1, 0)));
    end
    if (choice < 74)
      return stimulus::flow_desc(KIND_DELETE, flow, 1'($urandom_range(1, 0)));
    if (choice < 77) begin
      flow.handle = 13'($urandom());
      return stimulus::flow_desc(KIND_INSERT, flow, 1'b0);
    end
    if (choice < 83)
      return stimulus::entry_desc(bank_of(flow), bucket_of(flow), $urandom_range(3, 0));
    if (choice < 87)
      return stimulus::config_desc($urandom_range(1, 0) ? KIND_READ_SECRET : KIND_READ_TABLE);
    if (choice < 90)
      return stimulus::epoch_desc(2'($urandom()));
    if (choice < 92) begin
      moved = bench_table;
      left = $urandom_range(TABLE_SIZE - 1, 0);
      right = $urandom_range(TABLE_SIZE - 1, 0);
      swap = moved[left];
      moved[left] = moved[right];
      moved[right] = swap;
      bench_table = moved;
      return stimulus::table_desc(moved);
    end
    if (choice < 95)
      return stimulus::config_desc(4'($urandom_range(15, 9)));
    flow.offset = 5'd31;
    return stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0);
  endfunction

  task automatic hold_results(string name, int count, logic one_bank, int low, int high);
    flow_t flow;

    case_begin(name);
    ready_mode = READY_LOW;
    outstanding_peak = 0;
    for (int i = 0; i < count; i++) begin
      if (one_bank) begin
        do
          flow = flows[$urandom_range(flows.size() - 1, 0)];
        while (bank_of(flow) != 0);
        send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'($urandom_range(1, 0))));
      end else if (i % 3 == 0)
        send(stimulus::entry_desc($urandom_range(15, NUM_BANKS), $urandom_range(255, 0), $urandom_range(3, 0)));
      else
        send(stimulus::config_desc(4'($urandom_range(15, 9))));
    end
    idle(150);
    $display("%s: %0d results outstanding at most, desc_ready %b", name, outstanding_peak, desc_ready);
    if (desc_ready)
      fail("desc_ready still high with results held back");
    if (outstanding_peak < low || outstanding_peak > high)
      fail($sformatf("%0d results outstanding at most, %0d to %0d expected", outstanding_peak, low, high));
    ready_mode = READY_HIGH;
    case_end();
  endtask

  task automatic run_backpressure();
    preload_flows(16);

    // results that need no bank fill the 64-slot window, and two more wait in the output buffer
    hold_results("window_full", 100, 1'b0, SLOTS, SLOTS + 2);

    // one bank runs out of credits and the dispatch queue fills behind it
    hold_results("dispatch_queue_full", 40, 1'b1, HELD_ONE_BANK, HELD_ONE_BANK);

    ready_mode = READY_LOW;
    for (int i = 0; i < 1500; i++)
      send(random_traffic());
    idle(200);
    ready_mode = READY_RANDOM;
    idle(600);
    ready_mode = READY_BURSTS;
    wait_sent();
    ready_mode = READY_RANDOM;
    drain();
  endtask

  // reset in mid-traffic, then an access offered from the first cycle after it

  // rst_n falls at a falling edge, just after a rising edge, or on the rising edge itself
  task automatic assert_reset(int phase, logic [DESC_W-1:0] first, int hold);
    case (phase % 3)
      0: @(negedge clk);
      1: begin
        @(posedge clk);
        #0.1;
      end
      default: @(posedge clk);
    endcase
    rst_n = 1'b0;
    scanning = 1'b0;
    stimulus_queue.delete();
    offer.desc = first;
    offer.gap = 0;
    offer.stall = 0;
    offer.directed.check = 1'b0;
    offer.directed.label = "";
    offer_active = 1'b1;
    offer_taken = 1'b0;
    gap_count = 0;
    stall_count = 0;
    ready_mode = READY_HIGH;
    desc_valid = 1'b1;
    desc_data = first;
    bench_secret = '0;
    bench_table = stimulus::modulo_table();
    idle(hold);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  // scan use in mid-traffic, with random levels on the links. every clock gate is open, so the flops
  // end in no defined state, and the ports are judged again only after the reset that must follow
  task automatic scan_window(int cycles);
    @(negedge clk);
    scanning = 1'b1;
    stimulus_queue.delete();
    offer_active = 1'b0;
    offer_taken = 1'b0;
    gap_count = 0;
    stall_count = 0;
    scan_en = 1'b1;
    repeat (cycles) begin
      desc_valid = 1'($urandom_range(1, 0));
      desc_data = stimulus::noise();
      res_ready = 1'($urandom_range(1, 0));
      @(negedge clk);
    end
    scan_en = 1'b0;
    desc_valid = 1'b0;
  endtask

  // results held back for lookups that all go to one bank, which a reset must not change
  task automatic probe_banks(output int peak [NUM_BANKS]);
    table_t one_bank;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < TABLE_SIZE; i++)
        one_bank[i] = BANK_W'(bank);
      write_table(one_bank);
      drain();
      ready_mode = READY_LOW;
      outstanding_peak = 0;
      for (int i = 0; i < 30; i++)
        send(stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0));
      idle(100);
      peak[bank] = outstanding_peak;
      ready_mode = READY_HIGH;
      drain();
    end
    write_table(stimulus::modulo_table());
    drain();
  endtask

  // an entry in bucket 0 of every bank, which the clear after reset must empty
  task automatic fill_first_buckets();
    flow_t flow;
    logic [13:0] avoid [$];
    avoid.push_back(14'd0);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      flow = flow_in_bucket(stimulus::random_flow(PROTO_TCP, 1'b0), bank, 0, avoid);
      send(stimulus::flow_desc(KIND_INSERT, flow, 1'b0));
      expect_none(STATUS_OK);
    end
  endtask

  task automatic run_reset();
    int delays [7] = '{1, 4, 9, 14, 31, 57, 20};
    logic [DESC_W-1:0] first;
    flow_t flow;
    int baseline [NUM_BANKS];
    int peak [NUM_BANKS];
    table_t one_bank;

    case_begin("results_held_per_bank_before_reset");
    probe_banks(baseline);
    foreach (baseline[bank]) begin
      $display("bank %0d: %0d results held back with res_ready low", bank, baseline[bank]);
      if (baseline[bank] != HELD_ONE_BANK)
        fail($sformatf("bank %0d holds %0d results, %0d expected", bank, baseline[bank], HELD_ONE_BANK));
    end
    case_end();

    for (int phase = 0; phase < 7; phase++) begin
      case_begin(phase < 6 ? $sformatf("reset_%0d_in_traffic", phase) : "reset_after_scan_use");
      preload_flows(3);
      fill_first_buckets();
      flow = flows[0];
      case (phase)
        2: ready_mode = READY_LOW;
        4: ready_mode = READY_RANDOM;
        default: ready_mode = READY_HIGH;
      endcase
      for (int i = 0; i < 200; i++)
        send(random_traffic(), phase == 5 ? $urandom_range(1, 0) : 0);
      idle(delays[phase]);

      case (phase)
        0: first = stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0);
        1, 6: first = stimulus::config_desc(KIND_READ_SECRET);
        2: first = stimulus::config_desc(KIND_READ_TABLE);
        3: first = stimulus::entry_desc(bank_of(flow), bucket_of(flow), 0);
        4: first = stimulus::flow_desc(KIND_INSERT, flow, 1'b1);
        default: first = stimulus::flow_desc(KIND_DELETE, flow, 1'b0);
      endcase
      if (phase == 6)
        scan_window(64);
      assert_reset(phase, first, 1 + phase % 3);

      // a second reset during the bank clear
      if (phase == 3) begin
        idle(100);
        assert_reset(phase, first, 2);
      end
      while (reset_window)
        @(posedge clk);
      drain();
      $display("reset %0d: rst_n rose after edge %0d, desc_ready rose at edge %0d, first descriptor accepted at edge %0d",
               phase, release_edge, ready_edge, first_accept_edge);
      if (first_accept_edge != ready_edge)
        fail("the descriptor offered through reset was not taken at the first ready edge");
      for (int bank = 0; bank < NUM_BANKS; bank++)
        read_bucket(bank, 0);

      send(stimulus::config_desc(KIND_READ_SECRET));
      send(stimulus::config_desc(KIND_READ_TABLE));
      read_bucket(0, 0);
      send(stimulus::flow_desc(KIND_LOOKUP, flow, 1'b0));
      send(stimulus::flow_desc(KIND_INSERT, flows[1], 1'b0));
      send(stimulus::flow_desc(KIND_LOOKUP, flows[1], 1'b1));
      drain();
      probe_banks(peak);
      foreach (peak[bank])
        if (peak[bank] != baseline[bank])
          fail($sformatf("bank %0d holds %0d results after reset, %0d before", bank, peak[bank], baseline[bank]));
      case_end();
    end

    // every credit of the last bank is spent when the reset comes
    case_begin("reset_with_one_bank_held");
    for (int i = 0; i < TABLE_SIZE; i++)
      one_bank[i] = BANK_W'(NUM_BANKS - 1);
    write_table(one_bank);
    drain();
    ready_mode = READY_LOW;
    for (int i = 0; i < 30; i++)
      send(stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0));
    idle(100);
    $display("reset with one bank held: %0d results outstanding, desc_ready %b", outstanding, desc_ready);
    if (outstanding != HELD_ONE_BANK || desc_ready)
      fail($sformatf("%0d results outstanding before the reset, %0d expected with desc_ready low", outstanding,
                     HELD_ONE_BANK));
    assert_reset(1, stimulus::flow_desc(KIND_LOOKUP, stimulus::mixed_flow(), 1'b0), 2);
    while (reset_window)
      @(posedge clk);
    drain();
    probe_banks(peak);
    foreach (peak[bank])
      if (peak[bank] != baseline[bank])
        fail($sformatf("bank %0d holds %0d results after the reset with bank %0d held, %0d before", bank, peak[bank],
                       NUM_BANKS - 1, baseline[bank]));
    case_end();
  endtask

  // main

  initial begin
    armed = 1'b0;
    rst_n = 1'b1;
    clk = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    edge_count = 0;
    errors = 0;
    reset_window = 1'b1;
    scanning = 1'b0;
    release_edge = 0;
    ready_edge = 0;
    first_accept_edge = 0;
    last_progress_edge = 0;
    offer_active = 1'b0;
    offer_taken = 1'b0;
    gap_count = 0;
    stall_count = 0;
    ready_mode = READY_HIGH;
    burst_count = 0;
    burst_level = 1'b0;
    ready_probe = 1'b0;
    accepted_count = 0;
    retired_count = 0;
    discarded_count = 0;
    hold_previous = 1'b0;
    data_previous = '0;
    head_seen = 1'b0;
    worst_latency = 0;
    show_latency = 1'b0;
    latency_misses = 0;
    recording = 1'b0;
    case_name = "";
    case_errors = 0;
    outstanding = 0;
    outstanding_peak = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));
    ready_probe = test_name != "workload" && test_name != "quarter" && test_name != "idle";

    // half periods on the 1 ps grid
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    model_reset();
    bench_secret = '0;
    bench_table = stimulus::modulo_table();

    fork
      run_clock();
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "single_flow": run_single_flow();
      "latency": run_latency();
      "config": run_config();
      "gather": run_gather();
      "hazard": run_hazard();
      "backpressure": run_backpressure();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
  end

endmodule
