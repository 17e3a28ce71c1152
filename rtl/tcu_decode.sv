// Decode of one instruction: pipe, flags, legality, byte spans and beat counts. Full-form
// regions go through the region logic, where a destination is a source region with W = N.
// A compact region is N elements from byte 0, so its span needs no arithmetic, and the two
// forms are selected at the outputs to keep the compact bit off the front of the adders.
// The second instruction of a compact word uses an instance with COMPACT_ONLY set.
module tcu_decode
  import tcu_pkg::*;
#(
  parameter bit COMPACT_ONLY = 1'b0
) (
  input  logic [F_SRC2_LO+SRC_FIELD-1:0] inst,
  output decoded_t                       decoded
);

  logic                      compact;
  logic [1:0]                pipe;
  logic [1:0]                srcs;
  logic [2:0]                exec;
  logic [1:0]                elem;
  logic                      exec_ok;
  logic                      alu;
  logic                      send;

  // regions, sources 0 to 2 then the destination
  logic [SPANS-1:0][REG_BITS-1:0]  full_reg;
  logic [SPANS-1:0][4:0]           full_subreg;
  logic [SPANS-1:0][2:0]           full_vstride;
  logic [SPANS-1:0][2:0]           full_width;
  logic [SPANS-1:0][1:0]           full_hstride;
  logic [SPANS-1:0][SPAN_BITS-1:0] full_first;
  logic [SPANS-1:0][SPAN_BITS-1:0] full_last;
  logic [SPANS-1:0]                full_legal;
  logic [SPANS-1:0][REG_BITS-1:0]  compact_reg;
  logic [6:0]                      compact_bytes_minus1;
  logic                            compact_two;
  logic [SPANS-1:0][SPAN_BITS-1:0] region_first;
  logic [SPANS-1:0][SPAN_BITS-1:0] region_last;
  logic [SPANS-1:0]                region_legal;
  logic [SPANS-1:0]                region_used;
  logic [SPANS-1:0]                region_two;
  logic [SPANS-1:0]                region_parity;
  logic                            regions_ok;

  // send fields
  logic [REG_BITS-1:0]       msg_reg;
  logic [3:0]                msg_len;
  logic [REG_BITS-1:0]       rsp_reg;
  logic [3:0]                rsp_len;
  logic [REG_BITS:0]         payload_end;
  logic [REG_BITS:0]         response_end;
  logic                      send_ok;

  // read schedule
  logic [5:0]                parity;
  logic [2:0]                count;
  logic [3:0]                alu_cycles;
  logic [3:0]                alu_beats;

  // common header
  assign compact = COMPACT_ONLY | inst[F_COMPACT];
  assign pipe    = inst[F_PIPE_LO +: 2];
  assign srcs    = inst[F_SRCS_LO +: 2];
  assign exec    = inst[F_EXEC_LO +: 3];
  assign elem    = inst[F_ELEM_LO +: 2];
  assign exec_ok = exec <= 3'd4;
  assign alu     = (pipe == PIPE_FPU) || (pipe == PIPE_EM);
  assign send    = (pipe == PIPE_SEND) && !compact;

  // region fields
  for (genvar s = 0; s < 3; s++) begin : g_source
    assign full_reg[s]     = inst[F_SRC0_LO + SRC_FIELD * s      +: REG_BITS];
    assign full_subreg[s]  = inst[F_SRC0_LO + SRC_FIELD * s + 7  +: 5];
    assign full_vstride[s] = inst[F_SRC0_LO + SRC_FIELD * s + 12 +: 3];
    assign full_width[s]   = inst[F_SRC0_LO + SRC_FIELD * s + 15 +: 3];
    assign full_hstride[s] = inst[F_SRC0_LO + SRC_FIELD * s + 18 +: 2];
    assign compact_reg[s]  = inst[C_SRC0_LO + REG_BITS * s +: REG_BITS];
    assign region_used[s]  = srcs > 2'(s);
  end

  assign full_reg[SPAN_DST]     = inst[F_DST_LO +: REG_BITS];
  assign full_subreg[SPAN_DST]  = inst[F_DST_LO + 7 +: 5];
  assign full_vstride[SPAN_DST] = 3'd0;
  assign full_width[SPAN_DST]   = exec;
  assign full_hstride[SPAN_DST] = inst[F_DST_LO + 12 +: 2];
  assign compact_reg[SPAN_DST]  = inst[C_DST_LO +: REG_BITS];
  assign region_used[SPAN_DST]  = 1'b1;

  // every compact span is N E bytes from byte 0 of its register
  assign compact_bytes_minus1 = 7'(((8'd1 << exec) << elem) - 8'd1);
  assign compact_two          = compact_bytes_minus1[5];

  for (genvar s = 0; s < SPANS; s++) begin : g_region
    tcu_region u_region (
      .exec            (exec),
      .elem            (elem),
      .register_number (full_reg[s]),
      .subreg          (full_subreg[s]),
      .vstride         (full_vstride[s]),
      .width           (full_width[s]),
      .hstride         (full_hstride[s]),
      .first           (full_first[s]),
      .last            (full_last[s]),
      .legal           (full_legal[s])
    );

    always_comb begin
      if (compact) begin
        region_first[s]  = {compact_reg[s], 5'd0};
        region_last[s]   = {compact_reg[s] + 7'(compact_two), compact_bytes_minus1[4:0]};
        region_legal[s]  = !compact_bytes_minus1[6] && !(compact_reg[s] == 7'd127 && compact_two);
        region_two[s]    = compact_two;
        region_parity[s] = compact_reg[s][0];
      end else begin
        region_first[s]  = full_first[s];
        region_last[s]   = full_last[s];
        region_legal[s]  = full_legal[s];
        region_two[s]    = full_first[s][5] ^ full_last[s][5];
        region_parity[s] = full_reg[s][0];
      end
    end
  end

  assign regions_ok = &(region_legal | ~region_used);

  // send payload and response registers
  assign msg_reg      = inst[F_MSG_REG_LO +: REG_BITS];
  assign msg_len      = inst[F_MSG_LEN_LO +: 4];
  assign rsp_reg      = inst[F_RSP_REG_LO +: REG_BITS];
  assign rsp_len      = inst[F_RSP_LEN_LO +: 4];
  assign payload_end  = {1'b0, msg_reg} + 8'(msg_len);
  assign response_end = {1'b0, rsp_reg} + 8'(rsp_len);
  assign send_ok      = (msg_len != 4'd0) && (msg_len <= 4'd8) && (rsp_len <= 4'd8)
                      && (payload_end <= 8'd128) && (response_end <= 8'd128);

  // register parities in source order
  always_comb begin
    parity = '0;
    count  = '0;
    for (int s = 0; s < 3; s++) begin
      if (region_used[s]) begin
        parity[count] = region_parity[s];
        count         = count + 3'd1;
        if (region_two[s]) begin
          parity[count] = ~region_parity[s];
          count         = count + 3'd1;
        end
      end
    end
  end

  // a beat of two registers from one macro takes two read cycles
  always_comb begin
    alu_cycles = '0;
    for (int b = 0; b < 3; b++) begin
      if (count > 3'(2 * b)) begin
        if (count > 3'(2 * b + 1) && parity[2 * b] == parity[2 * b + 1])
          alu_cycles = alu_cycles + 4'd2;
        else
          alu_cycles = alu_cycles + 4'd1;
      end
    end
    if (count == 3'd0)
      alu_cycles = 4'd1;
    alu_beats = (count == 3'd0) ? 4'd1 : 4'((count + 3'd1) >> 1);
  end

  // decoded form
  always_comb begin
    decoded              = '0;
    decoded.pipe         = pipe;
    decoded.wait_en      = inst[F_WAIT_EN];
    decoded.illegal      = !exec_ok
                         || (compact && !alu)
                         || (alu && !regions_ok)
                         || (send && !send_ok);
    if (alu) begin
      decoded.span_valid   = region_used;
      decoded.span_first   = region_first;
      decoded.span_last    = region_last;
      decoded.beats        = alu_beats;
      decoded.result_beats = region_two[SPAN_DST] ? 4'd2 : 4'd1;
      decoded.read_cycles  = alu_cycles;
    end else if (send) begin
      decoded.eot           = inst[F_EOT];
      decoded.token_use     = rsp_len != 4'd0;
      decoded.span_valid[0] = 1'b1;
      decoded.span_first[0] = {msg_reg, 5'd0};
      decoded.span_last[0]  = {7'(payload_end - 8'd1), 5'h1f};
      decoded.beats         = msg_len;
      decoded.read_cycles   = msg_len;
    end
  end

endmodule
