// Operand select over the current slot's fields
module pcore_operand
  import pcore_pkg::*;
(
  input  logic [5:0]   code,
  input  logic [215:0] hdr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] scratch,
  input  logic [31:0]  time_now,
  input  logic [15:0]  immediate,
  output logic [31:0]  value
);

  always_comb begin
    value = '0;
    case (code)
      OPD_ID0: value = hdr[31:0];
      OPD_ID1: value = hdr[63:32];
      OPD_ID2: value = hdr[95:64];
      OPD_SEQ: value = hdr[127:96];
      OPD_ACK: value = hdr[159:128];
      OPD_LEN: value = {16'd0, hdr[175:160]};
      OPD_WINDOW: value = {16'd0, hdr[191:176]};
      OPD_FLAGS: value = {24'd0, hdr[199:192]};
      OPD_HANDLE: value = {16'd0, hdr[215:200]};
      OPD_RCV_NXT: value = ctx[31:0];
      OPD_SND_UNA: value = ctx[63:32];
      OPD_CTX2: value = ctx[95:64];
      OPD_CTX3: value = ctx[127:96];
      OPD_HOLD_START: value = ctx[159:128];
      OPD_CTX5: value = ctx[191:160];
      OPD_SEG_COUNT: value = {8'd0, ctx[215:192]};
      OPD_LAST_TIME: value = ctx[255:224];
      OPD_SND_WND: value = {16'd0, ctx[79:64]};
      OPD_DROP_COUNT: value = {16'd0, ctx[95:80]};
      OPD_RCV_WND: value = {8'd0, ctx[119:96]};
      OPD_STATE: value = {28'd0, ctx[123:120]};
      OPD_HOLD_VALID: value = {31'd0, ctx[124]};
      OPD_HOLD_LEN: value = {8'd0, ctx[183:160]};
      OPD_HOLD_LINK: value = {25'd0, ctx[190:184]};
      OPD_HOLD_LINK_VALID: value = {31'd0, ctx[191]};
      OPD_CTX_SPARE: value = {29'd0, ctx[127:125]};
      OPD_TIME: value = time_now;
      OPD_IMMEDIATE: value = {16'd0, immediate};
      6'd32: value = scratch[31:0];
      6'd33: value = scratch[63:32];
      6'd34: value = scratch[95:64];
      6'd35: value = scratch[127:96];
      6'd36: value = scratch[159:128];
      6'd37: value = scratch[191:160];
      6'd38: value = scratch[223:192];
      6'd39: value = scratch[255:224];
      default: value = '0;
    endcase
  end

endmodule
