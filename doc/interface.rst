TCU interface specification
===========================

The TCU issues instructions from six hardware threads into four pipes (FPU,
extended math, send and branch) and keeps each thread's 128 x 256-bit register
file (GRF). This document states what is seen at its ports and registers, so
that the block can be verified and integrated from it. The floorplan, clocking
derivations and internal structure are in the design plan.

All ports are sampled and driven by registers inside the block on the rising
edge of ``clk`` (the AXI4-Lite port on ``axi_clk``). A transfer on a valid/ready
port takes place at a rising edge where both are high. Thread numbers run from
0 to ``NUM_THREADS`` - 1, with ``NUM_THREADS`` = 6 in this build. A thread
number of ``NUM_THREADS`` or more is not allowed at a transfer.

Parameters
----------

==================== ======= ==================================================
Name                 Value   Meaning
==================== ======= ==================================================
``NUM_THREADS``      6       hardware threads (5 to 7 are supported)
``INFLIGHT``         8       FPU and EM results in flight per thread
``TOKENS``           16      send tokens per thread
``OP_CREDITS``       12      beats of credit on each operand bus at reset
``FPU_QUEUE_DEPTH``  12      FPU writeback beats held inside the block
``EM_QUEUE_DEPTH``   12      EM writeback beats held inside the block
``MSG_QUEUE_DEPTH``  8       message return beats held inside the block, and
                             the fabric's message credits after reset
``SCAN_CHAINS``      16      scan chains
==================== ======= ==================================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
``clk``        in    1      core clock, 850 MHz
``rst_n``      in    1      core reset, active low, asynchronous assertion
``axi_rst_n``  in    1      AXI4-Lite reset, active low, asynchronous assertion
``axi_clk_en`` in    1      phase of the EU's 425 MHz clock (see Clocking)
``scan_clk``   in    1      scan shift clock, 100 MHz
``test_mode``  in    1      1 selects ``scan_clk`` as the clock of every register
``scan_en``    in    1      1 shifts the scan chains
``scan_in``    in    16     scan chain inputs
``scan_out``   out   16     scan chain outputs
============== ===== ====== ===================================================

West edge
~~~~~~~~~

======================= ===== ====== ==========================================
Port                    Dir   Width  Description
======================= ===== ====== ==========================================
``fetch_req_valid``     out   1      request for the next fetch word of a thread
``fetch_req_ready``     in    1      front end takes the request
``fetch_req_thread``    out   3      thread of the request
``fetch_valid``         in    1      fetch word returned
``fetch_ready``         out   1      the block takes fetch words (high out of reset)
``fetch_thread``        in    3      thread of the fetch word
``fetch_data``          in    128    fetch word (one full or two compact instructions)
``dispatch_valid``      in    1      thread dispatch
``dispatch_ready``      out   1      the block takes a dispatch
``dispatch_thread``     in    3      thread slot to start
``dispatch_data``       in    256    payload, written to r0 of the thread
``dispatch_idle``       out   6      one bit per thread slot that is idle
======================= ===== ====== ==========================================

East edge
~~~~~~~~~

The FPU and EM ports are identical; ``fpu_`` is shown.

======================= ===== ====== ==========================================
Port                    Dir   Width  Description
======================= ===== ====== ==========================================
``fpu_op_valid``        out   1      operand beat
``fpu_op_data``         out   512    two registers, slot 0 in bits 255:0
``fpu_op_ctrl``         out   64     control word of the beat
``fpu_op_credit``       in    1      one pulse for each beat slot freed
``fpu_wb_valid``        in    1      writeback beat
``fpu_wb_data``         in    256    register data
``fpu_wb_thread``       in    3      thread
``fpu_wb_reg``          in    7      register number
``fpu_wb_be``           in    32     byte enables, bit i for bits 8i+7:8i
``fpu_wb_tag``          in    3      tag from the control word of the operands
``fpu_wb_last``         in    1      last beat of the result
======================= ===== ====== ==========================================

South edge
~~~~~~~~~~

