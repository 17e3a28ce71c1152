// Testbench of the TCU: program builder, neighbour models and port checkers
package tcu_tb_pkg;

  import tcu_model_pkg::*;

  function automatic int rnd(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic grf_reg_t rnd_reg();
    grf_reg_t v;
    for (int w = 0; w < 8; w++)
      v[32 * w +: 32] = $urandom;
    return v;
  endfunction

  function automatic logic [63:0] rnd64();
    return {$urandom, $urandom};
  endfunction

  typedef class thread_program;

  // One instruction of a program in program order, with what the ports must show for it
  class inst_rec;
    thread_program owner;
    int thread;
    int seq;
    tcu_inst inst;
    logic [511:0] beat_data[$];
    logic [63:0] beat_ctrl[$];
    logic [63:0] beat_mask[$];
    logic [255:0] send_data[$];
    int deps[$];
    int wait_seq;
    int token_seq;
    int branch_seq;

    // seen at the ports
    bit seen;
    int issue;
    int tag;
    int beats_seen;
    int ret_cycle;
    int dependent_issue;
    int ret_beats[$];
    grf_reg_t ret_data[$];
    logic [31:0] ret_be[$];
    int ret_reg[$];
    int transfer_cycle;
    int word_addr;
    // the neighbour keeps the result or response until the sequence clears this
    bit hold;

    function new();
      thread = 0;
      seq = 0;
      seen = 0;
      beats_seen = 0;
      wait_seq = -1;
      token_seq = -1;
      branch_seq = -1;
      issue = -1;
      tag = -1;
      ret_cycle = -1;
      dependent_issue = -1;
      transfer_cycle = -1;
      word_addr = -1;
      hold = 0;
    endfunction

    function string name();
      return $sformatf("thread %0d inst %0d (pipe %0d)", thread, seq, inst.pipe);
    endfunction
  endclass

  class thread_program;
    int thread;
    grf_reg_t payload;
    logic [127:0] words[int];
    inst_rec recs[$];
    bit ends_illegal;
    bit has_eot;
    string label;
    // cycle in which each word address was answered on a live request
    int answered[int];

    function new();
      thread = 0;
      payload = '0;
      ends_illegal = 0;
      has_eot = 0;
      label = "";
    endfunction

    function logic [127:0] word(int addr);
      if (words.exists(addr))
        return words[addr];
      return poison_word();
    endfunction
  endclass

  // Legal FPU instructions with an opcode that no program uses: if one ever issues, the beat checker sees it.
  function automatic logic [127:0] poison_word();
    logic [63:0] first, second;
    first = encode_compact(PIPE_FPU, 63, 1, 1'b0, 0, 3, 2, 1, 0, 0, 0, 15'h5a5a);
    second = encode_compact(PIPE_EM, 63, 1, 1'b0, 0, 3, 2, 1, 0, 0, 0, 15'h2d2d);
    return compact_word(first, second, 1'b1);
  endfunction

  // Builds one thread's program, lays it out in fetch words and runs the model in program order
  class prog_builder;
    thread_program p;
    grf_model g;
    int thread;
    int addr;
    logic [63:0] half;
    bit half_valid;
    bit ended;
    int last_send_by_token[TOKENS];
    int rsp_token[GRF_REGS];
    int alu_seqs[$];
    int last_branch_seq;
    // words placed right behind the next branch or end of thread, in place of poison
    logic [127:0] shadow_words[$];

    // The payload is drawn here because Verilator passes zero for a function call in the arguments of new.
    function new(int thread, string label = "");
      grf_reg_t payload;
      payload = rnd_reg();
      p = new();
      p.thread = thread;
      p.payload = payload;
      p.label = label;
      g = new();
      g.write(0, payload, '1);
      this.thread = thread;
      addr = 0;
      half_valid = 0;
      ended = 0;
      last_branch_seq = -1;
      foreach (last_send_by_token[k])
        last_send_by_token[k] = -1;
      foreach (rsp_token[r])
        rsp_token[r] = -1;
    endfunction

    function void put_compact(logic [63:0] bits);
      if (half_valid) begin
        p.words[addr] = compact_word(half, bits, 1'b1);
        addr++;
        half_valid = 0;
      end else begin
        half = bits;
        half_valid = 1;
      end
    endfunction

    function void flush();
      if (half_valid) begin
        p.words[addr] = compact_word(half, rnd64(), 1'b0);
        addr++;
        half_valid = 0;
      end
    endfunction

    function void put_full(logic [127:0] bits);
      flush();
      p.words[addr] = bits;
      addr++;
    endfunction

    function void put_poison(int count);
      for (int k = 0; k < count; k++) begin
        p.words[addr] = shadow_words.size() > 0 ? shadow_words.pop_front() : poison_word();
        addr++;
      end
    endfunction

    // A program breaking the software rules would make the expected data ambiguous: stop at once.
    function void rule(bit ok, string what);
      if (!ok)
        $fatal(1, "BENCH FAIL program builder, thread %0d: %s", thread, what);
    endfunction

    function bit reg_ready(int r);
      return r >= 0 && r < GRF_REGS && g.defined(r) && rsp_token[r] < 0;
    endfunction

    function bit reg_free(int r);
      return r >= 0 && r < GRF_REGS && rsp_token[r] < 0;
    endfunction

    function inst_rec add(tcu_inst i);
      inst_rec r;
      int first[$], last[$];
      int touched_first[$], touched_last[$];
      int start;

      rule(!ended, "instruction after the end of the program");
      rule(i.legal, $sformatf("illegal instruction %h added as legal", i.bits));
      r = new();
      r.owner = p;
      r.thread = thread;
      r.seq = p.recs.size();
      r.inst = i;
      r.branch_seq = last_branch_seq;

      i.read_spans(first, last);
      touched_first = first;
      touched_last = last;
      if (i.is_alu()) begin
        touched_first.push_back(i.dst_first);
        touched_last.push_back(i.dst_last);
      end
      if (i.pipe == PIPE_SEND && i.rsp_len > 0) begin
        touched_first.push_back(32 * i.rsp_reg);
        touched_last.push_back(32 * (i.rsp_reg + i.rsp_len) - 1);
      end

      // token rule: response registers are touched only after waiting for their token
      foreach (touched_first[s])
        for (int reg_index = touched_first[s] / 32; reg_index <= touched_last[s] / 32; reg_index++)
          if (rsp_token[reg_index] >= 0)
            rule((i.wait_en && i.wait_token == rsp_token[reg_index]) ||
                 (i.pipe == PIPE_SEND && i.rsp_len > 0 && i.token == rsp_token[reg_index]),
                 $sformatf("r%0d touched before waiting for token %0d", reg_index, rsp_token[reg_index]));

      // reads only of defined registers
      if (i.is_alu())
        foreach (i.op_reg[k])
          rule(g.defined(i.op_reg[k]), $sformatf("r%0d read before it is written", i.op_reg[k]));
      if (i.pipe == PIPE_SEND)
        for (int k = 0; k < i.msg_len; k++)
          rule(g.defined(i.msg_reg + k), $sformatf("r%0d sent before it is written", i.msg_reg + k));

      // scoreboard: older results whose destination overlaps a span of this instruction
      start = alu_seqs.size() > 64 ? alu_seqs.size() - 64 : 0;
      for (int k = start; k < alu_seqs.size(); k++) begin
        inst_rec older = p.recs[alu_seqs[k]];
        bit hit = 0;
        foreach (first[s])
          if (spans_overlap(first[s], last[s], older.inst.dst_first, older.inst.dst_last))
            hit = 1;
        if (i.is_alu() && spans_overlap(i.dst_first, i.dst_last, older.inst.dst_first, older.inst.dst_last))
          hit = 1;
        if (hit)
          r.deps.push_back(older.seq);
        // a response must never land on a result that may still be in flight
        if (i.pipe == PIPE_SEND && i.rsp_len > 0 && k >= alu_seqs.size() - INFLIGHT)
          rule(!spans_overlap(32 * i.rsp_reg, 32 * (i.rsp_reg + i.rsp_len) - 1,
                              older.inst.dst_first, older.inst.dst_last),
               "response registers overlap a result in flight");
      end

      // tokens
      if (i.wait_en) begin
        r.wait_seq = last_send_by_token[i.wait_token];
        foreach (rsp_token[k])
          if (rsp_token[k] == i.wait_token)
            rsp_token[k] = -1;
      end
      if (i.pipe == PIPE_SEND && i.rsp_len > 0) begin
        r.token_seq = last_send_by_token[i.token];
        foreach (rsp_token[k])
          if (rsp_token[k] == i.token)
            rsp_token[k] = -1;
      end

      // expected beats, then the effect on the GRF
      if (i.is_alu()) begin
        for (int k = 0; k < i.beats(); k++) begin
          r.beat_data.push_back(operand_beat(i, g, k));
          r.beat_ctrl.push_back(control_word(i, thread, k));
          r.beat_mask.push_back(control_mask(i, k));
        end
        alu_execute(i, g);
        alu_seqs.push_back(r.seq);
      end else if (i.pipe == PIPE_SEND) begin
        for (int k = 0; k < i.msg_len; k++)
          r.send_data.push_back(g.data[i.msg_reg + k]);
        send_execute(i, g);
        if (i.rsp_len > 0) begin
          last_send_by_token[i.token] = r.seq;
          for (int k = 0; k < i.rsp_len; k++)
            rsp_token[i.rsp_reg + k] = i.token;
        end
      end else begin
        last_branch_seq = r.seq;
      end
      p.recs.push_back(r);
      return r;
    endfunction

    function inst_rec alu_compact(int pipe, int opcode, int srcs, int exec, int elem, int dst, int src0,
                                  int src1 = 0, int src2 = 0, int wait_token = -1);
      logic [63:0] bits;
      tcu_inst i;
      bits = encode_compact(pipe, opcode, srcs, wait_token >= 0, wait_token < 0 ? rnd(0, 15) : wait_token,
                            exec, elem, dst, src0, src1, src2, 15'($urandom));
      i = decode({64'd0, bits}, 1'b1);
      put_compact(bits);
      return add(i);
    endfunction

    function inst_rec alu_full(int pipe, int opcode, int srcs, int exec, int elem, logic [13:0] dst,
                               logic [19:0] src0, logic [19:0] src1 = '0, logic [19:0] src2 = '0,
                               int wait_token = -1);
      logic [127:0] bits;
      tcu_inst i;
      bits = encode_alu(pipe, opcode, srcs, wait_token >= 0, wait_token < 0 ? rnd(0, 15) : wait_token,
                        exec, elem, dst, src0, src1, src2, 33'({$urandom, $urandom}));
      i = decode(bits, 1'b0);
      put_full(bits);
      return add(i);
    endfunction

    function inst_rec send(int msg_reg, int msg_len, int rsp_reg, int rsp_len, int token, int pattern = 0,
                           bit eot = 0, int wait_token = -1);
      logic [127:0] bits;
      logic [63:0] desc;
      tcu_inst i;
      inst_rec r;
      desc = descriptor(rsp_reg, rsp_len, pattern, 51'({$urandom, $urandom}));
      bits = encode_send(rnd(0, 63), wait_token >= 0, wait_token < 0 ? rnd(0, 15) : wait_token, rnd(0, 4),
                         rnd(0, 3), eot, token, msg_reg, msg_len, rsp_reg, rsp_len, 16'($urandom), desc);
      i = decode(bits, 1'b0);
      put_full(bits);
      r = add(i);
      r.word_addr = addr - 1;
      if (eot) begin
        put_poison(4);
        ended = 1;
        p.has_eot = 1;
      end
      return r;
    endfunction

    // The words after a branch are poison; the target follows them.
    function inst_rec branch(int wait_token = -1);
      logic [127:0] bits;
      tcu_inst i;
      inst_rec r;
      int gap, target;
      flush();
      gap = rnd(4, 6);
      target = addr + 1 + gap;
      bits = encode_branch(rnd(0, 63), wait_token >= 0, wait_token < 0 ? rnd(0, 15) : wait_token, rnd(0, 4),
                           rnd(0, 3), target, 75'({$urandom, $urandom, $urandom}));
      i = decode(bits, 1'b0);
      put_full(bits);
      put_poison(gap);
      r = add(i);
      r.word_addr = target - 1 - gap;
      return r;
    endfunction

    // An illegal instruction ends the program: nothing from it on may issue.
    function void illegal_full(logic [127:0] bits);
      tcu_inst i = decode(bits, 1'b0);
      rule(!i.legal, "legal instruction added as illegal");
      put_full(bits);
      put_poison(4);
      ended = 1;
      p.ends_illegal = 1;
    endfunction

    function void illegal_compact(logic [63:0] bits);
      tcu_inst i = decode({64'd0, bits}, 1'b1);
      rule(!i.legal, "legal compact instruction added as illegal");
      put_compact(bits);
      flush();
      put_poison(4);
      ended = 1;
      p.ends_illegal = 1;
    endfunction

    function thread_program finish();
      rule(ended, "program without an end");
      return p;
    endfunction

    // Helpers for generators

    // Full-register writes of two registers each from r0, so that later reads are defined
    function void init_pairs(int first_reg, int pairs);
      for (int k = 0; k < pairs; k++)
        void'(alu_full(k % 2, rnd(0, 62), 1, 4, 2, dst_region(first_reg + 2 * k, 0, 1), region(0, 0, 0, 4, 0)));
    endfunction

    function int pick_ready(int low, int high, int parity = -1);
      for (int attempt = 0; attempt < 200; attempt++) begin
        int r = rnd(low, high);
        if (parity >= 0 && r % 2 != parity)
          continue;
        if (reg_ready(r))
          return r;
      end
      return -1;
    endfunction

    // Token of a response not yet waited for, or -1
    function int pending_token();
      foreach (rsp_token[r])
        if (rsp_token[r] >= 0)
          return rsp_token[r];
      return -1;
    endfunction

    function int pending_reg(int token);
      foreach (rsp_token[r])
        if (rsp_token[r] == token && g.defined(r))
          return r;
      return -1;
    endfunction
  endclass

  // Program sources for automatic dispatch
  virtual class prog_source;
    pure virtual function thread_program next(int thread);
  endclass

  // Workload: compact three-source SIMD8 FPU and EM instructions with beat 0 one even and one odd register,
  // independent of recent results, with sends and branches alongside.
  class workload_source extends prog_source;
    int body;
    int serial;

    function new(int body = 160);
      this.body = body;
      serial = 0;
    endfunction

    virtual function thread_program next(int thread);
      prog_builder b;
      int dst_base, recent, token_live;
      b = new(thread, $sformatf("workload %0d", serial++));
      b.init_pairs(2, 20);
      token_live = -1;
      for (int k = 0; k < body; k++) begin
        int pipe, s0, s1, s2, dst, wait_token;
        pipe = k % 2;
        dst = 64 + (k % 32);
        wait_token = -1;
        if (k % 40 == 20) begin
          int token = rnd(0, 15);
          void'(b.send(b.pick_ready(2, 40), rnd(1, 2), 96 + 4 * (k / 40 % 4), rnd(1, 4), token, 0));
          token_live = token;
        end
        if (k % 40 == 30 && token_live >= 0) begin
          wait_token = token_live;
          token_live = -1;
        end
        if (k % 64 == 50)
          void'(b.branch());
        // sources: r2..r41, or results at least 16 instructions old
        s0 = chance(50) ? b.pick_ready(2, 41, k % 2) : -1;
        if (s0 < 0 && k >= 20)
          s0 = 64 + ((k - 17 - rnd(0, 10)) % 32 + 32) % 32;
        if (s0 < 0 || !b.reg_ready(s0))
          s0 = b.pick_ready(2, 41);
        s1 = b.pick_ready(2, 41, 1 - s0 % 2);
        s2 = b.pick_ready(2, 41);
        if (wait_token >= 0 && b.pending_reg(wait_token) >= 0)
          s2 = b.pending_reg(wait_token);
        void'(b.alu_compact(pipe, rnd(0, 62), 3, 3, 2, dst, s0, s1, s2, wait_token));
      end
      // results of the last body instructions, sent for checking
      void'(b.send(64, 8, 0, 0, rnd(0, 15), 0, 0, token_live));
      void'(b.send(72, 8, 0, 0, rnd(0, 15)));
      void'(b.send(rnd(2, 30), 1, 0, 0, rnd(0, 15), 0, 1));
      return b.finish();
    endfunction
  endclass

  // Issue-rate input: compact SIMD8 FPU and EM in turn, each with three 32-bit sources in r0 to r31 whose
  // first beat pairs an even and an odd register, destinations rotating over r32 to r127, and between
  // them 2.5% one-register sends without response and 1.5% branches.
  // The sources are written by a short program that runs first in every slot, so the measured
  // program holds no instruction of one read cycle. The GRF keeps its contents across the end of
  // a thread, and the measured program's model starts from the one that the first program left.
  class rate_source extends prog_source;
    int body;
    int serial;
    grf_model slot_grf[int];

    function new(int body);
      this.body = body;
      serial = 0;
    endfunction

    virtual function thread_program next(int thread);
      prog_builder b;
      int dst = 0;

      // register initialization of the slot
      if (!slot_grf.exists(thread)) begin
        b = new(thread, $sformatf("rate setup %0d", thread));
        b.init_pairs(0, 16);
        void'(b.send(rnd(0, 31), 1, 0, 0, rnd(0, 15), 0, 1));
        slot_grf[thread] = b.g;
        return b.finish();
      end

      b = new(thread, $sformatf("rate %0d", serial++));
      for (int r = 1; r < GRF_REGS; r++)
        b.g.write(r, slot_grf[thread].data[r], slot_grf[thread].known[r]);
      for (int k = 0; k < body; k++) begin
        int pick = rnd(0, 999);
        int s0, s1, s2;
        if (pick < 25)
          void'(b.send(rnd(0, 31), 1, 0, 0, rnd(0, 15)));
        else if (pick < 40)
          void'(b.branch());
        s0 = rnd(0, 31);
        s1 = rnd(0, 15) * 2 + (1 - s0 % 2);
        s2 = rnd(0, 31);
        void'(b.alu_compact(k % 2, rnd(0, 62), 3, 3, 2, 32 + dst, s0, s1, s2));
        dst = (dst + 1) % 96;
      end
      void'(b.send(rnd(0, 31), 1, 0, 0, rnd(0, 15), 0, 1));
      return b.finish();
    endfunction
  endclass

  // Random programs over every legal form, with dependencies, partial writes, tokens and branches. Each
  // program puts its responses in one of r32-r63, r64-r95 or r96-r127 and its results in the other
  // registers.
  class random_source extends prog_source;
    int min_len, max_len;
    int serial;
    int send_percent, branch_percent, full_percent, dep_percent;
    int window;

    function new(int min_len = 30, int max_len = 90);
      this.min_len = min_len;
      this.max_len = max_len;
      send_percent = 10;
      branch_percent = 5;
      full_percent = 40;
      dep_percent = 25;
      serial = 0;
      window = 96;
    endfunction

    function bit in_window(int r);
      return r >= window && r < window + 32;
    endfunction

    // one of r1 to r127 outside the response window
    function int result_reg();
      int r = rnd(1, 95);
      return r < window ? r : r + 32;
    endfunction

    // A random legal source region of at most two registers, all defined and free of pending responses
    function bit pick_source(prog_builder b, int n, int e, output logic [19:0] field);
      for (int attempt = 0; attempt < 100; attempt++) begin
        int f, l, regnum;
        int wcode, vcode, hcode, subreg;
        wcode = rnd(0, 4);
        if ((1 << wcode) > n)
          wcode = $clog2(n);
        vcode = rnd(0, 6);
        hcode = rnd(0, 3);
        subreg = chance(50) ? 0 : rnd(0, 31);
        regnum = result_reg();
        field = region(regnum, subreg, vcode, wcode, hcode);
        if (!source_span(field, n, e, f, l))
          continue;
        if (!b.reg_ready(f / 32) || !b.reg_ready(l / 32))
          continue;
        return 1;
      end
      return 0;
    endfunction

    function bit pick_dest(prog_builder b, int n, int e, output logic [13:0] field);
      for (int attempt = 0; attempt < 100; attempt++) begin
        int f, l;
        field = dst_region(result_reg(), chance(50) ? 0 : rnd(0, 31), rnd(0, 3));
        if (!dest_span(field, n, e, f, l))
          continue;
        if (in_window(l / 32) || !b.reg_free(f / 32) || !b.reg_free(l / 32))
          continue;
        return 1;
      end
      return 0;
    endfunction

    function void alu(prog_builder b, int wait_token);
      int pipe, exec, elem, srcs;
      pipe = rnd(0, 1);
      srcs = rnd(1, 3);
      if (chance(full_percent)) begin
        logic [19:0] src[3];
        logic [13:0] dst;
        exec = rnd(0, 4);
        elem = rnd(0, 3);
        if ((1 << exec) * (1 << elem) > 64)
          elem = 1;
        for (int s = 0; s < 3; s++)
          if (!pick_source(b, 1 << exec, 1 << elem, src[s]))
            src[s] = region(0, 0, 0, 0, 0);
        if (!pick_dest(b, 1 << exec, 1 << elem, dst))
          dst = dst_region(window == 32 ? 80 : 20, 0, 1);
        if (!b.reg_free(dst[6:0]) || !b.reg_free(int'(dst[6:0]) + 1))
          return;
        void'(b.alu_full(pipe, rnd(0, 62), srcs, exec, elem, dst, src[0], src[1], src[2], wait_token));
      end else begin
        int regs, s[3], d;
        exec = rnd(0, 4);
        elem = rnd(0, 3);
        if ((1 << exec) * (1 << elem) > 64)
          exec = 3;
        if ((1 << exec) * (1 << elem) > 64)
          elem = 2;
        regs = ((1 << exec) * (1 << elem) + 31) / 32;
        for (int k = 0; k < 3; k++) begin
          s[k] = -1;
          for (int attempt = 0; attempt < 50 && s[k] < 0; attempt++) begin
            int r = result_reg() - 1;
            if (b.reg_ready(r) && (regs == 1 || b.reg_ready(r + 1)))
              s[k] = r;
          end
          if (s[k] < 0)
            s[k] = 0;
        end
        if (chance(dep_percent) && b.alu_seqs.size() > 0) begin
          inst_rec last = b.p.recs[b.alu_seqs[$]];
          int r = last.inst.dst_first / 32;
          if (b.reg_ready(r) && (regs == 1 || b.reg_ready(r + 1)))
            s[rnd(0, srcs - 1)] = r;
        end
        d = result_reg();
        if (d + regs - 1 >= GRF_REGS || in_window(d + regs - 1) || !b.reg_free(d) || !b.reg_free(d + regs - 1))
          return;
        if (regs == 2 && (s[0] == 0 || (srcs > 1 && s[1] == 0) || (srcs > 2 && s[2] == 0)))
          return;
        void'(b.alu_compact(pipe, rnd(0, 62), srcs, exec, elem, d, s[0], s[1], s[2], wait_token));
      end
    endfunction

    virtual function thread_program next(int thread);
      prog_builder b;
      int length;
      b = new(thread, $sformatf("random %0d", serial++));
      window = 32 * rnd(1, 3);
      b.init_pairs(2, 15);
      b.init_pairs(window == 96 ? 64 : 96, 8);
      void'(b.send(0, 1, window, 8, rnd(0, 15), 0));
      length = rnd(min_len, max_len);
      for (int k = 0; k < length; k++) begin
        int wait_token = -1;
        int pending = b.pending_token();
        if (pending >= 0 && chance(20))
          wait_token = pending;
        if (chance(send_percent)) begin
          int msg_len = rnd(1, 8);
          int msg_reg = rnd(0, GRF_REGS - msg_len);
          int rsp_len = chance(60) ? rnd(1, 8) : 0;
          int rsp_reg = window + rnd(0, 32 - (rsp_len > 0 ? rsp_len : 1));
          int token = rnd(0, 15);
          bit ok = b.g.defined_range(msg_reg, msg_reg + msg_len - 1);
          for (int r = msg_reg; r < msg_reg + msg_len; r++)
            if (!b.reg_free(r))
              ok = 0;
          // a response region may only be reused under its own token
          for (int r = rsp_reg; r < rsp_reg + rsp_len; r++)
            if (b.rsp_token[r] >= 0 && b.rsp_token[r] != token)
              token = b.rsp_token[r];
          for (int r = rsp_reg; r < rsp_reg + rsp_len; r++)
            if (b.rsp_token[r] >= 0 && b.rsp_token[r] != token)
              ok = 0;
          if (wait_token >= 0 && wait_token != token && rsp_len > 0)
            for (int r = rsp_reg; r < rsp_reg + rsp_len; r++)
              if (b.rsp_token[r] == wait_token)
                ok = 0;
          if (ok)
            void'(b.send(msg_reg, msg_len, rsp_reg, rsp_len, token, rnd(0, 3) == 3 ? 3 : rnd(0, 2), 0,
                         wait_token));
        end else if (chance(branch_percent)) begin
          void'(b.branch(wait_token));
        end else begin
          if (wait_token >= 0 && chance(50)) begin
            // read a response register after its wait
            int r = b.pending_reg(wait_token);
            int d = result_reg();
            if (r >= 0 && b.reg_free(d) && b.reg_ready(2) && b.reg_ready(3))
              void'(b.alu_compact(rnd(0, 1), rnd(0, 62), 2, 3, 2, d, r, 3, 0, wait_token));
            else
              alu(b, wait_token);
          end else begin
            alu(b, wait_token);
          end
        end
      end
      // every register that may have been written, sent for checking
      for (int r = 0; r < GRF_REGS; r += 8)
        if (!in_window(r) && b.g.defined_range(r, r + 7))
          void'(b.send(r, 8, 0, 0, rnd(0, 15), 0, 0, b.pending_token()));
      void'(b.send(0, 1, 0, 0, rnd(0, 15), 0, 1, b.pending_token()));
      return b.finish();
    endfunction
  endclass

  // Scoreboard sweep. A program fills all eight in-flight entries with results that the neighbour holds,
  // then reads single bytes around their destination spans: the bytes just outside a span must not wait,
  // its first and last byte must. The entry released first takes the readers of the others.
  //
  // Four layouts place the spans from r2 to r117 (register (base + step e) mod 116 + 2 for entry e, and a
  // shape by the parity of e). Between them every entry holds each of the twelve bits of first and last
  // both as a zero and as a one, and a bit that a stuck fault would move toward a neighbouring byte is
  // always next to a reader that must not wait.
  localparam int SPAN_LAYOUTS = 4;
  localparam int SPAN_BASE[SPAN_LAYOUTS] = '{64, 95, 18, 72};
  localparam int SPAN_STEP[SPAN_LAYOUTS] = '{9, 7, 9, -5};
  localparam int SPAN_RELEASED_FIRST[SPAN_LAYOUTS] = '{0, 7, 3, 4};
  localparam int SPAN_SHAPE[SPAN_LAYOUTS][2] = '{'{0, 1}, '{2, 1}, '{3, 4}, '{1, 3}};

  // shapes: bytes 0-31, 10-21, byte 1, 31 to byte 0 of the next register, 17-31
  localparam int SHAPE_OFFSET[5] = '{0, 10, 1, 31, 17};
  localparam int SHAPE_EXEC[5] = '{3, 1, 0, 1, 3};
  localparam int SHAPE_ELEM[5] = '{2, 2, 0, 0, 0};
  localparam int SHAPE_HSTRIDE[5] = '{1, 2, 0, 1, 2};

  class span_program;
    thread_program prog;
    int released_first;
    inst_rec held[8];
    inst_rec beside[$];
    inst_rec token_send[4];

    prog_builder b;
    int scratch_byte;

    // one byte read into its own byte of r121
    function inst_rec read_byte(int at);
      inst_rec r = b.alu_full(scratch_byte % 2, rnd(0, 62), 1, 0, 0, dst_region(121, scratch_byte, 0),
                              region(at / 32, at % 32, 0, 0, 0));
      scratch_byte++;
      return r;
    endfunction

    function void send_needed(bit needed[GRF_REGS]);
      int r = 1;
      while (r < GRF_REGS) begin
        int len = 0;
        while (r + len < GRF_REGS && needed[r + len] && len < MAX_MSG_LEN)
          len++;
        if (len > 0)
          void'(b.send(r, len, 0, 0, rnd(0, 15)));
        r += len > 0 ? len : 1;
      end
    endfunction

    function new(int thread, int layout);
      int first[8], last[8];
      logic [13:0] dst[8];
      int exec[8], elem[8];
      bit needed[GRF_REGS];
      int init_count = 0;
      b = new(thread, $sformatf("span layout %0d", layout));
      scratch_byte = 0;
      released_first = SPAN_RELEASED_FIRST[layout];

      // the spans, the registers that readers touch, r121 and r122 for results, r124 to r127 for responses
      foreach (needed[r])
        needed[r] = 0;
      for (int e = 0; e < 8; e++) begin
        int shape = SPAN_SHAPE[layout][e % 2];
        int r = ((SPAN_BASE[layout] + SPAN_STEP[layout] * e) % 116 + 116) % 116 + 2;
        exec[e] = SHAPE_EXEC[shape];
        elem[e] = SHAPE_ELEM[shape];
        dst[e] = dst_region(r, SHAPE_OFFSET[shape], SHAPE_HSTRIDE[shape]);
        void'(dest_span(dst[e], 1 << exec[e], 1 << elem[e], first[e], last[e]));
        for (int n = (first[e] - 1) / 32; n <= (last[e] + 1) / 32; n++)
          needed[n] = 1;
      end
      needed[121] = 1;
      needed[122] = 1;
      for (int j = 0; j < 4; j++)
        needed[124 + j] = 1;

      // Full writes of those registers, then sends that read them all: when the last send issues, every
      // entry is free, so that held result e takes entry e.
      for (int r = 1; r < GRF_REGS; r++)
        if (needed[r] && !b.g.defined(r))
          void'(b.alu_full(init_count++ % 2, rnd(0, 62), 1, 4, 2, dst_region(r < GRF_REGS - 1 ? r : r - 1, 0, 1),
                           region(0, 0, 0, 4, 0)));
      send_needed(needed);

      for (int e = 0; e < 8; e++) begin
        held[e] = b.alu_full(e % 4 == 0 || e % 4 == 3 ? PIPE_FPU : PIPE_EM, rnd(0, 62), 1, exec[e], elem[e], dst[e],
                             region(0, 0, 0, 0, 0));
        held[e].hold = 1;
      end

      // readers
      void'(read_byte(first[released_first]));
      void'(read_byte(last[released_first]));
      for (int e = 0; e < 8; e++)
        if (e != released_first) begin
          beside.push_back(read_byte(first[e] - 1));
          beside.push_back(read_byte(last[e] + 1));
        end
      for (int e = 0; e < 8; e++)
        if (e != released_first) begin
          void'(read_byte(first[e]));
          void'(read_byte(last[e]));
        end

      // Four tokens per layout, so that the layouts use all sixteen. A send reuses each token while the
      // response of the first is held, then an instruction waits for the token.
      for (int j = 0; j < 4; j++) begin
        int token = 4 * layout + j;
        token_send[j] = b.send(0, 1, 124 + j, 1, token, j % 3);
        token_send[j].hold = 1;
        void'(b.send(0, 1, 124 + j, 1, token, (j + 1) % 3));
        void'(b.alu_full(j % 2, rnd(0, 62), 1, 0, 0, dst_region(122, j, 0), region(124 + j, 7 * j, 0, 0, 0), '0, '0,
                          token));
      end

      // every register again, for the data
      send_needed(needed);
      void'(b.send(0, 1, 0, 0, 0, 0, 1));
      prog = b.finish();
    endfunction
  endclass

  // Request queued on the fetch port
  class fetch_entry;
    logic [127:0] word;
    int addr;
    int taken;
    int ready;
    bit stale;
  endclass

  // Return beat of an FPU or EM result
  class result_beat;
    int thread, regnum, tag;
    grf_reg_t data;
    logic [31:0] be;
  endclass

  class pending_result;
    inst_rec rec;
    int ready;
    result_beat beats[$];
  endclass

  class pending_dispatch;
    int thread;
    thread_program prog;
    bit repeat_next;
    bit to_busy_slot;
    grf_reg_t second_payload;

    function new();
      thread = 0;
      repeat_next = 0;
      to_busy_slot = 0;
      second_payload = '0;
    endfunction
  endclass

  // AXI4-Lite operation of the EU master
  class axi_op;
    bit is_write, is_read;
    logic [11:0] waddr, raddr;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    // axi_clk cycles from raising awvalid to raising wvalid, negative to raise wvalid first
    int w_lag;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    bit write_done, read_done;
    bit write_taken, read_taken;
    bit started, abandoned;
    // the core reset refused the write
    bit discarded;
    int start_cycle;
    int write_edge;

    function new();
      is_write = 0;
      is_read = 0;
      waddr = 0;
      raddr = 0;
      wdata = 0;
      wstrb = 0;
      w_lag = 0;
      bresp = 0;
      rresp = 0;
      rdata = 0;
      write_done = 0;
      read_done = 0;
      write_taken = 0;
      read_taken = 0;
      started = 0;
      abandoned = 0;
      discarded = 0;
      start_cycle = -1;
      write_edge = -1;
    endfunction
  endclass

  class tcu_env;
    int nthreads;
    int cyc;

    // ports, as sampled in the middle of cycle cyc
    logic o_fetch_req_valid;
    logic [2:0] o_fetch_req_thread;
    logic o_fetch_ready;
    logic o_dispatch_ready;
    logic [7:0] o_dispatch_idle;
    logic o_op_valid[2];
    logic [511:0] o_op_data[2];
    logic [63:0] o_op_ctrl[2];
    logic o_send_valid;
    logic [255:0] o_send_data;
    logic [63:0] o_send_desc;
    logic [2:0] o_send_thread;
    logic [3:0] o_send_token;
    logic o_send_last;
    logic o_msg_credit;
    logic o_branch_valid;
    logic [127:0] o_branch_inst;
    logic [2:0] o_branch_thread;
    logic o_awready, o_wready, o_bvalid, o_arready, o_rvalid;
    logic [1:0] o_bresp, o_rresp;
    logic [31:0] o_rdata;
    bit o_unknown;

    // inputs, as driven for cycle cyc (updated for cycle cyc + 1 by step)
    logic i_rst_n;
    logic i_axi_rst_n;
    logic i_axi_clk_en;
    logic i_fetch_req_ready;
    logic i_fetch_valid;
    logic [2:0] i_fetch_thread;
    logic [127:0] i_fetch_data;
    logic i_dispatch_valid;
    logic [2:0] i_dispatch_thread;
    logic [255:0] i_dispatch_data;
    logic i_op_credit[2];
    logic i_wb_valid[2];
    logic [255:0] i_wb_data[2];
    logic [2:0] i_wb_thread[2];
    logic [6:0] i_wb_reg[2];
    logic [31:0] i_wb_be[2];
    logic [2:0] i_wb_tag[2];
    logic i_wb_last[2];
    logic i_send_credit;
    logic i_msg_valid;
    logic [255:0] i_msg_data;
    logic [2:0] i_msg_thread;
    logic [3:0] i_msg_token;
    logic [6:0] i_msg_reg;
    logic [31:0] i_msg_be;
    logic i_msg_last;
    logic i_branch_ready;
    logic i_awvalid, i_wvalid, i_bready, i_arvalid, i_rready;
    logic [11:0] i_awaddr, i_araddr;
    logic [31:0] i_wdata;
    logic [3:0] i_wstrb;

    // resets and clock phase
    int core_rise;
    int core_fall;
    int axi_rise;
    int axi_edges;
    bit core_live, axi_live;
    bit core_live_next, axi_live_next;
    bit en_hist[$];
    bit axi_edge_now;
    bit axi_edge_next;
    bit hold_axi_clk_en_low;
    bit hold_axi_clk_en_high;
    bit axi_clk_en_early;
    bit request_core_reset, request_core_release;
    bit request_axi_reset, request_axi_release;
    bit junk_returns;
    logic [31:0] axi_out_prev;
    bit axi_out_valid;
    bit pin_prev_axi;
    // the core logic reset in recent cycles, and the AXI slave's copy of it taken at axi_clk edges
    bit core_reset_hist[$];
    bit core_hold;

    // threads
    thread_program prog[8];
    bit busy[8];
    int ptr[8];
    int bptr[8];
    int done_ptr[8];
    inst_rec draining[8][$];
    int dispatch_cycle[8];
    int complete_since[8];
    inst_rec thread_last[8];
    int last_dispatch;
    int ended_programs;
    int drain_deadline[8];

    // front end
    int fetch_pc[8];
    int fetch_answered[8];
    fetch_entry fetch_q[8][$];
    int fetch_delay_min, fetch_delay_max;
    int fetch_delay_next[8][$];
    int fetch_ready_percent;
    int fetch_rotate;
    bit fetch_req_waiting;
    bit fetch_req_prev_valid;
    logic [2:0] fetch_req_prev_thread;
    bit fetch_with_branch[8];
    // Answers to requests taken up to the branch transfer: 0 the old path, 1 words of the new path from the
    // target on, 2 random words. Either way the first later request gets the target word.
    int stale_mode;
    int stale_answers;
    int stale_at_transfer;
    pending_dispatch dispatch_q[$];
    pending_dispatch dispatching;
    prog_source source;
    bit auto_dispatch;
    bit auto_mask[8];
    int auto_limit;
    int dispatched_count;
    int last_busy_change;

    // FPU and EM neighbours (0 FPU, 1 EM) and the send fabric (2). Arrays indexed by pipe have four entries
    // because Verilator loses queue updates through a variable index into an array of any other size.
    inst_rec cur[4];
    int cur_beat[4];
    grf_reg_t cur_ops[4][$];
    int cur_seen[4][4];
    inst_rec pipe_last[4];
    inst_rec pipe_recent[4][$];
    int beats_issued[4];
    int pulses[4];
    int pulse_hist[4][$];
    int pulse_base;
    int credit_due[4][$];
    int credit_delay_min[4], credit_delay_max[4];
    bit credit_hold[4];
    int credit_owed[4];
    int latency_min[2], latency_max[2];
    // the results of one thread can be given their own, longer latency
    int slow_thread;
    int slow_latency;
    int idle_dispatch_thread;
    pending_result results[2][$];
    pending_result responses[$];
    int rsp_delay_min, rsp_delay_max;
    int rsp_gap_percent;
    // sends whose response has not fully returned, as the fabric sees them
    int rsp_outstanding;
    int rsp_outstanding_max;
    // message return credits held by the fabric
    int msg_credits;
    int issue_count[4];
    int window_start, window_end;
    int window_count[4];
    // set for the issue-rate input, whose window holds only FPU and EM instructions of two read cycles
    bit window_two_reads;
    bit port_used[4];
    int fetch_requests;

    // branch port
    int branch_ready_percent;
    int branch_delay;
    int fetch_at_transfer;
    bit branch_prev_valid;
    bit branch_prev_taken;
    logic [127:0] branch_prev_inst;
    logic [2:0] branch_prev_thread;
    int branch_valid_since;

    // configuration registers as written
    logic [31:0] halt_value;
    int halt_from[8][$];
    int halt_until[8][$];

    // AXI master
    axi_op axi_q[$];
    axi_op axi_cur;
    bit w_pending, r_pending;
    // write channels already transferred, and axi_clk edges until each write valid is raised
    bit aw_held, w_held;
    int aw_wait, w_wait;
    int w_transfer_edge, r_transfer_edge;
    int w_edges;
    int last_axi_edge;
    bit bvalid_seen, rvalid_seen;
    logic [1:0] bresp_seen, rresp_seen;
    logic [31:0] rdata_seen;
    int bready_percent, rready_percent;
    int axi_writes, axi_reads;

    bit trace;

    // Generator of the payloads driven while their valid is low. It is separate from $urandom, so that
    // every other random choice of the bench, and with it every figure, stays as without it.
    logic [63:0] noise_state;

    function new(int nthreads);
      this.nthreads = nthreads;
      cyc = 0;
      ended_programs = 0;
      trace = 0;
      axi_writes = 0;
      axi_reads = 0;
      pin_prev_axi = 0;
      source = null;
      seed_noise(0);
      i_rst_n = 0;
      i_axi_rst_n = 0;
      i_axi_clk_en = 0;
      core_fall = 0;
      core_rise = -1;
      axi_rise = -1;
      axi_edges = 0;
      core_live = 0;
      axi_live = 0;
      core_live_next = 0;
      axi_live_next = 0;
      axi_edge_now = 0;
      axi_edge_next = 0;
      axi_out_valid = 0;
      axi_out_prev = 0;
      core_hold = 1;
      w_edges = 0;
      last_axi_edge = -1;
      hold_axi_clk_en_low = 0;
      hold_axi_clk_en_high = 0;
      axi_clk_en_early = 0;
      request_core_reset = 0;
      request_core_release = 0;
      request_axi_reset = 0;
      request_axi_release = 0;
      junk_returns = 0;
      fetch_delay_min = 1;
      fetch_delay_max = 4;
      fetch_ready_percent = 100;
      fetch_rotate = 0;
      stale_mode = 0;
      stale_answers = 0;
      stale_at_transfer = 0;
      rsp_outstanding_max = 0;
      auto_dispatch = 0;
      auto_limit = -1;
      dispatched_count = 0;
      last_busy_change = 0;
      for (int p = 0; p < 3; p++) begin
        credit_delay_min[p] = 3;
        credit_delay_max[p] = 3;
        credit_hold[p] = 0;
      end
      latency_min[0] = 1;
      latency_max[0] = 3;
      latency_min[1] = 4;
      latency_max[1] = 8;
      slow_thread = -1;
      slow_latency = 0;
      idle_dispatch_thread = -1;
      rsp_delay_min = 2;
      rsp_delay_max = 12;
      rsp_gap_percent = 0;
      branch_ready_percent = 100;
      branch_delay = 0;
      fetch_at_transfer = 0;
      bready_percent = 100;
      rready_percent = 100;
      window_start = -1;
      window_end = -1;
      window_two_reads = 0;
      fetch_requests = 0;
      foreach (auto_mask[t])
        auto_mask[t] = 1;
      for (int k = 0; k < 4; k++) begin
        issue_count[k] = 0;
        window_count[k] = 0;
      end
      clear_core();
      clear_axi();
    endfunction

    function void seed_noise(int seed);
      noise_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, 32'(seed)};
    endfunction

    // xorshift64
    function logic [63:0] noise64();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 7;
      noise_state ^= noise_state << 17;
      return noise_state;
    endfunction

    function logic [255:0] noise256();
      return {noise64(), noise64(), noise64(), noise64()};
    endfunction

    // low to high, both included
    function int noise_range(int low, int high);
      return low + int'(noise64() % 64'(high - low + 1));
    endfunction

    // Input payloads are not defined while their valid is low, so the neighbours drive random data in
    // every such cycle, in reset too. A payload with its valid high is left as driven: it holds while
    // dispatch_ready is low. Thread numbers stay below NUM_THREADS, as the specification asks of any
    // input.
    // idle_dispatch_thread, when not -1, is the thread number driven on the dispatch port while its valid
    // is low, a value as undefined there as any other.
    function void noise_core_payloads();
      if (!i_fetch_valid) begin
        i_fetch_thread = 3'(noise_range(0, nthreads - 1));
        i_fetch_data = {noise64(), noise64()};
      end
      if (!i_dispatch_valid) begin
        i_dispatch_thread = 3'(noise_range(0, nthreads - 1));
        if (idle_dispatch_thread >= 0)
          i_dispatch_thread = 3'(idle_dispatch_thread);
        i_dispatch_data = noise256();
      end
      for (int p = 0; p < 2; p++)
        if (!i_wb_valid[p]) begin
          i_wb_data[p] = noise256();
          i_wb_thread[p] = 3'(noise_range(0, nthreads - 1));
          i_wb_reg[p] = 7'(noise64());
          i_wb_be[p] = 32'(noise64());
          i_wb_tag[p] = 3'(noise64());
          i_wb_last[p] = 1'(noise64());
        end
      if (!i_msg_valid) begin
        i_msg_data = noise256();
        i_msg_thread = 3'(noise_range(0, nthreads - 1));
        i_msg_token = 4'(noise64());
        i_msg_reg = 7'(noise64());
        i_msg_be = 32'(noise64());
        i_msg_last = 1'(noise64());
      end
    endfunction

    // AXI4-Lite payloads may change only while their valid is low, and the master changes its inputs
    // only at axi_clk edges, so this runs at those edges. Once raised, a valid and its payload hold
    // until the transfer.
    function void noise_axi_payloads();
      if (!i_awvalid)
        i_awaddr = 12'(noise64());
      if (!i_wvalid) begin
        i_wdata = 32'(noise64());
        i_wstrb = 4'(noise64());
      end
      if (!i_arvalid)
        i_araddr = 12'(noise64());
    endfunction

    function void fail(string what);
      $display("BENCH FAIL cycle %0d: %s", cyc, what);
      $fatal(1, "BENCH FAIL cycle %0d: %s", cyc, what);
    endfunction

    // Everything that the core reset clears on both sides of the ports
    function void clear_core();
      for (int t = 0; t < 8; t++) begin
        prog[t] = null;
        busy[t] = 0;
        ptr[t] = 0;
        bptr[t] = 0;
        done_ptr[t] = 0;
        draining[t].delete();
        dispatch_cycle[t] = -1;
        complete_since[t] = -1;
        thread_last[t] = null;
        fetch_pc[t] = 0;
        fetch_answered[t] = -1;
        fetch_q[t].delete();
        fetch_delay_next[t].delete();
        fetch_with_branch[t] = 0;
        drain_deadline[t] = 0;
        halt_from[t].delete();
        halt_until[t].delete();
      end
      halt_value = 0;
      last_dispatch = -100;
      fetch_req_waiting = 0;
      fetch_req_prev_valid = 0;
      fetch_req_prev_thread = 0;
      dispatch_q.delete();
      dispatching = null;
      for (int p = 0; p < 3; p++) begin
        cur[p] = null;
        cur_beat[p] = 0;
        cur_ops[p].delete();
        pipe_last[p] = null;
        pipe_recent[p].delete();
        beats_issued[p] = 0;
        pulses[p] = 0;
        pulse_hist[p].delete();
        credit_due[p].delete();
        credit_owed[p] = 0;
        port_used[p] = 0;
      end
      pulse_base = cyc + 1;
      results[0].delete();
      results[1].delete();
      responses.delete();
      rsp_outstanding = 0;
      msg_credits = MSG_CREDITS;
      branch_prev_valid = 0;
      branch_prev_taken = 0;
      branch_valid_since = -1;
      i_fetch_req_ready = 0;
      i_fetch_valid = 0;
      i_fetch_thread = 0;
      i_fetch_data = '0;
      i_dispatch_valid = 0;
      i_dispatch_thread = 0;
      i_dispatch_data = '0;
      for (int p = 0; p < 2; p++) begin
        i_op_credit[p] = 0;
        i_wb_valid[p] = 0;
        i_wb_data[p] = '0;
        i_wb_thread[p] = 0;
        i_wb_reg[p] = 0;
        i_wb_be[p] = 0;
        i_wb_tag[p] = 0;
        i_wb_last[p] = 0;
      end
      i_send_credit = 0;
      i_msg_valid = 0;
      i_msg_data = '0;
      i_msg_thread = 0;
      i_msg_token = 0;
      i_msg_reg = 0;
      i_msg_be = 0;
      i_msg_last = 0;
      i_branch_ready = 0;
    endfunction

    function void clear_axi();
      axi_q.delete();
      axi_cur = null;
      w_pending = 0;
      r_pending = 0;
      aw_held = 0;
      w_held = 0;
      bvalid_seen = 0;
      rvalid_seen = 0;
      i_awvalid = 0;
      i_wvalid = 0;
      i_bready = 0;
      i_arvalid = 0;
      i_rready = 0;
      i_awaddr = 0;
      i_araddr = 0;
      i_wdata = 0;
      i_wstrb = 0;
    endfunction

    // Pulses up to and including cycle c since the last core reset
    function int pulses_upto(int p, int c);
      int index = c - pulse_base;
      if (index < 0)
        return 0;
      if (index >= pulse_hist[p].size())
        return pulses[p];
      return pulse_hist[p][index];
    endfunction

    function bit halted_at(int t, int c);
      foreach (halt_from[t][k])
        if (c >= halt_from[t][k] && (k >= halt_until[t].size() || c < halt_until[t][k]))
          return 1;
      return 0;
    endfunction

    // Lowest-free tag rule with the write time unknown from the ports: a tag whose last beat was on the port
    // in cycle issue or later is still in use, and one is surely free once an instruction that overlaps its
    // destination has issued, because that instruction waited for the write.
    function void check_tag(inst_rec r, int issue, int tag);
      bit busy_tag[INFLIGHT];
      bit free_tag[INFLIGHT];
      for (int j = 0; j < INFLIGHT; j++) begin
        busy_tag[j] = 0;
        free_tag[j] = 1;
      end
      for (int k = (r.seq > 100 ? r.seq - 100 : 0); k < r.seq; k++) begin
        inst_rec q = r.owner.recs[k];
        if (!q.inst.is_alu() || !q.seen || q.tag < 0)
          continue;
        if (q.ret_cycle < 0 || q.ret_cycle >= issue)
          busy_tag[q.tag] = 1;
        free_tag[q.tag] = q.ret_cycle >= 0 && q.dependent_issue >= 0 && q.dependent_issue <= issue;
      end
      if (busy_tag[tag])
        fail($sformatf("%s issued in cycle %0d with tag %0d, which is still in flight", r.name(), issue, tag));
      for (int j = 0; j < tag; j++)
        if (free_tag[j])
          fail($sformatf("%s took tag %0d although tag %0d was free", r.name(), tag, j));
    endfunction

    // Rules that every issue must meet, checked when the first beat shows the issue cycle
    function void check_issue(inst_rec r, int p, int issue);
      inst_rec q;
      int occupied, depth;

      // program order and one read sequence at a time per thread
      q = thread_last[r.thread];
      if (q != null && issue < q.issue + q.inst.total_reads())
        fail($sformatf("%s issued in cycle %0d while the reads of inst %0d (issued %0d) were not done",
                       r.name(), issue, q.seq, q.issue));
      if (r.branch_seq >= 0) begin
        inst_rec b = r.owner.recs[r.branch_seq];
        if (b.transfer_cycle < 0 || issue <= b.transfer_cycle)
          fail($sformatf("%s issued in cycle %0d before its branch left the port", r.name(), issue));
      end

      // one read sequence at a time per pipe
      q = pipe_last[p];
      if (q != null && issue < q.issue + q.inst.total_reads())
        fail($sformatf("%s issued in cycle %0d while the reads of %s (issued %0d) were not done",
                       r.name(), issue, q.name(), q.issue));

      // scoreboard
      foreach (r.deps[k]) begin
        inst_rec d = r.owner.recs[r.deps[k]];
        if (d.ret_cycle < 0 || issue < d.ret_cycle + RETURN_TO_ISSUE)
          fail($sformatf("%s issued in cycle %0d over the destination of inst %0d (returned %0d)",
                         r.name(), issue, d.seq, d.ret_cycle));
      end

      // tokens
      if (r.wait_seq >= 0) begin
        inst_rec w = r.owner.recs[r.wait_seq];
        if (w.ret_cycle < 0 || issue < w.ret_cycle + RETURN_TO_ISSUE)
          fail($sformatf("%s issued in cycle %0d before its wait token was free (response %0d)",
                         r.name(), issue, w.ret_cycle));
      end
      if (r.token_seq >= 0) begin
        inst_rec w = r.owner.recs[r.token_seq];
        if (w.ret_cycle < 0 || issue < w.ret_cycle + RETURN_TO_ISSUE)
          fail($sformatf("%s issued in cycle %0d before its token was free (response %0d)",
                         r.name(), issue, w.ret_cycle));
      end

      // credits
      if (beats_issued[p] + r.inst.beats() > OP_CREDITS + pulses_upto(p, issue - CREDIT_TO_ISSUE))
        fail($sformatf("%s issued in cycle %0d without credit (%0d beats sent, %0d credits returned)",
                       r.name(), issue, beats_issued[p], pulses_upto(p, issue - CREDIT_TO_ISSUE)));

      // return queue room, counting only beats certainly still queued
      occupied = 0;
      foreach (pipe_recent[p][k]) begin
        int held;
        q = pipe_recent[p][k];
        held = q.inst.reserved_beats();
        foreach (q.ret_beats[b])
          if (q.ret_beats[b] < issue)
            held--;
        occupied += held;
      end
      depth = queue_depth(p);
      if (occupied + r.inst.reserved_beats() > depth)
        fail($sformatf("%s issued in cycle %0d with %0d return beats queued or owed, queue of %0d",
                       r.name(), issue, occupied, depth));

      if (halted_at(r.thread, issue))
        fail($sformatf("%s issued in cycle %0d while its thread was halted", r.name(), issue));
    endfunction

    function void start_instruction(inst_rec r, int p, int issue);
      check_issue(r, p, issue);
      r.seen = 1;
      r.issue = issue;
      foreach (r.deps[k])
        if (r.owner.recs[r.deps[k]].dependent_issue < 0)
          r.owner.recs[r.deps[k]].dependent_issue = issue;
      thread_last[r.thread] = r;
      pipe_last[p] = r;
      beats_issued[p] += r.inst.beats();
      if (r.inst.reserved_beats() > 0)
        pipe_recent[p].push_back(r);
      while (pipe_recent[p].size() > 0 && pipe_recent[p][0].ret_cycle >= 0 &&
             pipe_recent[p][0].ret_cycle < issue - 4)
        void'(pipe_recent[p].pop_front());
      issue_count[p]++;
      if (cyc >= window_start && window_start >= 0 && (window_end < 0 || cyc < window_end)) begin
        window_count[p]++;
        if (window_two_reads && r.inst.is_alu() && r.inst.total_reads() < 2)
          fail($sformatf("%s issued in cycle %0d inside the rate window with one read cycle", r.name(), issue));
      end
      if (prog[r.thread] == r.owner)
        ptr[r.thread]++;
    endfunction

    // Next instruction of thread t expected at a pipe port, skipping branches
    function inst_rec next_rec(int t);
      if (prog[t] == null)
        return null;
      while (ptr[t] < prog[t].recs.size() && prog[t].recs[ptr[t]].inst.pipe == PIPE_BRANCH)
        ptr[t]++;
      if (ptr[t] >= prog[t].recs.size())
        return null;
      return prog[t].recs[ptr[t]];
    endfunction

    function void schedule_credit(int p);
      if (credit_hold[p])
        credit_owed[p]++;
      else
        credit_due[p].push_back(cyc + rnd(credit_delay_min[p], credit_delay_max[p]));
    endfunction

    function void release_credits(int p, int count);
      for (int k = 0; k < count && credit_owed[p] > 0; k++) begin
        credit_owed[p]--;
        credit_due[p].push_back(cyc + 1);
      end
    endfunction

    // Bytes of register regnum that an older result may still be writing when r reads it. The scoreboard
    // keeps only r's own spans apart, a beat carries whole registers, and the time of a write is not seen
    // at the ports: a result counts as written once an instruction that overlaps it has issued.
    function logic [31:0] unsettled(inst_rec r, int regnum);
      logic [31:0] m = '0;
      for (int k = (r.seq > 200 ? r.seq - 200 : 0); k < r.seq; k++) begin
        inst_rec q = r.owner.recs[k];
        if (!q.inst.is_alu() || q.inst.dst_first / 32 > regnum || q.inst.dst_last / 32 < regnum)
          continue;
        if (q.dependent_issue >= 0 && q.dependent_issue <= r.issue)
          continue;
        if (q.seq inside {r.deps})
          continue;
        m |= span_enables(regnum, q.inst.dst_first, q.inst.dst_last);
      end
      return m;
    endfunction

    // Older instructions of the same program that wrote register regnum, for a data mismatch
    function void show_writers(inst_rec r, int regnum);
      $display("  writers of r%0d before %s, issued %0d, reading %p..%p, deps %p:", regnum, r.name(), r.issue,
               r.inst.src_first, r.inst.src_last, r.deps);
      for (int k = 0; k < r.seq; k++) begin
        inst_rec q = r.owner.recs[k];
        if (q.inst.is_alu() && q.inst.dst_first / 32 <= regnum && q.inst.dst_last / 32 >= regnum)
          $display("    inst %0d pipe %0d %s exec %0d elem %0d bytes %0d..%0d be %h issue %0d returned %p",
                   q.seq, q.inst.pipe, q.inst.compact ? "compact" : "full", q.inst.exec, q.inst.elem,
                   q.inst.dst_first, q.inst.dst_last, span_enables(regnum, q.inst.dst_first, q.inst.dst_last),
                   q.issue, q.ret_beats);
        foreach (q.ret_reg[b])
          if (q.ret_reg[b] == regnum)
            $display("      returned r%0d be %h data %h", regnum, q.ret_be[b], q.ret_data[b]);
        if (q.inst.pipe == PIPE_SEND && q.inst.rsp_len > 0 && q.inst.rsp_reg <= regnum &&
            q.inst.rsp_reg + q.inst.rsp_len > regnum)
          $display("    inst %0d send response beat %0d be %h issue %0d returned %p", q.seq, regnum - q.inst.rsp_reg,
                   msg_enables(q.inst.desc, regnum - q.inst.rsp_reg), q.issue, q.ret_beats);
      end
    endfunction

    // Why pipe p issued nothing in cycle issue, as far as the ports show
    function void explain_idle(int p, int issue);
      int occupied = 0;
      string line;
      foreach (pipe_recent[p][k]) begin
        int held = pipe_recent[p][k].inst.reserved_beats();
        foreach (pipe_recent[p][k].ret_beats[b])
          if (pipe_recent[p][k].ret_beats[b] < issue)
            held--;
        occupied += held;
      end
      line = $sformatf("  idle pipe %0d at issue cycle %0d (credit %0d, queue %0d):", p, issue,
                       OP_CREDITS - beats_issued[p] + pulses_upto(p, issue - CREDIT_TO_ISSUE), occupied);
      for (int t = 0; t < nthreads; t++) begin
        inst_rec r = next_rec(t);
        string why = "";
        if (r == null || !busy[t]) begin
          line = {line, $sformatf(" t%0d none;", t)};
          continue;
        end
        if (r.inst.pipe != p)
          why = {why, $sformatf("pipe%0d ", r.inst.pipe)};
        if (thread_last[t] != null && thread_last[t].issue + thread_last[t].inst.total_reads() > issue)
          why = {why, "reads "};
        foreach (r.deps[k])
          if (r.owner.recs[r.deps[k]].ret_cycle < 0 || r.owner.recs[r.deps[k]].ret_cycle + 2 > issue)
            why = {why, "dep "};
        if (r.wait_seq >= 0 && (r.owner.recs[r.wait_seq].ret_cycle < 0 ||
                                r.owner.recs[r.wait_seq].ret_cycle + 2 > issue))
          why = {why, "token "};
        if (r.branch_seq >= 0 && (r.owner.recs[r.branch_seq].transfer_cycle < 0 ||
                                  r.owner.recs[r.branch_seq].transfer_cycle >= issue))
          why = {why, "branch "};
        begin
          int live = 0;
          for (int k = (r.seq > 40 ? r.seq - 40 : 0); k < r.seq; k++)
            if (r.owner.recs[k].inst.is_alu() && r.owner.recs[k].seen &&
                (r.owner.recs[k].ret_cycle < 0 || r.owner.recs[k].ret_cycle >= issue))
              live++;
          if (live >= 8)
            why = {why, "inflight "};
          line = {line, $sformatf(" t%0d #%0d %s f%0d/%0d;", t, r.seq, why == "" ? "READY?" : why, fetch_q[t].size(),
                                  fetch_answered[t])};
        end
      end
      $display("%s", line);
    endfunction

    // FPU and EM operand port
    function void check_alu_port(int p);
      inst_rec r;
      logic [63:0] ctrl;
      logic [511:0] care;
      int t, k, expected;

      if (!o_op_valid[p]) begin
        if (cur[p] != null && cyc == beat_cycle(cur[p].inst, cur[p].issue, cur_beat[p]))
          fail($sformatf("beat %0d of %s missing in cycle %0d", cur_beat[p], cur[p].name(), cyc));
        if (trace)
          explain_idle(p, cyc - 4);
        return;
      end
      ctrl = o_op_ctrl[p];
      t = int'(ctrl[2:0]);
      if (cur[p] == null) begin
        if (t >= nthreads || !busy[t])
          fail($sformatf("pipe %0d beat for thread %0d, which is not running", p, t));
        r = next_rec(t);
        if (r == null || r.inst.pipe != p)
          fail($sformatf("pipe %0d beat for thread %0d, whose next instruction is %s", p, t,
                         r == null ? "none" : r.name()));
        if (ctrl[63:62] != 0)
          fail($sformatf("%s starts with beat number %0d", r.name(), ctrl[63:62]));
        start_instruction(r, p, cyc - READ_TO_PORT - r.inst.beat_reads(0));
        r.tag = int'(ctrl[5:3]);
        check_tag(r, r.issue, r.tag);
        cur[p] = r;
        cur_beat[p] = 0;
        cur_ops[p].delete();
        cur_seen[p] = '{0, 0, 0, 0};
      end
      r = cur[p];
      k = cur_beat[p];
      expected = beat_cycle(r.inst, r.issue, k);
      if (cyc != expected)
        fail($sformatf("beat %0d of %s in cycle %0d, expected in cycle %0d", k, r.name(), cyc, expected));
      if (t != r.thread)
        fail($sformatf("beat of thread %0d inside %s", t, r.name()));
      if ((ctrl & r.beat_mask[k]) != (r.beat_ctrl[k] & r.beat_mask[k]))
        fail($sformatf("%s beat %0d control %h, expected %h (mask %h)", r.name(), k, ctrl, r.beat_ctrl[k],
                       r.beat_mask[k]));
      if (int'(ctrl[5:3]) != r.tag)
        fail($sformatf("%s beat %0d tag %0d, first beat had %0d", r.name(), k, ctrl[5:3], r.tag));
      care = '1;
      care[255:0] = ~byte_mask(unsettled(r, r.inst.op_reg[2 * k]));
      if (2 * k + 1 < r.inst.op_reg.size())
        care[511:256] = ~byte_mask(unsettled(r, r.inst.op_reg[2 * k + 1]));
      if ((o_op_data[p] & care) != (r.beat_data[k] & care)) begin
        show_writers(r, r.inst.op_reg[2 * k]);
        if (2 * k + 1 < r.inst.op_reg.size())
          show_writers(r, r.inst.op_reg[2 * k + 1]);
        fail($sformatf("%s beat %0d data\n  got      %h\n  expected %h", r.name(), k, o_op_data[p],
                       r.beat_data[k]));
      end
      // the neighbour reads the bytes of each source region
      for (int slot = 0; slot < 2; slot++) begin
        int source = int'(slot == 0 ? ctrl[19:18] : ctrl[21:20]);
        if (source != 0) begin
          logic [12:0] region13 = slot == 0 ? ctrl[48:36] : ctrl[61:49];
          cur_ops[p].push_back(o_op_data[p][256 * slot +: 256] &
                               byte_mask(slot_enables(region13, int'(ctrl[14:12]), int'(ctrl[16:15]),
                                                      cur_seen[p][source])));
          cur_seen[p][source] = 1;
        end
      end
      if (trace)
        $display("      beat pipe %0d %s beat %0d tag %0d regs %0d %0d issue %0d", p, r.name(), k, r.tag, r.inst.op_reg[2 * k],
                 2 * k + 1 < r.inst.op_reg.size() ? r.inst.op_reg[2 * k + 1] : -1, r.issue);
      schedule_credit(p);
      cur_beat[p]++;
      r.beats_seen++;
      if (ctrl[17]) begin
        pending_result res = new();
        int n, e, first, last;
        res.rec = r;
        n = 1 << int'(ctrl[14:12]);
        e = 1 << int'(ctrl[16:15]);
        void'(dest_span(ctrl[35:22], n, e, first, last));
        for (int reg_index = first / 32; reg_index <= last / 32; reg_index++) begin
          result_beat b = new();
          b.thread = t;
          b.regnum = reg_index;
          b.tag = int'(ctrl[5:3]);
          b.data = alu_value(p, int'(ctrl[11:6]), cur_ops[p], reg_index);
          b.be = span_enables(reg_index, first, last);
          res.beats.push_back(b);
        end
        if (t == slow_thread)
          res.ready = cyc + rnd(latency_min[p], slow_latency);
        else
          res.ready = cyc + rnd(latency_min[p], latency_max[p]);
        results[p].push_back(res);
        cur[p] = null;
      end
    endfunction

    // Send port and message fabric
    function void check_send_port();
      inst_rec r;
      int t, k, expected;

      if (!o_send_valid) begin
        if (cur[2] != null && cyc == cur[2].issue + READ_TO_PORT + 1 + cur_beat[2])
          fail($sformatf("beat %0d of %s missing in cycle %0d", cur_beat[2], cur[2].name(), cyc));
        return;
      end
      t = int'(o_send_thread);
      if (cur[2] == null && t < nthreads && draining[t].size() > 0) begin
        // a thread may end before the beats of its last sends reach the port
        r = draining[t].pop_front();
        start_instruction(r, PIPE_SEND, cyc - READ_TO_PORT - 1);
        cur[2] = r;
        cur_beat[2] = 0;
        cur_ops[2].delete();
      end
      if (cur[2] == null) begin
        if (t >= nthreads || !busy[t])
          fail($sformatf("send beat for thread %0d, which is not running", t));
        r = next_rec(t);
        if (r == null || r.inst.pipe != PIPE_SEND)
          fail($sformatf("send beat for thread %0d, whose next instruction is %s", t,
                         r == null ? "none" : r.name()));
        start_instruction(r, PIPE_SEND, cyc - READ_TO_PORT - 1);
        cur[2] = r;
        cur_beat[2] = 0;
        cur_ops[2].delete();
      end
      r = cur[2];
      k = cur_beat[2];
      expected = r.issue + READ_TO_PORT + 1 + k;
      if (cyc != expected)
        fail($sformatf("send beat %0d of %s in cycle %0d, expected in cycle %0d", k, r.name(), cyc, expected));
      if (t != r.thread)
        fail($sformatf("send beat of thread %0d inside %s", t, r.name()));
      if (o_send_desc != r.inst.desc)
        fail($sformatf("%s descriptor %h, expected %h", r.name(), o_send_desc, r.inst.desc));
      if (int'(o_send_token) != r.inst.token)
        fail($sformatf("%s token %0d, expected %0d", r.name(), o_send_token, r.inst.token));
      if (o_send_last != (k == r.inst.msg_len - 1))
        fail($sformatf("%s beat %0d last flag %0d", r.name(), k, o_send_last));
      if (o_send_data != r.send_data[k])
        fail($sformatf("%s beat %0d data\n  got      %h\n  expected %h", r.name(), k, o_send_data,
                       r.send_data[k]));
      cur_ops[2].push_back(o_send_data);
      if (trace)
        $display("      send %s beat %0d r%0d issue %0d", r.name(), k, r.inst.msg_reg + k, r.issue);
      schedule_credit(2);
      cur_beat[2]++;
      r.beats_seen++;
      if (o_send_last) begin
        int rsp_len = desc_rsp_len(o_send_desc);
        if (rsp_len > 0) begin
          pending_result res = new();
          res.rec = r;
          for (int b = 0; b < rsp_len; b++) begin
            result_beat beat = new();
            beat.thread = t;
            beat.regnum = desc_rsp_reg(o_send_desc) + b;
            beat.tag = int'(o_send_token);
            beat.data = msg_value(o_send_desc, cur_ops[2], b);
            beat.be = msg_enables(o_send_desc, b);
            res.beats.push_back(beat);
          end
          res.ready = cyc + rnd(rsp_delay_min, rsp_delay_max);
          responses.push_back(res);
          rsp_outstanding++;
          if (rsp_outstanding > rsp_outstanding_max)
            rsp_outstanding_max = rsp_outstanding;
        end
        cur[2] = null;
      end
    endfunction

    // The fabric spends a message credit on each return beat and gets it back with a msg_credit pulse.
    function void check_msg_credit();
      if (!o_msg_credit)
        return;
      msg_credits++;
      if (msg_credits > MSG_CREDITS)
        fail($sformatf("msg_credit pulse with all %0d message credits at the fabric", MSG_CREDITS));
    endfunction

    // Branch port and front-end branch acceptor
    function void check_branch_port();
      int t;
      inst_rec r;
      if (branch_prev_valid && !branch_prev_taken) begin
        if (!o_branch_valid || o_branch_inst != branch_prev_inst || o_branch_thread != branch_prev_thread)
          fail("branch port changed before the front end took the branch");
      end
      branch_prev_valid = o_branch_valid;
      branch_prev_inst = o_branch_inst;
      branch_prev_thread = o_branch_thread;
      branch_prev_taken = 0;
      if (!o_branch_valid) begin
        branch_valid_since = -1;
        return;
      end
      if (branch_valid_since < 0)
        branch_valid_since = cyc;
      t = int'(o_branch_thread);
      if (t >= nthreads || !busy[t])
        fail($sformatf("branch for thread %0d, which is not running", t));
      while (bptr[t] < prog[t].recs.size() && prog[t].recs[bptr[t]].inst.pipe != PIPE_BRANCH)
        bptr[t]++;
      if (bptr[t] >= prog[t].recs.size())
        fail($sformatf("branch for thread %0d, which has no branch left", t));
      r = prog[t].recs[bptr[t]];
      if (o_branch_inst != r.inst.bits)
        fail($sformatf("%s on the branch port as %h, expected %h", r.name(), o_branch_inst, r.inst.bits));
      // the port register is loaded at the grant
      if (r.issue < 0)
        r.issue = cyc - 1;
      if (i_branch_ready) begin
        branch_prev_taken = 1;
        branch_valid_since = -1;
        r.transfer_cycle = cyc;
        r.seen = 1;
        bptr[t]++;
        issue_count[PIPE_BRANCH]++;
        if (cyc >= window_start && window_start >= 0 && (window_end < 0 || cyc < window_end))
          window_count[PIPE_BRANCH]++;
        foreach (fetch_q[t][k]) begin
          if (fetch_answer_live(fetch_q[t][k].taken, cyc))
            continue;
          fetch_q[t][k].stale = 1;
          if (stale_mode == 1)
            fetch_q[t][k].word = prog[t].word(branch_target(r.inst.bits) + k);
          else if (stale_mode == 2)
            fetch_q[t][k].word = {rnd64(), rnd64()};
        end
        if (i_fetch_valid && int'(i_fetch_thread) == t)
          fetch_at_transfer++;
        if (o_fetch_req_valid && i_fetch_req_ready && int'(o_fetch_req_thread) == t)
          stale_at_transfer++;
        fetch_pc[t] = branch_target(r.inst.bits);
      end
    endfunction

    // Fetch request and response ports
    function void check_fetch_ports();
      int t;
      // responses driven for this cycle
      if (i_fetch_valid && !o_fetch_ready)
        fail("fetch_ready low out of reset");
      if (!o_fetch_ready)
        fail("fetch_ready low out of reset");

      if (fetch_req_prev_valid && fetch_req_waiting) begin
        if (!o_fetch_req_valid || o_fetch_req_thread != fetch_req_prev_thread)
          fail("fetch request withdrawn or changed before it was taken");
      end
      if (o_fetch_req_valid) begin
        t = int'(o_fetch_req_thread);
        if (t >= nthreads || !busy[t] || o_dispatch_idle[t])
          fail($sformatf("fetch request for thread %0d, which is idle", t));
        if (!(fetch_req_prev_valid && fetch_req_waiting) && branch_prev_valid && !branch_prev_taken &&
            int'(branch_prev_thread) == t && branch_valid_since >= 0 && branch_valid_since < cyc - 1)
          fail($sformatf("new fetch request for thread %0d while its branch waits at the port", t));
        if (i_fetch_req_ready) begin
          fetch_entry e = new();
          int fresh = 0;
          fetch_requests++;
          e.word = prog[t].word(fetch_pc[t]);
          e.addr = fetch_pc[t];
          e.taken = cyc;
          fetch_pc[t]++;
          if (fetch_delay_next[t].size() > 0)
            e.ready = cyc + fetch_delay_next[t].pop_front();
          else
            e.ready = cyc + rnd(fetch_delay_min, fetch_delay_max);
          e.stale = 0;
          fetch_q[t].push_back(e);
          foreach (fetch_q[t][k])
            if (!fetch_q[t][k].stale)
              fresh++;
          if (fresh > 2)
            fail($sformatf("thread %0d has %0d fetch words requested, more than its buffer holds", t, fresh));
        end
      end
      fetch_req_prev_valid = o_fetch_req_valid;
      fetch_req_prev_thread = o_fetch_req_thread;
      fetch_req_waiting = o_fetch_req_valid && !i_fetch_req_ready;
    endfunction

    // What thread t is still owed, for the end-of-thread rule
    function bit rec_complete(inst_rec r);
      if (r.inst.pipe == PIPE_BRANCH)
        return r.transfer_cycle >= 0;
      if (r.beats_seen < r.inst.beats())
        return 0;
      return r.inst.result_beats() == 0 || (r.ret_cycle >= 0 && r.ret_cycle < cyc);
    endfunction

    // Sends without a response may still be on their way to the port when the thread ends.
    function string owed(int t);
      if (fetch_q[t].size() > 0 || fetch_answered[t] >= cyc)
        return "a fetch word";
      while (done_ptr[t] < prog[t].recs.size() && rec_complete(prog[t].recs[done_ptr[t]]))
        done_ptr[t]++;
      for (int k = done_ptr[t]; k < prog[t].recs.size(); k++) begin
        inst_rec r = prog[t].recs[k];
        if (rec_complete(r) || (r.inst.pipe == PIPE_SEND && r.inst.rsp_len == 0))
          continue;
        if (r.inst.pipe == PIPE_BRANCH)
          return $sformatf("branch %0d", r.seq);
        if (r.beats_seen < r.inst.beats())
          return $sformatf("the beats of inst %0d", r.seq);
        return $sformatf("the results of inst %0d", r.seq);
      end
      return "";
    endfunction

    function bit program_complete(int t);
      inst_rec last;
      if (owed(t) != "")
        return 0;
      if (prog[t].ends_illegal)
        return 1;
      last = prog[t].recs[$];
      return last.beats_seen == last.inst.beats() && (last.inst.rsp_len == 0 || last.ret_cycle >= 0);
    endfunction

    function void check_threads();
      for (int t = 0; t < nthreads; t++) begin
        if (busy[t] && o_dispatch_idle[t]) begin
          string what;
          if (dispatch_cycle[t] == cyc - 1)
            fail($sformatf("thread %0d still idle in the cycle after its dispatch", t));
          what = owed(t);
          if (what != "")
            fail($sformatf("thread %0d ended while %s was outstanding", t, what));
          for (int k = done_ptr[t]; k < prog[t].recs.size(); k++)
            if (prog[t].recs[k].beats_seen == 0 && prog[t].recs[k] != cur[2] &&
                prog[t].recs[k].inst.pipe == PIPE_SEND)
              draining[t].push_back(prog[t].recs[k]);
          drain_deadline[t] = cyc + 16;
          busy[t] = 0;
          last_busy_change = cyc;
          ended_programs++;
        end else if (!busy[t] && !o_dispatch_idle[t]) begin
          fail($sformatf("thread %0d busy without a dispatch", t));
        end
        if (draining[t].size() > 0 && cyc > drain_deadline[t])
          fail($sformatf("thread %0d ended but %s never left", t, draining[t][0].name()));
        if (busy[t]) begin
          if (program_complete(t)) begin
            if (complete_since[t] < 0)
              complete_since[t] = cyc;
            else if (cyc - complete_since[t] > 40)
              fail($sformatf("thread %0d did not end 40 cycles after its last return", t));
          end else begin
            complete_since[t] = -1;
          end
        end
      end
      for (int t = nthreads; t < 8; t++)
        if (o_dispatch_idle[t] !== 1'b0 && t < 8 && 0)
          fail("idle bit beyond NUM_THREADS");
    endfunction

    function void check_dispatch_port();
      if (!o_dispatch_ready && cyc - last_dispatch > 6)
        fail("dispatch_ready low with no payload waiting");
      if (i_dispatch_valid && o_dispatch_ready) begin
        int t = int'(i_dispatch_thread);
        last_dispatch = cyc;
        // a dispatch to a busy slot is dropped
        if (!busy[t] && dispatching != null) begin
          prog[t] = dispatching.prog;
          busy[t] = 1;
          last_busy_change = cyc;
          ptr[t] = 0;
          bptr[t] = 0;
          done_ptr[t] = 0;
          fetch_pc[t] = 0;
          thread_last[t] = null;
          dispatch_cycle[t] = cyc;
          complete_since[t] = -1;
          if (fetch_q[t].size() > 0)
            fail($sformatf("thread %0d dispatched with fetch words still owed", t));
          dispatched_count++;
        end
      end
    endfunction

    // Next dispatch, for cycle cyc + 1
    function void drive_dispatch();
      if (i_dispatch_valid && !o_dispatch_ready)
        return;
      if (i_dispatch_valid && o_dispatch_ready && dispatching != null && dispatching.repeat_next) begin
        // deliberate second dispatch to the same slot in the next cycle
        i_dispatch_data = dispatching.second_payload;
        dispatching = null;
        return;
      end
      i_dispatch_valid = 0;
      dispatching = null;
      if (auto_dispatch && source != null && (auto_limit < 0 || dispatched_count + dispatch_q.size() < auto_limit))
        for (int t = 0; t < nthreads; t++) begin
          bit queued = 0;
          foreach (dispatch_q[k])
            if (dispatch_q[k].thread == t)
              queued = 1;
          if (auto_mask[t] && !busy[t] && !queued && o_dispatch_idle[t]) begin
            pending_dispatch d = new();
            d.thread = t;
            d.prog = source.next(t);
            dispatch_q.push_back(d);
            break;
          end
        end
      foreach (dispatch_q[k]) begin
        int t = dispatch_q[k].thread;
        if ((dispatch_q[k].to_busy_slot || (!busy[t] && o_dispatch_idle[t])) &&
            !(last_dispatch == cyc && int'(i_dispatch_thread) == t)) begin
          dispatching = dispatch_q[k];
          dispatch_q.delete(k);
          i_dispatch_valid = 1;
          i_dispatch_thread = 3'(t);
          i_dispatch_data = dispatching.prog.payload;
          break;
        end
      end
    endfunction

    // A thread marked fetch_with_branch gets no fetch word while its branch waits at the port, and its
    // oldest word goes out in the cycle of the branch transfer, when the block must discard it.
    function void drive_fetch();
      int best = -1;
      int waiting_thread = -1;
      if (o_branch_valid && !branch_prev_taken)
        waiting_thread = int'(o_branch_thread);
      i_fetch_req_ready = chance(fetch_ready_percent);
      i_fetch_valid = 0;
      if (waiting_thread >= 0 && fetch_with_branch[waiting_thread] && i_branch_ready &&
          fetch_q[waiting_thread].size() > 0)
        best = waiting_thread;
      for (int k = 0; k < nthreads && best < 0; k++) begin
        int t = (fetch_rotate + k) % nthreads;
        if (fetch_q[t].size() > 0 && fetch_q[t][0].ready <= cyc + 1 &&
            !(t == waiting_thread && fetch_with_branch[t]))
          best = t;
      end
      if (best >= 0) begin
        fetch_entry e = fetch_q[best].pop_front();
        if (e.stale)
          stale_answers++;
        else
          prog[best].answered[e.addr] = cyc + 1;
        i_fetch_valid = 1;
        i_fetch_thread = 3'(best);
        i_fetch_data = e.word;
        fetch_answered[best] = cyc + 1;
        fetch_rotate = (best + 1) % nthreads;
      end
    endfunction

    function void drive_returns();
      for (int p = 0; p < 2; p++) begin
        int pick = -1;
        int ready_count = 0;
        i_wb_valid[p] = 0;
        foreach (results[p][k])
          if (results[p][k].ready <= cyc + 1 && !results[p][k].rec.hold) begin
            ready_count++;
            if (pick < 0 || chance(100 / ready_count))
              pick = k;
          end
        if (pick >= 0) begin
          pending_result res = results[p][pick];
          result_beat b = res.beats.pop_front();
          i_wb_valid[p] = 1;
          i_wb_data[p] = b.data;
          i_wb_thread[p] = 3'(b.thread);
          i_wb_reg[p] = 7'(b.regnum);
          i_wb_be[p] = b.be;
          i_wb_tag[p] = 3'(b.tag);
          i_wb_last[p] = res.beats.size() == 0;
          if (trace)
            $display("      wb for %0d: pipe %0d thread %0d r%0d be %h tag %0d last %0d", cyc + 1, p, b.thread, b.regnum,
                     b.be, b.tag, i_wb_last[p]);
          res.rec.ret_beats.push_back(cyc + 1);
          res.rec.ret_data.push_back(b.data);
          res.rec.ret_be.push_back(b.be);
          res.rec.ret_reg.push_back(b.regnum);
          if (res.beats.size() == 0) begin
            res.rec.ret_cycle = cyc + 1;
            results[p].delete(pick);
          end
        end else if (junk_returns) begin
          i_wb_valid[p] = 0;
        end
      end

      i_msg_valid = 0;
      if (responses.size() > 0 && responses[0].ready <= cyc + 1 && !responses[0].rec.hold &&
          msg_credits > 0 && !chance(rsp_gap_percent)) begin
        pending_result res = responses[0];
        result_beat b = res.beats.pop_front();
        msg_credits--;
        i_msg_valid = 1;
        i_msg_data = b.data;
        i_msg_thread = 3'(b.thread);
        i_msg_token = 4'(b.tag);
        i_msg_reg = 7'(b.regnum);
        i_msg_be = b.be;
        i_msg_last = res.beats.size() == 0;
        if (trace)
          $display("      msg for %0d: thread %0d r%0d be %h token %0d last %0d", cyc + 1, b.thread, b.regnum, b.be,
                   b.tag, i_msg_last);
        res.rec.ret_beats.push_back(cyc + 1);
        res.rec.ret_data.push_back(b.data);
        res.rec.ret_be.push_back(b.be);
        res.rec.ret_reg.push_back(b.regnum);
        if (res.beats.size() == 0) begin
          res.rec.ret_cycle = cyc + 1;
          void'(responses.pop_front());
          rsp_outstanding--;
        end
      end

      if (pulse_hist[0].size() == 0)
        pulse_base = cyc + 1;
      for (int p = 0; p < 3; p++) begin
        bit pulse = 0;
        if (credit_due[p].size() > 0) begin
          credit_due[p].sort();
          if (credit_due[p][0] <= cyc + 1) begin
            void'(credit_due[p].pop_front());
            pulse = 1;
          end
        end
        if (p < 2)
          i_op_credit[p] = pulse;
        else
          i_send_credit = pulse;
        if (pulse)
          pulses[p]++;
        pulse_hist[p].push_back(pulses[p]);
      end
    endfunction

    // With branch_delay set, the front end takes a branch only after it has waited that many cycles.
    function void drive_branch();
      if (branch_delay > 0)
        i_branch_ready = o_branch_valid && !branch_prev_taken && branch_valid_since >= 0 &&
                         cyc + 1 - branch_valid_since >= branch_delay;
      else
        i_branch_ready = chance(branch_ready_percent);
    endfunction

    // Register writes as the core sees them: the register takes the write AXI_WRITE_EDGES axi_clk edges
    // after the transfer, and the core sees it one cycle later.
    function void note_register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int edge_cycle);
      if (addr[11:2] == 10'h002 && strb[0]) begin
        logic [31:0] next = {24'd0, data[7:0]};
        for (int t = 0; t < nthreads; t++) begin
          if (next[t] && !halt_value[t]) begin
            halt_from[t].push_back(edge_cycle + 2 * AXI_WRITE_EDGES + 1);
          end else if (!next[t] && halt_value[t]) begin
            halt_until[t].push_back(edge_cycle + 2 * AXI_WRITE_EDGES);
          end
        end
        halt_value = next & ((32'd1 << nthreads) - 1);
      end
    endfunction

    // AXI4-Lite master on the EU clock, run for cycles that end with an axi_clk edge. It changes its inputs
    // only at these edges, and abandons everything at an edge inside a reset.
    function void axi_master();
      bit aw_transfer, w_transfer, ar_taken;
      int edge_cycle = cyc + 1;

      if (axi_live) begin
        if (w_pending)
          w_edges++;
        if (o_awready !== (!w_pending && !aw_held && !core_hold))
          fail($sformatf("awready %0d with %0s write response waiting, address %0s, core hold %0d", o_awready,
                         w_pending ? "a" : "no", aw_held ? "taken" : "not taken", core_hold));
        if (o_wready !== (!w_pending && !w_held && !core_hold))
          fail($sformatf("wready %0d with %0s write response waiting, data %0s, core hold %0d", o_wready,
                         w_pending ? "a" : "no", w_held ? "taken" : "not taken", core_hold));
        if (o_arready !== (!r_pending && !core_hold))
          fail($sformatf("arready %0d with %0s read response waiting, core hold %0d", o_arready,
                         r_pending ? "a" : "no", core_hold));

        // write response, raised at the edge where the register took the write or refused it
        if (o_bvalid) begin
          if (!w_pending)
            fail("write response without a write");
          if (bvalid_seen && o_bresp != bresp_seen)
            fail("bresp changed while bvalid was high");
          if (!bvalid_seen && w_edges != AXI_WRITE_EDGES + 1)
            fail($sformatf("write answered %0d axi_clk edges after its transfer", w_edges - 1));
          if (!bvalid_seen && core_reset_at(last_axi_edge - 1 - CONFIG_RESET_DELAY)) begin
            axi_cur.discarded = 1;
            if (o_bresp != 2'b10)
              fail("write refused in a core reset was not answered SLVERR");
          end
          bvalid_seen = 1;
          bresp_seen = o_bresp;
          if (i_bready) begin
            axi_cur.bresp = o_bresp;
            axi_cur.write_done = 1;
            w_pending = 0;
            bvalid_seen = 0;
          end
        end else begin
          if (bvalid_seen)
            fail("bvalid fell before bready");
          if (w_pending && w_edges > AXI_WRITE_EDGES)
            fail($sformatf("no write response %0d axi_clk edges after the write", AXI_WRITE_EDGES));
        end

        // read response
        if (o_rvalid) begin
          if (!r_pending)
            fail("read response without a read");
          if (rvalid_seen && (o_rresp != rresp_seen || o_rdata != rdata_seen))
            fail("read response changed while rvalid was high");
          rvalid_seen = 1;
          rresp_seen = o_rresp;
          rdata_seen = o_rdata;
          if (i_rready) begin
            axi_cur.rresp = o_rresp;
            axi_cur.rdata = o_rdata;
            axi_cur.read_done = 1;
            r_pending = 0;
            rvalid_seen = 0;
          end
        end else begin
          if (rvalid_seen)
            fail("rvalid fell before rready");
          if (r_pending && edge_cycle - r_transfer_edge > 4)
            fail("no read response two AXI cycles after the read");
        end

        // Address and data transfers at this edge. The write is taken at the later of its two transfers.
        aw_transfer = i_awvalid && o_awready;
        w_transfer = i_wvalid && o_wready;
        ar_taken = i_arvalid && o_arready;
        if (aw_transfer) begin
          aw_held = 1;
          i_awvalid = 0;
        end
        if (w_transfer) begin
          w_held = 1;
          i_wvalid = 0;
        end
        if (aw_held && w_held) begin
          aw_held = 0;
          w_held = 0;
          w_pending = 1;
          w_edges = 0;
          w_transfer_edge = edge_cycle;
          axi_cur.write_taken = 1;
          axi_cur.write_edge = edge_cycle;
          axi_writes++;
          // a write taken in a core reset never shows on the issue side
          if (core_live_next)
            note_register_write(axi_cur.waddr, axi_cur.wdata, axi_cur.wstrb, edge_cycle);
        end
        if (ar_taken) begin
          r_pending = 1;
          r_transfer_edge = edge_cycle;
          axi_cur.read_taken = 1;
          axi_reads++;
          i_arvalid = 0;
        end
        if (axi_cur != null && (!axi_cur.is_write || axi_cur.write_done) &&
            (!axi_cur.is_read || axi_cur.read_done))
          axi_cur = null;
      end
      last_axi_edge = edge_cycle;

      if (!axi_live_next) begin
        if (axi_cur != null)
          axi_cur.abandoned = 1;
        axi_cur = null;
        w_pending = 0;
        r_pending = 0;
        aw_held = 0;
        w_held = 0;
        bvalid_seen = 0;
        rvalid_seen = 0;
        i_awvalid = 0;
        i_wvalid = 0;
        i_arvalid = 0;
        i_bready = 0;
        i_rready = 0;
        noise_axi_payloads();
        return;
      end

      // next operation
      if (axi_cur == null && axi_q.size() > 0 && !w_pending && !r_pending) begin
        axi_cur = axi_q.pop_front();
        axi_cur.started = 1;
        axi_cur.start_cycle = cyc + 1;
        if (axi_cur.is_write) begin
          aw_wait = (axi_cur.w_lag < 0) ? -axi_cur.w_lag : 0;
          w_wait = (axi_cur.w_lag > 0) ? axi_cur.w_lag : 0;
        end
        if (axi_cur.is_read) begin
          i_arvalid = 1;
          i_araddr = axi_cur.raddr;
        end
      end

      // write valids, each after its lag
      if (axi_cur != null && axi_cur.is_write && !axi_cur.write_taken) begin
        if (aw_wait == 0) begin
          i_awvalid = 1;
          i_awaddr = axi_cur.waddr;
        end
        if (w_wait == 0) begin
          i_wvalid = 1;
          i_wdata = axi_cur.wdata;
          i_wstrb = axi_cur.wstrb;
        end
        aw_wait--;
        w_wait--;
      end
      i_bready = chance(bready_percent);
      i_rready = chance(rready_percent);
      noise_axi_payloads();
    endfunction

    // Reset pins and the AXI clock phase, for cycle cyc + 1. A core release is moved to an even cycle, so
    // that the release edge two cycles later is an EU clock edge.
    function void drive_resets();
      if (request_core_reset) begin
        i_rst_n = 0;
        request_core_reset = 0;
      end
      if (request_core_release && (cyc + 1) % 2 == 0) begin
        i_rst_n = 1;
        request_core_release = 0;
      end
      if (request_axi_reset) begin
        i_axi_rst_n = 0;
        request_axi_reset = 0;
      end
      if (request_axi_release) begin
        i_axi_rst_n = 1;
        request_axi_release = 0;
      end
      // the EU clock edge is at the start of every even cycle; axi_clk_en_early puts the pin one cycle
      // before it, the phase error that the AXI output check must catch
      i_axi_clk_en = (((cyc + 1) % 2 == (axi_clk_en_early ? 1 : 0)) || hold_axi_clk_en_high) && !hold_axi_clk_en_low;
    endfunction

    // Reset state of cycle cyc, from the pins as driven in it. A pin released in cycle r is released inside
    // the block at the second edge after it: the core's at the start of cycle r + 2, and the AXI slave's,
    // for either reset, at its second axi_clk edge.
    function void track_resets();
      en_hist.push_back(i_axi_clk_en);
      if (en_hist.size() > 4)
        void'(en_hist.pop_front());
      // an axi_clk edge starts cycle c when the pin was high in cycle c - 2 and no edge started c - 1
      axi_edge_now = en_hist.size() >= 3 && en_hist[en_hist.size() - 3] && !axi_edge_now;
      if (!i_rst_n) begin
        if (core_rise >= 0 || cyc == 0)
          core_fall = cyc;
        core_rise = -1;
      end else if (core_rise < 0) begin
        core_rise = cyc;
      end
      // the AXI slave has its own reset and leaves it on its own clock
      if (!i_axi_rst_n) begin
        axi_rise = -1;
        axi_edges = 0;
      end else if (axi_rise < 0) begin
        axi_rise = cyc;
        axi_edges = 0;
      end else if (axi_edge_now) begin
        axi_edges++;
      end
      core_live = core_rise >= 0 && cyc >= core_rise + RESET_RELEASE_EDGES;
      axi_live = axi_rise >= 0 && axi_edges >= RESET_RELEASE_EDGES;
      // the slave copies the core logic reset of the cycle before each axi_clk edge
      if (axi_edge_now && core_reset_hist.size() > 0)
        core_hold = core_reset_hist[core_reset_hist.size() - 1];
      core_reset_hist.push_back(!core_live && cyc >= core_fall + RESET_ASSERT_EDGES);
      if (core_reset_hist.size() > 16)
        void'(core_reset_hist.pop_front());
    endfunction

    // Core logic reset in cycle c, for one of the last 16 cycles
    function bit core_reset_at(int c);
      int index = core_reset_hist.size() - 1 - (cyc - c);
      if (index < 0 || index >= core_reset_hist.size())
        fail($sformatf("core reset of cycle %0d asked in cycle %0d", c, cyc));
      return core_reset_hist[index];
    endfunction

    // The same for cycle cyc + 1, once the pins for it are chosen
    function void track_next();
      int edges;
      axi_edge_next = en_hist.size() >= 2 && en_hist[en_hist.size() - 2] && !axi_edge_now;
      core_live_next = i_rst_n && core_rise >= 0 && cyc + 1 >= core_rise + RESET_RELEASE_EDGES;
      edges = (axi_rise >= 0) ? axi_edges + axi_edge_next : 0;
      axi_live_next = i_axi_rst_n && axi_rise >= 0 && edges >= RESET_RELEASE_EDGES;
    endfunction

    function void check_reset_outputs();
      if (!core_live) begin
        if (o_fetch_ready || o_dispatch_ready)
          fail("fetch or dispatch ready high during core reset");
      end
      if (!axi_live) begin
        if (o_awready || o_wready || o_arready || o_bvalid || o_rvalid)
          fail("AXI ready or valid output high during reset");
      end
      if (core_hold && (o_awready || o_wready || o_arready))
        fail("AXI ready output high while the core reset holds the port");
      // registers take their reset values at the edge after the logic reset rises
      if (!core_live && cyc >= core_fall + RESET_ASSERT_EDGES + 1 && cyc >= 1) begin
        if (o_fetch_req_valid || o_op_valid[0] || o_op_valid[1] || o_send_valid || o_branch_valid || o_msg_credit)
          fail("valid output high in core reset");
        for (int t = 0; t < nthreads; t++)
          if (!o_dispatch_idle[t])
            fail("thread slot busy in core reset");
      end
    endfunction

    // Every AXI output changes only at an axi_clk edge, which the EU clock fixes; the AXI reset changes them
    // asynchronously, the core reset never does.
    function void check_axi_phase();
      logic [31:0] now;
      bit reset_near;
      now = {o_awready, o_wready, o_bvalid, o_bresp, o_arready, o_rvalid, o_rresp, o_rdata[22:0]} ^
            {23'd0, o_rdata[31:23]};
      reset_near = !i_axi_rst_n || !pin_prev_axi;
      if (axi_out_valid && now != axi_out_prev && !(axi_edge_now && cyc % 2 == 0) && !reset_near && cyc > 4)
        fail("AXI output changed at a clk edge that is not an EU clock edge");
      axi_out_prev = now;
      axi_out_valid = 1;
      pin_prev_axi = i_axi_rst_n;
    endfunction

    function void drive_idle_inputs();
      i_fetch_req_ready = 0;
      i_fetch_valid = 0;
      i_dispatch_valid = 0;
      i_branch_ready = 0;
      i_send_credit = 0;
      i_msg_valid = 0;
      for (int p = 0; p < 2; p++) begin
        i_op_credit[p] = 0;
        i_wb_valid[p] = 0;
      end
      // return beats in reset must be dropped
      if (junk_returns && cyc % 3 == 0) begin
        i_wb_valid[0] = 1;
        i_wb_data[0] = rnd_reg();
        i_wb_thread[0] = 3'(rnd(0, nthreads - 1));
        i_wb_reg[0] = 7'(rnd(0, 127));
        i_wb_be[0] = '1;
        i_wb_tag[0] = 3'(rnd(0, 7));
        i_wb_last[0] = 1;
        i_msg_valid = 1;
        i_msg_data = rnd_reg();
        i_msg_thread = 3'(rnd(0, nthreads - 1));
        i_msg_token = 4'(rnd(0, 15));
        i_msg_reg = 7'(rnd(0, 127));
        i_msg_be = '1;
        i_msg_last = 1;
      end
    endfunction

    // From the release of a core reset up to the first beat of each bus, the control word and the send
    // sideband are zero.
    function void check_sideband_reset();
      for (int p = 0; p < 2; p++) begin
        if (o_op_valid[p])
          port_used[p] = 1;
        else if (!port_used[p] && o_op_ctrl[p] != '0)
          fail($sformatf("pipe %0d control %h before its first beat after reset", p, o_op_ctrl[p]));
      end
      if (o_send_valid)
        port_used[PIPE_SEND] = 1;
      else if (!port_used[PIPE_SEND] && (o_send_desc != '0 || o_send_thread != '0 || o_send_token != '0 || o_send_last))
        fail($sformatf("send sideband %h %0d %0d %0d before the first beat after reset", o_send_desc, o_send_thread,
                       o_send_token, o_send_last));
    endfunction

    // One clock cycle: check what the ports showed in cycle cyc and drive cycle cyc + 1
    function void step();
      track_resets();
      if (trace)
        $display("%0d: rst %0d%0d en %0d live %0d%0d edge %0d | aw %0d%0d w %0d b %0d%0d ar %0d%0d r %0d%0d | fr %0d%0d d %0d%0d idle %b | f %0d e %0d s %0d b %0d",
                 cyc, i_rst_n, i_axi_rst_n, i_axi_clk_en, core_live, axi_live, axi_edge_now, i_awvalid, o_awready,
                 o_wready, o_bvalid, i_bready, i_arvalid, o_arready, o_rvalid, i_rready, o_fetch_req_valid,
                 o_fetch_ready, i_dispatch_valid, o_dispatch_ready, o_dispatch_idle, o_op_valid[0], o_op_valid[1],
                 o_send_valid, o_branch_valid);
      if (trace)
        $display("      due %0d/%0d credit %0d%0d%0d wb %0d%0d msg %0d fetch %0d req %0d%0d ctrl %h %h",
                 credit_due[0].size(), credit_due[0].size() > 0 ? credit_due[0][0] : -1, i_op_credit[0], i_op_credit[1], i_send_credit, i_wb_valid[0], i_wb_valid[1], i_msg_valid,
                 i_fetch_valid, o_fetch_req_valid, i_fetch_req_ready, o_op_ctrl[0], o_op_ctrl[1]);
      check_axi_phase();
      if (core_live && o_unknown)
        fail("unknown value on an output");
      check_reset_outputs();

      if (core_live) begin
        check_sideband_reset();
        check_threads();
        check_fetch_ports();
        check_dispatch_port();
        check_alu_port(0);
        check_alu_port(1);
        check_send_port();
        check_msg_credit();
        check_branch_port();
      end

      drive_resets();
      track_next();
      if (core_live_next) begin
        drive_branch();
        drive_dispatch();
        drive_fetch();
        drive_returns();
      end else begin
        if (core_live || cyc == 0)
          clear_core();
        drive_idle_inputs();
      end
      noise_core_payloads();

      if (axi_edge_next)
        axi_master();
      cyc++;
    endfunction

    // Queries for sequences

    function bit quiet();
      for (int t = 0; t < nthreads; t++)
        if (busy[t] || draining[t].size() > 0)
          return 0;
      return dispatch_q.size() == 0 && !i_dispatch_valid && results[0].size() == 0 && results[1].size() == 0 &&
             responses.size() == 0 && msg_credits == MSG_CREDITS;
    endfunction

    function int idle_mask();
      int m = 0;
      for (int t = 0; t < nthreads; t++)
        if (!busy[t])
          m |= 1 << t;
      return m;
    endfunction

    function void dispatch(thread_program p, bit repeat_next = 0, bit to_busy_slot = 0);
      pending_dispatch d = new();
      d.thread = p.thread;
      d.prog = p;
      d.repeat_next = repeat_next;
      d.to_busy_slot = to_busy_slot;
      d.second_payload = rnd_reg();
      dispatch_q.push_back(d);
    endfunction

    // A held result or response goes out in its turn from the next cycle on
    function void release_rec(inst_rec r);
      r.hold = 0;
      for (int p = 0; p < 2; p++)
        foreach (results[p][k])
          if (results[p][k].rec == r && results[p][k].ready > cyc + 1)
            results[p][k].ready = cyc + 1;
    endfunction

    // Results held back by a long latency go out from the next cycle on
    function void release_results(int p);
      foreach (results[p][k])
        if (results[p][k].ready > cyc + 1)
          results[p][k].ready = cyc + 1;
    endfunction

    function bit dispatch_pending(int t);
      foreach (dispatch_q[k])
        if (dispatch_q[k].thread == t)
          return 1;
      return i_dispatch_valid && int'(i_dispatch_thread) == t;
    endfunction
  endclass

endpackage
