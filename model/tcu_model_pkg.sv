// Reference model of the TCU at its ports
package tcu_model_pkg;

  localparam int PIPE_FPU = 0;
  localparam int PIPE_EM = 1;
  localparam int PIPE_SEND = 2;
  localparam int PIPE_BRANCH = 3;

  localparam int INFLIGHT = 8;
  localparam int TOKENS = 16;
  localparam int OP_CREDITS = 12;
  localparam int FPU_QUEUE_DEPTH = 12;
  localparam int EM_QUEUE_DEPTH = 12;
  localparam int MSG_QUEUE_DEPTH = 8;
  localparam int GRF_REGS = 128;
  localparam int GRF_BYTES = 4096;
  localparam int MAX_MSG_LEN = 8;
  localparam int MAX_RSP_LEN = 8;

  // Resets, in edges of the domain's clock after the pin falls or rises. The logic reset can also
  // arrive one edge later than RESET_ASSERT_EDGES when the pin falls close to an edge.
  localparam int RESET_ASSERT_EDGES = 2;
  localparam int RESET_RELEASE_EDGES = 4;
  // The configuration registers reset this many clk cycles after the core logic.
  localparam int CONFIG_RESET_DELAY = 2;
  // An AXI write reaches its register and raises bvalid this many axi_clk edges after the later of
  // its address and data transfers.
  localparam int AXI_WRITE_EDGES = 3;

  typedef logic [255:0] grf_reg_t;

  // Field helpers

  // source region: reg 6:0, subreg 11:7, vstride 14:12, width 17:15, hstride 19:18
  function automatic logic [19:0] region(int regnum, int subreg, int vstride, int width, int hstride);
    return {2'(hstride), 3'(width), 3'(vstride), 5'(subreg), 7'(regnum)};
  endfunction

  // destination: reg 6:0, subreg 11:7, hstride 13:12
  function automatic logic [13:0] dst_region(int regnum, int subreg, int hstride);
    return {2'(hstride), 5'(subreg), 7'(regnum)};
  endfunction

  function automatic int vstride_of(int code);
    return (code == 0) ? 0 : (1 << (code - 1));
  endfunction

  function automatic int hstride_of(int code);
    return (code == 0) ? 0 : (1 << (code - 1));
  endfunction

  function automatic logic [20:0] header(bit compact, int pipe, int opcode, int srcs, bit wait_en,
                                         int wait_token, int exec, int elem);
    logic [20:0] h;
    h[0] = compact;
    h[2:1] = 2'(pipe);
    h[8:3] = 6'(opcode);
    h[10:9] = 2'(srcs);
    h[11] = wait_en;
    h[15:12] = 4'(wait_token);
    h[18:16] = 3'(exec);
    h[20:19] = 2'(elem);
    return h;
  endfunction

  // Encoders

  function automatic logic [63:0] encode_compact(int pipe, int opcode, int srcs, bit wait_en, int wait_token,
                                                 int exec, int elem, int dst, int src0, int src1, int src2,
                                                 logic [14:0] reserved);
    logic [63:0] w;
    w[20:0] = header(1'b1, pipe, opcode, srcs, wait_en, wait_token, exec, elem);
    w[27:21] = 7'(dst);
    w[34:28] = 7'(src0);
    w[41:35] = 7'(src1);
    w[48:42] = 7'(src2);
    w[63:49] = reserved;
    return w;
  endfunction

  function automatic logic [127:0] encode_alu(int pipe, int opcode, int srcs, bit wait_en, int wait_token,
                                              int exec, int elem, logic [13:0] dst, logic [19:0] src0,
                                              logic [19:0] src1, logic [19:0] src2, logic [32:0] reserved);
    logic [127:0] w;
    w[20:0] = header(1'b0, pipe, opcode, srcs, wait_en, wait_token, exec, elem);
    w[34:21] = dst;
    w[54:35] = src0;
    w[74:55] = src1;
    w[94:75] = src2;
    w[127:95] = reserved;
    return w;
  endfunction

  function automatic logic [127:0] encode_send(int opcode, bit wait_en, int wait_token, int exec, int elem,
                                               bit eot, int token, int msg_reg, int msg_len, int rsp_reg,
                                               int rsp_len, logic [15:0] reserved, logic [63:0] desc);
    logic [127:0] w;
    w[20:0] = header(1'b0, PIPE_SEND, opcode, 0, wait_en, wait_token, exec, elem);
    w[21] = eot;
    w[25:22] = 4'(token);
    w[32:26] = 7'(msg_reg);
    w[36:33] = 4'(msg_len);
    w[43:37] = 7'(rsp_reg);
    w[47:44] = 4'(rsp_len);
    w[63:48] = reserved;
    w[127:64] = desc;
    return w;
  endfunction

  // The front end of the bench keeps the branch target in bits 95:64, which the TCU does not read.
  function automatic logic [127:0] encode_branch(int opcode, bit wait_en, int wait_token, int exec, int elem,
                                                 int target, logic [74:0] filler);
    logic [127:0] w;
    w[20:0] = header(1'b0, PIPE_BRANCH, opcode, 0, wait_en, wait_token, exec, elem);
    w[63:21] = filler[42:0];
    w[95:64] = 32'(target);
    w[127:96] = filler[74:43];
    return w;
  endfunction

  function automatic int branch_target(logic [127:0] inst);
    return int'(inst[95:64]);
  endfunction

  // Two compact instructions, or one with the upper half as padding
  function automatic logic [127:0] compact_word(logic [63:0] first, logic [63:0] second, bit second_present);
    logic [127:0] w;
    w = {second, first};
    w[64] = second_present;
    return w;
  endfunction

  // Spans

  function automatic bit source_span(logic [19:0] field, int n, int e, output int first, output int last);
    int regnum, subreg, vcode, wcode, hcode, v, w, h, rows;
    regnum = int'(field[6:0]);
    subreg = int'(field[11:7]);
    vcode = int'(field[14:12]);
    wcode = int'(field[17:15]);
    hcode = int'(field[19:18]);
    first = 32 * regnum + subreg;
    last = first;
    if (vcode == 7 || wcode >= 5)
      return 0;
    v = vstride_of(vcode);
    w = 1 << wcode;
    h = hstride_of(hcode);
    if (w > n)
      return 0;
    rows = n / w;
    last = first + ((rows - 1) * v + (w - 1) * h) * e + e - 1;
    return last <= GRF_BYTES - 1 && (last / 32 - first / 32) <= 1;
  endfunction

  function automatic bit dest_span(logic [13:0] field, int n, int e, output int first, output int last);
    int h;
    h = hstride_of(int'(field[13:12]));
    first = 32 * int'(field[6:0]) + int'(field[11:7]);
    last = first + (n - 1) * h * e + e - 1;
    return last <= GRF_BYTES - 1 && (last / 32 - first / 32) <= 1;
  endfunction

  function automatic bit spans_overlap(int a, int b, int c, int d);
    return a <= d && c <= b;
  endfunction

  // Byte enables of register r for the span [first, last]
  function automatic logic [31:0] span_enables(int r, int first, int last);
    logic [31:0] be;
    for (int b = 0; b < 32; b++)
      be[b] = (32 * r + b >= first) && (32 * r + b <= last);
    return be;
  endfunction

  // Decoded instruction

  class tcu_inst;
    logic [127:0] bits;
    bit compact;
    bit legal;
    int pipe, opcode, srcs, exec, elem, n, e;
    bit wait_en;
    int wait_token;
    logic [13:0] dst;
    logic [12:0] src_region[3];
    int dst_first, dst_last;
    int src_first[3], src_last[3];
    bit eot;
    int token, msg_reg, msg_len, rsp_reg, rsp_len;
    logic [63:0] desc;
    // operand registers in source order, and the source of each
    int op_reg[$];
    int op_src[$];

    function new();
      bits = '0;
      compact = 0;
      legal = 0;
      pipe = 0;
      opcode = 0;
      srcs = 0;
      exec = 0;
      elem = 0;
      n = 1;
      e = 1;
      wait_en = 0;
      wait_token = 0;
      dst = '0;
      dst_first = 0;
      dst_last = 0;
      for (int s = 0; s < 3; s++) begin
        src_region[s] = '0;
        src_first[s] = 0;
        src_last[s] = 0;
      end
      eot = 0;
      token = 0;
      msg_reg = 0;
      msg_len = 0;
      rsp_reg = 0;
      rsp_len = 0;
      desc = '0;
    endfunction

    function bit is_alu();
      return pipe == PIPE_FPU || pipe == PIPE_EM;
    endfunction

    function int dst_regs();
      return dst_last / 32 - dst_first / 32 + 1;
    endfunction

    function int beats();
      if (is_alu())
        return (op_reg.size() + 1) / 2;
      if (pipe == PIPE_SEND)
        return msg_len;
      return 0;
    endfunction

    // Read cycles of one beat: a pair in one bank takes two
    function int beat_reads(int k);
      if (!is_alu())
        return 1;
      if (2 * k + 1 >= op_reg.size())
        return 1;
      return (op_reg[2 * k] % 2 == op_reg[2 * k + 1] % 2) ? 2 : 1;
    endfunction

    function int total_reads();
      int r = 0;
      for (int k = 0; k < beats(); k++)
        r += beat_reads(k);
      return r;
    endfunction

    // Beats that come back for it: one per destination register, or the response
    function int result_beats();
      if (is_alu())
        return dst_regs();
      if (pipe == PIPE_SEND)
        return rsp_len;
      return 0;
    endfunction

    // Return queue beats reserved at issue. A response needs none, because the fabric holds its beats
    // until the message return queue has room.
    function int reserved_beats();
      return is_alu() ? dst_regs() : 0;
    endfunction

    // Byte spans read and written, for the scoreboard
    function void read_spans(ref int first[$], ref int last[$]);
      first.delete();
      last.delete();
      if (is_alu()) begin
        for (int s = 0; s < srcs; s++) begin
          first.push_back(src_first[s]);
          last.push_back(src_last[s]);
        end
      end else if (pipe == PIPE_SEND) begin
        first.push_back(32 * msg_reg);
        last.push_back(32 * (msg_reg + msg_len) - 1);
      end
    endfunction
  endclass

  function automatic tcu_inst decode(logic [127:0] bits, bit compact);
    tcu_inst i = new();
    int f, l;
    i.bits = compact ? {64'd0, bits[63:0]} : bits;
    i.compact = compact;
    i.pipe = int'(bits[2:1]);
    i.opcode = int'(bits[8:3]);
    i.srcs = int'(bits[10:9]);
    i.wait_en = bits[11];
    i.wait_token = int'(bits[15:12]);
    i.exec = int'(bits[18:16]);
    i.elem = int'(bits[20:19]);
    i.n = 1 << i.exec;
    i.e = 1 << i.elem;
    i.legal = i.exec <= 4;
    if (!i.legal)
      return i;

    if (compact) begin
      if (!i.is_alu()) begin
        i.legal = 0;
        return i;
      end
      i.dst = dst_region(int'(bits[27:21]), 0, 1);
      i.dst_first = 32 * int'(bits[27:21]);
      i.dst_last = i.dst_first + i.n * i.e - 1;
      if (i.dst_last > GRF_BYTES - 1 || i.dst_last / 32 - i.dst_first / 32 > 1)
        i.legal = 0;
      for (int s = 0; s < 3; s++) begin
        i.src_region[s] = {2'd1, 3'(i.exec), 3'(i.exec + 1), 5'd0};
        i.src_first[s] = 32 * int'(bits[34 + 7 * s -: 7]);
        i.src_last[s] = i.src_first[s] + i.n * i.e - 1;
        if (s < i.srcs && (i.src_last[s] > GRF_BYTES - 1 || i.src_last[s] / 32 - i.src_first[s] / 32 > 1))
          i.legal = 0;
      end
    end else if (i.is_alu()) begin
      i.dst = bits[34:21];
      if (!dest_span(i.dst, i.n, i.e, i.dst_first, i.dst_last))
        i.legal = 0;
      for (int s = 0; s < 3; s++) begin
        logic [19:0] field;
        field = bits[35 + 20 * s +: 20];
        i.src_region[s] = field[19:7];
        if (!source_span(field, i.n, i.e, i.src_first[s], i.src_last[s]) && s < i.srcs)
          i.legal = 0;
      end
    end else if (i.pipe == PIPE_SEND) begin
      i.eot = bits[21];
      i.token = int'(bits[25:22]);
      i.msg_reg = int'(bits[32:26]);
      i.msg_len = int'(bits[36:33]);
      i.rsp_reg = int'(bits[43:37]);
      i.rsp_len = int'(bits[47:44]);
      i.desc = bits[127:64];
      if (i.msg_len == 0 || i.msg_len > MAX_MSG_LEN || i.msg_reg + i.msg_len - 1 > GRF_REGS - 1)
        i.legal = 0;
      if (i.rsp_len > MAX_RSP_LEN || (i.rsp_len > 0 && i.rsp_reg + i.rsp_len - 1 > GRF_REGS - 1))
        i.legal = 0;
    end

    if (i.legal && i.is_alu()) begin
      for (int s = 0; s < i.srcs; s++)
        for (int r = i.src_first[s] / 32; r <= i.src_last[s] / 32; r++) begin
          i.op_reg.push_back(r);
          i.op_src.push_back(s);
        end
    end
    return i;
  endfunction

  // Control word of beat k, with the tag left zero
  function automatic logic [63:0] control_word(tcu_inst i, int thread, int k);
    logic [63:0] c;
    int r0, r1;
    c = '0;
    r0 = 2 * k;
    r1 = 2 * k + 1;
    c[2:0] = 3'(thread);
    c[11:6] = 6'(i.opcode);
    c[14:12] = 3'(i.exec);
    c[16:15] = 2'(i.elem);
    c[17] = (k == i.beats() - 1);
    c[19:18] = 2'(i.op_src[r0] + 1);
    c[48:36] = i.src_region[i.op_src[r0]];
    if (r1 < i.op_reg.size()) begin
      c[21:20] = 2'(i.op_src[r1] + 1);
      c[61:49] = i.src_region[i.op_src[r1]];
    end
    c[35:22] = i.dst;
    c[63:62] = 2'(k);
    return c;
  endfunction

  // Control word bits that are compared: region1 is not defined for an empty slot 1
  function automatic logic [63:0] control_mask(tcu_inst i, int k);
    logic [63:0] m;
    m = '1;
    m[5:3] = '0;
    if (2 * k + 1 >= i.op_reg.size())
      m[61:49] = '0;
    return m;
  endfunction

  // GRF of one thread in program order. The scoreboard and the tokens make every read of a legal program
  // return the most recent older write in program order, so no timing is needed here.

  class grf_model;
    grf_reg_t data[GRF_REGS];
    logic [31:0] known[GRF_REGS];

    function new();
      for (int r = 0; r < GRF_REGS; r++) begin
        data[r] = '0;
        known[r] = '0;
      end
    endfunction

    function void write(int r, grf_reg_t value, logic [31:0] be);
      for (int b = 0; b < 32; b++)
        if (be[b])
          data[r][8 * b +: 8] = value[8 * b +: 8];
      known[r] |= be;
    endfunction

    function bit defined(int r);
      return known[r] == '1;
    endfunction

    function bit defined_range(int first_reg, int last_reg);
      for (int r = first_reg; r <= last_reg; r++)
        if (r < 0 || r >= GRF_REGS || !defined(r))
          return 0;
      return 1;
    endfunction
  endclass

  // Neighbour functions: the bench's FPU, EM and message fabric compute these from what they receive, and
  // the model from its own GRF, so both agree on every result

  function automatic grf_reg_t byte_mask(logic [31:0] be);
    grf_reg_t m;
    for (int b = 0; b < 32; b++)
      m[8 * b +: 8] = {8{be[b]}};
    return m;
  endfunction

  // Bytes of operand register j that its source region covers: the neighbour reads only these, because
  // the other bytes of the register may still be changing under a result in flight.
  function automatic logic [31:0] operand_enables(tcu_inst i, int j);
    int s = i.op_src[j];
    return span_enables(i.op_reg[j], i.src_first[s], i.src_last[s]);
  endfunction

  // The same from a control word: the region of the slot, and whether the register is the first or the
  // second of its source
  function automatic logic [31:0] slot_enables(logic [12:0] region13, int exec, int elem, int second);
    int first, last;
    void'(source_span({region13, 7'd0}, 1 << exec, 1 << elem, first, last));
    return span_enables(second, first, last);
  endfunction

  // FPU and EM result for one destination register: depends on every operand in slot order
  function automatic grf_reg_t alu_value(int pipe, int opcode, grf_reg_t ops[$], int regnum);
    grf_reg_t acc;
    acc = {8{32'h9e37_79b9}};
    acc[31:0] = acc[31:0] ^ 32'(opcode * 32'h0100_0193 + pipe * 32'h7f4a_7c15);
    acc[255:224] = acc[255:224] ^ 32'(regnum * 32'h85eb_ca6b);
    foreach (ops[k]) begin
      acc = {acc[244:0], acc[255:245]} ^ ops[k];
      acc = acc ^ {ops[k][127:0], ops[k][255:128]} ^ {acc[63:0], acc[255:64]};
    end
    return acc ^ {acc[30:0], acc[255:31]};
  endfunction

  // The bench's fabric reads the response layout from the descriptor:
  // rsp_reg 6:0, rsp_len 10:7, enable pattern 12:11 (0 full, 1 lower half, 2 from desc 44:13, 3 none)
  function automatic logic [63:0] descriptor(int rsp_reg, int rsp_len, int pattern, logic [50:0] rest);
    return {rest, 2'(pattern), 4'(rsp_len), 7'(rsp_reg)};
  endfunction

  function automatic int desc_rsp_reg(logic [63:0] desc);
    return int'(desc[6:0]);
  endfunction

  function automatic int desc_rsp_len(logic [63:0] desc);
    return int'(desc[10:7]);
  endfunction

  function automatic logic [31:0] msg_enables(logic [63:0] desc, int beat);
    case (desc[12:11])
      2'd0: return '1;
      2'd1: return 32'h0000_ffff;
      2'd2: return desc[44:13] ^ {beat[3:0], 28'd0} ^ 32'(beat * 32'h0101_0101);
      default: return '0;
    endcase
  endfunction

  function automatic grf_reg_t msg_value(logic [63:0] desc, grf_reg_t payload[$], int beat);
    grf_reg_t acc;
    acc = {4{desc}};
    acc[255:240] = acc[255:240] ^ 16'(beat * 16'h3c5b);
    foreach (payload[k])
      acc = {acc[218:0], acc[255:219]} ^ payload[k] ^ {payload[k][15:0], payload[k][255:16]};
    return acc;
  endfunction

  // Instruction effects in program order

  // Operand data of beat k: slot 0 in 255:0, an empty slot 1 is zero
  function automatic logic [511:0] operand_beat(tcu_inst i, grf_model g, int k);
    logic [511:0] d;
    d = '0;
    d[255:0] = g.data[i.op_reg[2 * k]];
    if (2 * k + 1 < i.op_reg.size())
      d[511:256] = g.data[i.op_reg[2 * k + 1]];
    return d;
  endfunction

  function automatic void alu_execute(tcu_inst i, grf_model g);
    grf_reg_t ops[$];
    foreach (i.op_reg[k])
      ops.push_back(g.data[i.op_reg[k]] & byte_mask(operand_enables(i, k)));
    for (int r = i.dst_first / 32; r <= i.dst_last / 32; r++)
      g.write(r, alu_value(i.pipe, i.opcode, ops, r), span_enables(r, i.dst_first, i.dst_last));
  endfunction

  function automatic void send_execute(tcu_inst i, grf_model g);
    grf_reg_t payload[$];
    for (int r = 0; r < i.msg_len; r++)
      payload.push_back(g.data[i.msg_reg + r]);
    for (int b = 0; b < i.rsp_len; b++)
      g.write(i.rsp_reg + b, msg_value(i.desc, payload, b), msg_enables(i.desc, b));
  endfunction

  // Issue rules

  // Credits: a pulse in cycle c counts for an issue in cycle c + 2
  localparam int CREDIT_TO_ISSUE = 2;
  // Fetch answers around a branch of the thread. A request taken up to and including the transfer cycle
  // gets one answer, which the block discards whatever it holds, and which does not advance the target
  // stream. The first request taken later gets the word at the target.
  function automatic bit fetch_answer_live(int taken_cycle, int transfer_cycle);
    return taken_cycle > transfer_cycle;
  endfunction

  // Message return credits of the fabric after a core reset. A msg_credit pulse in cycle c can carry a
  // beat in cycle c + 1.
  localparam int MSG_CREDITS = MSG_QUEUE_DEPTH;
  // A beat is in the port register three cycles after its last read, and reads start the cycle after issue
  localparam int READ_TO_PORT = 3;
  // A dependent instruction issues in the cycle after the write at the earliest, and the write is at least
  // one cycle after the return beat was on the port
  localparam int RETURN_TO_ISSUE = 2;

  function automatic int queue_depth(int pipe);
    case (pipe)
      PIPE_FPU: return FPU_QUEUE_DEPTH;
      PIPE_EM: return EM_QUEUE_DEPTH;
      default: return MSG_QUEUE_DEPTH;
    endcase
  endfunction

  // Cycle of beat k in the port register, for an instruction issued in cycle issue
  function automatic int beat_cycle(tcu_inst i, int issue, int k);
    int c = issue;
    for (int b = 0; b <= k; b++)
      c += i.beat_reads(b);
    return c + READ_TO_PORT;
  endfunction

endpackage
