// The ring node registers each ring beat at the pins, answers the beats addressed to
// this slice from its ring-side registers and passes every beat on a cycle later.
// Writes to CTRL, CS_DATA_HI and SNAPSHOT become commands, which are held in the ring
// domain while a four-phase request and acknowledge cross through synchronizers. The
// clk side takes each command when it sees the request, carries it out in one cycle,
// and keeps the event counters and the snapshot bank that the ring side reads.
module ring_node
  import lovell_pkg::*;
(
  // ring side
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // clk side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_running,
  input  logic        scan_en,

  // commands to the core and the table
  output logic        core_enable,
  output logic        parity_inject,
  output logic        cstore_write,
  output logic [7:0]  cstore_address,
  output logic [63:0] cstore_data,

  // events and levels
  input  logic        event_segment,
  input  logic        event_miss,
  input  logic        event_drop,
  input  logic        event_parity,
  input  logic        event_install,
  input  logic        event_evict,
  input  logic [7:0]  pool_free,
  input  logic [31:0] time_now
);

  localparam int COUNTERS = 6;

  // Ring domain

  // pin registers
  // The pin registers have no reset so that nothing sits between pin and flop.
  // ring_live drops the beat taken in the last cycle of a reset.
  logic        in_valid;
  logic [63:0] in_data;
  logic        ring_live;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    ring_live <= ring_reset_n;
  end

  // beat fields
  logic [1:0]  beat_op;
  logic [5:0]  beat_hop;
  logic [15:0] beat_address;
  logic [31:0] beat_data;

  assign beat_op = in_data[RING_OP_LO +: 2];
  assign beat_hop = in_data[RING_HOP_LO +: 6];
  assign beat_address = in_data[RING_ADDRESS_LO +: 16];
  assign beat_data = in_data[RING_DATA_LO +: 32];

  logic beat_live;
  logic beat_access;
  logic beat_local;
  logic local_read;
  logic local_write;

  assign beat_live = in_valid & ring_live;
  assign beat_access = beat_live & ~beat_op[1];
  assign beat_local = beat_access & (beat_hop == 6'd0);
  assign local_read = beat_local & (beat_op == RING_READ);
  assign local_write = beat_local & (beat_op == RING_WRITE);

  // address decode
  logic select_counter;
  logic address_known;
  logic select_command;

  assign select_counter = (beat_address[15:3] == REG_SEGMENTS[15:3]);
  assign address_known = (beat_address <= REG_SNAPSHOT) | select_counter;
  assign select_command = (beat_address == REG_CTRL) | (beat_address == REG_CS_DATA_HI) | (beat_address == REG_SNAPSHOT);

  // command issue
  logic request;
  logic acknowledge_sync;
  logic core_reset_seen;
  logic command_in_flight;
  logic command_busy;
  logic command_write;
  logic command_issue;
  logic command_refused;
  logic [1:0] issue_kind;

  // Commands are refused while the core side is in reset, so the WRITE_DONE status
  // always says whether the write will take effect.
  assign command_in_flight = request | acknowledge_sync;
  assign command_busy = command_in_flight | core_reset_seen;
  assign command_write = local_write & select_command;
  assign command_issue = command_write & ~command_busy;
  assign command_refused = command_write & command_busy;

  always_comb begin
    case (beat_address)
      REG_CTRL: issue_kind = CMD_CTRL;
      REG_CS_DATA_HI: issue_kind = CMD_CSTORE;
      default: issue_kind = CMD_SNAPSHOT;
    endcase
  end

  // command bundle
  // It has no reset because a ring reset may come while the clk side is still taking
  // it, and the next issue waits until the clk side has dropped its acknowledge.
  logic        issue_clk;
  logic [1:0]  command_kind;
  logic [7:0]  command_address;
  logic [31:0] command_high;
  logic [31:0] command_low;
  logic [7:0]  cs_address;
  logic [31:0] cs_data_low;

  clock_gate u_issue_gate (
    .clk(ring_clk),
    .enable(command_issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    command_kind <= issue_kind;
    command_address <= cs_address;
    command_high <= beat_data;
    command_low <= cs_data_low;
  end

  // request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (command_issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // ring-side registers
  logic [1:0]  ctrl_value;
  logic [31:0] cs_data_high;
  logic        refused;
  logic        snapshot_ready;
  logic        snapshot_done;

  assign snapshot_done = request & acknowledge_sync & (command_kind == CMD_SNAPSHOT);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ctrl_value <= 2'b00;
      cs_address <= 8'd0;
      cs_data_low <= 32'd0;
      cs_data_high <= 32'd0;
      refused <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      if (command_issue && beat_address == REG_CTRL) begin
        ctrl_value <= beat_data[1:0];
      end

      if (command_issue && beat_address == REG_CS_DATA_HI) begin
        cs_data_high <= beat_data;
        cs_address <= cs_address + 8'd1;
      end else if (local_write && beat_address == REG_CS_ADDR) begin
        cs_address <= beat_data[7:0];
      end

      if (local_write && beat_address == REG_CS_DATA_LO) begin
        cs_data_low <= beat_data;
      end

      if (command_refused) begin
        refused <= 1'b1;
      end else if (local_write && beat_address == REG_STATUS && beat_data[1]) begin
        refused <= 1'b0;
      end

      if (command_issue && beat_address == REG_SNAPSHOT) begin
        snapshot_ready <= 1'b0;
      end else if (snapshot_done) begin
        snapshot_ready <= 1'b1;
      end
    end
  end

  // snapshot read
  // The bank belongs to the clk domain. It is read only while snapshot_ready is set,
  // which follows the acknowledge, and the clk side writes it only before that.
  logic [31:0] snapshot_counts [COUNTERS];
  logic [7:0]  snapshot_pool_free;
  logic [31:0] snapshot_time;
  logic [31:0] snapshot_word;
  logic [31:0] counter_read;

  always_comb begin
    case (beat_address[2:0])
      3'd6: snapshot_word = {24'd0, snapshot_pool_free};
      3'd7: snapshot_word = snapshot_time;
      default: snapshot_word = snapshot_counts[beat_address[2:0]];
    endcase
  end

  assign counter_read = snapshot_ready ? snapshot_word : 32'd0;

  // register read
  logic [31:0] read_data;

  always_comb begin
    case (beat_address)
      REG_ID: read_data = SLICE_ID;
      REG_STATUS: read_data = {28'd0, core_reset_seen, snapshot_ready, refused, command_in_flight};
      REG_CTRL: read_data = {30'd0, ctrl_value};
      REG_CS_ADDR: read_data = {24'd0, cs_address};
      REG_CS_DATA_LO: read_data = cs_data_low;
      REG_CS_DATA_HI: read_data = cs_data_high;
      default: read_data = select_counter ? counter_read : 32'd0;
    endcase
  end

  // outgoing beat
  logic [7:0]  local_status;
  logic [63:0] out_beat;

  always_comb begin
    if (!address_known) begin
      local_status = RING_BAD_ADDRESS;
    end else if (command_refused) begin
      local_status = RING_BUSY;
    end else begin
      local_status = RING_OK;
    end
  end

  always_comb begin
    out_beat = in_data;
    if (beat_local) begin
      out_beat[RING_OP_LO +: 2] = {1'b1, beat_op[0]};
      out_beat[RING_STATUS_LO +: 8] = local_status;
    end else if (beat_access) begin
      out_beat[RING_HOP_LO +: 6] = beat_hop - 6'd1;
    end
    if (local_read) begin
      out_beat[RING_DATA_LO +: 32] = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 64'd0;
    end else begin
      ring_out_valid <= beat_live;
      ring_out_data <= beat_live ? out_beat : 64'd0;
    end
  end

  // Crossing

  logic request_sync;
  logic acknowledge;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  logic core_in_reset;

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  // Clk domain

  // capture
  // The bundle is taken only through this gated clock, whose enable follows the
  // synchronized request. Requests are also ignored while ring_rst_n is low, because
  // at power-up the request flop holds noise until the ring reset has acted, and rst_n
  // may end well before that.
  logic        command_start;
  logic        command_taken;
  logic        capture_clk;
  logic [1:0]  taken_kind;
  logic [7:0]  taken_address;
  logic [31:0] taken_high;
  logic [31:0] taken_low;

  assign command_start = reset_n & ring_running & request_sync & ~acknowledge & ~command_taken;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(command_start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    taken_kind <= command_kind;
    taken_address <= command_address;
    taken_high <= command_high;
    taken_low <= command_low;
  end

  // reset level for the ring side
  always_ff @(posedge clk) begin
    core_in_reset <= ~reset_n;
  end

  // handshake
  // A reset here drops a half-taken command. The ring side still holds the request
  // then, so the command is taken again and carried out whole after the reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_taken <= command_start;
      if (command_taken) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // execute
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_enable <= 1'b0;
      parity_inject <= 1'b0;
      cstore_write <= 1'b0;
    end else begin
      if (command_taken && taken_kind == CMD_CTRL) begin
        core_enable <= taken_high[0];
      end
      parity_inject <= command_taken & (taken_kind == CMD_CTRL) & taken_high[1];
      cstore_write <= command_taken & (taken_kind == CMD_CSTORE);
    end
  end

  assign cstore_address = taken_address;
  assign cstore_data = {taken_high, taken_low};

  // event counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         counts [COUNTERS];

  assign events = {event_evict, event_install, event_parity, event_drop, event_miss, event_segment};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) begin
        counts[i] <= 32'd0;
      end else if (events[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  // snapshot bank
  // No reset, so an rst_n alone leaves the last snapshot readable.
  logic bank_clk;
  logic bank_load;

  assign bank_load = command_taken & (taken_kind == CMD_SNAPSHOT);

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_load),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      snapshot_counts[i] <= counts[i];
    end
    snapshot_pool_free <= pool_free;
    snapshot_time <= time_now;
  end

endmodule
