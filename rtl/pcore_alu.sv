// 32-bit ALU of the protocol core, with the flags that branches and predicates test
module pcore_alu
  import pcore_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  op,
  output logic [31:0] result,
  output logic        zero,
  output logic        positive,
  output logic        below
);

  // Every operation but ADD sets its flags from a - b, so a move can carry a compare.
  logic        subtract;
  logic [31:0] addend;
  logic [32:0] sum;

  assign subtract = (op != ALU_ADD);
  assign addend = subtract ? ~b : b;
  assign sum = {1'b0, a} + {1'b0, addend} + {32'd0, subtract};

  always_comb begin
    case (op)
      ALU_ADD: result = sum[31:0];
      ALU_SUB: result = sum[31:0];
      ALU_AND: result = a & b;
      ALU_OR: result = a | b;
      ALU_XOR: result = a ^ b;
      ALU_ANDN: result = a & ~b;
      ALU_PASS_A: result = a;
      default: result = b;
    endcase
  end

  // flags
  // The zero test does not wait for the carry chain: a sum is zero exactly when every
  // bit's half sum equals the carry that the bits below must then produce.
  assign zero = ((a ^ addend) == {a[30:0] | addend[30:0], subtract});
  assign positive = !zero && !sum[31];
  assign below = !sum[32];

endmodule