======================= ===== ====== ==========================================
Port                    Dir   Width  Description
======================= ===== ====== ==========================================
``send_valid``          out   1      message beat
``send_data``           out   256    one payload register
``send_desc``           out   64     message descriptor, on every beat
``send_thread``         out   3      thread
``send_token``          out   4      token that the response will clear
``send_last``           out   1      last beat of the message
``send_credit``         in    1      one pulse for each beat slot freed
``msg_valid``           in    1      message return beat
``msg_data``            in    256    register data
``msg_thread``          in    3      thread
``msg_token``           in    4      token of the send that asked for it
``msg_reg``             in    7      register number
``msg_be``              in    32     byte enables
``msg_last``            in    1      last beat of the response
``msg_credit``          out   1      one pulse for each message beat slot freed
======================= ===== ====== ==========================================

North edge
~~~~~~~~~~

======================= ===== ====== ==========================================
Port                    Dir   Width  Description
======================= ===== ====== ==========================================
``branch_valid``        out   1      branch instruction for the front end
``branch_ready``        in    1      front end takes the branch
``branch_inst``         out   128    the branch instruction as fetched
``branch_thread``       out   3      thread
``s_axi_*``             both         AXI4-Lite slave, 12-bit address, 32-bit data
======================= ===== ====== ==========================================

The AXI4-Lite port has ``awvalid``, ``awready``, ``awaddr[11:0]``,
``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``,
``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, all with the
``s_axi_`` prefix. ``AWPROT`` and ``ARPROT`` are not present, because every
register is open to every access type.

Port timing
~~~~~~~~~~~

Every input is registered and every output comes from a register inside the
block. The outside logic has the budgets below, measured from the mean clock
arrival at the port registers. Ports are driven by ``BUFx2_ASAP7_75t_R`` and
load 5 fF.

============================================= =============== =================
Ports                                         Clock           Budget
============================================= =============== =================
``fetch_*``, ``dispatch_*``                   ``clk``         530 ps
``scan_in``, ``scan_out`` (functional mode)   ``clk``         530 ps
``fpu_*``, ``em_*``                           ``clk``         470 ps
``send_*``, ``msg_*``                         ``clk``         640 ps
``branch_*``, ``axi_clk_en``                  ``clk``         530 ps
``s_axi_*``                                   ``axi_clk``     1,180 ps
============================================= =============== =================

Instruction formats
-------------------

A fetch word is 128 bits. If bit 0 is 0 the word holds one full instruction.
If bit 0 is 1 it holds two compact instructions: the first in bits 63:0 and
the second in bits 127:64. Bit 64 is 1 when the second compact instruction is
present, and 0 when the upper half is empty padding, whose other bits are
ignored. The first instruction of a compact word is executed before the second.

Common header
~~~~~~~~~~~~~

Both forms share the low 21 bits. In the second compact instruction of a word
each field is 64 bits higher.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
0       compact      0 full form, 1 compact form (see above)
2:1     pipe         0 FPU, 1 EM, 2 send, 3 branch
8:3     opcode       passed to the pipe in the control word
10:9    srcs         number of sources, 0 to 3 (FPU and EM)
11      wait         1 if the instruction waits for a token
15:12   wait_token   token to wait for
18:16   exec         execution size, 2 to the power of exec (1 to 16); 5 to 7 are illegal
20:19   elem         element size, 2 to the power of elem bytes (1 to 8)
======= ============ ==========================================================

An instruction with ``wait`` set is not issued while its token is in use (see
Tokens). Every pipe honours ``wait``.

Full form, FPU and EM
~~~~~~~~~~~~~~~~~~~~~

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
34:21   dst          destination region: reg 27:21, subreg 32:28, hstride 34:33
54:35   src0         source region 0
74:55   src1         source region 1
94:75   src2         source region 2
127:95  reserved     ignored
======= ============ ==========================================================

A source region field of 20 bits holds, from its low end: register (7 bits),
sub-register byte offset (5), vertical stride code (3), width code (3) and
horizontal stride code (2). Sources above ``srcs`` are ignored.

