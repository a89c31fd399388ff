// Result descriptor assembly and the result link. A finish from the core puts the
// descriptor into a one-entry queue, which feeds the output register. res_valid stays
// high with the same descriptor until an edge with res_ready high takes it. The rest
// of the link learns of the transfer from a registered copy of res_ready a cycle later,
// and res_valid is low in that cycle.
module result_out
  import lovell_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // finish from the core
  input  logic                 emit_valid,
  input  logic [3:0]           emit_action,
  output logic                 emit_ready,

  // current slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         cur_hdr,
  input  logic [255:0]         cur_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 cur_hit,
  input  logic [INDEX_BITS-1:0] cur_index,
  input  logic [SLOT_BITS-1:0] cur_slot,
  input  logic [15:0]          cur_time_hdr,
  input  logic [15:0]          cur_time_ctx,

  // result link
  output logic                 res_valid,
  output logic [255:0]         res_data,
  input  logic                 res_ready,

  // counter events
  output logic                 event_segment,
  output logic                 event_miss,
  output logic                 event_drop,

  // descriptors held, and each one taken, for the miss link's EVICT
  output logic [1:0]           held_count,
  output logic                 transfer
);

  logic [255:0] descriptor;
  logic         queue_valid;
  logic [255:0] queue_data;
  logic         out_valid;
  logic [255:0] out_data;
  logic         holding;
  logic         offered;
  logic         ready_pin;
  logic         taken;
  logic         load_out;
  logic         queue_clk;
  logic         out_clk;
  logic [3:0]   out_action;

  // Descriptor
  // A miss has no context, so rcv_nxt, state and the way bit go out as zero.
  assign descriptor[RES_ID_LO +: 96] = cur_hdr[HDR_ID_LO +: 96];
  assign descriptor[RES_SEQ_LO +: 32] = cur_hdr[HDR_SEQ_LO +: 32];
  assign descriptor[RES_RCV_NXT_LO +: 32] = cur_hit ? cur_ctx[31:0] : 32'd0;
  assign descriptor[RES_LEN_LO +: 16] = cur_hdr[HDR_LEN_LO +: 16];
  assign descriptor[RES_HANDLE_LO +: 16] = cur_hdr[HDR_HANDLE_LO +: 16];
  assign descriptor[RES_TIME_HDR_LO +: 16] = cur_time_hdr;
  assign descriptor[RES_TIME_CTX_LO +: 16] = cur_time_ctx;
  assign descriptor[RES_ACTION_LO +: 4] = emit_action;
  assign descriptor[RES_STATE_LO +: 4] = cur_hit ? cur_ctx[123:120] : 4'd0;
  assign descriptor[RES_INDEX_LO +: INDEX_BITS] = {cur_hit & cur_index[INDEX_BITS-1], cur_index[SET_BITS-1:0]};
  assign descriptor[RES_HIT] = cur_hit;
  assign descriptor[RES_SLOT_LO +: SLOT_BITS] = cur_slot;
  assign descriptor[RES_FLAGS_LO +: 8] = cur_hdr[HDR_FLAGS_LO +: 8];
  assign descriptor[255:253] = 3'd0;

  // Queue
  // emit_ready is a registered full flag. The core checks it one cycle before it
  // emits, and only the core fills the queue, so the room is still there.
  assign emit_ready = !queue_valid;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(emit_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data <= descriptor;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= emit_valid | (queue_valid & !load_out);
    end
  end

  // Result link
  always_ff @(posedge clk) begin
    ready_pin <= res_ready;
  end

  assign taken = offered & ready_pin;
  assign load_out = !out_valid & queue_valid;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= queue_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      holding <= 1'b0;
      offered <= 1'b0;
    end else begin
      offered <= out_valid;
      if (out_valid) begin
        out_valid <= !res_ready;
      end else if (queue_valid) begin
        out_valid <= 1'b1;
        holding <= 1'b1;
      end else begin
        holding <= 1'b0;
      end
    end
  end

  assign res_valid = out_valid;
  assign res_data = out_data;

  // Occupancy, with a descriptor that enters the queue in this cycle. A transfer is
  // known a cycle after its edge, when the output register still counts it.
  assign held_count = 2'(holding) + 2'(queue_valid) + 2'(emit_valid);
  assign transfer = taken;

  // Events
  assign out_action = out_data[RES_ACTION_LO +: 4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_segment <= 1'b0;
      event_miss <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_segment <= taken;
      event_miss <= taken & ((out_action == ACT_MISS) || (out_action == ACT_PARITY));
      event_drop <= taken & ((out_action == ACT_DROP_WINDOW) || (out_action == ACT_DROP_POOL) || (out_action == ACT_DROP_STATE));
    end
  end

endmodule
