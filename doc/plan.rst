TCU design plan
===============

The TCU is the thread control and issue block of one execution unit (EU) of
the GPU. It holds six hardware threads and issues their instructions into four
pipes: the FPU, extended math (EM), send and branch. Each thread has an
instruction buffer of two 128-bit fetch words and a register file (GRF)
of 128 registers of 256 bits. The block is hardened once on ASAP7 with metal
M1 to M7 and placed 96 times, once in every EU, with an 850 MHz core clock
(1,176 ps).

The design is flat, with the top module ``tcu``. The ports, registers,
instruction formats and the outcome wherever two requests meet are defined in
the interface specification. Figures in this plan are estimates or planned
values unless a run is named. Figures that rest on the SRAM macro's timing
view stay estimates in any case, because that view exists only for the
typical corner.

Threads and pipes
-----------------

A thread slot is idle until the front end dispatches a thread to it. The
dispatch payload is written to r0, and from then on the thread requests its
own fetch words, decodes them and offers the instruction at the head of its
buffer to the issue logic each cycle. FPU and EM instructions read up to
three source regions and write one destination region. A send reads its
message payload from the GRF and may ask for a response, which comes back on
the message return bus. A branch carries no operands and leaves by the branch
port on the north edge.

Up to four instructions issue in one cycle, one per pipe, each from a
different thread. With independent work in every thread the FPU and the EM
each take a SIMD8 instruction every two cycles (500 per 1,000 cycles), and
sends and branches issue alongside. The thread count is the parameter
``NUM_THREADS`` (5 to 7), and the GRF macros follow at two per thread, so six
threads give twelve ``fakeram7_64x256`` macros.

Issue pipeline
--------------

An instruction passes these stages. Cycle numbers count from the cycle in
which it is granted.

======= ================ ======================================================
Cycle   Stage            What happens
======= ================ ======================================================
F       refill           the fetch word is registered at the west port and
                         written into a buffer entry of its thread
D       decode           the entry is decoded as it arrives (pipe, sources,
                         tokens, end of thread, result beats, and a byte span
                         for each region), and the results are registered
                         with the entry
0       check and grant  the head of each thread is checked, each pipe grants
                         one thread, and all consequences of the grant are
                         registered at the end of the cycle
1       read             the thread's operand sequencer drives the macro pins
                         of the first read from registers, and the macro
                         samples them at the end of the cycle
2       read data        the macro output goes through the route select and
                         the read chain into the pipe's staging register
3       port             the complete beat moves from staging into the port
                         register
4       at the port      the first beat is seen at the port
======= ================ ======================================================

Because decode results are registered with each buffer entry, a head that
advances shows its spans in the next cycle with no decode logic in front of
the check. The grant itself is combinational in cycle 0. At the end of that
cycle the destination span enters the in-flight table, the token is marked,
credits and return-queue room are taken, the read-busy counters are loaded
and the issue record is registered on the data side. The check in cycle 1
therefore sees everything that cycle 0 granted.

Check and grant
~~~~~~~~~~~~~~~

The ready conditions are listed in the interface specification (section
Issue). Most of them are registered bits that are updated in the same cycle
as a grant, so they cost one AND level. The one deep term is the overlap
check. Each of the head's up to four spans (three sources and the
destination) is compared with each of the eight in-flight destination spans
of its thread, where two spans overlap when ``a.first <= b.last`` and
``b.first <= a.last``. That is 32 pairs of 12-bit comparisons per thread,
followed by a 32-input OR.

Each thread offers its head to one pipe only, so the arbiter is four
independent selections, one per pipe, and cannot give two grants to one
thread. It keeps two age matrices, each with one bit per pair of threads (15
bits). The dispatch matrix makes a thread the youngest at its dispatch and
gives oldest first (policy 0). The issue matrix does the same and also makes
every granted thread the youngest, which gives round robin (policy 1). Both
are updated in every cycle whatever the policy, and the policy register only
selects the matrix that the four selections read. That selection is a 2:1
multiplexer between registers, so it settles well before the requests and
stays off the loop below. The grant writes the destination span into the
lowest free entry, taken from this cycle's free mask, and pops the buffer.

The check and the grant form a loop that must close in one cycle, because
the next cycle's check must see this cycle's grant. The plan's
budget was recomputed at the slow corner (SS, 0.63 V, 100 C). The cell delays below are
estimates, to be replaced by the path from the first synthesis.

==================================================== ==========
Step                                                 Delay (ps)
==================================================== ==========
clock to output of the head and in-flight registers  60
span comparison                                      140
32-input OR                                          70
ready terms                                          50
per-pipe age-matrix selection                        70
grant fan-out to about 300 flops                     90
wire                                                 150
derate, 5% of the 630 ps above                       32
setup                                                30
setup uncertainty                                    35
total                                                727
slack at 1,176 ps                                    449
==================================================== ==========

Note that part of the grant fan-out ends at clock gate enables (the
in-flight entries and the staging registers are gated). A gate's enable is
timed against a clock edge that arrives earlier than at the flops below it,
by the latency of the gated branch, so these endpoints lose that latency
(about 50 ps, estimate) from the slack above.