Full form, send
~~~~~~~~~~~~~~~

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
21      eot          end of thread
25:22   token        token that the response clears
32:26   msg_reg      first payload register
36:33   msg_len      payload registers, 1 to 8; 0 and 9 to 15 are illegal
43:37   rsp_reg      first response register (for the fabric, not checked here)
47:44   rsp_len      response beats, 0 to 8; 9 to 15 are illegal
63:48   reserved     ignored
127:64  desc         message descriptor, sent on ``send_desc``
======= ============ ==========================================================

A send with ``rsp_len`` = 0 expects no response and uses no token; its
``token`` field is still sent on ``send_token``. The payload registers
``msg_reg`` to ``msg_reg + msg_len - 1`` must lie within r0 to r127, and so
must the response registers, or the send is illegal.

Full form, branch
~~~~~~~~~~~~~~~~~

Only the common header is read. The whole 128-bit instruction is sent on
``branch_inst``.

Compact form
~~~~~~~~~~~~

The compact form is for FPU and EM only, with register-aligned regions of unit
stride.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
27:21   dst          destination register
34:28   src0         source register 0
41:35   src1         source register 1
48:42   src2         source register 2
63:49   reserved     ignored
======= ============ ==========================================================

A compact region covers ``exec`` elements of ``elem`` bytes from byte 0 of its
register, so it is the region <N;N,1> with N the execution size. A compact
instruction with pipe 2 or 3 is illegal.

Regions and spans
~~~~~~~~~~~~~~~~~

A thread's GRF is 4,096 bytes, and register r holds bytes 32r to 32r + 31.
Decode turns each region into a byte span [first, last]. With E the element
size in bytes, N the execution size, W the width, V the vertical stride, H the
horizontal stride and R = N / W rows:

* source: first = 32 reg + subreg and last = first + ((R - 1) V + (W - 1) H) E + E - 1
* destination: first = 32 reg + subreg and last = first + (N - 1) H E + E - 1

=============== ======================================== ======================
Code            Vertical stride (3 bits)                 Width (3 bits)
=============== ======================================== ======================
0               0                                        1
1               1                                        2
2               2                                        4
3               4                                        8
4               8                                        16
5               16                                       illegal
6               32                                       illegal
7               illegal                                  illegal
=============== ======================================== ======================

The horizontal stride codes 0 to 3 mean 0, 1, 2 and 4 elements. A region is
illegal when W is larger than N, when last is above 4,095, or when the span
covers more than two registers. For example src0 = r10, subreg 8, <8;4,1> of
4-byte elements with N = 8 has R = 2 and spans bytes 328 to 328 + (8 + 3) 4 + 3
= 375, which is r10 and r11.

A send's payload span is [32 ``msg_reg``, 32 (``msg_reg`` + ``msg_len``) - 1].

Illegal instructions
~~~~~~~~~~~~~~~~~~~~

An instruction that has a reserved encoding or an illegal region is not
issued. The thread stops issuing, its error bit is set, and it ends as if it
had sent its end of thread (see Threads). Reserved fields marked ignored do
not make an instruction illegal. Execution size codes 5 to 7 are illegal on
every pipe. An illegal instruction is acted on only when it reaches the head
and the thread could otherwise issue (its r0 write done, not halted, no branch
waiting), so a halted thread raises the error when HALT is cleared, and an
illegal word behind a branch is discarded without an error.

Threads
-------

A thread slot is idle after reset. The front end starts a thread with a
dispatch transfer to an idle slot. ``dispatch_idle`` shows the idle slots, and
a slot's bit falls at the edge that completes its dispatch, so the next cycle
already shows it busy. The dispatch payload is written to r0 of the thread.
The thread then fetches and issues its instructions in order, and its first
instruction is not issued before the r0 write is done. A dispatch writes only
r0. The GRF keeps its contents through the end of a thread and a core reset,
and a write in flight at a core reset lands whole or not at all.

