// Shift a pattern through every scan chain of a lovell_toe netlist
`timescale 1ps / 1ps

module scan_shift_tb;
  import scan_chain_table::*;

  // Both clocks at the 100 MHz shift rate, resets held inactive
  localparam int SHIFT_HALF = 5000;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic hdr_valid = 1'b0;
  logic [255:0] hdr_data = '0;
  logic hdr_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_ready = 1'b0;
  logic miss_valid;
  logic miss_first;
  logic [127:0] miss_data;
  logic miss_ready = 1'b0;
  logic inst_valid = 1'b0;
  logic inst_first = 1'b0;
  logic [127:0] inst_data = '0;
  logic inst_ready;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lovell_toe dut (.*);

  always begin
    #SHIFT_HALF;
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // One 16-bit LFSR a chain, seeded apart so that a swapped or shorted chain shows
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int longest = 0;
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain * 977);
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
  end

  // Inputs change after the falling edge. A bit driven in cycle t is taken at the next
  // rising edge and shows at scan_out in cycle t + LENGTH.
  int cycle = 0;
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index = cycle - LENGTH[chain];
      if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
        logic expected = sent[chain][bit_index] ^ INVERTED[chain];
        logic seen = scan_out[INDEX[chain]];
        checked[chain]++;
        if (seen !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan_shift: chain %0d bit %0d reads %b at cycle %0d, %b expected", INDEX[chain],
                     bit_index, seen, cycle, expected);
          end
        end
      end
    end

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[INDEX[chain]] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
      lfsr[chain] = step(lfsr[chain]);
    end
    cycle++;
  end

  initial begin
    wait (cycle == longest + PATTERN_BITS + 1);
    @(posedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverted %0d checked %0d mismatches %0d", INDEX[chain],
               LENGTH[chain], INVERTED[chain], checked[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