Scoreboard and tokens
~~~~~~~~~~~~~~~~~~~~~

Each thread has ``INFLIGHT`` = 8 entries for FPU and EM results. An entry
holds the destination span and a valid bit, and its number is the tag that
travels in the control word of the operands and comes back with the
writeback. FPU results take 1 to 3 cycles in the pipe and EM results 4 to 8.
This latency model follows the pipe latencies of the multithreaded vertex
processor in "Design of Multithreaded Vertex Processor for Embedded
Applications", section 4.4 (Instruction pipeline), where the multiply-add
unit takes one to three cycles and the special-function unit four, or eight
for LIT. Either pipe may return results out of order, so entries are freed
by tag.

An entry is freed in the cycle in which the last beat of its result is
written to the macro, not when the beat reaches the port. For example, thread
3 issues an FPU instruction that writes r20, which takes entry 0 with the
span [640, 671]. The next instruction reads r20 and waits on the overlap.
When the FPU returns the beat with tag 0 and ``fpu_wb_last``, the beat goes
through the FPU return queue and is written to address 10 of thread 3's even
macro in cycle t. The entry is cleared at the end of cycle t, the waiting
instruction is granted in t + 1 and reads r20 in t + 2, after the write.

Each thread also has ``TOKENS`` = 16 send tokens. A send that expects a
response marks its token busy at the grant, and the token is freed when the
last response beat has been written, in the same way as an entry. The
scoreboard does not track response registers, so software makes every
reader of a response wait for its token.

Operand reads and beats
~~~~~~~~~~~~~~~~~~~~~~~

A thread's even registers sit in one macro and its odd registers in the
other, and each macro gives one register a cycle. The issue side and the
data side both derive the reads from one fixed schedule. The registers of an
FPU or EM instruction are listed in source order, and beat j carries
registers 2j (slot 0) and 2j + 1 (slot 1). A beat with one even and one odd
register is read in one cycle. A beat whose registers are both even or both
odd takes two cycles, slot 0 first, and a beat with one register takes one.
An FPU or EM instruction with no source still has one beat and one read
cycle, with no macro access. A send reads one payload register a cycle and
sends it as one beat.

Each thread has one operand sequencer, and the issue side keeps a read-busy
counter for each pipe and each thread. The next instruction of a pipe, or of
a thread, starts reading in the cycle after the last read of the previous
one. In any cycle a thread therefore reads for at most one pipe and a pipe
takes reads from at most one thread, so the read chains carry at most one
beat for a pipe, and beats of two instructions do not mix.

The workload's instruction is a compact SIMD8 instruction with three 32-bit
sources, for example ``mad r30 = r4, r7, r10``:

======= ================================ ======================================
Cycle   Macros                           Beats
======= ================================ ======================================
0       none (grant)
1       even reads r4, odd reads r7
2       even reads r10                   beat 0 crosses the read chain
3                                        beat 0 in staging, beat 1 crosses the
                                         read chain
4                                        beat 0 at the port, beat 1 in staging
5                                        beat 1 at the port
======= ================================ ======================================

Its last beat is at the port five cycles after the ready cycle, against the
limit of seven. It also reads for two cycles, so the pipe can take the next
instruction two cycles later, which is the rate of 500 per 1,000 cycles. With
the sources r4, r6 and r9 beat 0 needs two read cycles, the last beat arrives
in cycle 6, and the pipe is held for three cycles. The workload therefore
picks a mixed pair for beat 0.

An instruction that reads at most four registers meets the limit of seven
cycles without contention. Wider instructions miss it, although the
requirement makes no exception for them. The worst FPU or EM case reads five registers in five cycles, for example
src0 = r2, src1 = r4 and r5, src2 = r7 and r8, which pairs r2 with r4 and r5
with r7 and puts the last beat at the port in cycle 8. A send of n payload
registers has its last beat at the port in cycle n + 3, which is 11 for the
longest message of eight registers, and no read order can help there because
the send bus carries one register a cycle. The source-order schedule stays
because both sides of the block derive the beat layout from it. Pairing the
reads by bank would bring all FPU and EM instructions within seven cycles,
but it needs a reorder step in the staging registers.

Register file and return path
-----------------------------

Each thread's GRF is a ``tcu_grf_bank`` with two ``tcu_sram_64x256``
wrappers around ``fakeram7_64x256`` (33.25 x 46.8 um, 523 pins on one edge
on M4, 218 ps read in its typical Liberty). Register r lives in the even macro
when r is even and the odd macro otherwise, at address r / 2 (bits 6:1). A
macro does one read or one write a cycle and has no write mask.

Each return bus lands in a return queue: 12 beats for the FPU, 12 for the EM
and 8 for message returns. The dispatch payload waits in a one-entry r0
buffer. The FPU and EM buses have no backpressure, so an FPU or EM grant
reserves room for one beat per destination register on its queue and waits
while the reservations would exceed the depth. One beat of reservation is
released whenever the queue writes a beat into a macro, and this reservation
is the only bound on what can arrive. The EM round trip from grant to write is
about 16 to 17 cycles, so at one EM instruction every two cycles about nine
beats stay reserved, which the 12 beats cover.