A dispatch to a slot that is not idle is taken (``dispatch_ready`` does not
depend on the slot) and dropped, and it sets the slot's error bit. The front
end must dispatch only to slots that ``dispatch_idle`` showed idle in the
cycle of the transfer, and must not dispatch twice to one slot in two
consecutive cycles. ``dispatch_ready`` is low from the edge that takes a
dispatch to an idle slot until its r0 write is done.

A thread issues nothing after the grant of its end-of-thread send. It ends
when that send has read its payload and all of its results, message responses and
outstanding fetch words have returned and been written or discarded. Its idle
bit then rises, and the slot can be dispatched again in the next cycle. Fetch
words in the buffer behind the end-of-thread send, and words that return
after its grant, are discarded.

Fetch
~~~~~

Each thread has an instruction buffer of two fetch words. The block requests
the next fetch word of a thread on the ``fetch_req_`` port when the thread has
room for it, counting the requests whose words will enter the buffer (answers
that will be discarded after a branch do not count). It never requests for an
idle thread, for a thread that is ending, for a thread whose branch waits at
the branch port, or for a thread whose buffer holds a branch, an end-of-thread
send or an illegal instruction. Requests of different threads are served in
rotating order. ``fetch_req_valid`` stays high with the same thread until
``fetch_req_ready`` takes it.

The front end must answer the requests of one thread in the order it took
them, with one fetch word each, and may interleave threads. ``fetch_ready`` is
high whenever the block is out of reset, because there is always room for
every word requested.

The fetch port carries one word a cycle, so the instruction rate is bounded by
the fetch bound: over any 1,000 cycles, half the compact instructions plus the
full instructions plus the words discarded must not exceed 1,000.

Branches
~~~~~~~~

A branch is issued to the branch port register when that register is empty,
and ``branch_valid`` then stays high until ``branch_ready`` takes it. From the
cycle of the grant up to and including the cycle of the transfer the thread
issues nothing, whatever lies behind the branch in its buffer and however long
``branch_ready`` stays low. In the cycle of the transfer the thread's
instruction buffer is emptied, and fetching then restarts. A second thread's
branch waits while the register is full.

Every fetch request of the thread taken up to and including the transfer
cycle still gets its one answer, and the block discards it. Such an answer may
carry any word (from the old path, from the target or neither), and it does
not advance the target stream. The front end applies the branch before it
answers any request taken after the transfer, and the first of those requests
returns the word at the target, the next one the word after it, and so on.
For example, request R1 is taken in cycle 10, the branch transfer is in cycle
12 and request R2 is taken in cycle 14. R1's answer is discarded whatever it
holds, including when the front end has already redirected and answers it with
the target word, and R2 must return the word at the target.

Issue
-----

Every cycle each thread offers the instruction at the head of its buffer. It
is ready when all of these hold:

* no span of the instruction (sources and destination) overlaps the
  destination span of one of the thread's results in flight, where spans
  [a, b] and [c, d] overlap if a <= d and c <= b,
* for FPU and EM, one of the thread's ``INFLIGHT`` entries is free,
* its wait token, if any, is free,
* for a send with a response, its token is free,
* the pipe has credit for all of the instruction's beats,
* for FPU and EM, the return queue of the pipe has room for one beat per
  destination register (a send reserves nothing, see Writebacks and message
  returns),
* the reads of the pipe's previous instruction end in this cycle or earlier
  (see Operand beats),
* for an instruction other than a branch, the reads of the thread's
  previous instruction end in this cycle or earlier,
* for a branch, the branch port register is empty,
* no branch of the thread has been granted and is still waiting for its
  transfer (see Branches),
* the thread's r0 write is done, the thread is not halted and not ending (from
  the grant of its end-of-thread send on), and
* for an instruction other than a branch, no write of the thread at the
  head of a return queue (or in the r0 buffer)
  has waited four cycles or more for its macro, and none that has been at the
  head for a cycle or more is kept off its macro in this cycle by a read of
  the thread. Beats behind a queue's head wait for the head, so a result can
  stay in flight for tens of cycles when many partial writes queue up.

