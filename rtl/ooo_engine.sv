// Out-of-order engine. A connection keeps its out-of-order data as intervals sorted by
// start: the first one (H) sits in the context and the rest are entries of the shared
// 128-entry pool. The merge sequencer runs one absorb, store or release for the core.
// It spends a prepare and an evaluate cycle on H and on each of at most two pool
// entries, which also take a load cycle, and makes at most one pool write. A walker
// frees the entries of released lists, using the read port only in cycles when the
// sequencer leaves it idle.
module ooo_engine
  import lovell_pkg::*;
  import pcore_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // requests from the core
  input  logic        engine_start,
  input  logic [1:0]  engine_op,
  input  logic [31:0] engine_a,
  input  logic [31:0] engine_b,
  input  logic        engine_hold_valid,
  input  logic [31:0] engine_hold_start,
  input  logic [31:0] engine_hold_word,

  // list update for the core
  output logic        list_done,
  output logic        list_fail,
  output logic        list_write_rcv_nxt,
  output logic        list_write_hold,
  output logic [31:0] list_rcv_nxt,
  output logic        list_hold_valid,
  output logic [31:0] list_hold_start,
  output logic [31:0] list_hold_word,

  // lists released by evictions and removes
  input  logic        walk_valid,
  input  logic [6:0]  walk_link,
  output logic        walk_ready,

  output logic [7:0]  pool_free
);

  localparam int GROUPS = POOL_ENTRIES / 8;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    HELD,
    LOAD,
    ENTRY
  } step_t;

  step_t       step;
  step_t       step_next;
  logic [1:0]  op;
  logic        done;
  logic        done_next;
  logic        fail;
  logic        fail_next;

  // N is the new interval of a store, or [n_start, r) during an absorb. After a store
  // merges N into H, N holds the union while P1 is checked.
  logic [31:0] n_start;
  logic [31:0] n_start_next;
  logic [31:0] n_end;
  logic [31:0] n_end_next;
  logic        second;
  logic        second_next;
  logic        from_pool;
  logic        from_pool_next;
  logic        joining;
  logic        joining_next;

  // X is the interval under evaluation: H first, then P1 and P2 from the pool.
  logic [31:0] x_start;
  logic [31:0] x_start_next;
  logic [23:0] x_len;
  logic [23:0] x_len_next;
  logic [31:0] x_end;
  logic [31:0] x_end_next;
  logic [6:0]  x_link;
  logic [6:0]  x_link_next;
  logic        x_link_valid;
  logic        x_link_valid_next;
  logic [6:0]  x_address;
  logic [6:0]  x_address_next;

  // H as it will be written back
  logic        h_valid;
  logic        h_valid_next;
  logic [31:0] h_start;
  logic [31:0] h_start_next;
  logic [23:0] h_len;
  logic [23:0] h_len_next;
  logic [6:0]  h_link;
  logic [6:0]  h_link_next;
  logic        h_link_valid;
  logic        h_link_valid_next;

  logic        read_now;
  logic        free_now;
  logic [6:0]  free_index;
  logic        alloc_now;
  logic        free_pending;
  logic [6:0]  free_pending_index;
  logic        alloc_pending;
  logic [6:0]  alloc_pending_index;
  logic        store_now;
  logic [6:0]  store_address;
  logic [63:0] store_data;
  logic        handoff;

  logic        pool_read_enable;
  logic [6:0]  pool_read_address;
  logic [63:0] pool_read_data;
  logic        pool_write;
  logic [6:0]  pool_write_address;
  logic [63:0] pool_write_data;

  logic [127:0] free_map;
  logic [7:0]   free_count;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_any_q;
  logic [2:0]   group_lowest [GROUPS];
  logic [2:0]   group_lowest_q [GROUPS];
  logic [6:0]   lowest_free;
  logic [6:0]   alloc_index;
  logic         alloc_any;

  logic        release_queued;
  logic [6:0]  release_link;
  logic        walker_busy;
  logic        walker_capture;
  logic [6:0]  walk_pointer;
  logic        walker_read;
  logic        walker_free;
  logic        engine_port;

  // Interval relations
  // a lies before b when b - a is in [1, 2^31 - 1]. The mirrored test on a - b is made
  // from the same difference, which saves an adder per pair.
  logic [31:0] end_minus_x_start;
  logic [31:0] x_end_minus_start;
  logic [31:0] x_start_minus_start;
  logic [31:0] end_minus_x_end;
  logic [31:0] n_length;
  logic        n_before_x;
  logic        x_reaches_n;
  logic        n_reaches_x;
  logic        touches;
  logic        n_first;
  logic        n_last;
  logic        x_after_end;
  logic [31:0] union_start;
  logic [31:0] union_end;
  logic [31:0] union_length;
  logic [31:0] join_length;
  logic [31:0] later_end;
  logic        union_fits;
  logic        join_fits;

  assign end_minus_x_start = n_end - x_start;
  assign x_end_minus_start = x_end - n_start;
  assign x_start_minus_start = x_start - n_start;
  assign end_minus_x_end = n_end - x_end;
  assign n_length = n_end - n_start;

  assign n_before_x = end_minus_x_start[31] & (|end_minus_x_start[30:0]);
  assign x_reaches_n = !n_before_x;
  assign n_reaches_x = !(x_end_minus_start[31] & (|x_end_minus_start[30:0]));
  assign touches = x_reaches_n & n_reaches_x;
  assign n_first = (|x_start_minus_start) & !x_start_minus_start[31];
  assign n_last = (|end_minus_x_end) & !end_minus_x_end[31];
  assign x_after_end = end_minus_x_end[31] & (|end_minus_x_end[30:0]);

  assign union_start = n_first ? n_start : x_start;
  assign union_end = n_last ? n_end : x_end;

  always_comb begin
    case ({n_first, n_last})
      2'b11: union_length = n_length;
      2'b10: union_length = x_end_minus_start;
      2'b01: union_length = end_minus_x_start;
      default: union_length = {8'd0, x_len};
    endcase
  end

  assign join_length = n_last ? n_length : x_end_minus_start;
  assign later_end = x_after_end ? x_end : n_end;
  assign union_fits = (union_length[31:24] == 8'd0);
  assign join_fits = (join_length[31:24] == 8'd0);

  // Merge sequencer
  always_comb begin
    step_next = step;
    done_next = 1'b0;
    fail_next = fail;
    n_start_next = n_start;
    n_end_next = n_end;
    second_next = second;
    from_pool_next = from_pool;
    joining_next = joining;
    x_start_next = x_start;
    x_len_next = x_len;
    x_end_next = x_end;
    x_link_next = x_link;
    x_link_valid_next = x_link_valid;
    x_address_next = x_address;
    h_valid_next = h_valid;
    h_start_next = h_start;
    h_len_next = h_len;
    h_link_next = h_link;
    h_link_valid_next = h_link_valid;
    read_now = 1'b0;
    free_now = 1'b0;
    free_index = x_link;
    alloc_now = 1'b0;
    store_now = 1'b0;
    store_address = x_address;
    store_data = {x_link_valid, x_link, x_len, x_start};
    handoff = 1'b0;

    case (step)
      IDLE: begin
        if (engine_start) begin
          step_next = PREPARE;
          from_pool_next = 1'b0;
          fail_next = 1'b0;
          n_start_next = engine_a;
          n_end_next = engine_b;
          second_next = 1'b0;
          joining_next = 1'b0;
          x_start_next = engine_hold_start;
          x_len_next = engine_hold_word[23:0];
          x_link_next = engine_hold_word[30:24];
          x_link_valid_next = engine_hold_word[31];
          h_valid_next = engine_hold_valid;
          h_start_next = engine_hold_start;
          h_len_next = engine_hold_word[23:0];
          h_link_next = engine_hold_word[30:24];
          h_link_valid_next = engine_hold_word[31];
        end
      end

      HELD: begin
        case (op)
          LIST_ABSORB: begin
            if (!h_valid || !x_reaches_n) begin
              step_next = IDLE;
              done_next = 1'b1;
            end else begin
              n_end_next = later_end;
              if (!x_link_valid) begin
                h_valid_next = 1'b0;
                h_start_next = 32'd0;
                h_len_next = 24'd0;
                h_link_next = 7'd0;
                step_next = IDLE;
                done_next = 1'b1;
              end else begin
                read_now = 1'b1;
                free_now = 1'b1;
                x_address_next = x_link;
                step_next = LOAD;
              end
            end
          end

          LIST_STORE: begin
            if (!h_valid) begin
              h_valid_next = 1'b1;
              h_start_next = n_start;
              h_len_next = n_length[23:0];
              h_link_next = 7'd0;
              h_link_valid_next = 1'b0;
              step_next = IDLE;
              done_next = 1'b1;
            end else if (n_before_x) begin
              step_next = IDLE;
              done_next = 1'b1;
              if (!alloc_any) begin
                fail_next = 1'b1;
              end else begin
                alloc_now = 1'b1;
                store_now = 1'b1;
                store_address = alloc_index;
                h_start_next = n_start;
                h_len_next = n_length[23:0];
                h_link_next = alloc_index;
                h_link_valid_next = 1'b1;
              end
            end else if (touches) begin
              if (!union_fits) begin
                fail_next = 1'b1;
                step_next = IDLE;
                done_next = 1'b1;
              end else begin
                h_start_next = union_start;
                h_len_next = union_length[23:0];
                if (x_link_valid) begin
                  n_start_next = union_start;
                  n_end_next = union_end;
                  joining_next = 1'b1;
                  read_now = 1'b1;
                  x_address_next = x_link;
                  step_next = LOAD;
                end else begin
                  step_next = IDLE;
                  done_next = 1'b1;
                end
              end
            end else if (!x_link_valid) begin
              step_next = IDLE;
              done_next = 1'b1;
              if (!alloc_any) begin
                fail_next = 1'b1;
              end else begin
                alloc_now = 1'b1;
                store_now = 1'b1;
                store_address = alloc_index;
                store_data = {1'b0, 7'd0, n_length[23:0], n_start};
                h_link_next = alloc_index;
                h_link_valid_next = 1'b1;
              end
            end else begin
              read_now = 1'b1;
              x_address_next = x_link;
              step_next = LOAD;
            end
          end

          default: begin
            if (!x_link_valid || !release_queued) begin
              handoff = x_link_valid;
              h_valid_next = 1'b0;
              h_start_next = 32'd0;
              h_len_next = 24'd0;
              h_link_next = 7'd0;
              h_link_valid_next = 1'b0;
              step_next = IDLE;
              done_next = 1'b1;
            end
          end
        endcase
      end

      PREPARE: begin
        x_end_next = x_start + {8'd0, x_len};
        step_next = from_pool ? ENTRY : HELD;
      end

      LOAD: begin
        x_start_next = pool_read_data[31:0];
        x_len_next = pool_read_data[55:32];
        x_link_next = pool_read_data[62:56];
        x_link_valid_next = pool_read_data[63];
        from_pool_next = 1'b1;
        step_next = PREPARE;
      end

      default: begin
        step_next = IDLE;
        done_next = 1'b1;
        if (op == LIST_ABSORB) begin
          if (x_reaches_n && (!second || !x_link_valid)) begin
            n_end_next = later_end;
          end
          if (x_reaches_n && !x_link_valid) begin
            h_valid_next = 1'b0;
            h_start_next = 32'd0;
            h_len_next = 24'd0;
            h_link_next = 7'd0;
            h_link_valid_next = 1'b0;
          end else if (x_reaches_n && !second) begin
            read_now = 1'b1;
            free_now = 1'b1;
            x_address_next = x_link;
            second_next = 1'b1;
            step_next = LOAD;
            done_next = 1'b0;
          end else begin
            h_start_next = x_start;
            h_len_next = x_len;
            h_link_next = x_link;
            h_link_valid_next = x_link_valid;
          end
        end else if (joining) begin
          if (x_reaches_n) begin
            if (!join_fits) begin
              fail_next = 1'b1;
            end else begin
              h_len_next = join_length[23:0];
              h_link_next = x_link;
              h_link_valid_next = x_link_valid;
              free_now = 1'b1;
              free_index = x_address;
            end
          end
        end else if (!second && n_before_x) begin
          if (!alloc_any) begin
            fail_next = 1'b1;
          end else begin
            alloc_now = 1'b1;
            store_now = 1'b1;
            store_address = alloc_index;
            store_data = {1'b1, x_address, n_length[23:0], n_start};
            h_link_next = alloc_index;
            h_link_valid_next = 1'b1;
          end
        end else if (touches) begin
          if (!union_fits) begin
            fail_next = 1'b1;
          end else begin
            store_now = 1'b1;
            store_data = {x_link_valid, x_link, union_length[23:0], union_start};
          end
        end else if (!second && x_link_valid) begin
          read_now = 1'b1;
          x_address_next = x_link;
          second_next = 1'b1;
          step_next = LOAD;
          done_next = 1'b0;
        end else begin
          fail_next = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      step <= step_next;
      done <= done_next;
      fail <= fail_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((step == IDLE) && engine_start) begin
      op <= engine_op;
    end
  end

  always_ff @(posedge clk) begin
    n_start <= n_start_next;
    n_end <= n_end_next;
    second <= second_next;
    from_pool <= from_pool_next;
    joining <= joining_next;
    x_start <= x_start_next;
    x_len <= x_len_next;
    x_end <= x_end_next;
    x_link <= x_link_next;
    x_link_valid <= x_link_valid_next;
    x_address <= x_address_next;
    h_valid <= h_valid_next;
    h_start <= h_start_next;
    h_len <= h_len_next;
    h_link <= h_link_next;
    h_link_valid <= h_link_valid_next;
  end

  assign list_done = done;
  assign list_fail = fail;
  assign list_write_rcv_nxt = (op == LIST_ABSORB) & !fail;
  assign list_write_hold = !fail;
  assign list_rcv_nxt = n_end;
  assign list_hold_valid = h_valid;
  assign list_hold_start = h_start;
  assign list_hold_word = {h_link_valid, h_link, h_len};

  // Pool
  // The write is registered and lands with list_done. No read of that entry can come
  // sooner, because the next request starts only after the core has taken the update.
  assign engine_port = ((step == HELD) && (op != LIST_RELEASE)) || (step == ENTRY);
  assign walker_read = walker_busy & !walker_capture & !engine_port;
  assign pool_read_enable = read_now | walker_read;
  assign pool_read_address = read_now ? x_link : walk_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pool_write <= 1'b0;
    end else begin
      pool_write <= store_now;
    end
  end

  always_ff @(posedge clk) begin
    pool_write_address <= store_address;
    pool_write_data <= store_data;
  end

  sram_1r1w_128x64 u_pool (
    .clk(clk),
    .read_enable(pool_read_enable),
    .read_address(pool_read_address),
    .read_data(pool_read_data),
    .write_enable(pool_write),
    .write_address(pool_write_address),
    .write_data(pool_write_data)
  );

  // Free list
  // The lowest free entry is found in two registered steps, over groups of eight and
  // then across the groups. With the registered update, an allocation shows in the
  // index four cycles later, and that is safe because a request allocates at most
  // once and the next request cannot reach its allocation sooner than six cycles on.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |free_map[8 * group +: 8];
      group_lowest[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_map[8 * group + bit_index]) begin
          group_lowest[group] = 3'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_lowest_q <= group_lowest;
  end

  always_comb begin
    lowest_free = 7'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any_q[group]) begin
        lowest_free = {4'(group), group_lowest_q[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= lowest_free;
    alloc_any <= |group_any_q;
  end

  // Frees and allocations reach the map a cycle after the decision, to keep the
  // 128-way decode off the sequencer's compare paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pending <= 1'b0;
      alloc_pending <= 1'b0;
    end else begin
      free_pending <= free_now;
      alloc_pending <= alloc_now;
    end
  end

  always_ff @(posedge clk) begin
    free_pending_index <= free_index;
    alloc_pending_index <= alloc_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= {POOL_ENTRIES{1'b1}};
      free_count <= 8'(POOL_ENTRIES);
    end else begin
      if (free_pending) begin
        free_map[free_pending_index] <= 1'b1;
      end
      if (walker_free) begin
        free_map[walk_pointer] <= 1'b1;
      end
      if (alloc_pending) begin
        free_map[alloc_pending_index] <= 1'b0;
      end
      free_count <= free_count + {7'd0, free_pending} + {7'd0, walker_free} - {7'd0, alloc_pending};
    end
  end

  assign pool_free = free_count;

  // Walker
  // A release from the core waits in its own register, so an RST close does not wait
  // for the walker to finish another list. The walker takes it ahead of the table side.
  assign walk_ready = !walker_busy & !release_queued;
  assign walker_free = walker_capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_queued <= 1'b0;
    end else if (handoff) begin
      release_queued <= 1'b1;
    end else if (!walker_busy) begin
      release_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      release_link <= x_link;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walker_busy <= 1'b0;
      walker_capture <= 1'b0;
    end else if (!walker_busy && (release_queued || walk_valid)) begin
      walker_busy <= 1'b1;
      walker_capture <= 1'b0;
    end else if (walker_capture) begin
      walker_busy <= pool_read_data[63];
      walker_capture <= 1'b0;
    end else if (walker_read) begin
      walker_capture <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!walker_busy && release_queued) begin
      walk_pointer <= release_link;
    end else if (!walker_busy && walk_valid) begin
      walk_pointer <= walk_link;
    end else if (walker_capture) begin
      walk_pointer <= pool_read_data[62:56];
    end
  end

endmodule
