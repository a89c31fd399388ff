// Out-of-order engine. A connection keeps its out-of-order data as intervals sorted by
// start: the first one (H) sits in the context and the rest are entries of the shared
// 128-entry pool, from hold_link to the tail, whose link names an allocated spare entry
// so that an append writes only that spare. The merge sequencer runs one absorb, store
// or release for the core, with a prepare and an evaluate cycle for H and for each of at
// most two pool entries (which also take a load cycle), and makes at most one pool write.
// A walker frees released lists through their tail and spare, reading only in cycles
// when the sequencer leaves the read port idle.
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
  input  logic [6:0]  engine_pool_tail,

  // list update for the core
  output logic        list_done,
  output logic        list_fail,
  output logic        list_write_rcv_nxt,
  output logic        list_write_hold,
  output logic [31:0] list_rcv_nxt,
  output logic        list_hold_valid,
  output logic [31:0] list_hold_start,
  output logic [31:0] list_hold_word,
  output logic [6:0]  list_pool_tail,

  // lists released by evictions and removes
  input  logic        walk_valid,
  input  logic [6:0]  walk_link,
  input  logic [6:0]  walk_tail,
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
  logic        adjacent;
  logic        adjacent_next;

  // X is the interval under evaluation: H first, then P1 and P2 (absorb) or P1 and T
  // (store) from the pool.
  logic [31:0] x_start;
  logic [31:0] x_start_next;
  logic [23:0] x_len;
  logic [23:0] x_len_next;
  logic [31:0] x_end;
  logic [31:0] x_end_next;
  logic [6:0]  x_link;
  logic [6:0]  x_link_next;
  logic [6:0]  x_address;
  logic [6:0]  x_address_next;
  logic        x_tail;
  logic        x_tail_next;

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
  logic [6:0]  h_tail;
  logic [6:0]  h_tail_next;

  logic        read_now;
  logic [6:0]  engine_read_address;
  logic        free_link_now;
  logic        free_entry_now;
  logic        alloc_now;
  logic        alloc_spare_now;
  logic        free_link_pending;
  logic [6:0]  free_link_index;
  logic        free_entry_pending;
  logic [6:0]  free_entry_index;
  logic        alloc_pending;
  logic [6:0]  alloc_pending_index;
  logic        spare_pending;
  logic [6:0]  spare_pending_index;
  logic        store_now;
  logic [6:0]  store_address;
  logic [63:0] store_data;
  logic        handoff;

  logic        pool_read_enable;
  logic [6:0]  pool_read_address;
  // Bit 63 is set in every entry written and is never needed on a read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pool_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pool_write;
  logic [6:0]  pool_write_address;
  logic [63:0] pool_write_data;

  logic [127:0] free_map;
  logic [7:0]   free_count;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_any_q;
  logic [2:0]   group_lowest [GROUPS];
  logic [2:0]   group_lowest_q [GROUPS];
  logic [2:0]   group_highest [GROUPS];
  logic [2:0]   group_highest_q [GROUPS];
  logic [6:0]   lowest_free;
  logic [6:0]   highest_free;
  logic [6:0]   alloc_index;
  logic [6:0]   spare_index;
  logic         alloc_any;
  logic         alloc_two;

  logic        release_queued;
  logic [6:0]  release_link;
  logic [6:0]  release_tail;
  logic        walker_busy;
  logic        walker_capture;
  logic        walker_spare;
  logic [6:0]  walk_pointer;
  logic [6:0]  walk_end;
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
    adjacent_next = adjacent;
    x_start_next = x_start;
    x_len_next = x_len;
    x_end_next = x_end;
    x_link_next = x_link;
    x_address_next = x_address;
    x_tail_next = x_tail;
    h_valid_next = h_valid;
    h_start_next = h_start;
    h_len_next = h_len;
    h_link_next = h_link;
    h_link_valid_next = h_link_valid;
    h_tail_next = h_tail;
    read_now = 1'b0;
    free_link_now = 1'b0;
    free_entry_now = 1'b0;
    alloc_now = 1'b0;
    alloc_spare_now = 1'b0;
    store_now = 1'b0;
    store_address = alloc_index;
    store_data = {1'b1, alloc_index, n_length[23:0], n_start};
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
          h_valid_next = engine_hold_valid;
          h_start_next = engine_hold_start;
          h_len_next = engine_hold_word[23:0];
          h_link_next = engine_hold_word[30:24];
          h_link_valid_next = engine_hold_word[31];
          h_tail_next = engine_pool_tail;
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
              if (!h_link_valid) begin
                h_valid_next = 1'b0;
                h_start_next = 32'd0;
                h_len_next = 24'd0;
                h_link_next = 7'd0;
                h_tail_next = 7'd0;
                step_next = IDLE;
                done_next = 1'b1;
              end else begin
                read_now = 1'b1;
                free_link_now = 1'b1;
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
              h_tail_next = 7'd0;
              step_next = IDLE;
              done_next = 1'b1;
            end else if (n_before_x) begin
              // H moves to the pool, and becomes the tail if the list had no entries
              step_next = IDLE;
              done_next = 1'b1;
              if (h_link_valid ? !alloc_any : !alloc_two) begin
                fail_next = 1'b1;
              end else begin
                alloc_now = 1'b1;
                alloc_spare_now = !h_link_valid;
                store_now = 1'b1;
                store_data = {1'b1, h_link_valid ? x_link : spare_index, x_len, x_start};
                h_start_next = n_start;
                h_len_next = n_length[23:0];
                h_link_next = alloc_index;
                h_link_valid_next = 1'b1;
                if (!h_link_valid) begin
                  h_tail_next = alloc_index;
                end
              end
            end else if (touches) begin
              if (!union_fits) begin
                fail_next = 1'b1;
                step_next = IDLE;
                done_next = 1'b1;
              end else begin
                h_start_next = union_start;
                h_len_next = union_length[23:0];
                if (h_link_valid) begin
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
            end else if (!h_link_valid) begin
              // first pool entry, with its spare
              step_next = IDLE;
              done_next = 1'b1;
              if (!alloc_two) begin
                fail_next = 1'b1;
              end else begin
                alloc_now = 1'b1;
                alloc_spare_now = 1'b1;
                store_now = 1'b1;
                store_data = {1'b1, spare_index, n_length[23:0], n_start};
                h_link_next = alloc_index;
                h_link_valid_next = 1'b1;
                h_tail_next = alloc_index;
              end
            end else begin
              read_now = 1'b1;
              x_address_next = x_link;
              step_next = LOAD;
            end
          end

          default: begin
            if (!h_link_valid || !release_queued) begin
              handoff = h_link_valid;
              h_valid_next = 1'b0;
              h_start_next = 32'd0;
              h_len_next = 24'd0;
              h_link_next = 7'd0;
              h_link_valid_next = 1'b0;
              h_tail_next = 7'd0;
              step_next = IDLE;
              done_next = 1'b1;
            end
          end
        endcase
      end

      PREPARE: begin
        x_end_next = x_start + {8'd0, x_len};
        x_tail_next = (x_address == h_tail);
        step_next = from_pool ? ENTRY : HELD;
      end

      LOAD: begin
        x_start_next = pool_read_data[31:0];
        x_len_next = pool_read_data[55:32];
        x_link_next = pool_read_data[62:56];
        from_pool_next = 1'b1;
        step_next = PREPARE;
      end

      default: begin
        step_next = IDLE;
        done_next = 1'b1;
        if (op == LIST_ABSORB) begin
          // P2 is absorbed only when it is the tail, since a third read is not allowed.
          // The tail's spare is freed whenever the tail leaves the pool.
          free_link_now = x_tail | (!second & x_reaches_n);
          if (x_reaches_n && (!second || x_tail)) begin
            n_end_next = later_end;
          end
          if (x_reaches_n && x_tail) begin
            h_valid_next = 1'b0;
            h_start_next = 32'd0;
            h_len_next = 24'd0;
            h_link_next = 7'd0;
            h_link_valid_next = 1'b0;
            h_tail_next = 7'd0;
          end else if (x_reaches_n && !second) begin
            read_now = 1'b1;
            x_address_next = x_link;
            second_next = 1'b1;
            step_next = LOAD;
            done_next = 1'b0;
          end else begin
            h_start_next = x_start;
            h_len_next = x_len;
            h_link_next = x_tail ? 7'd0 : x_link;
            h_link_valid_next = !x_tail;
            h_tail_next = x_tail ? 7'd0 : h_tail;
          end
        end else if (joining) begin
          if (x_reaches_n) begin
            if (!join_fits) begin
              fail_next = 1'b1;
            end else begin
              free_entry_now = 1'b1;
              free_link_now = x_tail;
              h_len_next = join_length[23:0];
              h_link_next = x_tail ? 7'd0 : x_link;
              h_link_valid_next = !x_tail;
              h_tail_next = x_tail ? 7'd0 : h_tail;
            end
          end
        end else if (touches) begin
          // A union with T that starts earlier could cover an entry that was not read
          if (!union_fits || (second && n_first && !adjacent)) begin
            fail_next = 1'b1;
          end else begin
            store_now = 1'b1;
            store_address = x_address;
            store_data = {1'b1, x_link, union_length[23:0], union_start};
          end
        end else if (n_before_x) begin
          if (second || !alloc_any) begin
            fail_next = 1'b1;
          end else begin
            alloc_now = 1'b1;
            store_now = 1'b1;
            store_data = {1'b1, x_address, n_length[23:0], n_start};
            h_link_next = alloc_index;
          end
        end else if (x_tail) begin
          // append into the tail's spare
          if (!alloc_any) begin
            fail_next = 1'b1;
          end else begin
            alloc_now = 1'b1;
            store_now = 1'b1;
            store_address = x_link;
            h_tail_next = x_link;
          end
        end else begin
          read_now = 1'b1;
          x_address_next = h_tail;
          adjacent_next = (x_link == h_tail);
          second_next = 1'b1;
          step_next = LOAD;
          done_next = 1'b0;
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
    adjacent <= adjacent_next;
    x_start <= x_start_next;
    x_len <= x_len_next;
    x_end <= x_end_next;
    x_link <= x_link_next;
    x_address <= x_address_next;
    x_tail <= x_tail_next;
    h_valid <= h_valid_next;
    h_start <= h_start_next;
    h_len <= h_len_next;
    h_link <= h_link_next;
    h_link_valid <= h_link_valid_next;
    h_tail <= h_tail_next;
  end

  assign list_done = done;
  assign list_fail = fail;
  assign list_write_rcv_nxt = (op == LIST_ABSORB) & !fail;
  assign list_write_hold = !fail;
  assign list_rcv_nxt = n_end;
  assign list_hold_valid = h_valid;
  assign list_hold_start = h_start;
  assign list_hold_word = {h_link_valid, h_link, h_len};
  assign list_pool_tail = h_tail;

  // Pool
  // The write is registered and lands with list_done. No read of that entry can come
  // sooner, because the next request starts only after the core has taken the update.
  // The only read that a store makes from a pool entry is that of T.
  assign engine_port = ((step == HELD) && (op != LIST_RELEASE)) || (step == ENTRY);
  assign engine_read_address = (from_pool && (op == LIST_STORE)) ? h_tail : x_link;
  assign walker_read = walker_busy & !walker_capture & !walker_spare & !engine_port;
  assign pool_read_enable = read_now | walker_read;
  assign pool_read_address = engine_port ? engine_read_address : walk_pointer;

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
  // The lowest and the highest free entry are found in two registered steps, over groups
  // of eight and then across the groups. They differ exactly when two or more entries
  // are free, which is what a first pool entry and its spare need. With the registered
  // update, an allocation shows in the indexes four cycles later, and that is safe
  // because a request allocates in one cycle only and the next request cannot reach its
  // allocation sooner than six cycles on.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |free_map[8 * group +: 8];
      group_lowest[group] = 3'd0;
      group_highest[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_map[8 * group + bit_index]) begin
          group_lowest[group] = 3'(bit_index);
        end
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (free_map[8 * group + bit_index]) begin
          group_highest[group] = 3'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_lowest_q <= group_lowest;
    group_highest_q <= group_highest;
  end

  always_comb begin
    lowest_free = 7'd0;
    highest_free = 7'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any_q[group]) begin
        lowest_free = {4'(group), group_lowest_q[group]};
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_any_q[group]) begin
        highest_free = {4'(group), group_highest_q[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= lowest_free;
    spare_index <= highest_free;
    alloc_any <= |group_any_q;
    alloc_two <= (lowest_free != highest_free);
  end

  // Frees and allocations reach the map a cycle after the decision, to keep the
  // 128-way decode off the sequencer's compare paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_link_pending <= 1'b0;
      free_entry_pending <= 1'b0;
      alloc_pending <= 1'b0;
      spare_pending <= 1'b0;
    end else begin
      free_link_pending <= free_link_now;
      free_entry_pending <= free_entry_now;
      alloc_pending <= alloc_now;
      spare_pending <= alloc_spare_now;
    end
  end

  always_ff @(posedge clk) begin
    free_link_index <= x_link;
    free_entry_index <= x_address;
    alloc_pending_index <= alloc_index;
    spare_pending_index <= spare_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= {POOL_ENTRIES{1'b1}};
      free_count <= 8'(POOL_ENTRIES);
    end else begin
      if (free_link_pending) begin
        free_map[free_link_index] <= 1'b1;
      end
      if (free_entry_pending) begin
        free_map[free_entry_index] <= 1'b1;
      end
      if (walker_free) begin
        free_map[walk_pointer] <= 1'b1;
      end
      if (alloc_pending) begin
        free_map[alloc_pending_index] <= 1'b0;
      end
      if (spare_pending) begin
        free_map[spare_pending_index] <= 1'b0;
      end
      free_count <= free_count + {7'd0, free_link_pending} + {7'd0, free_entry_pending} + {7'd0, walker_free}
                    - {7'd0, alloc_pending} - {7'd0, spare_pending};
    end
  end

  assign pool_free = free_count;

  // Walker
  // A release from the core waits in its own register, so an RST close does not wait
  // for the walker to finish another list. The walker takes it ahead of the table side.
  // It reads and frees each entry up to the tail, then frees the tail's spare, which
  // holds no data, without reading it.
  assign walk_ready = !walker_busy & !release_queued;
  assign walker_free = walker_capture | walker_spare;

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
      release_link <= h_link;
      release_tail <= h_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walker_busy <= 1'b0;
      walker_capture <= 1'b0;
      walker_spare <= 1'b0;
    end else if (!walker_busy && (release_queued || walk_valid)) begin
      walker_busy <= 1'b1;
      walker_capture <= 1'b0;
      walker_spare <= 1'b0;
    end else if (walker_spare) begin
      walker_busy <= 1'b0;
      walker_spare <= 1'b0;
    end else if (walker_capture) begin
      walker_capture <= 1'b0;
      walker_spare <= (walk_pointer == walk_end);
    end else if (walker_read) begin
      walker_capture <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!walker_busy && release_queued) begin
      walk_pointer <= release_link;
      walk_end <= release_tail;
    end else if (!walker_busy && walk_valid) begin
      walk_pointer <= walk_link;
      walk_end <= walk_tail;
    end else if (walker_capture) begin
      walk_pointer <= pool_read_data[62:56];
    end
  end

endmodule