Each pipe then issues the ready instruction of the thread that is oldest by
dispatch time (policy 0) or whose last issue to any pipe is oldest (policy 1,
round robin, where a dispatch also makes the thread youngest). Both orders
are kept whichever policy is in force, so from the cycle in which a POLICY
write takes effect (see AXI4-Lite behaviour) the grants follow the new
policy's order. A thread issues at most one instruction a cycle, so up to
four instructions issue in a cycle, one per pipe. The issue of an instruction in
cycle c is seen by the checks of cycle c + 1 (its destination span is in
flight, its token is in use, its credits and queue room are taken).

Results in flight
~~~~~~~~~~~~~~~~~

An FPU or EM instruction takes the lowest free entry of the thread's
``INFLIGHT`` entries. The entry number is its tag, sent in the control word.
The entry holds the destination span until the last writeback beat with that
thread and tag has been written to the GRF. A dependent instruction issues in
the cycle after that write at the earliest, so it reads the new data.

Tokens
~~~~~~

A send with ``rsp_len`` > 0 marks its token in use at issue. The token is freed
when the response beat with ``msg_last`` for that thread and token has been
written to the GRF. Software chooses the tokens. It must not use a token that
is still in use for another send (the send waits for it) and must make every
instruction that touches the response registers wait for the token, because
the scoreboard does not track response registers.

Operand beats
~~~~~~~~~~~~~

An FPU or EM instruction reads the registers of its sources in source order
(src0's one or two registers, then src1's, then src2's), and sends them two
registers to a beat: the first in slot 0 (``op_data[255:0]``) and the second
in slot 1. An odd register count leaves slot 1 of the last beat unused (zero).
A compact SIMD8 instruction with three 32-bit sources therefore takes two
beats. A send reads ``msg_len`` registers and sends one register a beat on
``send_data``, with ``send_last`` on the last.

The thread's even registers sit in one memory and its odd registers in
another, and each gives one register a cycle. A beat whose two registers are
one even and one odd is read in one cycle, and one whose registers are both
even or both odd takes two. The read of an instruction starts in the cycle
after its issue (cycle 1), and a beat is in the port register three cycles
after its last read cycle. The first beat of an instruction issued in cycle 0
with one-cycle beats is therefore in the port register in cycle 4.

=============================================== ===============================
Instruction                                     Issue to last beat in the port
=============================================== ===============================
three single-register sources, beat 0 mixed     5 cycles
three single-register sources, beat 0 one bank  6 cycles
two single-register sources, one bank           5 cycles
four registers in two one-bank beats            7 cycles
five registers in two one-bank beats and one    8 cycles
send of L registers                             L + 3 cycles
=============================================== ===============================

A source of two registers always pairs an even register with an odd one, so
the worst case for FPU and EM is five registers read in five cycles. Without
contention the limit of seven cycles from the ready cycle to the last beat in
the port register holds for every FPU and EM instruction of up to four source
registers, which includes every SIMD8 instruction with 32-bit elements, and
for sends of up to four registers. Wider instructions take one more cycle for
each further read cycle.

The operand bus of a pipe carries one beat a cycle, and the beats of one
instruction leave in order, back to back where their reads allow. The reads
of an instruction start no earlier than the cycle after the last read of the
previous instruction on the same pipe, so the beats of two instructions never
mix. With two beats of one read cycle each, a pipe therefore takes an
instruction every two cycles. A thread's next instruction, to any pipe, also
waits until the reads of its previous one are done.

Control word
~~~~~~~~~~~~

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
2:0     thread       thread
5:3     tag          in-flight entry, returned on ``wb_tag``
11:6    opcode       from the instruction
14:12   exec         from the instruction
16:15   elem         from the instruction
17      last         last beat of the instruction
19:18   slot0        source in slot 0: 0 none, 1 src0, 2 src1, 3 src2
21:20   slot1        source in slot 1, coded the same way
35:22   dst          destination field as in the full form
48:36   region0      region of slot 0's source without its register: subreg 40:36, vstride 43:41, width 46:44, hstride 48:47
61:49   region1      region of slot 1's source, laid out the same way
63:62   beat         beat number within the instruction
======= ============ ==========================================================

For compact instructions the dst field has subreg 0 and hstride code 1, and the
region fields have subreg 0, vstride code exec + 1, width code exec and
hstride code 1. An unused slot has code 0 and a zero region field.

After reset the control words and the send sideband outputs are zero until the
first beat, and then hold the values of the last beat while their valid is low. The payloads ``op_data``, ``send_data``, ``branch_inst``,
``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are not defined while
their valid output is low, and can be unknown in simulation from reset until
their first transfer.

The same rule holds for the block's inputs. An input payload (``fetch_data``
and ``fetch_thread``, ``dispatch_data`` and ``dispatch_thread``, the
``fpu_wb_`` and ``em_wb_`` fields other than valid, the ``msg_`` fields other
than valid, and the AXI address, data and strobe inputs) is read only at its
transfer and may take any value in the other cycles. Where the port has a
ready, a payload whose valid is high holds until its transfer, as its valid
does. The bench drives random data on every input payload while its valid is
low.