The message return bus carries credits instead (DR-18). Reserving response
beats at the grant would let one-beat loads of younger threads keep an
eight-beat load of the oldest thread waiting for ever, since its grant needs
all eight beats free at once, and it would cap the whole block at eight
responses in flight against 96 tokens. The fabric therefore starts with 8
credits after reset and sends a beat only with a credit, and the block returns one
with a registered pulse on ``msg_credit`` when a beat leaves the queue for the
GRF. A send reserves nothing, and the tokens bound the responses in flight.
The loop from a beat at our port to the next beat that its credit carries is
about five cycles (port register, queue entry, planned write, write and pop,
the registered pulse), so 8 credits keep the bus at one beat a cycle while the
writes keep up. A response longer than 8 beats stays illegal, although the
queue no longer needs that, so that the instruction format is unchanged.

Writes are planned one cycle ahead into registers. Each macro gets at most one
write source per cycle, with rotating priority among the four sources (the
three queue heads and the r0 buffer) that want the same macro. Operand reads
go first. A planned write executes only if the thread's sequencer does not
read that macro in that cycle, otherwise it is dropped and planned again.

A thread that issues every second cycle reads three registers in two cycles,
which leaves its two macros one free cycle per instruction for the one result
it writes back. Under oldest first the oldest threads issue at that rate, and a
write that only waited for a free cycle of its macro could wait many cycles,
with every beat behind it in the queue, until the room reserved at the grant
ran out and the FPU and EM pipes stood idle. A write that has been at the head
of its queue for a cycle or more and is dropped therefore raises ``write_hold``
for its thread in the same cycle, and the thread gets no grant then. Its reads
of the next cycle can only be the rest of its current instruction, so the retry
usually goes through while another thread takes the grant. ``write_hold`` comes
from the plan registers, the source's count of cycles at its queue head and the
sequencers' read registers through a few gates, and it joins the ready term beside ``write_stall``. A source that has waited
four cycles or more still raises the registered ``write_stall``, and its thread
gets no grant until the write has drained, which covers a send that reads one
macro for many cycles.

A beat with all 32 byte enables set is a full write and takes one macro
cycle. Any other beat is written by read-modify-write (RMW), because the
macro has no write mask. The RMW reads the register in cycle t, and in
t + 1 the bank writes the merged data, taking each byte from the beat where
its enable is set and from the macro output otherwise. The write must have
the macro in t + 1, while the old data is still on its output, so no operand
read may use that macro then. An RMW read therefore starts only in a cycle in
which the thread's sequencer reads nothing, and the thread gets no grant in
that cycle (``rmw_hold``). A sequencer that reads nothing in t has no reads
left, and a grant in t would have started new ones in t + 1, so the write in
t + 1 cannot meet an operand read. Operand reads never wait for a write, so
every beat keeps the cycle that the issue side planned for it on the read
chain, and the read-busy counters still keep two threads off one chain
(DR-19). For example, the FPU queue head holds a beat for r10 of thread 2
with the byte enables ``0x0000FFFF``:

======= =======================================================================
Cycle   What happens
======= =======================================================================
t - 1   the write planner schedules the RMW read of thread 2's even macro,
        address 5
t       ``rmw_hold`` for thread 2 is high, so thread 2 gets no grant. Its
        sequencer reads nothing, so the macro reads address 5.
t + 1   the bank writes the new bytes 15:0 and the old bytes 31:16 to
        address 5, and the queue head pops
======= =======================================================================

If the sequencer reads in cycle t (an earlier instruction is still reading),
the RMW read is dropped and planned again, ``write_hold`` holds the thread's
grant from its second try on, and after four cycles ``write_stall`` stops new
grants to the thread until the write is done. The
cycle after an executed RMW read belongs to its write, so nothing else is
planned on that macro then. A beat with no byte enable set makes no macro
access and pops when it is planned, and it still counts as a last beat.

Credits
~~~~~~~

The FPU, EM and send buses each start with ``OP_CREDITS`` = 12 beats of
credit. A grant takes one credit for each of its beats, and the neighbour
returns one credit pulse for each beat slot it frees. The pulse is registered
at our port and counted before the next check, so a credit returned in cycle
c can be used by a grant in cycle c + 2. With a neighbour that registers the
beat on arrival and registers its credit output, the loop for a two-beat
instruction runs as follows.

======= =======================================================================
Cycle   What happens
======= =======================================================================
0       grant, two credits taken
4, 5    beats 0 and 1 at our port
6       the neighbour holds beat 1 in its input register and frees the slot
        at the end of the cycle
7       the credit pulse for beat 1 is at our port
9       the credit can be used by a grant
======= =======================================================================

The loop is nine cycles. At one beat a cycle the bus needs nine credits in
flight, so twelve leave room for a register stage on the wire in each
direction. With eight credits the grants would fall at 0, 2, 4, 6, 9 and so
on, or 444 instructions per 1,000 cycles (DR-4).

Fetch, branches and end of thread
---------------------------------

