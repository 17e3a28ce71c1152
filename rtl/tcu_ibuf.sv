// Instruction buffer of one thread: two fetch words, each held raw with the decoded form of its
// one or two instructions. Word 0 always holds the head, and the head's decoded form has its
// own register, so the issue check takes the spans straight from flops. The head's issue
// fields are built here from its raw word and spans, in parallel with the check.
module tcu_ibuf
  import tcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // refill
  input  logic                  write,
  input  logic [127:0]          word,
  input  decoded_t              first_decoded,
  // A second instruction is compact: never a send, and all its spans have one length.
  // verilator lint_off UNUSEDSIGNAL
  input  decoded_t              second_decoded,
  // verilator lint_on UNUSEDSIGNAL

  // issue and flush
  input  logic                  pop,
  input  logic                  flush,

  // head
  output logic                  head_valid,
  output decoded_t              head,
  output logic [TOKEN_BITS-1:0] head_wait_token,
  output logic [TOKEN_BITS-1:0] head_token,
  output logic [127:0]          head_word,
  output issue_t                alu_info,
  output issue_t                send_info,

  // fetch room
  output logic [1:0]            words,
  output logic                  word_end,
  output logic                  stop
);

  // Second instructions are always compact, so every span starts at byte 0 of its register and
  // has the same length. We keep the first register of each span and the common end offset.
  typedef struct packed {
    logic                           illegal;
    logic [1:0]                     pipe;
    logic                           wait_en;
    logic [SPANS-1:0]               span_valid;
    logic [SPANS-1:0][REG_BITS-1:0] first_reg;
    logic                           two_regs;
    logic [4:0]                     last_byte;
    logic [1:0]                     beats;
    logic [1:0]                     result_beats;
    logic [2:0]                     read_cycles;
  } second_t;

  // word 0 holds the head, word 1 the word behind it
  logic [1:0]                      word_valid;
  logic                            second_half;
  logic [127:0]                    front_raw;
  logic                            front_present;
  logic                            front_stop;
  second_t                         front_second;
  logic [127:0]                    back_raw;
  logic                            back_present;
  logic                            back_stop;
  second_t                         back_second;
  decoded_t                        back_first;
  logic [TOKEN_BITS-1:0]           wait_token_held;
  logic [TOKEN_BITS-1:0]           token_held;

  second_t                         second_packed;
  logic [SPANS-1:0][REG_BITS-1:0]  second_first_reg;
  decoded_t                        second_expanded;
  logic [SPANS-1:0][SPAN_BITS-1:0] second_first;
  logic [SPANS-1:0][SPAN_BITS-1:0] second_last;
  logic                            word_present;
  logic                            first_stop;
  logic                            second_stop;

  logic                            head_last;
  logic                            head_load;
  logic                            front_load;
  logic                            back_load;
  logic                            back_take;
  logic                            front_from_back;
  logic [2:0]                      gated_clk;
  decoded_t                        head_source;
  logic [TOKEN_BITS-1:0]           wait_token_source;
  logic [TOKEN_BITS-1:0]           token_source;
  logic [1:0]                      word_valid_next;
  logic                            second_half_next;

  logic [63:0]                     head_inst;
  logic                            head_compact;
  logic [2:0]                      head_exec;
  logic [2:0]                      source_used;
  logic [2:0]                      source_two;
  logic [REG_BITS-1:0]             source_first [3];
  logic [REG_BITS-1:0]             source_second [3];
  logic [REG_BITS-1:0]             list_reg [6];
  logic [1:0]                      list_source [6];
  logic [2:0]                      position;
  logic [5:0][REG_BITS-1:0]        alu_regs;
  logic [5:0][1:0]                 alu_sources;
  logic [2:0][12:0]                alu_region;

  // instructions after which fetching stops
  assign word_present = word[F_COMPACT] & word[64 + F_COMPACT];
  assign first_stop   = first_decoded.illegal | first_decoded.eot | (first_decoded.pipe == PIPE_BRANCH);
  assign second_stop  = second_decoded.illegal;

  // second instruction, packed
  always_comb begin
    second_packed              = '0;
    second_packed.illegal      = second_decoded.illegal;
    second_packed.pipe         = second_decoded.pipe;
    second_packed.wait_en      = second_decoded.wait_en;
    second_packed.span_valid   = second_decoded.span_valid;
    second_packed.two_regs     = second_decoded.span_first[SPAN_DST][5] ^ second_decoded.span_last[SPAN_DST][5];
    second_packed.last_byte    = second_decoded.span_last[SPAN_DST][4:0];
    second_packed.beats        = second_decoded.beats[1:0];
    second_packed.result_beats = second_decoded.result_beats[1:0];
    second_packed.read_cycles  = second_decoded.read_cycles[2:0];
    second_packed.first_reg    = second_first_reg;
  end

  for (genvar s = 0; s < SPANS; s++) begin : g_second_span
    assign second_first_reg[s] = second_decoded.span_first[s][11:5];
    assign second_first[s]     = {front_second.first_reg[s], 5'd0};
    assign second_last[s]      = {front_second.first_reg[s] + 7'(front_second.two_regs), front_second.last_byte};
  end

  // second instruction of word 0, unpacked for the head
  always_comb begin
    second_expanded              = '0;
    second_expanded.illegal      = front_second.illegal;
    second_expanded.pipe         = front_second.pipe;
    second_expanded.wait_en      = front_second.wait_en;
    second_expanded.span_valid   = front_second.span_valid;
    second_expanded.span_first   = second_first;
    second_expanded.span_last    = second_last;
    second_expanded.beats        = 4'(front_second.beats);
    second_expanded.result_beats = 4'(front_second.result_beats);
    second_expanded.read_cycles  = 4'(front_second.read_cycles);
  end

  // The sources of every load depend on registers only. A grant decides just the clock
  // enables, so it reaches no data mux.
  assign head_last       = second_half | ~front_present;
  assign front_from_back = word_valid[1];
  assign head_load       = pop | (~word_valid[0] & write);
  assign front_load      = (pop & head_last & (word_valid[1] | write)) | (~word_valid[0] & write);
  assign back_load       = write & word_valid[0] & ~(pop & head_last & ~word_valid[1]);
  assign back_take       = write & word_valid[0];

  always_comb begin
    if (word_valid[0] && !head_last) begin
      head_source       = second_expanded;
      wait_token_source = front_raw[64 + F_WAIT_TOK +: TOKEN_BITS];
      token_source      = front_raw[64 + F_TOKEN_LO +: TOKEN_BITS];
    end else if (word_valid[1]) begin
      head_source       = back_first;
      wait_token_source = back_raw[F_WAIT_TOK +: TOKEN_BITS];
      token_source      = back_raw[F_TOKEN_LO +: TOKEN_BITS];
    end else begin
      head_source       = first_decoded;
      wait_token_source = word[F_WAIT_TOK +: TOKEN_BITS];
      token_source      = word[F_TOKEN_LO +: TOKEN_BITS];
    end
  end

  // head
  tcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[0])
  );

  always_ff @(posedge gated_clk[0]) begin
    head            <= head_source;
    wait_token_held <= wait_token_source;
    token_held      <= token_source;
  end

  assign head_wait_token = wait_token_held;
  assign head_token      = token_held;

  // word 0, refilled from word 1 or from the port
  tcu_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[1])
  );

  always_ff @(posedge gated_clk[1]) begin
    if (front_from_back) begin
      front_raw          <= back_raw;
      front_present      <= back_present;
      front_stop    <= back_stop;
      front_second <= back_second;
    end else begin
      front_raw          <= word;
      front_present      <= word_present;
      front_stop    <= first_stop | (word_present & second_stop);
      front_second <= second_packed;
    end
  end

  // word 1, from the port
  // Word 1 is read only while it is valid, so its registers may also load when a
  // pop empties the buffer and the port's word goes to word 0 instead. Its gate
  // then needs no grant: with the grant in its enable, the gate clones missed
  // setup by up to 99 ps behind the arbitration (run r13, tree stage).
  tcu_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk[2])
  );

  always_ff @(posedge gated_clk[2]) begin
    back_raw          <= word;
    back_present      <= word_present;
    back_stop    <= first_stop | (word_present & second_stop);
    back_second <= second_packed;
    back_first    <= first_decoded;
  end

  // Word 1 is valid only behind a valid word 0. A flush wins over a pop and a refill.
  always_comb begin
    word_valid_next  = word_valid;
    second_half_next = second_half;
    if (pop && !head_last) begin
      second_half_next = 1'b1;
    end else if (pop) begin
      second_half_next   = 1'b0;
      word_valid_next[0] = word_valid[1] | write;
      word_valid_next[1] = word_valid[1] & write;
    end
    if (write && !word_valid[0]) begin
      word_valid_next[0] = 1'b1;
      second_half_next   = 1'b0;
    end else if (back_load) begin
      word_valid_next[1] = 1'b1;
    end
    if (flush) begin
      word_valid_next  = '0;
      second_half_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid  <= '0;
      second_half <= 1'b0;
    end else begin
      word_valid  <= word_valid_next;
      second_half <= second_half_next;
    end
  end

  assign head_valid = word_valid[0];
  assign words      = 2'(word_valid[0]) + 2'(word_valid[1]);
  assign word_end   = word_valid[0] & head_last;
  assign stop       = (word_valid[0] & front_stop) | (word_valid[1] & back_stop);

  // raw fields of the head; a full instruction is always the first of its word
  assign head_inst    = second_half ? front_raw[127:64] : front_raw[63:0];
  assign head_word    = front_raw;
  assign head_compact = head_inst[F_COMPACT];
  assign head_exec    = head_inst[F_EXEC_LO +: 3];

  // sources of the head
  assign source_used = head.span_valid[2:0];

  for (genvar s = 0; s < 3; s++) begin : g_source
    assign source_first[s]  = head.span_first[s][11:5];
    assign source_second[s] = head.span_last[s][11:5];
    assign source_two[s]    = head.span_first[s][5] ^ head.span_last[s][5];
    assign alu_region[s]    = head_compact ? {2'd1, head_exec, head_exec + 3'd1, 5'd0}
                                           : front_raw[F_SRC0_LO + SRC_FIELD * s + REG_BITS +: 13];
  end

  // registers in source order
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      list_reg[k]    = '0;
      list_source[k] = '0;
    end
    position = '0;
    for (int s = 0; s < 3; s++) begin
      if (source_used[s]) begin
        list_reg[position]    = source_first[s];
        list_source[position] = 2'(s + 1);
        position              = position + 3'd1;
        if (source_two[s]) begin
          list_reg[position]    = source_second[s];
          list_source[position] = 2'(s + 1);
          position              = position + 3'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_list
    assign alu_regs[k]    = list_reg[k];
    assign alu_sources[k] = list_source[k];
  end

  // FPU and EM issue fields
  always_comb begin
    alu_info             = '0;
    alu_info.nregs       = 4'(position);
    alu_info.regs        = alu_regs;
    alu_info.reg_src     = alu_sources;
    alu_info.region      = alu_region;
    alu_info.opcode      = head_inst[F_OPCODE_LO +: 6];
    alu_info.exec        = head_exec;
    alu_info.elem        = head_inst[F_ELEM_LO +: 2];
    alu_info.dst         = head_compact ? {2'd1, 5'd0, head_inst[C_DST_LO +: REG_BITS]}
                                        : head_inst[F_DST_LO +: DST_FIELD];
    alu_info.beats       = head.beats;
    alu_info.read_cycles = head.read_cycles;
  end

  // send issue fields
  always_comb begin
    send_info             = '0;
    send_info.nregs       = head_inst[F_MSG_LEN_LO +: 4];
    send_info.regs[0]     = head_inst[F_MSG_REG_LO +: REG_BITS];
    send_info.desc        = front_raw[F_DESC_LO +: 64];
    send_info.token       = head_inst[F_TOKEN_LO +: TOKEN_BITS];
    send_info.beats       = head.beats;
    send_info.read_cycles = head.read_cycles;
  end

endmodule