Credits
~~~~~~~

Each of the FPU, EM and send buses starts with ``OP_CREDITS`` beats of credit
after reset. A beat uses one credit, taken at issue. The neighbour returns a
credit with a one-cycle pulse on ``op_credit`` (or ``send_credit``) when it
frees the beat's slot, one pulse per beat. The block registers the pulse and
counts it before the next cycle's check, so a credit returned in cycle c can
be used by an instruction issued in cycle c + 2. Issue in cycle 0 puts the
first beat in the port register in cycle 4. A neighbour that returns each
credit d cycles after its beat is in the port register therefore closes a
loop of 6 + d cycles, and full rate (one beat a cycle) needs that loop to be
at most ``OP_CREDITS`` = 12 cycles. With d = 3 the loop is nine cycles, which
leaves three to spare.

Writebacks and message returns
------------------------------

Each return beat is written into a return queue (FPU and EM: 12 beats,
message: 8 beats) and from there into the GRF. The FPU and EM return buses
have no backpressure. Room on their queues is reserved at issue, so a
neighbour that returns exactly the beats stated here can never overflow them.

The message return bus is flow-controlled by credits instead. After reset the
fabric holds ``MSG_QUEUE_DEPTH`` credits. It sends a beat only while it holds
a credit and spends one credit on each beat. The block pulses ``msg_credit``
for one cycle each time a beat leaves the message return queue for the GRF,
one pulse per beat, and a credit returned in cycle c can carry a beat in
cycle c + 1. A send reserves nothing at issue, so the responses in flight are
bounded only by the tokens (``TOKENS`` per thread), and a response longer than
the queue simply waits for credits. For example, a thread with an eight-beat
response at its head issues it while other threads keep many one-beat
responses in flight. Responses of 9 to 15 beats stay illegal, so that the
response length keeps the range of the payload length.

* An FPU or EM result returns exactly one beat for each register of its
  destination span, with that thread, the register and its tag, and
  ``wb_last`` on its final beat. Beats of different results may interleave in
  any order, and results may return out of order.
* A response returns exactly ``rsp_len`` beats with the send's thread and
  token, and ``msg_last`` on the final beat.
* Byte enables select the bytes written. A beat with all 32 enables set is a
  full write. Any other beat is written by read-modify-write and keeps the
  bytes whose enables are low. A beat with no enable set writes nothing but
  still counts (a ``last`` beat frees its entry or token).

The beats of one result or response may come in any register order, and the
responses of different sends may interleave. Beats returned while the block is
in reset are dropped.

Where requests meet
-------------------

================================================ ==============================
Case                                             Outcome
================================================ ==============================
two return beats for one memory in one cycle     one is written, the other
                                                 waits; the order is free,
                                                 because no two writes in
                                                 flight may cover one byte