The fetch port carries one 128-bit word a cycle, for all threads together.
A word holds one full instruction or two 64-bit compact ones. The FPU and EM
rate alone is 1,000 instructions per 1,000 cycles, so without the compact form
the port would have no room for sends, branches or discarded words (DR-2).
The compact form covers FPU and EM instructions with register-aligned unit
stride regions and up to three sources. The rate of the block is bounded by
the fetch bound of the interface specification (section Fetch). The workload
uses 500 words per 1,000 cycles for its FPU and EM instructions, which leaves
500 for sends, branches and the words discarded after branches.

Fetch requests rotate among the threads that have room in their buffers,
counting the requests whose words will enter the buffer (answers that will be
discarded after a branch do not count). The word that a grant empties counts
as room in the grant's cycle already, so its refill is requested in the next
cycle. A thread that issues every second cycle then gets the word in time
with two-cycle fetch answers, as long as its request is taken at once. A branch
goes to the branch port register when that register is empty. It reads no
register, so it may be granted while the thread's previous instruction still
reads and while a write holds the thread. The grant sets
a registered branch-pending bit of the thread, which keeps its issue enable
low up to and including the handshake cycle, so the word fetched behind the
branch never issues however long the front end waits (DR-17). The flush, the
discard count and the fetch restart are all taken at that handshake and not
at the grant, because the front end may hold ``branch_ready`` low for several
cycles (DR-6). The first request of the target is chosen in the handshake
cycle, so it is taken in the cycle after it. All words requested up to and
including the handshake cycle are discarded as they return. The block counts them and does not look at them, so
the interface specification requires the front end to give each of those
requests one answer that does not advance the target stream, and to answer
the first later request with the target word (DR-20).

The grant of an end-of-thread send empties the buffer at once and marks the
thread as ending, which drops every word that returns later and keeps the
issue enable low (DR-17). A thread ends when its end-of-thread send has read
its payload and all its in-flight entries, tokens, queued writes and
outstanding fetch words have drained. Only
then does its idle bit return, because a fetch word that is still owed would
otherwise become the first instruction of the next thread in that slot (DR-5).
A new thread's idle bit falls at the edge that completes its dispatch, and
its first grant waits for the r0 write. A dispatch to a slot that is not idle
is dropped and sets the slot's error bit (DR-10). A HALT bit holds the thread
at an instruction boundary like any other missing ready term. An illegal
instruction is not issued. It sets the thread's error bit and ends the thread
as if it had sent its end of thread.

Clocking
--------

======================= ============= =========== =============================
Clock                   Source        Period      Use
======================= ============= =========== =============================
``clk``                 port          1,176 ps    core, all registers in
                                                  functional mode
``axi_clk``             clock gate    2,352 ps    AXI4-Lite slave
                        on ``clk``
``scan_clk``            port          10,000 ps   scan shift
======================= ============= =========== =============================

``axi_clk`` is made inside the block so that one clock tree serves both
domains. The EU clock controller drives ``axi_clk_en`` high during the core
cycle that begins with each rising edge of its 425 MHz clock. The block registers
the pin, and the registered copy enables an integrated clock gate
(``tcu_clock_gate``), which passes the next ``clk`` edge. That edge is the
EU's next 425 MHz edge, so ``axi_clk`` rises together with the EU's clock.

======== ============ ======================= ================== ==============
``clk``  EU clock     ``axi_clk_en`` in the   gate enable in the ``axi_clk``
edge                  following cycle         following cycle
======== ============ ======================= ================== ==============
0        rises        1                       0                  rises
1        falls        0                       1
2        rises        1                       0                  rises
3        falls        0                       1
======== ============ ======================= ================== ==============

The generated clock is defined on the gate's output pin with
``create_generated_clock -edges {1 2 5}``, so it is high for half a core
period and its period is two core periods. Timing analysis treats it
as part of its master, so paths between ``clk`` and ``axi_clk`` are ordinary
single-cycle paths of one tree and there is no crossing. Timing analysis
assumes the alignment and cannot see a phase error, which is why the
testbench checks every ``axi_clk`` edge against its model of the EU's clock
(DR-1). A guard in the enable logic does not pass two pulses in a row, so a
pin stuck high runs the AXI domain at half the core rate, not at 850 MHz. A
pin stuck low stops it.

In shift mode the clock mux (``tcu_clock_mux``, static select ``test_mode``)
puts ``scan_clk`` on the root, and the test enable of each clock gate,
the AXI gate included, follows ``scan_en``, so all registers shift on
``scan_clk``.

Resets
------

Each clock domain has a reset synchronizer (``tcu_reset_sync``) with two
outputs. Its first two stages are set and cleared by the pin, so their output
rises as soon as the pin falls and falls at the second clock edge after the
pin rises. Two plain stages sample that output and give the logic reset,
which therefore changes only at clock edges: it rises at the second edge after
the pin falls (the third, when the first sample goes metastable) and falls at
the fourth edge after the pin rises. The logic reset must not be taken from
the first two stages, because a reset that falls between edges reaches the
synchronous resets of thousands of registers at different times, and some of
them would take their reset value at an edge and some not. The second output
is the port enable, low while either the first two stages or the logic reset
are active. It masks the ready outputs as soon as the pin falls and opens them
only when the logic has left reset. The first two stages are the only
registers with an asynchronous reset, and the four stages the only ones
outside the scan chains. Everything behind them resets synchronously, because the scan flop (``SDFHx1``) has no reset pin. A
register with a reset sits on a free clock, or the enable of its clock gate
includes the reset, since a gated register would otherwise keep its power-up
value through reset (DR-8). In test mode both outputs are held inactive so
that shifting resets nothing.

