// Lovell-TOE top level
module lovell_toe
  import lovell_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // header link
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,

  // result link
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,

  // miss/install link
  output logic         miss_valid,
  output logic         miss_first,
  output logic [127:0] miss_data,
  input  logic         miss_ready,
  input  logic         inst_valid,
  input  logic         inst_first,
  input  logic [127:0] inst_data,
  output logic         inst_ready,

  // configuration ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // reset synchronizers
  logic reset_n;
  logic ring_reset_n;

  sync_2ff u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_n)
  );

  sync_2ff u_ring_rst_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // ring reset seen from the clk side
  logic ring_running;

  sync_2ff u_ring_run_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // The chains are stitched in the layout, which also drives scan_out.
  assign scan_out = 8'd0;

  // from header ingress
  logic hdr_take;
  logic [215:0] hdr_fields;
  logic [15:0] hdr_time;
  logic [7:0] hdr_set;
  logic issue_header;
  logic probe_issue;
  logic lookup_valid;
  logic lookup_probe;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [7:0] lookup_set;
  logic [95:0] lookup_id;

  // from connection table
  logic table_ready;
  logic s2_valid;
  logic s3_valid;
  logic s3_probe;
  logic [SLOT_BITS-1:0] s3_slot;
  logic [7:0] s3_set;
  logic [95:0] s3_id;
  logic s3_hit;
  logic s3_way;
  logic s3_parity;
  logic [1:0] s3_occupied;
  logic [95:0] probe_tag_id;

  // from context store
  logic fast_load_grant;
  logic load_grant;
  logic install_read_grant;
  logic install_write_grant;
  logic load_valid;
  logic load_evict;
  logic [SLOT_BITS-1:0] load_slot;
  logic [255:0] load_data;

  // from slot file
  logic [SLOT_BITS:0] slots_free;
  logic issue_pending;
  logic issue_from_pin;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [95:0] replay_id;
  logic [7:0] replay_set;
  logic barrier_clear;
  logic flush;
  logic miss_push;
  logic [1:0] set_held;
  logic victim_held;
  logic event_parity;
  logic load_request;
  logic [SLOT_BITS-1:0] load_request_slot;
  logic [8:0] load_request_index;
  logic writeback_valid;
  logic [8:0] writeback_index;
  logic [255:0] writeback_data;
  logic cur_valid;
  logic [SLOT_BITS-1:0] cur_slot;
  logic [255:0] cur_hdr;
  logic [255:0] cur_ctx;
  logic [255:0] cur_scratch;
  logic cur_hit;
  logic cur_parity;
  logic [8:0] cur_index;
  logic [15:0] cur_time_hdr;
  logic [15:0] cur_time_ctx;

  // from miss/install link
  logic [2:0] miss_space;
  logic inst_arrival;
  logic probe_request;
  logic table_claim;
  logic [95:0] inst_id;
  logic probe_way;
  logic victim_valid;
  logic [8:0] victim_index;
  logic tag_write;
  logic tag_write_way;
  logic [7:0] tag_write_set;
  logic [95:0] tag_write_id;
  logic tag_write_valid;
  logic install_read;
  logic install_write;
  logic [8:0] install_index;
  logic [255:0] install_data;
  logic walk_valid;
  logic [6:0] walk_link;
  logic [6:0] walk_tail;
  logic event_install;
  logic event_evict;

  // from protocol core
  logic [7:0] ctx_write_en;
  logic [255:0] ctx_write_data;
  logic [7:0] scratch_write_en;
  logic [255:0] scratch_write_data;
  logic slot_done;
  logic [31:0] time_now;
  logic emit_valid;
  logic [3:0] emit_action;
  logic engine_start;
  logic [1:0] engine_op;
  logic [31:0] engine_a;
  logic [31:0] engine_b;
  logic engine_hold_valid;
  logic [31:0] engine_hold_start;
  logic [31:0] engine_hold_word;
  logic [6:0] engine_pool_tail;

  // from out-of-order engine
  logic list_done;
  logic list_fail;
  logic list_write_rcv_nxt;
  logic list_write_hold;
  logic [31:0] list_rcv_nxt;
  logic list_hold_valid;
  logic [31:0] list_hold_start;
  logic [31:0] list_hold_word;
  logic [6:0] list_pool_tail;
  logic walk_ready;
  logic [7:0] pool_free;

  // from result link
  logic emit_ready;
  logic event_segment;
  logic event_miss;
  logic event_drop;
  logic [1:0] result_held;
  logic result_transfer;

  // from ring node
  logic core_enable;
  logic parity_inject;
  logic cstore_write;
  logic [7:0] cstore_address;
  logic [63:0] cstore_data;

  hdr_ingress u_hdr_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .hdr_take(hdr_take),
    .hdr_fields(hdr_fields),
    .hdr_time(hdr_time),
    .hdr_set(hdr_set),
    .slots_free(slots_free),
    .issue_pending(issue_pending),
    .issue_from_pin(issue_from_pin),
    .issue_slot(issue_slot),
    .replay_id(replay_id),
    .replay_set(replay_set),
    .issue_header(issue_header),
    .probe_request(probe_request),
    .table_claim(table_claim),
    .inst_id(inst_id),
    .probe_issue(probe_issue),
    .table_ready(table_ready),
    .s2_valid(s2_valid),
    .s3_valid(s3_valid),
    .miss_space(miss_space),
    .lookup_valid(lookup_valid),
    .lookup_probe(lookup_probe),
    .lookup_slot(lookup_slot),
    .lookup_set(lookup_set),
    .lookup_id(lookup_id)
  );

  conn_table u_conn_table (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_probe(lookup_probe),
    .lookup_slot(lookup_slot),
    .lookup_set(lookup_set),
    .lookup_id(lookup_id),
    .flush(flush),
    .probe_way(probe_way),
    .tag_write(tag_write),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_id(tag_write_id),
    .tag_write_valid(tag_write_valid),
    .parity_inject(parity_inject),
    .table_ready(table_ready),
    .s2_valid(s2_valid),
    .s3_valid(s3_valid),
    .s3_probe(s3_probe),
    .s3_slot(s3_slot),
    .s3_set(s3_set),
    .s3_id(s3_id),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_parity(s3_parity),
    .s3_occupied(s3_occupied),
    .probe_tag_id(probe_tag_id)
  );

  ctx_store u_ctx_store (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s3_valid(s3_valid),
    .s3_probe(s3_probe),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_set(s3_set),
    .s3_slot(s3_slot),
    .fast_load_grant(fast_load_grant),
    .load_request(load_request),
    .load_request_slot(load_request_slot),
    .load_request_index(load_request_index),
    .load_grant(load_grant),
    .writeback_valid(writeback_valid),
    .writeback_index(writeback_index),
    .writeback_data(writeback_data),
    .install_read(install_read),
    .install_write(install_write),
    .install_index(install_index),
    .install_data(install_data),
    .install_read_grant(install_read_grant),
    .install_write_grant(install_write_grant),
    .load_valid(load_valid),
    .load_evict(load_evict),
    .load_slot(load_slot),
    .load_data(load_data)
  );

  slot_file u_slot_file (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .hdr_take(hdr_take),
    .hdr_fields(hdr_fields),
    .hdr_time(hdr_time),
    .hdr_set(hdr_set),
    .slots_free(slots_free),
    .issue_pending(issue_pending),
    .issue_from_pin(issue_from_pin),
    .issue_slot(issue_slot),
    .replay_id(replay_id),
    .replay_set(replay_set),
    .issue_header(issue_header),
    .inst_arrival(inst_arrival),
    .barrier_clear(barrier_clear),
    .s3_valid(s3_valid),
    .s3_probe(s3_probe),
    .s3_slot(s3_slot),
    .s3_set(s3_set),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_parity(s3_parity),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .flush(flush),
    .miss_push(miss_push),
    .set_held(set_held),
    .victim_held(victim_held),
    .event_parity(event_parity),
    .fast_load_grant(fast_load_grant),
    .load_request(load_request),
    .load_request_slot(load_request_slot),
    .load_request_index(load_request_index),
    .load_grant(load_grant),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_data(load_data),
    .writeback_valid(writeback_valid),
    .writeback_index(writeback_index),
    .writeback_data(writeback_data),
    .cur_valid(cur_valid),
    .cur_slot(cur_slot),
    .cur_hdr(cur_hdr),
    .cur_ctx(cur_ctx),
    .cur_scratch(cur_scratch),
    .cur_hit(cur_hit),
    .cur_parity(cur_parity),
    .cur_index(cur_index),
    .cur_time_hdr(cur_time_hdr),
    .cur_time_ctx(cur_time_ctx),
    .ctx_write_en(ctx_write_en),
    .ctx_write_data(ctx_write_data),
    .scratch_write_en(scratch_write_en),
    .scratch_write_data(scratch_write_data),
    .slot_done(slot_done)
  );

  miss_link u_miss_link (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_first(miss_first),
    .miss_data(miss_data),
    .miss_ready(miss_ready),
    .inst_valid(inst_valid),
    .inst_first(inst_first),
    .inst_data(inst_data),
    .inst_ready(inst_ready),
    .table_ready(table_ready),
    .miss_push(miss_push),
    .s3_id(s3_id),
    .s3_set(s3_set),
    .s3_parity(s3_parity),
    .miss_space(miss_space),
    .inst_arrival(inst_arrival),
    .barrier_clear(barrier_clear),
    .probe_request(probe_request),
    .table_claim(table_claim),
    .inst_id(inst_id),
    .probe_way(probe_way),
    .probe_issue(probe_issue),
    .s3_valid(s3_valid),
    .s3_probe(s3_probe),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_occupied(s3_occupied),
    .set_held(set_held),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .victim_held(victim_held),
    .tag_write(tag_write),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_id(tag_write_id),
    .tag_write_valid(tag_write_valid),
    .probe_tag_id(probe_tag_id),
    .install_read(install_read),
    .install_write(install_write),
    .install_index(install_index),
    .install_data(install_data),
    .install_read_grant(install_read_grant),
    .install_write_grant(install_write_grant),
    .load_evict(load_evict),
    .load_data(load_data),
    .walk_valid(walk_valid),
    .walk_link(walk_link),
    .walk_tail(walk_tail),
    .walk_ready(walk_ready),
    .result_held(result_held),
    .result_transfer(result_transfer),
    .event_install(event_install),
    .event_evict(event_evict)
  );

  pcore u_pcore (
    .clk(clk),
    .reset_n(reset_n),
    .core_enable(core_enable),
    .cstore_write(cstore_write),
    .cstore_address(cstore_address),
    .cstore_data(cstore_data),
    .cur_valid(cur_valid),
    .cur_hdr(cur_hdr),
    .cur_ctx(cur_ctx),
    .cur_scratch(cur_scratch),
    .cur_hit(cur_hit),
    .cur_parity(cur_parity),
    .ctx_write_en(ctx_write_en),
    .ctx_write_data(ctx_write_data),
    .scratch_write_en(scratch_write_en),
    .scratch_write_data(scratch_write_data),
    .slot_done(slot_done),
    .time_now(time_now),
    .emit_valid(emit_valid),
    .emit_action(emit_action),
    .emit_ready(emit_ready),
    .engine_start(engine_start),
    .engine_op(engine_op),
    .engine_a(engine_a),
    .engine_b(engine_b),
    .engine_hold_valid(engine_hold_valid),
    .engine_hold_start(engine_hold_start),
    .engine_hold_word(engine_hold_word),
    .engine_pool_tail(engine_pool_tail),
    .list_done(list_done),
    .list_fail(list_fail),
    .list_write_rcv_nxt(list_write_rcv_nxt),
    .list_write_hold(list_write_hold),
    .list_rcv_nxt(list_rcv_nxt),
    .list_hold_valid(list_hold_valid),
    .list_hold_start(list_hold_start),
    .list_hold_word(list_hold_word),
    .list_pool_tail(list_pool_tail)
  );

  ooo_engine u_ooo_engine (
    .clk(clk),
    .reset_n(reset_n),
    .engine_start(engine_start),
    .engine_op(engine_op),
    .engine_a(engine_a),
    .engine_b(engine_b),
    .engine_hold_valid(engine_hold_valid),
    .engine_hold_start(engine_hold_start),
    .engine_hold_word(engine_hold_word),
    .engine_pool_tail(engine_pool_tail),
    .list_done(list_done),
    .list_fail(list_fail),
    .list_write_rcv_nxt(list_write_rcv_nxt),
    .list_write_hold(list_write_hold),
    .list_rcv_nxt(list_rcv_nxt),
    .list_hold_valid(list_hold_valid),
    .list_hold_start(list_hold_start),
    .list_hold_word(list_hold_word),
    .list_pool_tail(list_pool_tail),
    .walk_valid(walk_valid),
    .walk_link(walk_link),
    .walk_tail(walk_tail),
    .walk_ready(walk_ready),
    .pool_free(pool_free)
  );

  result_out u_result_out (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .emit_valid(emit_valid),
    .emit_action(emit_action),
    .emit_ready(emit_ready),
    .cur_hdr(cur_hdr),
    .cur_ctx(cur_ctx),
    .cur_hit(cur_hit),
    .cur_index(cur_index),
    .cur_slot(cur_slot),
    .cur_time_hdr(cur_time_hdr),
    .cur_time_ctx(cur_time_ctx),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .event_segment(event_segment),
    .event_miss(event_miss),
    .event_drop(event_drop),
    .held_count(result_held),
    .transfer(result_transfer)
  );

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .reset_n(reset_n),
    .ring_running(ring_running),
    .scan_en(scan_en),
    .core_enable(core_enable),
    .parity_inject(parity_inject),
    .cstore_write(cstore_write),
    .cstore_address(cstore_address),
    .cstore_data(cstore_data),
    .event_segment(event_segment),
    .event_miss(event_miss),
    .event_drop(event_drop),
    .event_parity(event_parity),
    .event_install(event_install),
    .event_evict(event_evict),
    .pool_free(pool_free),
    .time_now(time_now)
  );
endmodule
