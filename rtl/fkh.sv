module fkh
  import fkh_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [DESC_W-1:0] desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,

  output logic [RES_W-1:0]  res_data,
  output logic              res_valid,
  input  logic              res_ready,

  input  logic              scan_en,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  logic                               rst;

  // in and g
  logic                               in_valid;
  logic                               in_advance;
  tag_t                               in_tag;
  logic [DESC_W-1:0]                  in_desc;
  logic                               config_act;
  logic                               g_valid;
  tag_t                               g_tag;
  logic                               g_version;
  logic [7:0]                         g_protocol;
  logic [15:0]                        g_zone;
  logic [127:0]                       g_src_addr;
  logic [127:0]                       g_dst_addr;
  logic [15:0]                        g_src_port;
  logic [15:0]                        g_dst_port;
  logic                               g_fixed_order;

  // n, h1 and h2
  logic                               n_valid;
  tag_t                               n_tag;
  logic [KEY_W-1:0]                   n_key;
  logic                               h1_valid;
  tag_t                               h1_tag;
  logic                               h2_valid;
  tag_t                               h2_tag;
  logic [HASH_W-1:0]                  h2_hash;
  logic [BANK_W-1:0]                  h2_bank;

  // configuration
  logic [SECRET_W-1:0]                secret;
  logic                               secret_write;
  logic [SECRET_W-1:0]                secret_data;
  logic [TABLE_W-1:0]                 table_entries;
  logic [1:0]                         epoch;
  logic                               readback_load;
  logic [READBACK_W-1:0]              readback_data;
  logic                               readback_busy;

  // dispatch
  logic                               h2_work;
  logic [BANK_W-1:0]                  h2_target;
  logic                               dispatch_empty;
  logic [3:0]                         dispatch_count_next;
  logic [NUM_BANKS-1:0]               request_valid;
  logic [1:0]                         request_op;
  logic [7:0]                         request_bucket;
  logic [13:0]                        request_signature;
  logic [12:0]                        request_handle;
  logic [2:0]                         request_state;
  logic [1:0]                         request_epoch;

  // banks
  logic [NUM_BANKS-1:0]               bank_clear_done;
  logic                               clear_done;
  logic [NUM_BANKS-1:0]               result_valid;
  logic [NUM_BANKS-1:0][2:0]          result_status;
  logic [NUM_BANKS-1:0]               result_hit;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]  result_entry;

  // retirement
  logic                               retire;
  logic                               retire_credit;
  logic [BANK_W-1:0]                  retire_bank;
  logic                               retire_readback;

  fkh_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  fkh_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .clear_done(clear_done),
    .g_valid(g_valid),
    .n_valid(n_valid),
    .h1_valid(h1_valid),
    .h2_valid(h2_valid),
    .dispatch_empty(dispatch_empty),
    .dispatch_count_next(dispatch_count_next),
    .readback_busy(readback_busy),
    .retire(retire),
    .in_valid(in_valid),
    .in_advance(in_advance),
    .in_tag(in_tag),
    .in_desc(in_desc),
    .config_act(config_act)
  );

  fkh_gather u_gather (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_advance),
    .in_tag(in_tag),
    .in_desc(in_desc),
    .g_valid(g_valid),
    .g_tag(g_tag),
    .g_version(g_version),
    .g_protocol(g_protocol),
    .g_zone(g_zone),
    .g_src_addr(g_src_addr),
    .g_dst_addr(g_dst_addr),
    .g_src_port(g_src_port),
    .g_dst_port(g_dst_port),
    .g_fixed_order(g_fixed_order)
  );

  fkh_normalize u_normalize (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .g_valid(g_valid),
    .g_tag(g_tag),
    .g_version(g_version),
    .g_protocol(g_protocol),
    .g_zone(g_zone),
    .g_src_addr(g_src_addr),
    .g_dst_addr(g_dst_addr),
    .g_src_port(g_src_port),
    .g_dst_port(g_dst_port),
    .g_fixed_order(g_fixed_order),
    .n_valid(n_valid),
    .n_tag(n_tag),
    .n_key(n_key)
  );

  fkh_toeplitz u_toeplitz (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .n_valid(n_valid),
    .n_tag(n_tag),
    .n_key(n_key),
    .secret_write(secret_write),
    .secret_data(secret_data),
    .table_entries(table_entries),
    .secret(secret),
    .h1_valid(h1_valid),
    .h1_tag(h1_tag),
    .h2_valid(h2_valid),
    .h2_tag(h2_tag),
    .h2_hash(h2_hash),
    .h2_bank(h2_bank)
  );

  fkh_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .config_act(config_act),
    .in_tag(in_tag),
    .in_desc(in_desc),
    .secret(secret),
    .retire_readback(retire_readback),
    .secret_write(secret_write),
    .secret_data(secret_data),
    .table_entries(table_entries),
    .epoch(epoch),
    .readback_load(readback_load),
    .readback_data(readback_data),
    .readback_busy(readback_busy)
  );

  fkh_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .h2_valid(h2_valid),
    .h2_tag(h2_tag),
    .h2_hash(h2_hash),
    .h2_bank(h2_bank),
    .epoch(epoch),
    .retire_credit(retire_credit),
    .retire_bank(retire_bank),
    .h2_work(h2_work),
    .h2_target(h2_target),
    .dispatch_empty(dispatch_empty),
    .dispatch_count_next(dispatch_count_next),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_bucket(request_bucket),
    .request_signature(request_signature),
    .request_handle(request_handle),
    .request_state(request_state),
    .request_epoch(request_epoch)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    fkh_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .request_valid(request_valid[b]),
      .request_op(request_op),
      .request_bucket(request_bucket),
      .request_signature(request_signature),
      .request_handle(request_handle),
      .request_state(request_state),
      .request_epoch(request_epoch),
      .clear_done(bank_clear_done[b]),
      .result_valid(result_valid[b]),
      .result_status(result_status[b]),
      .result_hit(result_hit[b]),
      .result_entry(result_entry[b])
    );
  end

  assign clear_done = &bank_clear_done;

  fkh_reorder u_reorder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .n_valid(n_valid),
    .n_tag(n_tag),
    .n_key(n_key),
    .h2_valid(h2_valid),
    .h2_tag(h2_tag),
    .h2_hash(h2_hash),
    .h2_work(h2_work),
    .h2_target(h2_target),
    .result_valid(result_valid),
    .result_status(result_status),
    .result_hit(result_hit),
    .result_entry(result_entry),
    .readback_load(readback_load),
    .readback_data(readback_data),
    .retire(retire),
    .retire_credit(retire_credit),
    .retire_bank(retire_bank),
    .retire_readback(retire_readback),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