``rst_n`` resets the core. While its logic reset is active, every thread slot
becomes idle, results, responses and fetch words in flight are forgotten,
credits return to ``OP_CREDITS``, the configuration registers take their reset
values and return beats are dropped. The neighbours and the front end reset
with us, since a core reset is applied to the whole EU, so the core ports can
be masked asynchronously. The core's valid outputs fall with the registers
that drive them, at the third edge after the pin falls.

The AXI master is not part of the EU and is not reset by ``rst_n``, so the
AXI slave has only ``axi_rst_n`` on its synchronizer and keeps running through
a core reset. An output that the master samples must not change between
``axi_clk`` edges while the master runs, so a core reset closes the AXI port
through a register on ``axi_clk`` that copies the core's logic reset. A write
that the slave took before that register rose still goes to the
configuration registers, and it must either land before they reset or be
refused. The configuration registers therefore reset two ``clk`` cycles after
the core logic, which makes their reset at every ``axi_clk`` edge equal to the
slave's copy. A write then lands or is refused with SLVERR as a whole, and a
waiting response stays on the port until the master takes it, as AXI
requires.

``axi_rst_n`` alone resets only the AXI4-Lite slave. It is the reset of the
link, so the master is reset with it, and a transfer in progress is abandoned
without a response. The master's own outputs fall asynchronously with it, so a
write taken at an edge near the fall may hold a mixture of old and new address
and data bits. The slave therefore passes a write to the register only at the
third ``axi_clk`` edge after the later of its address and data transfers, by
which time the logic reset has arrived for any pin that fell before or during
that edge, and drops it if the logic is in reset by then. The configuration
registers live in the core domain and reset with ``rst_n`` only, so POLICY,
HALT and ERROR keep their values and the threads keep running.

A registered ready output would lag a reset that falls between two clock
edges, and with the clock stopped it would not fall at all (DR-9). The core's
ready outputs and the AXI ready and valid outputs are therefore ANDed with the
port enable of their own synchronizer. These paths are bounded with
``set_max_delay``. The AXI synchronizer is clocked by ``axi_clk``, so the
slave's registers see ``axi_clk`` edges in reset before the release, even
after a reset during which ``axi_clk`` was stopped.

Modes
-----

======= ============= =========== =============================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== =============================================
func    0             0           ``clk`` and ``axi_clk``
shift   1             1           ``scan_clk`` on the root, all gates open
======= ============= =========== =============================================

There is no capture mode at speed. Timing is signed off in both modes at the
slow and fast corners.

Floorplan
---------

The outline is derived from the area and fixed at RTL freeze from the
synthesized area. The figures below use the size estimate at the end of this
document. The frozen RTL gave a die of 214.056 x 299.700 um with a core of
211.896 x 297.540 um at 51.98% starting utilization, which the settings and
the sign-off goals now hold.

=========================== =================== ===============================
Quantity                    Value               Derivation
=========================== =================== ===============================
macro area                  18,673 um2          12 x 33.25 x 46.8
cell area (estimate)        about 10,000 um2    20,300 flops x 0.29 um2 plus
                                                33,700 other cells at about
                                                0.12 um2
core area                   55,140 um2          (18,673 + 10,000) / 0.52
die                         200.2 x 280.3 um    height 1.4 x width, core area
                                                as above, 1 um core margin
core                        198.2 x 278.3 um
=========================== =================== ===============================

The 0.29 um2 is the plain flop (``DFFHQNx1``). The scan flop is 0.36 um2, so
the swap to scan flops after the floorplan adds about 1,500 um2 and takes the
utilization from 52% to about 55% before placement. The 1.4 ratio applies to
the die, and the core margin is the same on all four sides.

The macros stand in two columns of six against the west and east edges, three
threads to a column, with each thread's even macro above its odd one and the
lower thread number further north. The west column is mirrored (MY) and the
east column is not turned (R0), so every pin edge faces the band of logic
between the columns. That band is free of macros, so the read and write
buses, the bank logic and the issue side have every layer there.
Coordinates are in die microns from the south-west corner, for the die of
run r9 (214.056 x 299.700 um) with the core margin of 0.54 um that the flow
uses from run r23 on. The margin was 1.08 um up to run r22. The mends of the
issue rate after r22 added about 200 um2 of cells, and the outline is fixed,
so the narrower margin keeps the starting utilization at 52.4%.

=============== ================ =============== ==============================
Region          x                y               Contents
=============== ================ =============== ==============================
west column     0.54 to 33.79    0.58 to 283.87  threads 0 (north), 1 and 2
logic band      33.79 to 180.27  0.54 to 299.16  bank logic, read chains,
                                                 staging, return queues,
                                                 issue side, port registers
