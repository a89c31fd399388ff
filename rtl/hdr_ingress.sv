// Header register, connection hash and lookup issue.
// The header taken at the pins goes into a slot in the next cycle, and in
// that same cycle its set is hashed and sent to the tag macros unless an
// older header, a probe or a full miss queue is ahead of it.
module hdr_ingress
  import lovell_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [31:0]          time_now,

  input  logic                 hdr_valid,
  input  logic [255:0]         hdr_data,
  output logic                 hdr_ready,

  output logic                 hdr_take,
  output logic [215:0]         hdr_fields,
  output logic [15:0]          hdr_time,
  output logic [7:0]           hdr_set,
  input  logic [SLOT_BITS:0]   slots_free,

  input  logic                 issue_pending,
  input  logic                 issue_from_pin,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [95:0]          replay_id,
  input  logic [7:0]           replay_set,
  output logic                 issue_header,

  input  logic                 probe_request,
  input  logic                 table_claim,
  input  logic [95:0]          inst_id,
  output logic                 probe_issue,

  input  logic                 table_ready,
  input  logic                 s2_valid,
  input  logic                 s3_valid,
  input  logic [2:0]           miss_space,
  output logic                 lookup_valid,
  output logic                 lookup_probe,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic [7:0]           lookup_set,
  output logic [95:0]          lookup_id
);

  function automatic logic [7:0] hash(input logic [95:0] id);
    logic [7:0] result;
    result = '0;
    for (int k = 0; k < 12; k++) begin
      result = result ^ id[8*k +: 8];
    end
    return result;
  endfunction

  // Pin register
  logic         ready_was;
  logic         header_valid_q;
  logic [215:0] header_q;
  logic [15:0]  header_time_q;
  logic         pin_clk;

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(hdr_ready),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    header_valid_q <= hdr_valid;
    header_q <= hdr_data[215:0];
    header_time_q <= time_now[15:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_was <= 1'b0;
    end else begin
      ready_was <= hdr_ready;
    end
  end

  assign hdr_take = header_valid_q & ready_was;
  assign hdr_fields = header_q;
  assign hdr_time = header_time_q;
  assign hdr_set = hash(header_q[95:0]);

  // Ready counts the header now in the register and one more that may be
  // accepted at this edge, because the pins are not looked at.
  logic [SLOT_BITS:0] slots_claimed;

  assign slots_claimed = (SLOT_BITS + 1)'(hdr_take) + (SLOT_BITS + 1)'(hdr_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= table_ready & (slots_free > slots_claimed);
    end
  end

  // Lookup issue: a probe goes first, and a header lookup needs room in the
  // miss queue for itself and every lookup still in cycles 2 and 3.
  logic [2:0] lookups_in_flight;
  logic       miss_room;

  assign lookups_in_flight = 3'(s2_valid) + 3'(s3_valid);
  assign miss_room = miss_space > lookups_in_flight;
  assign probe_issue = probe_request;
  assign issue_header = table_ready & issue_pending & ~probe_request & ~table_claim & miss_room;

  assign lookup_valid = probe_issue | issue_header;
  assign lookup_probe = probe_issue;
  assign lookup_slot = issue_slot;

  always_comb begin
    if (probe_issue) begin
      lookup_id = inst_id;
    end else if (issue_from_pin) begin
      lookup_id = header_q[95:0];
    end else begin
      lookup_id = replay_id;
    end
  end

  always_comb begin
    if (probe_issue) begin
      lookup_set = hash(inst_id);
    end else if (issue_from_pin) begin
      lookup_set = hdr_set;
    end else begin
      lookup_set = replay_set;
    end
  end

endmodule
