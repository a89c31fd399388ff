// Miss/install link, with the miss queue and the install engine.
// A complete install or remove probes the table through the lookup pipeline. An
// install whose ID is already in the table is dropped there. Otherwise, if a slot
// holds the way to be changed, the engine marks it as the victim, waits for the
// slot to write back and probes again. It then writes the tag, reads out the
// victim's context, writes the new context, hands the victim's interval list to
// the walker and sends the EVICT message from the buffer that held the install,
// once the result link has passed every descriptor that it held at the read-out.
module miss_link
  import lovell_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  output logic         miss_valid,
  output logic         miss_first,
  output logic [127:0] miss_data,
  input  logic         miss_ready,
  input  logic         inst_valid,
  input  logic         inst_first,
  input  logic [127:0] inst_data,
  output logic         inst_ready,

  input  logic         table_ready,
  input  logic         miss_push,
  input  logic [95:0]  s3_id,
  input  logic [7:0]   s3_set,
  input  logic         s3_parity,
  output logic [2:0]   miss_space,

  output logic         inst_arrival,
  input  logic         barrier_clear,
  output logic         probe_request,
  output logic         table_claim,
  output logic [95:0]  inst_id,
  output logic         probe_way,
  input  logic         probe_issue,
  input  logic         s3_valid,
  input  logic         s3_probe,
  input  logic         s3_hit,
  input  logic         s3_way,
  input  logic [1:0]   s3_occupied,
  input  logic [1:0]   set_held,
  output logic         victim_valid,
  output logic [8:0]   victim_index,
  input  logic         victim_held,

  output logic         tag_write,
  output logic         tag_write_way,
  output logic [7:0]   tag_write_set,
  output logic [95:0]  tag_write_id,
  output logic         tag_write_valid,
  input  logic [95:0]  probe_tag_id,

  output logic         install_read,
  output logic         install_write,
  output logic [8:0]   install_index,
  output logic [255:0] install_data,
  input  logic         install_read_grant,
  input  logic         install_write_grant,
  input  logic         load_evict,
  input  logic [255:0] load_data,

  output logic         walk_valid,
  output logic [6:0]   walk_link,
  output logic [6:0]   walk_tail,
  input  logic         walk_ready,
  input  logic [1:0]   result_held,
  input  logic         result_transfer,
  output logic         event_install,
  output logic         event_evict
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    ENGINE_RECEIVE,
    ENGINE_READY,
    ENGINE_PROBE,
    ENGINE_WAIT,
    ENGINE_TAG,
    ENGINE_READ,
    ENGINE_WRITE,
    ENGINE_CAPTURE,
    ENGINE_SEND
  } engine_t;

  typedef enum logic [1:0] {
    EXPECT_FIRST,
    EXPECT_LOW,
    EXPECT_HIGH
  } expect_t;

  engine_t engine;
  engine_t engine_next;

  // Inbound pin register
  logic         inst_valid_q;
  logic         inst_first_q;
  logic [127:0] inst_data_q;
  logic         inst_fresh;
  logic         inst_held;
  logic         inst_clk;

  clock_gate u_inst_gate (
    .clk(clk),
    .enable(inst_ready),
    .test_enable(scan_en),
    .gated_clk(inst_clk)
  );

  always_ff @(posedge inst_clk) begin
    inst_valid_q <= inst_valid;
    inst_first_q <= inst_first;
    inst_data_q <= inst_data;
  end

  // A beat taken while the engine finishes a message waits in the pin register
  logic beat_present;
  logic consume;

  assign beat_present = inst_valid_q & (inst_fresh | inst_held);
  assign consume = beat_present & (engine == ENGINE_RECEIVE);
  assign inst_arrival = inst_valid_q & inst_fresh & inst_first_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inst_fresh <= 1'b0;
      inst_held <= 1'b0;
    end else begin
      inst_fresh <= inst_ready;
      inst_held <= beat_present & ~consume;
    end
  end

  // Message framing
  expect_t    expect_beat;
  logic [3:0] beat_type;
  logic       first_install;
  logic       first_remove;
  logic       take_low;
  logic       take_high;
  logic       message_done;

  assign beat_type = inst_data_q[MSG_TYPE_LO +: 4];
  assign first_install = consume & inst_first_q & (beat_type == MSG_INSTALL);
  assign first_remove = consume & inst_first_q & (beat_type == MSG_REMOVE);
  assign take_low = consume & ~inst_first_q & (expect_beat == EXPECT_LOW);
  assign take_high = consume & ~inst_first_q & (expect_beat == EXPECT_HIGH);
  assign message_done = first_remove | take_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_beat <= EXPECT_FIRST;
    end else if (consume) begin
      if (first_install) begin
        expect_beat <= EXPECT_LOW;
      end else if (take_low) begin
        expect_beat <= EXPECT_HIGH;
      end else begin
        expect_beat <= EXPECT_FIRST;
      end
    end
  end

  // Message buffer. The hold link, its valid bit and the pool tail of a context
  // are never stored, which nulls them in an install and in an EVICT alike.
  logic         message_install;
  logic         message_way;
  logic [95:0]  message_id;
  logic [127:0] ctx_low;
  logic [32:0]  ctx_top;
  logic [23:0]  ctx_count;
  logic [55:0]  ctx_mid;
  logic         capture;
  logic         id_clk;
  logic         low_clk;
  logic         high_clk;

  clock_gate u_id_gate (
    .clk(clk),
    .enable(first_install | first_remove | (capture & message_install)),
    .test_enable(scan_en),
    .gated_clk(id_clk)
  );

  always_ff @(posedge id_clk) begin
    if (capture) begin
      message_id <= probe_tag_id;
    end else begin
      message_id <= inst_data_q[95:0];
      message_way <= inst_data_q[MSG_WAY];
      message_install <= first_install;
    end
  end

  clock_gate u_low_gate (
    .clk(clk),
    .enable(take_low | capture),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    ctx_low <= capture ? load_data[127:0] : inst_data_q;
  end

  clock_gate u_high_gate (
    .clk(clk),
    .enable(take_high | capture),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (capture) begin
      ctx_top <= load_data[255:223];
      ctx_count <= load_data[215:192];
      ctx_mid <= load_data[183:128];
    end else begin
      ctx_top <= inst_data_q[127:95];
      ctx_count <= inst_data_q[87:64];
      ctx_mid <= inst_data_q[55:0];
    end
  end

  assign inst_id = message_id;
  assign probe_way = message_way;
  assign install_data = {ctx_top, 7'd0, ctx_count, 8'd0, ctx_mid, ctx_low};

  // Probe outcome
  logic       first_probe;
  logic       probe_back;
  logic       target_now;
  logic       target_way;
  logic [7:0] target_set;
  logic       evict;
  logic       evict_seen;

  assign probe_back = (engine == ENGINE_PROBE) & s3_valid & s3_probe;
  assign target_now = message_install ? message_way : s3_way;

  always_ff @(posedge clk) begin
    if (probe_back) begin
      target_way <= target_now;
      target_set <= s3_set;
      evict <= ~message_install | s3_occupied[message_way];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_probe <= 1'b0;
      victim_valid <= 1'b0;
      evict_seen <= 1'b0;
    end else begin
      first_probe <= message_done | (first_probe & ~probe_issue);
      victim_valid <= (engine_next == ENGINE_WAIT) | (victim_valid & (engine_next != ENGINE_SEND)
                                                                   & (engine_next != ENGINE_RECEIVE));
      evict_seen <= (evict_seen | load_evict) & ~capture;
    end
  end

  assign victim_index = {target_way, target_set};

  // Install engine
  assign probe_request = (engine == ENGINE_READY) & table_ready & (barrier_clear | ~first_probe);
  assign table_claim = (engine == ENGINE_PROBE) | (engine == ENGINE_TAG) | (engine == ENGINE_READ)
                     | (engine == ENGINE_WRITE) | (engine == ENGINE_CAPTURE);
  assign tag_write = engine == ENGINE_TAG;
  assign tag_write_way = target_way;
  assign tag_write_set = target_set;
  assign tag_write_id = message_id;
  assign tag_write_valid = message_install;
  assign install_read = engine == ENGINE_READ;
  assign install_write = engine == ENGINE_WRITE;
  assign install_index = {target_way, target_set};
  assign event_install = install_write_grant;
  assign capture = (engine == ENGINE_CAPTURE) & (load_evict | evict_seen);

  logic evict_queued;
  logic sending;
  logic sending_evict;

  always_comb begin
    engine_next = engine;
    case (engine)
      ENGINE_RECEIVE: begin
        if (message_done) begin
          engine_next = ENGINE_READY;
        end
      end
      ENGINE_READY: begin
        if (probe_issue) begin
          engine_next = ENGINE_PROBE;
        end
      end
      ENGINE_PROBE: begin
        if (probe_back) begin
          // a remove that misses, or an install that hits, ends here
          if (message_install == s3_hit) begin
            engine_next = ENGINE_RECEIVE;
          end else if (set_held[target_now]) begin
            engine_next = ENGINE_WAIT;
          end else begin
            engine_next = ENGINE_TAG;
          end
        end
      end
      ENGINE_WAIT: begin
        if (~victim_held) begin
          engine_next = ENGINE_READY;
        end
      end
      ENGINE_TAG: begin
        engine_next = evict ? ENGINE_READ : ENGINE_WRITE;
      end
      ENGINE_READ: begin
        if (install_read_grant) begin
          engine_next = message_install ? ENGINE_WRITE : ENGINE_CAPTURE;
        end
      end
      ENGINE_WRITE: begin
        if (install_write_grant) begin
          engine_next = evict ? ENGINE_CAPTURE : ENGINE_RECEIVE;
        end
      end
      ENGINE_CAPTURE: begin
        if (capture) begin
          engine_next = ENGINE_SEND;
        end
      end
      // ENGINE_SEND
      default: begin
        if (~evict_queued & ~(sending & sending_evict) & ~walk_valid) begin
          engine_next = ENGINE_RECEIVE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine <= ENGINE_RECEIVE;
      inst_ready <= 1'b0;
    end else begin
      engine <= engine_next;
      inst_ready <= table_ready & (engine_next == ENGINE_RECEIVE);
    end
  end

  // Walker hand-off of the victim's interval list
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
    end else if (capture) begin
      walk_valid <= load_data[191];
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      walk_link <= load_data[190:184];
      walk_tail <= load_data[222:216];
    end
  end

  // Miss queue
  logic [95:0]  queue_id [QUEUE_DEPTH];
  logic [7:0]   queue_set [QUEUE_DEPTH];
  logic         queue_parity [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_pop;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [95:0] id_reg;
    logic [7:0]  set_reg;
    logic        parity_reg;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(miss_push & (queue_tail == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_reg <= s3_id;
      set_reg <= s3_set;
      parity_reg <= s3_parity;
    end

    assign queue_id[e] = id_reg;
    assign queue_set[e] = set_reg;
    assign queue_parity[e] = parity_reg;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(miss_push);
      queue_count <= queue_count + 3'(miss_push) - 3'(queue_pop);
    end
  end

  assign miss_space = 3'(QUEUE_DEPTH) - queue_count;

  // Descriptors ahead of the EVICT
  // A descriptor of the victim may still wait in the result link when its context is
  // read out. The EVICT starts only once every descriptor held there at that edge has
  // been taken, so that a reset that cuts one of them also cuts the EVICT. Later
  // descriptors queue behind those and are not waited for.
  logic [1:0] descriptors_ahead;
  logic [1:0] ahead_start;

  assign ahead_start = capture ? result_held : descriptors_ahead;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptors_ahead <= '0;
    end else begin
      descriptors_ahead <= ahead_start - 2'((ahead_start != 2'd0) & result_transfer);
    end
  end

  // Outbound beats. miss_valid stays high with the same beat until an edge with
  // miss_ready high takes it, and miss_ready feeds registers only. The
  // sender learns of the transfer a cycle later, and miss_valid is low in that cycle.
  logic         miss_ready_q;
  logic         check;
  logic         taken;
  logic         message_end;
  logic [1:0]   beat;
  logic [1:0]   beat_next;
  logic         still_sending;
  logic         start_evict;
  logic         start_miss;
  logic         offer;
  logic         offer_miss;
  logic [1:0]   next_head;
  logic [127:0] offer_data;
  logic         out_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_ready_q <= 1'b0;
      check <= 1'b0;
    end else begin
      miss_ready_q <= miss_ready;
      check <= miss_valid;
    end
  end

  assign taken = check & miss_ready_q;

  assign message_end = taken & (~sending_evict | (beat == 2'd2));
  assign queue_pop = taken & ~sending_evict;
  assign still_sending = sending & ~message_end;
  assign start_evict = ~still_sending & evict_queued & (descriptors_ahead == 2'd0);
  assign start_miss = ~still_sending & ~evict_queued & (queue_count != 3'(queue_pop));
  assign offer = ~miss_valid & (still_sending | start_evict | start_miss);
  assign next_head = queue_head + 2'(queue_pop);
  assign event_evict = taken & sending_evict & (beat == 2'd0);

  always_comb begin
    if (still_sending) begin
      beat_next = beat + 2'(taken);
    end else begin
      beat_next = 2'd0;
    end
  end

  assign offer_miss = still_sending ? ~sending_evict : start_miss;

  always_comb begin
    if (offer_miss) begin
      offer_data = {15'd0, queue_parity[next_head], MSG_MISS, 3'd0, 1'b0, queue_set[next_head],
                    queue_id[next_head]};
    end else if (beat_next == 2'd0) begin
      offer_data = {15'd0, 1'b0, MSG_EVICT, 3'd0, target_way, target_set, message_id};
    end else if (beat_next == 2'd1) begin
      offer_data = ctx_low;
    end else begin
      offer_data = {ctx_top, 7'd0, ctx_count, 8'd0, ctx_mid};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending <= 1'b0;
      sending_evict <= 1'b0;
      evict_queued <= 1'b0;
      beat <= '0;
      miss_valid <= 1'b0;
      miss_first <= 1'b0;
    end else begin
      if (~miss_valid) begin
        sending <= still_sending | start_evict | start_miss;
        beat <= beat_next;
        if (start_evict) begin
          sending_evict <= 1'b1;
        end else if (start_miss) begin
          sending_evict <= 1'b0;
        end
      end
      evict_queued <= (evict_queued & ~(start_evict & ~miss_valid)) | (capture & evict);
      miss_valid <= offer | (miss_valid & ~miss_ready);
      if (offer) begin
        miss_first <= beat_next == 2'd0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(offer),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    miss_data <= offer_data;
  end

endmodule