east column     180.27 to 213.52 0.58 to 283.87  threads 3 (north), 4 and 5
north strips    over each column 283.87 to       logic, beside the north pins
                                 299.16
keep-out        202.06 to 214.06 287.70 to       nothing
                                 299.70
=============== ================ =============== ==============================

In each column the macros are stacked 0.48 um apart, which puts the rows at
y = 0.58, 47.86, 95.18, 142.46, 189.74 and 237.07. Horizontally the two columns take 2 x 33.25 um and leave 146.48 um
for the logic band. The top of the east column is 3.8 um below the keep-out.

Each read bus visits the banks in its own order, so that its last link lies
beside its pins. The FPU bus runs down the west column, crosses the south of
the band and climbs the east column to thread 3, beside the FPU pins in the
north half of the east edge. The EM bus runs up the west column, crosses the
north and descends the east column to thread 5, beside the EM pins in the
south half. The send bus starts at thread 5 and ends at thread 2, beside the
send pins on the south edge. In thread order (up to run r11) every bus ended
at thread 5, so the FPU bus climbed back north beside the east column, where
the router left nearly all its markers. The links are plain logic that the
placer puts in the band. The staging registers sit at the east side of the
band beside their port pins, and the FPU and EM write data runs from the
return queues across the band to the west column's pins. The message-return
and r0 write data come from the south and north.

An earlier arrangement, three columns of four in the west and centre with
12 um channels between them, did not route (runs r7 and r8). The macros
block M1 to M4, so every east-west wire over a column had M6 alone, and the
bank logic in a narrow channel had to spread the 768 write bits of three
return buses along a 208 um column on the few vertical tracks of the channel.
Its global routing overflowed by 271,422, and by 156,676 at best with wider
channels. The two edge columns overflowed by 13,628 in the same first pass
at a placement density of 0.50 (run r9).

A relief screen covers x 112 to 172 um, y 40 to 220 um, the tiles west of
the east column where runs r11 and r13 left nine in ten of the router's
markers. Every east-edge net comes down there from M6 and the column's macro
pins arrive beside them on M4, so the router runs out of room on M2 and M3.
The screen is a soft blockage of which the global placer may use 60% of the
sites, so fewer cells, and fewer pins, stand under that demand; the detailed
placer ignores it. In run r14 the screened tiles held 24% to 26% cell area
against 40% to 50% in the band's middle, and the placer's minimum feasible
density rose from about 0.51 to 0.57 (timing-driven target 0.64), with the
rows just north and south of the screen at 53% to 55%. The screened tiles'
router markers fell by more than half in the first iterations, and the router
ended with none after its iteration 12, where runs r11 and r13 stalled with
thousands in these tiles (run r14).

