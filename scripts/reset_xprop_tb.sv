// Control outputs of lovell_toe must be known from the time both resets have acted
`timescale 1ps / 1ps

module reset_xprop_tb;

  // clk at 900 MHz, ring_clk at 100 MHz
  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int RING_HALF = 5000;

  // Each reset passes a two-flop synchronizer and then a synchronous clear, so outputs
  // are judged from the sixth edge of their own clock.
  localparam int SETTLE_CYCLES = 6;
  localparam int RESET_RING_CYCLES = 10;
  localparam int SWEEP_CYCLES = 256;
  localparam int AFTER_SWEEP_CYCLES = 400;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic hdr_valid = 1'b0;
  logic [255:0] hdr_data = 'x;
  logic hdr_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_ready = 1'b1;
  logic miss_valid;
  logic miss_first;
  logic [127:0] miss_data;
  logic miss_ready = 1'b1;
  logic inst_valid = 1'b0;
  logic inst_first = 1'b0;
  logic [127:0] inst_data = 'x;
  logic inst_ready;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  lovell_toe dut (.*);

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always begin
    #RING_HALF ring_clk = ~ring_clk;
  end

  // Samples in the middle of each cycle
  // scan_out is left out: in functional mode it shows the last flop of a chain, which
  // holds data and may stay unknown until the first transfer.
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"hdr_ready", "inst_ready", "res_valid", "miss_valid", "miss_first",
                                        "ring_out_valid"};

  int clk_cycle = 0;
  int ring_cycle = 0;
  int samples = 0;
  int unknown = 0;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  bit done = 1'b0;

  task automatic judge(int index, logic [7:0] value, int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index]++;
      last_unknown[index] = cycle;
      if (unknown <= REPORT_LIMIT) begin
        $display("reset_xprop: %s is %b at %0t ps", NAMES[index], value, $time);
      end
    end
  endtask

  always @(posedge clk) clk_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  always @(negedge clk) begin
    if (clk_cycle >= SETTLE_CYCLES && !done) begin
      judge(0, 8'(hdr_ready), clk_cycle);
      judge(1, 8'(inst_ready), clk_cycle);
      judge(2, 8'(res_valid), clk_cycle);
      judge(3, 8'(miss_valid), clk_cycle);
      judge(4, 8'(miss_first), clk_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= SETTLE_CYCLES && !done) begin
      judge(5, 8'(ring_out_valid), ring_cycle);
    end
  end

  // Both resets from power-up, released together away from either clock's edges
  initial begin
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #2500;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_xprop: resets released at %0t ps, clk cycle %0d", $time, clk_cycle);

    repeat (SWEEP_CYCLES + AFTER_SWEEP_CYCLES) @(posedge clk);
    @(negedge clk);
    #1 done = 1'b1;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset_xprop: %s unknown in %0d cycles, first %0d, last %0d", NAMES[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("reset_xprop: %0d unknown of %0d samples up to clk cycle %0d", unknown, samples, clk_cycle);
    if (unknown != 0) begin
      $error("reset_xprop: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