operand read and a return write on one memory    the read goes first, the
                                                 write waits
read-modify-write and an operand read            the write of the merged data
                                                 always follows its read in the
                                                 next cycle; the read does not
                                                 start if an operand read is
                                                 due in that next cycle
write kept off its memory by a read of its       the thread issues nothing in
thread, after a cycle or more at a queue head    that cycle
write waiting four cycles at a queue head        the thread issues nothing
                                                 until that write is done
FPU or EM result and a response on the same      software's fault; the later
bytes                                            write wins, in an order that
                                                 is not defined
two threads ready for one pipe                   oldest first, or round robin
                                                 (policy register)
two threads' branches                            the second waits for the
                                                 branch port register
fetch word returning in the branch transfer      discarded, because its request
cycle                                            was taken before the transfer
fetch request taken in the branch transfer cycle its answer is discarded, and
                                                 the next request taken returns
                                                 the target word
last response beat and an instruction waiting    the instruction issues in the
for its token                                    cycle after the write at the
                                                 earliest
dispatch to a busy slot                          dropped, error bit set
two dispatches to one slot in consecutive cycles the second is dropped and sets
                                                 the error bit
HALT written while the thread issues             the instruction issued in the
                                                 cycle that the register
                                                 changes still goes; later ones
                                                 wait
error clear and a new error of the same thread   the new error wins
in one cycle
AXI write and read of one register taken at one  the read returns the value
``axi_clk`` edge                                 before the write
AXI write reaching its register while a core     refused: nothing changes, and
reset holds the configuration registers          the answer is SLVERR
================================================ ==============================

Registers
---------

The AXI4-Lite port gives access to these 32-bit registers. The address is a
byte address, and bits 1:0 are ignored. Byte strobes apply to writes. A read
of an unmapped address returns zero with SLVERR, and a write to an unmapped or
read-only address changes nothing and returns SLVERR. So does a write that a
core reset refuses (see AXI4-Lite behaviour). Every other access returns OKAY.

========== ============ ===== ============= ===================================
Address    Name         Type  Reset         Fields
========== ============ ===== ============= ===================================
0x000      ID           RO    0x5443_5506   31:8 constant 0x544355, 7:0 ``NUM_THREADS``
0x004      POLICY       RW    0x0000_0000   0: 0 oldest first, 1 round robin;
                                            bits 31:1 read as zero
0x008      HALT         RW    0x0000_0000   one bit per thread: 1 stops issue
0x00C      ERROR        W1C   0x0000_0000   one bit per thread: illegal
                                            instruction or bad dispatch
0x010      IDLE         RO    0x0000_003F   one bit per thread: slot idle
0x020+4t   STATUS[t]    RO    0x0000_0009   per thread t (see below)
========== ============ ===== ============= ===================================

STATUS[t] has these bits: 0 idle, 1 active (dispatched and not ended), 2
halted (HALT bit set and no operand read of the thread in the cycle that ends
at the capture edge, so an idle slot with its HALT bit set reads as halted), 3 drained (no result, response,
queued write or fetch word outstanding), 4 error. STATUS exists for
t < ``NUM_THREADS``, and the addresses above it are unmapped. Bits of HALT and
ERROR above ``NUM_THREADS`` read as zero.

A HALT bit stops the thread at an instruction boundary: the thread issues
nothing while the bit is set, and what it has issued completes. Clearing the
bit lets it continue.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The address and data of a write can transfer at one edge or at different
edges in either order, and the slave takes the write at the later of the two
transfers and answers on the B channel. It takes a read when ``arvalid`` is
high and answers on the R channel. It holds one write and one read at a time,
and each ready output is low from its own channel's transfer until the
response has been taken. The register takes the write at the third
``axi_clk`` edge after the write is taken, where ``bvalid`` rises, and a
core-domain effect (HALT, POLICY, ERROR clear) is seen from the ``clk`` cycle
that begins at that edge. A read address is taken at one ``axi_clk`` edge and
its data is captured at the next, where ``rvalid`` rises. A write therefore
takes at least five ``axi_clk`` cycles from the later of its two requests to
the next ready, and a read three.