The screen alone does not say where the read select logic goes. Each macro's
256 read data bits feed about six cells apiece (the links of the five read
chains and the read-modify-write merge), about 6,000 loads a column. In run
r14 the global placer put the east column's loads beside that column, inside
the screen; in run r15, whose netlist differed only in the fetch word's
registers, it piled the west column's loads of threads 1 and 2 and part of the
east column's at x = 70 to 115 um (up to 936 loads in one 10 x 40 um bin,
against 622 at most in r14), and the router stalled there with 12,069
markers after iteration 5. A second screen, at the same 60%, now covers
x = 70 to 115 um, y = 40 to 160 um. On r15's netlist it spread the pile (the
largest bin 684 loads, from x = 60 to 100 um), raised the placement's WNS
from -190.6 to -64.1 ps, and a global route of that placement ended without
overflow (run r16's record). Padding those cells and routability-driven
placement did not move them. Fences that held each column's loads beside its
macros for the global placer (run r16) improved timing most (-17.5 ps at
placement, -19.2 ps after the tree) but packed the loads along the fences'
inner edges, and global routing overflowed there on M2, M4 and M6 (1,911 on
the placement alone, 2,981 after the tree), so they were dropped.

The north-east corner holds a 12 x 12 um keep-out for the GPU's thermal
sensor and process-monitor oscillator. It has a placement blockage and
routing blockages on M1 to M5, no pin, and the cell rails and M5 straps stop
at its edge. M6 and M7 straps and wires may cross it.

Pins are placed by interface prefix, each bus in bit order beside its port
registers. The columns block M4 along the west and east edges, so pins there
are on M6 and their wires cross the column on M6. Pins on the north and south
edges sit between the columns on M5.

=========== ========================================== ======= ================
Edge        Interfaces                                 Pins    Place
=========== ========================================== ======= ================
west        ``fetch_req_``, ``fetch_``, ``dispatch_``  405     north half, M6
west        ``scan_in``, ``scan_out``                  32      south half, M6
east        ``fpu_op_``, ``fpu_wb_``                   881     north half below
                                                               the keep-out, M6
east        ``em_op_``, ``em_wb_``                     881     south half, M6
south       ``send_``                                  330     west of centre,
                                                               M5
south       ``msg_``                                   305     east of centre,
                                                               M5
north       ``branch_``                                133     west of centre,
                                                               M5
north       ``clk``, ``rst_n``, ``axi_rst_n``,         7       centre, M5
            ``scan_clk``, ``test_mode``, ``scan_en``,
            ``axi_clk_en``
north       ``s_axi_``                                 106     east of centre,
                                                               M5
=========== ========================================== ======= ================

Power grid
----------

The cells take their supply from the M1 and M2 rails of each row. M5 straps
run over the cells and over the macros, whose supply pins are horizontal
M4 stripes, and M6 and M7 straps carry the supply across the block to its
supply pins on M7. On M6 and M7 the straps share the tracks with the operand
buses, so they may cover at most a quarter of each layer's tracks over the
block, and the grid aims at about a fifth. For example, a 0.544 um strap blocks
about ten tracks of the 0.064 um pitch, so a VDD and VSS pair every 6.4 um
takes a fifth. A short script of ours measures the share on the routed
database (planned).

Static IR drop may be at most 2.5% per rail, which is 17.5 mV at the typical
supply of 0.70 V. It is judged from the M7 supply pins at the typical corner,
with the power of the workload's activity and 4 mW added for each macro. The
block is one level, so this whole share is the block's, and the GPU top
budgets the drop from its bumps to our M7 pins separately, since the two add.

Technology
----------

The kit has nine metal layers and the block may use seven. ``scripts/derive_tech.tcl``
derives the reduced technology from the installed kit into ``build/`` at
build time. It writes a technology LEF without M8, M9 and the vias that reach
them (V7, V8), the matching GDS layer map and KLayout technology, RC settings
and tracks without the removed layers, and router limits of M2 to M7 for
signals and M4 to M7 for clocks. Only layers are removed, so the kit's DRC and
LVS decks apply unchanged. A script of ours will confirm that the GDS holds
no shape on M8, M9, V7 or V8 (planned).

Test structure
--------------

The block has full scan with ``SCAN_CHAINS`` = 16 chains, stitched by location
after detailed placement (run r4), with one DLLx1 lockup latch in each chain
on its link from the ungated to the gated flops. Plain flops are swapped for ``SDFHx1`` after the
floorplan. That cell has only an inverted output (QN) and no reset pin, so
the logic uses synchronous resets throughout and a chain may invert the
shifted data. With about 20,300 flops a chain holds about 1,270 of them, and a
load takes about 12.7 us at 100 MHz. Only the reset synchronizer stages are
left out of the chains, and the testbench covers them.

Clock gates are explicit ``tcu_clock_gate`` instances (the kit's ICG cell with
its test enable on ``scan_en``) on the instruction buffer entries, the
in-flight entries, the return queue entries and the staging registers. The
gated registers follow the reset rule of the Resets section (DR-8). No port
register of the core clock sits behind a gate (DR-24; the AXI slave's sit
behind the AXI clock's gate by design): the FPU, EM and send operand data
registers follow their staged data every cycle, since the data is not defined
while the valid output is low, the fetch word follows the port every cycle,
since it is read only in the cycle after its transfer, and the control words,
the r0 buffer and the branch instruction, which must hold, are loaded through
an enable on the ungated clock. The gating starts one register inside the block, at the
staging registers. The gate of an instruction buffer's second word takes the
port's write and the first word's valid bit only, without the grant, since
that word is read only while it is valid; with the grant in its enable, its
clones missed setup by up to 99 ps after the tree (run r13). Every
macro, clock gate, clock mux and synchronizer sits behind a wrapper.
Our checks beyond sign-off are a shift simulation through all chains and a
four-state simulation in which no control output is unknown after reset.

A gate in front of a few hundred registers would get a subtree of its own,
and the tree builder clocks such a gate early by that subtree's delay, which
its enable loses (about 240 ps in run r6). Before the tree is built, each
gate but the AXI one is therefore split into clones of up to 12 registers,
each placed among its group and driving it without buffers, so a gate's
clock is early by the gate's own delay only. Only the register tree and the
AXI branch are built by the tree builder.

The tree builder balances the registers behind the clones against the
others by their measured arrivals, and the clock is defined at the clock
mux's output while the tree is built, because the builder only finds arrivals
on paths that start on the tree's root net. The targets at SS are a gap of at
most 25 ps between the mean arrivals of gated and ungated registers, and every
port register within 40 ps of the register mean, against the 58.8 ps (5% of
the period) that port skew allows at every corner. ``make clock-arrivals``
measures both figures on the tree stage's database at SS and FF, leaves the
scan ports out of the port paths, and measures the AXI slave's port
registers against the mean of the ``axi_clk`` registers. Hold is
repaired with the scan enable left free, so that the shift paths into the SI
pins get their buffers too.

Threshold voltage
-----------------

The flops, the clock tree and the logic are mapped to LVT first. SLVT cells
are allowed only where timing repair needs them, and they may be at most 35%
of the cells, which ``make check-floorplan`` counts. The macro's Liberty is
typical only, so it is derated by 10% at all corners.

Sizes and margins
-----------------

East edge pins
~~~~~~~~~~~~~~

The FPU and EM buses bring 881 pins each: 512 operand data, 64 control,
valid and credit, then 256 writeback data, 32 byte enables, 7 register, 3
thread, 3 tag, last and valid. On the die of run r9 the pins run from 6.0 um
to 286.7 um, a micron short of the keep-out, so the 1,762 pins get 0.157 um
each, or 2.4 tracks of M6 (0.064 um pitch). The grid's M6 straps take about a
fifth of the tracks, which leaves 1.9 free tracks a pin. M4 is not used,
because the east column blocks it along 283 um of the edge.

Tracks over the east column
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,762 east-edge wires cross the east column on M6. The column is
283.3 um high, which is 4,427 M6 tracks, and about 3,540 remain when the grid
takes a fifth (3,320 at a quarter), so the port wires take half of them.
Nothing else crosses the column, since its macros face the band. The west
column carries only the 437 west-edge wires.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The macro needs 50 ps of hold on every input, 55 ps with our derate, plus
8 ps of hold uncertainty. Twelve macros have 3,168 signal inputs (256 data,
6 address, chip enable and write enable each). On a balanced tree a driving
flop's clock to output at the fast corner is about 30 ps, so every input would
need about 35 ps of added delay, which is thousands of hold buffers. The macro
clock pins are therefore taken off the tree before clock tree synthesis and
hung on the register tree after it, early. The plan first set the advance at
60 ps. On the placed design that left every macro input 30 to 96 ps of spare
hold at FF while 1,460 write and address inputs missed setup, so the advance
is 30 ps. Most inputs are driven through several gates, not straight from a
flop, and in run r10 only 24 of the 3,168 inputs missed hold after the tree,
against 45 on a balanced tree. The read path gains the advance.

On run r14's routed extraction at SS the advance came out at 19 to 88 ps
(late arrivals against a register mean of 438.4 ps, 19 ps later than the tree
stage's estimate; one macro hung from a trunk net 227 um away moved 49 ps),
and the macros' write inputs missed setup by up to 85.0 ps while their read
paths kept 85.7 to 425.7 ps. From run r15 the tree stage aims the macros at
the register mean (advance 0) from taps within 120 um, and the ECO's clock
step measures each macro on the routed extraction: a macro whose write inputs
miss setup gets a chain of buffers before its clock pin, for half the
difference between its read and write slack, and at most 10 ps past the
register mean. Its inputs' hold at the fast corner is left to the ECO's hold
step. Tried on r14's routed database, the step took the worst write slack from
-85.0 to -6.9 ps with 17 buffers (new nets estimated).

The read path runs from the macro through the read chain to the staging
register of the pipe. Its budget at the slow corner is an estimate.

======================================= ==========
Step                                    Delay (ps)
======================================= ==========
macro clock, at the register mean       0
macro clock to output, 218 derated 10%  240
route select                            30
three read chain links                  180
derate, 5% of the 450 ps above          23
setup                                   30
setup uncertainty                       35
total                                   538
slack at 1,176 ps                       638
======================================= ==========

Size estimate
-------------

================================================================== ====== ======
Part                                                               Flops  Cells
================================================================== ====== ======
instruction buffers and decoded head and next, 6 threads           2,900  8,000
scoreboard, tokens, thread control, arbiter                        1,700  11,000
GRF bank logic (write select and merge, address), 12 macros        300    9,500
read chains and staging, FPU, EM and send                          3,300  8,500
return queues (12, 12 and 8 beats), r0 buffer, return port regs    10,900 14,000
other port registers, AXI, configuration                           1,200  3,000
total synthesized (estimate)                                       20,300 54,000
================================================================== ====== ======

Placement adds the clock tree, hold buffers (for the macros and for scan
shift) and timing repair, about 10 to 15% more cells when the macro clocks
are hung early. That puts six threads near 60,000 placed cells against the
target of about 50,000. About 4,750 of the synthesized cells scale with each
thread, so the thread count is chosen within 5 to 7 from the first synthesis
count, to bring placed cells nearest 50,000. The macros follow at two per
thread, and the outline is then derived again by the rule above.

The first synthesis (run r1) gave 102,842 cells with 20,716 flops, about
twice the estimate. The flops match it, and the extra cells are logic spread
over the banks, the issue side and the queues. A count of two-input gates by
unit in r1 puts about 41% in the twelve banks' write-source selection, merge
and read-chain links, 37% in the issue side and 22% in the return queues,
staging and sequencers. Five threads would still leave about 115,000 placed
cells and would drop two of the twelve macros that the requirements fix, so
``NUM_THREADS`` stays at six.

The figure of about 50,000 cells was an estimate, not a target, and the
corrected planned size follows r1:

================================================ ============ ===========
Count                                            Planned      Measured
================================================ ============ ===========
synthesized cells (r1)                           103,000      102,842
of which flops                                   20,700       20,716
of which ABC buffers                             9,400        9,408
placed cells, after repair (r10)                 128,000      127,878
final cells, after the tree, hold and ECO (r11)  130,000 to   135,733
                                                 140,000
================================================ ============ ===========

With the synthesized cell area of 14,172 um2 the outline derived by the rule
above is 214.272 x 299.970 um (run r3).
