// Working slots between the lookup pipeline and the protocol core.
// A header takes a free slot the cycle after it is accepted, and the slot is
// allocated to its connection in cycle 3. A slot whose connection an older
// slot already holds reads no memory, and takes the context from the older
// slot when the core finishes it. Slots run strictly in arrival order, and a
// hit slot with no newer slot of its connection writes its context back.
module slot_file
  import lovell_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [31:0]          time_now,

  input  logic                 hdr_take,
  input  logic [215:0]         hdr_fields,
  input  logic [15:0]          hdr_time,
  input  logic [7:0]           hdr_set,
  output logic [SLOT_BITS:0]   slots_free,

  output logic                 issue_pending,
  output logic                 issue_from_pin,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic [95:0]          replay_id,
  output logic [7:0]           replay_set,
  input  logic                 issue_header,
  input  logic                 inst_arrival,
  output logic                 barrier_clear,

  input  logic                 s3_valid,
  input  logic                 s3_probe,
  input  logic [SLOT_BITS-1:0] s3_slot,
  input  logic [7:0]           s3_set,
  input  logic                 s3_hit,
  input  logic                 s3_way,
  input  logic                 s3_parity,
  input  logic                 victim_valid,
  input  logic [8:0]           victim_index,
  output logic                 flush,
  output logic                 miss_push,
  output logic [1:0]           set_held,
  output logic                 victim_held,
  output logic                 event_parity,

  input  logic                 fast_load_grant,
  output logic                 load_request,
  output logic [SLOT_BITS-1:0] load_request_slot,
  output logic [8:0]           load_request_index,
  input  logic                 load_grant,
  input  logic                 load_valid,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic [255:0]         load_data,
  output logic                 writeback_valid,
  output logic [8:0]           writeback_index,
  output logic [255:0]         writeback_data,

  output logic                 cur_valid,
  output logic [SLOT_BITS-1:0] cur_slot,
  output logic [255:0]         cur_hdr,
  output logic [255:0]         cur_ctx,
  output logic [255:0]         cur_scratch,
  output logic                 cur_hit,
  output logic                 cur_parity,
  output logic [8:0]           cur_index,
  output logic [15:0]          cur_time_hdr,
  output logic [15:0]          cur_time_ctx,
  input  logic [7:0]           ctx_write_en,
  input  logic [255:0]         ctx_write_data,
  input  logic [7:0]           scratch_write_en,
  input  logic [255:0]         scratch_write_data,
  input  logic                 slot_done
);

  // Slot numbers inside the file use just the bits that NUM_SLOTS needs
  localparam int WIDTH = $clog2(NUM_SLOTS);
  localparam int COUNT_BITS = SLOT_BITS + 1;

  typedef logic [WIDTH-1:0] slot_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_RESERVED,
    SLOT_LOAD_WAIT,
    SLOT_LOADING,
    SLOT_CHAINED,
    SLOT_READY
  } slot_state_t;

  slot_state_t  state [NUM_SLOTS];
  logic [215:0] header [NUM_SLOTS];
  logic [15:0]  time_hdr [NUM_SLOTS];
  logic [15:0]  time_ctx [NUM_SLOTS];
  logic [7:0]   set [NUM_SLOTS];
  logic         way [NUM_SLOTS];
  logic         hit [NUM_SLOTS];
  logic         parity [NUM_SLOTS];
  logic         tail [NUM_SLOTS];
  slot_t        predecessor [NUM_SLOTS];
  logic [255:0] slot_ctx [NUM_SLOTS];
  logic [255:0] scratch [NUM_SLOTS];

  slot_t s3_slot_local;
  slot_t load_slot_local;

  assign s3_slot_local = s3_slot[WIDTH-1:0];
  assign load_slot_local = load_slot[WIDTH-1:0];

  // Order queue: position 0 is the current slot, then the allocated slots,
  // then the reserved slots, first those whose lookup is in flight.
  slot_t [NUM_SLOTS-1:0] order;
  count_t               total;
  count_t               allocated;
  count_t               issued;
  logic                 head_waiting;
  logic [NUM_SLOTS-1:0] barrier;
  slot_t                cur;
  logic                 pop;

  assign cur = order[0];
  assign cur_valid = (allocated != '0) & (state[cur] == SLOT_READY);
  assign pop = slot_done;

  // Free slots
  logic [NUM_SLOTS-1:0] free_mask;
  slot_t                reserve_slot;

  always_comb begin
    slots_free = '0;
    reserve_slot = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      free_mask[i] = state[i] == SLOT_FREE;
      slots_free = slots_free + (SLOT_BITS + 1)'(free_mask[i]);
      if (free_mask[i]) begin
        reserve_slot = slot_t'(i);
      end
    end
  end

  // Lookup issue
  count_t unissued;
  count_t issue_position;
  slot_t  candidate;
  slot_t  issue_slot_local;

  assign unissued = total - allocated - issued;
  assign issue_position = allocated + issued;
  assign candidate = order[issue_position[WIDTH-1:0]];
  assign issue_from_pin = hdr_take & (unissued == '0);
  assign issue_pending = ~head_waiting & ((unissued != '0) | hdr_take);
  assign issue_slot_local = issue_from_pin ? reserve_slot : candidate;
  assign issue_slot = (SLOT_BITS)'(issue_slot_local);
  assign replay_id = header[candidate][95:0];
  assign replay_set = set[candidate];

  // Cycle 3: stop, allocate, chain
  logic                 header_op;
  logic                 stop;
  logic                 alloc;
  logic [NUM_SLOTS-1:0] allocated_mask;
  logic [NUM_SLOTS-1:0] match;
  logic                 chain;
  slot_t                chain_target;
  logic                 fast_forward;

  assign header_op = s3_valid & ~s3_probe;
  assign stop = header_op & s3_hit & victim_valid & ({s3_way, s3_set} == victim_index);
  assign alloc = header_op & ~stop;
  assign flush = stop;
  assign miss_push = alloc & ~s3_hit;
  assign event_parity = alloc & s3_parity;

  always_comb begin
    set_held = '0;
    victim_held = 1'b0;
    chain_target = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      allocated_mask[i] = (state[i] == SLOT_LOAD_WAIT) | (state[i] == SLOT_LOADING)
                        | (state[i] == SLOT_CHAINED) | (state[i] == SLOT_READY);
      match[i] = allocated_mask[i] & hit[i] & tail[i] & (way[i] == s3_way) & (set[i] == s3_set);
      if (match[i]) begin
        chain_target = slot_t'(i);
      end
      if (allocated_mask[i] & hit[i] & (set[i] == s3_set)) begin
        set_held[way[i]] = 1'b1;
      end
      if (allocated_mask[i] & hit[i] & ({way[i], set[i]} == victim_index)) begin
        victim_held = 1'b1;
      end
    end
  end

  // Selects that reach the context registers stay one-hot, to keep the
  // cycle-3 match short in front of their 256-bit fan-out.
  logic [NUM_SLOTS-1:0] current_mask;
  logic                 match_current;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      current_mask[i] = cur == slot_t'(i);
    end
  end

  assign match_current = |(match & current_mask);
  assign chain = alloc & s3_hit & (|match);
  assign fast_forward = alloc & s3_hit & slot_done & match_current;

  // Slot switch: forward to the newer slot or write back
  logic [NUM_SLOTS-1:0] successor;
  logic                 has_successor;
  logic [255:0]         final_ctx;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      successor[i] = (state[i] == SLOT_CHAINED) & (predecessor[i] == cur);
    end
  end

  // The core may write the context in the cycle it finishes the slot
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      final_ctx[32*w +: 32] = ctx_write_en[w] ? ctx_write_data[32*w +: 32] : slot_ctx[cur][32*w +: 32];
    end
  end

  assign has_successor = |successor;
  assign writeback_valid = slot_done & hit[cur] & ~has_successor & ~fast_forward;
  assign writeback_index = {way[cur], set[cur]};
  assign writeback_data = final_ctx;

  // Context load requests
  logic [NUM_SLOTS-1:0] wait_mask;
  slot_t                load_request_local;

  always_comb begin
    load_request_local = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      wait_mask[i] = state[i] == SLOT_LOAD_WAIT;
      if (wait_mask[i]) begin
        load_request_local = slot_t'(i);
      end
    end
  end

  assign load_request = |wait_mask;
  assign load_request_slot = (SLOT_BITS)'(load_request_local);
  assign load_request_index = {way[load_request_local], set[load_request_local]};

  // Order queue and counts
  count_t push_position;

  assign push_position = total - count_t'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total <= '0;
      allocated <= '0;
      issued <= '0;
      for (int k = 0; k < NUM_SLOTS; k++) begin
        order[k] <= '0;
      end
    end else begin
      total <= push_position + count_t'(hdr_take);
      allocated <= allocated - count_t'(pop) + count_t'(alloc);
      if (stop) begin
        issued <= '0;
      end else begin
        issued <= issued - count_t'(alloc) + count_t'(issue_header);
      end
      for (int k = 0; k < NUM_SLOTS; k++) begin
        if (hdr_take & (push_position == count_t'(k))) begin
          order[k] <= reserve_slot;
        end else if (pop & (k < NUM_SLOTS - 1)) begin
          order[k] <= order[(k + 1) % NUM_SLOTS];
        end
      end
    end
  end

  // A stopped header waits for the victim to leave before it looks up again
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_waiting <= 1'b0;
    end else begin
      head_waiting <= stop | (head_waiting & victim_valid);
    end
  end

  // Headers accepted before an install's first beat finish their lookup
  // before its probe, stopped and replayed ones included.
  logic [NUM_SLOTS-1:0] reserved_mask;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      reserved_mask[i] = (state[i] == SLOT_RESERVED) | (hdr_take & (reserve_slot == slot_t'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      barrier <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        barrier[i] <= (barrier[i] | (inst_arrival & reserved_mask[i]))
                    & ~(alloc & (s3_slot_local == slot_t'(i)));
      end
    end
  end

  assign barrier_clear = ~|barrier;

  // Slots
  logic [15:0] time_next;

  assign time_next = time_now[15:0] + 16'd1;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    logic        reserve_here;
    logic        alloc_here;
    logic        current_here;
    logic        load_here;
    logic        forward_here;
    logic        ready_here;
    logic        header_clk;
    slot_state_t state_reg;
    logic [15:0] time_ctx_reg;
    logic        way_reg;
    logic        hit_reg;
    logic        parity_reg;
    logic        tail_reg;
    slot_t       predecessor_reg;

    assign reserve_here = hdr_take & (reserve_slot == slot_t'(i));
    assign alloc_here = alloc & (s3_slot_local == slot_t'(i));
    assign current_here = cur_valid & (cur == slot_t'(i));
    assign load_here = load_valid & (load_slot_local == slot_t'(i)) & (state_reg == SLOT_LOADING);
    assign forward_here = slot_done & (successor[i] | (alloc_here & s3_hit & match_current));
    assign ready_here = load_here | forward_here | (alloc_here & ~s3_hit);

    // Slot state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state_reg <= SLOT_FREE;
      end else begin
        case (state_reg)
          SLOT_FREE: begin
            if (reserve_here) begin
              state_reg <= SLOT_RESERVED;
            end
          end
          SLOT_RESERVED: begin
            if (alloc_here) begin
              if (~s3_hit | fast_forward) begin
                state_reg <= SLOT_READY;
              end else if (chain) begin
                state_reg <= SLOT_CHAINED;
              end else if (fast_load_grant) begin
                state_reg <= SLOT_LOADING;
              end else begin
                state_reg <= SLOT_LOAD_WAIT;
              end
            end
          end
          SLOT_LOAD_WAIT: begin
            if (load_grant & (load_request_local == slot_t'(i))) begin
              state_reg <= SLOT_LOADING;
            end
          end
          SLOT_LOADING: begin
            if (load_here) begin
              state_reg <= SLOT_READY;
            end
          end
          SLOT_CHAINED: begin
            if (forward_here) begin
              state_reg <= SLOT_READY;
            end
          end
          // SLOT_READY
          default: begin
            if (pop & (cur == slot_t'(i))) begin
              state_reg <= SLOT_FREE;
            end
          end
        endcase
      end
    end

    // Lookup result and stamp
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        way_reg <= s3_way;
        hit_reg <= s3_hit;
        parity_reg <= s3_parity;
        predecessor_reg <= chain_target;
      end
      if (alloc_here) begin
        tail_reg <= s3_hit;
      end else if (chain & ~fast_forward & match[i]) begin
        tail_reg <= 1'b0;
      end
      if (ready_here) begin
        time_ctx_reg <= time_next;
      end
    end

    assign state[i] = state_reg;
    assign way[i] = way_reg;
    assign hit[i] = hit_reg;
    assign parity[i] = parity_reg;
    assign tail[i] = tail_reg;
    assign predecessor[i] = predecessor_reg;
    assign time_ctx[i] = time_ctx_reg;

    // Header
    logic [215:0] header_reg;
    logic [15:0]  time_hdr_reg;
    logic [7:0]   set_reg;

    clock_gate u_header_gate (
      .clk(clk),
      .enable(reserve_here),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_reg <= hdr_fields;
      time_hdr_reg <= hdr_time;
      set_reg <= hdr_set;
    end

    assign header[i] = header_reg;
    assign time_hdr[i] = time_hdr_reg;
    assign set[i] = set_reg;

    // Context and scratch words
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        ctx_enable;
      logic        ctx_clk;
      logic        scratch_clk;
      logic [31:0] ctx_reg;
      logic [31:0] scratch_reg;

      assign ctx_enable = load_here | forward_here | (current_here & ctx_write_en[w]);

      clock_gate u_ctx_gate (
        .clk(clk),
        .enable(ctx_enable),
        .test_enable(scan_en),
        .gated_clk(ctx_clk)
      );

      always_ff @(posedge ctx_clk) begin
        if (load_here) begin
          ctx_reg <= load_data[32*w +: 32];
        end else if (forward_here) begin
          ctx_reg <= final_ctx[32*w +: 32];
        end else begin
          ctx_reg <= ctx_write_data[32*w +: 32];
        end
      end

      clock_gate u_scratch_gate (
        .clk(clk),
        .enable(current_here & scratch_write_en[w]),
        .test_enable(scan_en),
        .gated_clk(scratch_clk)
      );

      always_ff @(posedge scratch_clk) begin
        scratch_reg <= scratch_write_data[32*w +: 32];
      end

      assign slot_ctx[i][32*w +: 32] = ctx_reg;
      assign scratch[i][32*w +: 32] = scratch_reg;
    end
  end

  // Current slot to the core
  assign cur_slot = (SLOT_BITS)'(cur);
  assign cur_hdr = {40'd0, header[cur]};
  assign cur_ctx = slot_ctx[cur];
  assign cur_scratch = scratch[cur];
  assign cur_hit = hit[cur];
  assign cur_parity = parity[cur] & ~hit[cur];
  assign cur_index = {way[cur], set[cur]};
  assign cur_time_hdr = time_hdr[cur];
  assign cur_time_ctx = time_ctx[cur];

endmodule
