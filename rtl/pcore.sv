// Protocol core. The sequencer fetches one fully decoded microword per cycle from the
// control store and runs it through three stages: read selects the operands from the
// current slot, execute runs the ALU with the last result bypassed straight back into
// it, and write updates the slot's context or scratch registers. A taken branch costs
// two cycles, and a finish or an out-of-order engine op redirects the fetch the same
// way. We run one slot at a time and start the next one only while core_enable is set.
module pcore
  import lovell_pkg::*;
  import pcore_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // ring commands
  input  logic         core_enable,
  input  logic         cstore_write,
  input  logic [7:0]   cstore_address,
  input  logic [63:0]  cstore_data,

  // current slot
  input  logic         cur_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cur_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] cur_ctx,
  input  logic [255:0] cur_scratch,
  input  logic         cur_hit,
  input  logic         cur_parity,
  output logic [7:0]   ctx_write_en,
  output logic [255:0] ctx_write_data,
  output logic [7:0]   scratch_write_en,
  output logic [255:0] scratch_write_data,
  output logic         slot_done,
  output logic [31:0]  time_now,

  // descriptor
  output logic         emit_valid,
  output logic [3:0]   emit_action,
  input  logic         emit_ready,

  // out-of-order engine
  output logic         engine_start,
  output logic [1:0]   engine_op,
  output logic [31:0]  engine_a,
  output logic [31:0]  engine_b,
  output logic         engine_hold_valid,
  output logic [31:0]  engine_hold_start,
  output logic [31:0]  engine_hold_word,
  output logic [6:0]   engine_pool_tail,
  input  logic         list_done,
  input  logic         list_fail,
  input  logic         list_write_rcv_nxt,
  input  logic         list_write_hold,
  input  logic [31:0]  list_rcv_nxt,
  input  logic         list_hold_valid,
  input  logic [31:0]  list_hold_start,
  input  logic [31:0]  list_hold_word,
  input  logic [6:0]   list_pool_tail
);

  function automatic logic writable(input logic [5:0] code);
    writable = ((code >= OPD_RCV_NXT) && (code <= OPD_CTX_SPARE)) || (code[5:3] == 3'b100);
  endfunction

  // Bits of a destination's field, as a read of that field returns them
  function automatic logic [31:0] field_bits(input logic [5:0] code);
    case (code)
      OPD_SEG_COUNT, OPD_RCV_WND, OPD_HOLD_LEN: field_bits = 32'h00ff_ffff;
      OPD_SND_WND, OPD_DROP_COUNT: field_bits = 32'h0000_ffff;
      OPD_HOLD_LINK: field_bits = 32'h0000_007f;
      OPD_STATE: field_bits = 32'h0000_000f;
      OPD_CTX_SPARE: field_bits = 32'h0000_0007;
      OPD_HOLD_VALID, OPD_HOLD_LINK_VALID: field_bits = 32'h0000_0001;
      default: field_bits = 32'hffff_ffff;
    endcase
  endfunction

  logic        fetch_ok;
  logic [7:0]  fetch_pc;
  logic [7:0]  next_pc;
  logic [7:0]  cstore_port_address;
  logic [63:0] word;

  logic        slot_active;
  logic        redirect_pending;
  logic [7:0]  redirect_target;
  logic        wait_engine;
  logic        redirect;
  logic        read_live;
  logic        read_go;

  logic        execute_valid;
  logic [5:0]  execute_dest;
  logic [2:0]  execute_alu;
  logic        execute_invert;
  logic [3:0]  execute_test;
  logic [1:0]  execute_flag;
  logic        execute_branch;
  logic [7:0]  execute_target;
  logic [2:0]  execute_special;
  logic [3:0]  execute_action;
  logic        execute_bypass_a;
  logic        execute_bypass_b;
  logic [31:0] bypass_select_a;
  logic [31:0] bypass_select_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        execute_engine;
  logic        execute_finish;
  logic        execute_stall;
  logic        execute_fire;
  logic        execute_taken;
  logic        squash;

  logic        write_valid;
  logic        write_ok;
  logic [5:0]  write_dest;
  logic [2:0]  write_special;
  logic [3:0]  write_action;
  logic [31:0] result;
  logic [31:0] write_field;
  logic [31:0] bypass_value;
  logic [31:0] result_a;
  logic        write_enable;

  logic [31:0] time_count;

  // Control store and fetch
  // Read data arrives the cycle after the address. The word in the read stage is
  // fetched again whenever it cannot move on, so the macro never has to hold its output.
  assign redirect = redirect_pending | (wait_engine & list_done);
  assign read_live = fetch_ok & !redirect & !wait_engine;
  assign read_go = read_live & !execute_stall & (slot_active | (cur_valid & core_enable));

  always_comb begin
    if (redirect) begin
      next_pc = redirect_target;
    end else if (read_go) begin
      next_pc = fetch_pc + 8'd1;
    end else begin
      next_pc = fetch_pc;
    end
  end

  assign cstore_port_address = cstore_write ? cstore_address : next_pc;

  sram_sp_256x64 u_cstore (
    .clk(clk),
    .chip_enable(1'b1),
    .write_enable(cstore_write),
    .address(cstore_port_address),
    .write_data(cstore_data),
    .read_data(word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pc <= 8'd0;
      fetch_ok <= 1'b0;
      redirect_pending <= 1'b0;
      wait_engine <= 1'b0;
      slot_active <= 1'b0;
    end else begin
      fetch_pc <= next_pc;
      fetch_ok <= !cstore_write;
      redirect_pending <= execute_taken | (execute_fire & execute_finish);
      wait_engine <= (execute_fire & execute_engine) | (wait_engine & !list_done);
      if (execute_fire & execute_finish) begin
        slot_active <= 1'b0;
      end else if (read_go) begin
        slot_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute_fire && (execute_branch || (execute_special != SPECIAL_NONE))) begin
      redirect_target <= execute_target;
    end
  end

  // Read stage
  logic [5:0]  word_src_a;
  logic [5:0]  word_src_b;
  logic [5:0]  word_dest;
  logic [15:0] word_immediate;
  logic [31:0] field_a;
  logic [31:0] field_b;
  logic        write_forward;
  logic [31:0] forward_value;
  logic [31:0] read_a;
  logic [31:0] read_b;

  assign word_src_a = word[UW_SRC_A_LO +: 6];
  assign word_src_b = word[UW_SRC_B_LO +: 6];
  assign word_dest = word[UW_DEST_LO +: 6];
  assign word_immediate = word[UW_IMMEDIATE_LO +: 16];

  pcore_operand u_operand_a (
    .code(word_src_a),
    .hdr(cur_hdr[215:0]),
    .ctx(cur_ctx),
    .scratch(cur_scratch),
    .time_now(time_count),
    .immediate(word_immediate),
    .value(field_a)
  );

  pcore_operand u_operand_b (
    .code(word_src_b),
    .hdr(cur_hdr[215:0]),
    .ctx(cur_ctx),
    .scratch(cur_scratch),
    .time_now(time_count),
    .immediate(word_immediate),
    .value(field_b)
  );

  // The word in the write stage has not reached the slot yet, so its result is
  // taken from the result register here, cut to the written field. The word in
  // execute is bypassed later.
  assign write_forward = write_enable & writable(write_dest);
  assign forward_value = result & write_field;
  assign read_a = (write_forward && (write_dest == word_src_a)) ? forward_value : field_a;
  assign read_b = (write_forward && (write_dest == word_src_b)) ? forward_value : field_b;

  // bypass tags
  logic [31:0] execute_field;
  logic        bypass_next_a;
  logic        bypass_next_b;

  assign execute_field = field_bits(execute_dest);
  assign bypass_next_a = execute_valid && writable(execute_dest) && (execute_dest == word_src_a);
  assign bypass_next_b = execute_valid && writable(execute_dest) && (execute_dest == word_src_b);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= execute_stall | read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!execute_stall) begin
      execute_dest <= word_dest;
      execute_alu <= word[UW_ALU_LO +: 3];
      execute_invert <= word[UW_INVERT];
      execute_test <= word[UW_TEST_LO +: 4];
      execute_flag <= word[UW_FLAG_LO +: 2];
      execute_branch <= word[UW_BRANCH];
      execute_target <= word[UW_TARGET_LO +: 8];
      execute_special <= word[UW_SPECIAL_LO +: 3];
      execute_action <= word[UW_ACTION_LO +: 4];
      execute_bypass_a <= bypass_next_a;
      execute_bypass_b <= bypass_next_b;
      bypass_select_a <= {32{bypass_next_a}} & execute_field;
      bypass_select_b <= {32{bypass_next_b}} & execute_field;
      operand_a <= read_a;
      operand_b <= read_b;
    end
  end

  // Execute stage
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic        alu_zero;
  logic        alu_positive;
  logic        alu_below;
  logic [3:0]  cur_state;
  logic        test_bit;
  logic        flag_bit;
  logic        condition;

  // bypass loop
  // Each bit of the bypass has its own registered select, which already holds the
  // written field. The bits above a sub-field then read zero through the and-or mux, and
  // the mask adds no gate to the loop.
  assign alu_a = (bypass_select_a & bypass_value) | (operand_a & ~{32{execute_bypass_a}});
  assign alu_b = (bypass_select_b & bypass_value) | (operand_b & ~{32{execute_bypass_b}});

  pcore_alu u_alu (
    .a(alu_a),
    .b(alu_b),
    .op(execute_alu),
    .result(alu_result),
    .zero(alu_zero),
    .positive(alu_positive),
    .below(alu_below)
  );

  // condition
  assign cur_state = cur_ctx[123:120];

  always_comb begin
    case (execute_test)
      TEST_ALWAYS: test_bit = 1'b1;
      TEST_HIT: test_bit = cur_hit;
      TEST_PARITY: test_bit = cur_parity;
      TEST_FIN: test_bit = cur_hdr[HDR_FLAGS_LO + FLAG_FIN];
      TEST_SYN: test_bit = cur_hdr[HDR_FLAGS_LO + FLAG_SYN];
      TEST_RST: test_bit = cur_hdr[HDR_FLAGS_LO + FLAG_RST];
      TEST_ACK: test_bit = cur_hdr[HDR_FLAGS_LO + FLAG_ACK];
      TEST_ESTABLISHED: test_bit = (cur_state == STATE_ESTABLISHED);
      TEST_CLOSE_WAIT: test_bit = (cur_state == STATE_CLOSE_WAIT);
      TEST_OPEN: test_bit = (cur_state == STATE_ESTABLISHED) || (cur_state == STATE_CLOSE_WAIT);
      TEST_LEN_ZERO: test_bit = (cur_hdr[HDR_LEN_LO +: 16] == 16'd0);
      TEST_HOLD: test_bit = cur_ctx[124];
      TEST_POOL_FAIL: test_bit = list_fail;
      default: test_bit = 1'b0;
    endcase
  end

  always_comb begin
    case (execute_flag)
      FLAG_ZERO: flag_bit = alu_zero;
      FLAG_POSITIVE: flag_bit = alu_positive;
      FLAG_BELOW: flag_bit = alu_below;
      default: flag_bit = 1'b1;
    endcase
  end

  assign condition = execute_invert ^ (test_bit & flag_bit);

  // The word behind a redirect reaches execute and is squashed there, which keeps the
  // branch condition off every path but two flops. A finish waits in execute until the
  // result queue has room, and is the only word that ever stalls.
  assign execute_engine = (execute_special == SPECIAL_ABSORB) || (execute_special == SPECIAL_STORE) || (execute_special == SPECIAL_RELEASE);
  assign execute_finish = (execute_special == SPECIAL_FINISH);
  assign squash = redirect_pending | wait_engine;
  assign execute_stall = execute_valid & !squash & execute_finish & !emit_ready;
  assign execute_fire = execute_valid & !squash & !execute_stall;
  assign execute_taken = execute_fire & execute_branch & condition & (execute_special == SPECIAL_NONE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= execute_fire;
    end
  end

  // The result registers load in every cycle. Only a finish stalls in execute, and it
  // leaves nothing that a later word bypasses. The bypass has its own copy of the
  // result so that the loop does not carry the load of the write ports.
  always_ff @(posedge clk) begin
    write_dest <= execute_dest;
    write_ok <= execute_branch | condition;
    write_special <= execute_special;
    write_action <= execute_action;
    result <= alu_result;
    write_field <= execute_field;
    bypass_value <= alu_result;
    result_a <= alu_a;
  end

  // Write stage
  logic [7:0]  dest_word;
  logic [31:0] word2_data;
  logic [31:0] word3_data;
  logic [31:0] word5_data;

  assign write_enable = write_valid & write_ok;

  always_comb begin
    dest_word = 8'd0;
    case (write_dest)
      OPD_RCV_NXT: dest_word[0] = 1'b1;
      OPD_SND_UNA: dest_word[1] = 1'b1;
      OPD_CTX2, OPD_SND_WND, OPD_DROP_COUNT: dest_word[2] = 1'b1;
      OPD_CTX3, OPD_RCV_WND, OPD_STATE, OPD_HOLD_VALID, OPD_CTX_SPARE: dest_word[3] = 1'b1;
      OPD_HOLD_START: dest_word[4] = 1'b1;
      OPD_CTX5, OPD_HOLD_LEN, OPD_HOLD_LINK, OPD_HOLD_LINK_VALID: dest_word[5] = 1'b1;
      OPD_SEG_COUNT: dest_word[6] = 1'b1;
      OPD_LAST_TIME: dest_word[7] = 1'b1;
      default: dest_word = 8'd0;
    endcase
  end

  // sub-field merge
  always_comb begin
    case (write_dest)
      OPD_SND_WND: word2_data = {cur_ctx[95:80], result[15:0]};
      OPD_DROP_COUNT: word2_data = {result[15:0], cur_ctx[79:64]};
      default: word2_data = result;
    endcase
  end

  always_comb begin
    case (write_dest)
      OPD_RCV_WND: word3_data = {cur_ctx[127:120], result[23:0]};
      OPD_STATE: word3_data = {cur_ctx[127:124], result[3:0], cur_ctx[119:96]};
      OPD_HOLD_VALID: word3_data = {cur_ctx[127:125], result[0], cur_ctx[123:96]};
      OPD_CTX_SPARE: word3_data = {result[2:0], cur_ctx[124:96]};
      default: word3_data = result;
    endcase
  end

  always_comb begin
    case (write_dest)
      OPD_HOLD_LEN: word5_data = {cur_ctx[191:184], result[23:0]};
      OPD_HOLD_LINK: word5_data = {cur_ctx[191], result[6:0], cur_ctx[183:160]};
      OPD_HOLD_LINK_VALID: word5_data = {result[0], cur_ctx[190:160]};
      default: word5_data = result;
    endcase
  end

  // The engine's list update lands while the pipeline is empty, so it never meets a
  // write from the write stage.
  assign ctx_write_en[0] = (write_enable & dest_word[0]) | (list_done & list_write_rcv_nxt);
  assign ctx_write_en[1] = write_enable & dest_word[1];
  assign ctx_write_en[2] = write_enable & dest_word[2];
  assign ctx_write_en[3] = (write_enable & dest_word[3]) | (list_done & list_write_hold);
  assign ctx_write_en[4] = (write_enable & dest_word[4]) | (list_done & list_write_hold);
  assign ctx_write_en[5] = (write_enable & dest_word[5]) | (list_done & list_write_hold);
  assign ctx_write_en[6] = (write_enable & dest_word[6]) | (list_done & list_write_hold);
  assign ctx_write_en[7] = write_enable & dest_word[7];

  assign ctx_write_data[31:0] = list_done ? list_rcv_nxt : result;
  assign ctx_write_data[63:32] = result;
  assign ctx_write_data[95:64] = word2_data;
  assign ctx_write_data[127:96] = list_done ? {cur_ctx[127:125], list_hold_valid, cur_ctx[123:96]} : word3_data;
  assign ctx_write_data[159:128] = list_done ? list_hold_start : result;
  assign ctx_write_data[191:160] = list_done ? list_hold_word : word5_data;
  assign ctx_write_data[215:192] = list_done ? cur_ctx[215:192] : result[23:0];
  assign ctx_write_data[222:216] = list_done ? list_pool_tail : cur_ctx[222:216];
  assign ctx_write_data[223] = cur_ctx[223];
  assign ctx_write_data[255:224] = result;

  always_comb begin
    scratch_write_en = 8'd0;
    if (write_enable && (write_dest[5:3] == 3'b100)) begin
      scratch_write_en[write_dest[2:0]] = 1'b1;
    end
  end

  assign scratch_write_data = {8{result}};

  // special ops
  assign engine_start = write_valid & ((write_special == SPECIAL_ABSORB) || (write_special == SPECIAL_STORE) || (write_special == SPECIAL_RELEASE));
  assign engine_op = write_special[1:0];
  assign engine_a = result_a;
  assign engine_b = result;
  assign engine_hold_valid = cur_ctx[124];
  assign engine_hold_start = cur_ctx[159:128];
  assign engine_hold_word = cur_ctx[191:160];
  assign engine_pool_tail = cur_ctx[222:216];

  assign emit_valid = write_valid & (write_special == SPECIAL_FINISH);
  assign emit_action = write_action;
  assign slot_done = emit_valid;

  // TIME
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_count <= 32'd0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  assign time_now = time_count;

endmodule
