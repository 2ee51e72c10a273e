package fkh_model_pkg;
  import fkh_pkg::*;

  // configuration and bucket state
  logic [SECRET_W-1:0] model_secret;
  logic [BANK_W-1:0] model_table [TABLE_SIZE];
  logic [1:0] model_epoch;
  logic [WORD_W-1:0] model_bucket [NUM_BANKS][BUCKETS];

  // decoded flow descriptor
  typedef struct {
    logic [3:0] kind;
    logic version;
    logic [7:0] protocol;
    logic [15:0] zone;
    logic [4:0] offset;
    logic [127:0] source_address;
    logic [127:0] destination_address;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [12:0] handle;
    logic [2:0] state;
    logic malformed;
    logic [KEY_W-1:0] key;
    logic [HASH_W-1:0] hash;
  } flow_view_t;

  function automatic void model_reset();
    model_secret = '0;
    for (int i = 0; i < TABLE_SIZE; i++)
      model_table[i] = BANK_W'(i % NUM_BANKS);
    model_epoch = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        model_bucket[bank][bucket] = '0;
  endfunction

  // gather, normalize and hash rules, kept out of line to keep the compiled bench small
  class flow_rules;

    static function logic [HASH_W-1:0] toeplitz(logic [KEY_W-1:0] key, logic [SECRET_W-1:0] secret);
      logic [HASH_W-1:0] hash;
      hash = '0;
      for (int i = 0; i < KEY_W; i++)
        if (key[KEY_W-1-i])
          hash ^= secret[SECRET_W-1-i -: HASH_W];
      return hash;
    endfunction

    static function logic [7:0] window_byte(logic [DESC_W-1:0] desc, int index);
      return desc[D_WINDOW + 8*index +: 8];
    endfunction

    static function logic [15:0] window_half(logic [DESC_W-1:0] desc, int index);
      return {window_byte(desc, index), window_byte(desc, index + 1)};
    endfunction

    static function logic is_echo(logic [7:0] protocol, logic [7:0] icmp_type);
      if (protocol == PROTO_ICMP)
        return icmp_type == 8'd0 || icmp_type == 8'd8;
      if (protocol == PROTO_ICMPV6)
        return icmp_type == 8'd128 || icmp_type == 8'd129;
      return 1'b0;
    endfunction

    // gather, normalize and hash one flow descriptor
    static function flow_view_t flow_view(logic [DESC_W-1:0] desc, logic [SECRET_W-1:0] secret);
      flow_view_t view;
      int offset;
      logic [143:0] endpoint_a;
      logic [143:0] endpoint_b;
      logic [127:0] lower_address;
      logic [127:0] higher_address;
      logic [15:0] lower_port;
      logic [15:0] higher_port;
      logic [31:0] spi;

      view.kind = desc[D_KIND +: 4];
      view.version = desc[D_VERSION];
      view.protocol = desc[D_PROTOCOL +: 8];
      view.zone = desc[D_ZONE +: 16];
      view.offset = desc[D_OFFSET +: 5];
      view.handle = desc[D_HANDLE +: 13];
      view.state = desc[D_STATE +: 3];
      view.source_address = desc[D_SRC_ADDR +: 128];
      view.destination_address = desc[D_DST_ADDR +: 128];
      if (!view.version) begin
        view.source_address[127:32] = '0;
        view.destination_address[127:32] = '0;
      end
      offset = int'(view.offset);

      // layer-4 fields
      view.source_port = '0;
      view.destination_port = '0;
      view.malformed = 1'b0;
      spi = '0;
      case (view.protocol)
        PROTO_TCP, PROTO_UDP, PROTO_SCTP: begin
          if (offset > 28)
            view.malformed = 1'b1;
          else begin
            view.source_port = window_half(desc, offset);
            view.destination_port = window_half(desc, offset + 2);
          end
        end
        PROTO_ICMP, PROTO_ICMPV6: begin
          if (is_echo(view.protocol, window_byte(desc, offset))) begin
            if (offset > 26)
              view.malformed = 1'b1;
            else begin
              view.source_port = window_half(desc, offset + 4);
              view.destination_port = view.source_port;
            end
          end
        end
        PROTO_ESP: begin
          if (offset > 28)
            view.malformed = 1'b1;
          else
            spi = {window_half(desc, offset), window_half(desc, offset + 2)};
        end
        default: ;
      endcase
      if (view.kind == KIND_INSERT && view.state == 3'd0)
        view.malformed = 1'b1;

      // endpoint order
      endpoint_a = {view.source_address, view.source_port};
      endpoint_b = {view.destination_address, view.destination_port};
      if (view.protocol == PROTO_ESP) begin
        lower_address = (view.source_address <= view.destination_address) ? view.source_address : view.destination_address;
        higher_address = (view.source_address <= view.destination_address) ? view.destination_address : view.source_address;
        lower_port = spi[31:16];
        higher_port = spi[15:0];
      end else if (endpoint_a <= endpoint_b) begin
        {lower_address, lower_port} = endpoint_a;
        {higher_address, higher_port} = endpoint_b;
      end else begin
        {lower_address, lower_port} = endpoint_b;
        {higher_address, higher_port} = endpoint_a;
      end

      view.key = {lower_address, higher_address, lower_port, higher_port, view.protocol, view.zone, view.version, 7'b0};
      view.hash = toeplitz(view.key, secret);
      return view;
    endfunction

  endclass

  function automatic logic [7:0] hash_bucket(logic [HASH_W-1:0] hash);
    return hash[H_BUCKET +: 8];
  endfunction

  function automatic logic [13:0] hash_signature(logic [HASH_W-1:0] hash);
    return hash[H_SIGNATURE +: 14];
  endfunction

  function automatic logic [6:0] hash_index(logic [HASH_W-1:0] hash);
    return hash[H_INDEX +: 7];
  endfunction

  function automatic logic [ENTRY_W-1:0] make_entry(logic [2:0] state, logic [1:0] age, logic [12:0] handle, logic [13:0] signature);
    return {state, age, handle, signature};
  endfunction

  function automatic logic [RES_W-1:0] entry_fields(logic [RES_W-1:0] result, logic [ENTRY_W-1:0] entry);
    result[R_HANDLE +: 13] = entry[E_HANDLE +: 13];
    result[R_STATE +: 3] = entry[E_STATE +: 3];
    result[R_AGE +: 2] = entry[E_AGE +: 2];
    return result;
  endfunction

  // lookup, insert and delete on one bucket
  function automatic logic [RES_W-1:0] flow_apply(flow_view_t view);
    logic [RES_W-1:0] result;
    int bank;
    int bucket;
    logic [13:0] signature;
    logic [WORD_W-1:0] word;
    logic [ENTRY_W-1:0] entry;
    int match;
    int empty;

    result = '0;
    result[R_KIND +: 4] = view.kind;
    if (view.malformed) begin
      result[R_STATUS +: 3] = STATUS_ERROR;
      return result;
    end
    result[R_KEY +: KEY_W] = view.key;
    result[R_HASH +: HASH_W] = view.hash;

    bank = int'(model_table[hash_index(view.hash)]);
    bucket = int'(hash_bucket(view.hash));
    signature = hash_signature(view.hash);
    word = model_bucket[bank][bucket];

    match = -1;
    empty = -1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      entry = word[ENTRY_W*way +: ENTRY_W];
      if (entry[E_STATE +: 3] == 3'd0)
        empty = way;
      else if (entry[E_SIGNATURE +: 14] == signature)
        match = way;
    end

    case (view.kind)
      KIND_LOOKUP: begin
        if (match >= 0) begin
          entry = word[ENTRY_W*match +: ENTRY_W];
          result[R_HIT] = 1'b1;
          result = entry_fields(result, entry);
          result[R_STATUS +: 3] = STATUS_OK;
          entry[E_AGE +: 2] = model_epoch;
          word[ENTRY_W*match +: ENTRY_W] = entry;
        end else
          result[R_STATUS +: 3] = STATUS_MISS;
      end
      KIND_INSERT: begin
        if (match >= 0) begin
          entry = word[ENTRY_W*match +: ENTRY_W];
          result[R_HIT] = 1'b1;
          result = entry_fields(result, entry);
          if (entry[E_HANDLE +: 13] == view.handle) begin
            result[R_STATUS +: 3] = STATUS_OK;
            word[ENTRY_W*match +: ENTRY_W] = make_entry(view.state, model_epoch, view.handle, signature);
          end else
            result[R_STATUS +: 3] = STATUS_COLLISION;
        end else if (empty >= 0) begin
          result[R_STATUS +: 3] = STATUS_OK;
          word[ENTRY_W*empty +: ENTRY_W] = make_entry(view.state, model_epoch, view.handle, signature);
        end else
          result[R_STATUS +: 3] = STATUS_FULL;
      end
      default: begin
        if (match >= 0 && word[ENTRY_W*match + E_HANDLE +: 13] == view.handle) begin
          entry = word[ENTRY_W*match +: ENTRY_W];
          result[R_HIT] = 1'b1;
          result = entry_fields(result, entry);
          result[R_STATUS +: 3] = STATUS_OK;
          word[ENTRY_W*match +: ENTRY_W] = '0;
        end else
          result[R_STATUS +: 3] = STATUS_MISS;
      end
    endcase

    model_bucket[bank][bucket] = word;
    return result;
  endfunction

  // one descriptor in acceptance order, giving its expected result
  function automatic logic [RES_W-1:0] model_apply(logic [DESC_W-1:0] desc);
    logic [RES_W-1:0] result;
    logic [3:0] kind;
    logic bad;
    int bank;
    int bucket;
    int way;
    logic [ENTRY_W-1:0] entry;

    kind = desc[D_KIND +: 4];
    result = '0;
    result[R_KIND +: 4] = kind;
    result[R_STATUS +: 3] = STATUS_OK;

    case (kind)
      KIND_LOOKUP, KIND_INSERT, KIND_DELETE:
        result = flow_apply(flow_rules::flow_view(desc, model_secret));
      KIND_WRITE_SECRET:
        model_secret = desc[D_PAYLOAD +: SECRET_W];
      KIND_WRITE_TABLE: begin
        bad = 1'b0;
        for (int i = 0; i < TABLE_SIZE; i++)
          if (int'(desc[D_PAYLOAD + BANK_W*i +: BANK_W]) >= NUM_BANKS)
            bad = 1'b1;
        if (bad)
          result[R_STATUS +: 3] = STATUS_ERROR;
        else
          for (int i = 0; i < TABLE_SIZE; i++)
            model_table[i] = desc[D_PAYLOAD + BANK_W*i +: BANK_W];
      end
      KIND_WRITE_EPOCH:
        model_epoch = desc[D_PAYLOAD +: 2];
      KIND_READ_SECRET:
        result[0 +: SECRET_W] = model_secret;
      KIND_READ_TABLE:
        for (int i = 0; i < TABLE_SIZE; i++)
          result[BANK_W*i +: BANK_W] = model_table[i];
      KIND_READ_ENTRY: begin
        bank = int'(desc[D_RB_BANK +: 4]);
        bucket = int'(desc[D_RB_BUCKET +: 8]);
        way = int'(desc[D_RB_WAY +: 2]);
        if (bank >= NUM_BANKS)
          result[R_STATUS +: 3] = STATUS_ERROR;
        else begin
          entry = model_bucket[bank][bucket][ENTRY_W*way +: ENTRY_W];
          result[0 +: ENTRY_W] = entry;
          result[R_HIT] = entry[E_STATE +: 3] != 3'd0;
          result = entry_fields(result, entry);
        end
      end
      default:
        result[R_STATUS +: 3] = STATUS_ERROR;
    endcase
    return result;
  endfunction

  // bank, bucket and signature of a flow descriptor under the current configuration
  function automatic int model_bank_of(logic [HASH_W-1:0] hash);
    return int'(model_table[hash_index(hash)]);
  endfunction

  function automatic logic [ENTRY_W-1:0] model_entry(int bank, int bucket, int way);
    return model_bucket[bank][bucket][ENTRY_W*way +: ENTRY_W];
  endfunction

  // field-by-field difference of two results
  function automatic void show_difference(logic [RES_W-1:0] expected, logic [RES_W-1:0] actual);
    string names [14] = '{"lower address", "higher address", "lower port", "higher port", "protocol", "zone",
                          "version", "key pad", "hash", "readback top", "hit", "handle", "state", "age"};
    int lsb [14] = '{192, 64, 48, 32, 24, 8, 7, 0, 320, 352, 384, 385, 398, 401};
    int width [14] = '{128, 128, 16, 16, 8, 16, 1, 7, 32, 32, 1, 13, 3, 2};
    logic [127:0] mask;
    logic [127:0] field_expected;
    logic [127:0] field_actual;

    for (int i = 0; i < 14; i++) begin
      mask = (width[i] == 128) ? '1 : (128'd1 << width[i]) - 128'd1;
      field_expected = 128'(expected >> lsb[i]) & mask;
      field_actual = 128'(actual >> lsb[i]) & mask;
      if (field_expected != field_actual)
        $display("  %-15s expected %h actual %h", names[i], field_expected, field_actual);
    end
    if (expected[R_KIND +: 4] != actual[R_KIND +: 4])
      $display("  %-15s expected %0d actual %0d", "kind", expected[R_KIND +: 4], actual[R_KIND +: 4]);
    if (expected[R_STATUS +: 3] != actual[R_STATUS +: 3])
      $display("  %-15s expected %0d actual %0d", "status", expected[R_STATUS +: 3], actual[R_STATUS +: 3]);
    if (expected[RES_W-1:R_STATUS+3] != actual[RES_W-1:R_STATUS+3])
      $display("  %-15s expected %h actual %h", "upper zeros", expected[RES_W-1:R_STATUS+3], actual[RES_W-1:R_STATUS+3]);
  endfunction

endpackage