``axi_rst_n`` is the reset of the AXI4-Lite link, and the master must be reset
with it, as the AXI protocol requires of ARESETn. An AXI reset abandons a
transfer in progress without a response. A write taken before it lands whole
at its third edge if the slave's logic reset has not arrived by then, and
otherwise not at all. The logic reset arrives at the second ``axi_clk`` edge
after the pin falls (the third if the pin falls close to an edge). For
example, a write taken at edge 0 is lost if the pin falls before edge 1 and
lands if it falls after edge 1. A pin that falls close to edge 1 can give
either, but never part of the write. The configuration registers are not
reset by ``axi_rst_n``.

A core reset alone does not reset the master, so the slave keeps running and
answers every transfer it has taken. Its ready outputs are low from the first
``axi_clk`` edge after the core logic enters reset to the first ``axi_clk``
edge after the core logic leaves it, and like every AXI output they change only
at ``axi_clk`` edges. A response that waits when the reset arrives stays on the
port until the master takes it. The configuration registers enter and leave
reset two ``clk`` cycles after the rest of the core. A write that reaches its
register while they are in reset changes nothing and is answered SLVERR. When
``rst_n`` stays low for at least two ``clk`` cycles, these are exactly the
writes taken at the last two ``axi_clk`` edges before the ready outputs fall,
and every earlier write lands before the registers reset. A read returns the
register values of the cycle that ends at its capture edge, so a write that
lands at that edge is not seen.

Clocking
--------

``axi_clk`` is made inside the block from ``clk`` by a clock gate, so both
domains share one tree. The EU clock controller drives ``axi_clk_en`` high
during the ``clk`` cycle that begins with each rising edge of its own 425 MHz
clock. The block registers the pin and lets the following ``clk`` edge through
as an ``axi_clk`` edge, which is the EU's next 425 MHz edge, so ``axi_clk``
rises together with the EU's clock. A guard never passes two edges in a row, so
a pin stuck high gives ``axi_clk`` at half the core rate, and a pin stuck low
stops ``axi_clk``. The EU's 425 MHz clock may stop only while no AXI transfer
or response is outstanding and the master starts none.

In test mode ``scan_clk`` clocks every register, and ``scan_en`` enables every
clock gate.

Resets
------

=============== ============================================================
Reset           Effect
=============== ============================================================
``rst_n`` low   the block resets, except the AXI4-Lite slave: every thread
                slot becomes idle, results, responses and fetch words in
                flight are forgotten, credits return to ``OP_CREDITS``
                (the fabric's message credits to ``MSG_QUEUE_DEPTH``),
                registers take their reset values. ``fetch_ready`` and
                ``dispatch_ready`` are low, return beats are dropped, and
                the AXI port takes no new transfer but answers those it has
                taken (see AXI4-Lite behaviour). The neighbours and the
                front end are reset with the block.
``axi_rst_n``   the AXI4-Lite slave alone resets: a transfer in progress is
low             abandoned without a response, and the AXI ready and valid
                outputs are low. Registers, threads and every other port
                keep working.
=============== ============================================================

Both resets are asserted asynchronously. The logic of a domain enters reset
at the second edge of its clock after the pin falls (the third if the pin
falls close to an edge), so its registers take their reset values at the edge
after that, and it leaves reset at the fourth edge after the pin rises. The
ready outputs of the domain, and for ``axi_rst_n`` also the AXI valid
outputs, fall as soon as the pin falls, before any clock edge and also while
the clock is stopped, and rise when the logic leaves reset. Every other
output takes its reset value with the register that drives it. In the first
cycle after a release every port of the released domain is ready as in normal
operation.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` shifts 16
chains from ``scan_in`` to ``scan_out``. The register that ends a chain drives
its ``scan_out`` through its inverted output, so a chain may invert the shifted
data. The reset synchronizer stages are not on the chains. In functional mode
``scan_out`` is not defined.
