Design review
=============

The design plan was reviewed before any design work, from the requirements
and the plan alone, for three kinds of failure: ordinary operation, limits and
mode changes, and budgets. Concrete cases were worked through the plan cycle
by cycle, its budgets were recomputed, and only faults shown by a failing case
were kept. The plan was then fixed. Each finding below keeps its failing case, its
severity, the fix now in the design and the test or run that covers it.
"directed" means a directed run of the testbench, and "planned" marks a run
that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
   * - DR-1
     - ``axi_clk_en`` is high in the cycle before the EU's divided-clock edge
       D, its registered copy opens the gate for edge D + 1, and ``axi_clk``
       trails the EU's clock by 1,176 ps. Both AXI budgets are then about
       4 ps short in silicon, while timing analysis, which assumes
       alignment, passes.
     - high
     - The pin is high in the core cycle that begins with each EU edge, so
       its registered copy passes the next edge, which is the EU's next
       edge. The guard against two pulses in a row stays.
     - bench: every run (every AXI output changes only at EU clock edges)
   * - DR-2
     - FPU and EM at 500 instructions each per 1,000 cycles fill the fetch
       port at one word a cycle, so any send, branch or discarded word
       pushes them below 500.
     - high
     - Two 64-bit compact FPU and EM instructions per fetch word, the fetch
       bound stated in the interface specification, and compact
       instructions in the workload.
     - bench ``test=workload``; ``scripts/bench_threads.sh`` (five, six and seven threads)
   * - DR-3
     - The last message beat clears token 5 on arrival at the port, the
       dependent add is granted in the next cycle and reads r20 before the
       queued write lands. The same gap exists for r0 after a dispatch.
     - high
     - Tokens and in-flight entries are freed when the last beat is written
       to the macro. A new thread's first grant waits for its r0 write.
     - bench ``test=hazards`` (read after the last response beat, first instruction reading r0), ``test=threads``
   * - DR-4
     - Credits return about nine cycles after the grant. With 8 credits the
       grants fall at 0, 2, 4, 6, 9 and so on, or 444 per 1,000 cycles.
     - high
     - ``OP_CREDITS`` = 12, and the credit loop is stated in the interface
       specification.
     - bench ``test=workload``; ``test=reset_core`` (credits back to twelve)
   * - DR-5
     - A thread ends while a fetch word is still owed, the slot is dispatched
       again, and the stale word becomes the new thread's first
       instruction.
     - high
     - Outstanding fetch words join the end-of-thread drain.
     - bench ``test=threads`` (end of thread with a slow fetch word, slot dispatched again)
   * - DR-6
     - A branch is granted in cycle 0 and ``branch_ready`` stays low until
       cycle 3. A fetch request in cycle 2 is counted as after the branch,
       and a second thread's branch overwrites the waiting one.
     - medium
     - Ready term "branch port register empty". The flush, the discard count
       and the fetch restart are taken at the handshake.
     - bench ``test=threads`` (two branches with ``branch_ready`` held low)
   * - DR-7
     - One thread alternates FPU and EM every cycle and fills its eight
       entries by cycle 8 with credit and queue room left. The ninth grant
       overwrites a live entry and repeats its tag.
     - high
     - A registered "entry free" term that counts this cycle's grant and
       frees, and the entry taken from the current free mask.
     - bench ``test=hazards`` (all eight entries of every thread in flight)
   * - DR-8
     - In-flight valid bits behind a gate that opens only on allocate or
       free keep their power-up value through reset. A gate-level run from
       all ones deadlocks, and a four-state run shows X on valid outputs.
     - high
     - Every register with a reset sits on a free clock, or its gate enable
       includes the reset.
     - signoff gatesim from all ones, and the own four-state reset run (both planned)
   * - DR-9
     - ``rst_n`` falls just after an AXI edge, AWREADY stays high until the
       next one, and a write completes into registers held in reset. With
       ``axi_clk_en`` low an AXI reset never reaches the outputs.
     - medium
     - The ready outputs and the AXI valid outputs are ANDed with the
       asynchronously asserted port enable of their own domain's
       synchronizer, and those paths are bounded by ``set_max_delay``. A
       core reset reaches the AXI port only at ``axi_clk`` edges (DR-22).
     - bench ``test=reset_core`` and ``test=reset_axi``
   * - DR-10
     - A dispatch completes at edge 1, the idle mask still shows the slot
       idle in cycle 1, and a second dispatch at edge 2 overwrites r0 of the
       running thread.
     - medium
     - The idle bit falls at the handshake edge. A dispatch to a slot that
       is not idle is dropped and sets its error bit, and the front end's
       rule is in the interface specification.
     - bench ``test=threads`` and ``test=axi`` (double dispatch, error bit, STATUS)
   * - DR-11
     - Thread 0 is granted at cycle 0 with beats in cycles 3 and 4, and
       thread 1 at cycle 1 with beats in 4 and 5. With uneven read
       schedules a spacing of two cycles is not enough, and the beats meet
       at the port register.
     - high
     - A read-busy counter per pipe, from the read schedule of the last
       grant, so the next instruction of a pipe starts reading after the
       last read of the previous one.
     - bench ``test=hazards`` (mixed banks from two threads on one pipe); every run checks each beat
   * - DR-12
     - A response longer than the message queue can never be granted, and
       the EM round trip of 16 to 17 cycles needs more than 8 reserved
       beats.
     - high
     - FPU and EM queues of 12 beats. A message queue of 8 beats, with
       longer responses illegal. Sends reserve no queue room, because the
       return bus has credits (DR-18).
     - bench ``test=threads`` (eight-beat response, nine-beat response illegal); ``test=workload``
   * - DR-13
     - A read-modify-write reads r10 in cycle t, a read of r4 granted in t
       takes the macro in t + 1, and the held old data is overwritten.
     - medium
     - A read-modify-write read starts only in a cycle in which the
       thread's sequencer reads nothing, and the thread gets no grant in
       that cycle, so the write in the next cycle never meets an operand
       read.
     - bench ``test=hazards`` (partial writes beside operand reads of the same memory)
   * - DR-14
     - Columns A and B each send 1,024 read bits east, which with about 600
       return bits needs about 2,650 M6 tracks over column C against 2,200
       to 2,340 free.
     - high
     - The read buses were first chained from column A to B to C, which
       global routing rejected (an overflow of 271,422, mostly horizontal
       over columns B and C, runs r7 and r8). The macros now stand in two
       columns at the west and east edges with their pins facing the band
       between them, so no read or write bus crosses a column. Only the
       1,762 east-edge port wires cross the east column, on about half of
       its 3,540 free M6 tracks.
     - global routing of run r9 (first pass 13,628 at the stock derating,
       299 with the derating by layer); detailed routing planned
   * - DR-15
     - 3,168 macro inputs that need 55 ps of hold, scan-shift hold and the
       clock tree put placed cells at 66,000 to 76,000.
     - high
     - The estimate is recounted (queues, r0 buffer, scan flop area), the
       macro clock pins are hung on the register tree 30 ps early (60 in
       the first plan, which cost the write inputs their setup),
       and the thread count is chosen from the first count.
     - first synthesis cell count, run r1; run r10 compares the macro
       inputs' hold against a balanced tree (24 against 45 failing inputs,
       most with about 100 ps to spare). Hold repair at FF after the tree
       stops at its cap of 2% new cells with WNS -75.3 ps on port inputs
       into gated registers (run r10)
   * - DR-16
     - The macro field and the east strip need 3 x 33.25 + 3 x 15 + 55 =
       199.75 um against a core 191.4 um wide.
     - medium
     - The die is re-estimated at about 200 x 280 um. With the macros in
       two edge columns (run r9) the die is 214.056 um wide, and the columns
       take 2 x 33.25 um of it, which leaves 145.4 um for the logic.
     - ``make check-floorplan`` on runs r3 and r9

Second reading
--------------

A second reading of the plan against the requirements, again by working
cases through it cycle by cycle, found the cases below. Nothing was run for
the reading itself. Each case was then turned into a directed test or check
and run on the design as it stood: cases DR-18, DR-21 and DR-22 failed and
were fixed, and the others passed unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
   * - DR-17
     - A taken branch of thread 0 is granted in cycle 0, and in cycle 1 an
       FPU instruction that writes r10 is the head. No listed ready term
       covers a granted branch, so it and, while ``branch_ready`` stays low,
       further wrong-path instructions and sends would issue before the
       handshake flushes the buffer. Instructions behind an end-of-thread
       send would stay eligible while the thread drains in the same way.
     - high
     - Already in the design. The branch grant sets a registered
       branch-pending bit that keeps the thread's issue enable low up to and
       including the transfer cycle. The grant of an end-of-thread send
       empties the buffer, marks the thread ending and drops every word that
       returns later. The missing ready term is now listed in the interface
       specification.
     - bench ``test=issue_rules`` (a legal word behind each of 36 branches
       and 9 ends of thread, ``branch_ready`` held low for up to 40 cycles)
   * - DR-18
     - Each send reserves its response beats in the 8-beat message queue at
       the grant. An eight-beat load at the head of the oldest thread needs
       no reservation live at all, while one-beat loads of five younger
       threads always keep one live, so it waits until they run out (5,786
       cycles in the directed run). At most 8 responses are ever in flight,
       against 96 tokens.
     - high
     - Credits on the message return bus. The new output ``msg_credit``
       pulses once for each beat that leaves the queue, the fabric starts
       with ``MSG_QUEUE_DEPTH`` credits after reset and sends a beat only
       with a credit, and a send reserves nothing. Responses of 9 to 15
       beats stay illegal, so the instruction format is unchanged.
     - bench ``test=issue_rules`` (the long load issues 4 cycles after its
       token, 79 responses in flight); every run holds the fabric to its
       credits
   * - DR-19
     - A partial write's read delays thread 0's operand reads by one cycle.
       Its beats then reach the FPU read chain in the cycles that thread 1,
       granted on the original schedule, also drives, and one 512-bit beat
       is corrupted.
     - high
     - None needed. Operand reads never wait for a write. A
       read-modify-write read starts only in a cycle in which the thread's
       sequencer reads nothing, and the thread gets no grant in that cycle
       (DR-13), so every beat keeps its planned cycle.
     - bench ``test=issue_rules`` (partial results into both memories of
       three threads, two of them sharing the FPU chain, each beat checked
       in its cycle); ``test=hazards``
   * - DR-20
     - The front end holds the program counter. A request taken before the
       branch handshake is answered after it with the target word, and the
       front end advances, so the block discards that answer by count and
       starts at the second target word without any error. A testbench
       front end that answers old requests from the old path cannot show
       it.
     - high
     - The interface specification requires one answer for each request
       taken up to and including the transfer cycle, which is discarded
       whatever it holds and does not advance the target stream, and the
       target word for the first request taken later. The design's discard
       count already follows it.
     - bench ``test=issue_rules`` (old requests answered with words from
       the target on and with random words, some taken in the transfer
       cycle)
   * - DR-21
     - ``axi_rst_n`` falls just before an ``axi_clk`` edge while a write
       waits for the configuration registers. The synchronizer output,
       asserted at once, reaches the synchronous resets of the slave's
       registers at different times, so the request can be kept while its
       address or data bits are lost, and the master's own outputs fall at
       the same moment. The core applies a partial write that no reset
       clears. The same race exists on every synchronous reset of the core.
     - high
     - The synchronizers add two plain stages, so the logic reset rises
       and falls only at clock edges. The asynchronous output is used only
       to mask ports. The slave passes a write to its register at the third
       ``axi_clk`` edge after the transfer and drops it if the logic reset
       has arrived by then, so an interrupted write lands whole or not at
       all.
     - own four-state reset run (logic resets change only at clock edges,
       pins falling between edges); bench ``test=reset_transfers`` (AXI
       reset at each phase of a write)
   * - DR-22
     - The slave drives ``bvalid`` with ``bready`` low, and ``rst_n`` falls
       alone. The mask on the AXI valid outputs withdraws ``bvalid`` before
       its handshake, the master's later ``bready`` retires the response
       behind the mask, and the master waits for ever. ``rvalid`` fails the
       same way.
     - high
     - The AXI slave is reset only by ``axi_rst_n``. A core reset closes
       the AXI ready outputs at ``axi_clk`` edges, leaves waiting responses
       on the port, and the configuration registers reset two ``clk`` cycles
       after the core, so a write already taken lands or is answered
       SLVERR.
     - bench ``test=reset_transfers`` (responses held through a core
       reset, core reset at each phase of a write) and ``test=reset_core``

Physical plan against the budgets
---------------------------------

A reading of the changed physical plan against the budgets, worked from the
figures of runs r11 and r12, found the cases below. Each was checked against
the design as it stood and acted on in run r13 (``runs/r13_closure.rst``).
DR-25 changed the RTL after the freeze, with the router's marker map of run
r11 as its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
   * - DR-23
     - An ungated flop (289.9 ps at FF) feeds a gated flop (319.3 ps) in a
       shift link. The data arrives at 319.9 ps against 339.0 ps required,
       -19 ps before OCV. With about 1,146 gated flops a chain in 96 or more
       clone groups, 1,500 links or more cross a clone boundary against 16
       lockup latches, and run r11's sign-off had 5,378 shift hold misses at
       FF and 1,104 scan inputs missing at SS.
     - high
     - The case held. Fixed another way: the tree builder now balances gated against
       ungated registers (mean gap +60.8 ps in r11, -8.8 ps in r13 at SS),
       and hold is repaired with ``scan_en`` free, so the shift links get
       their buffers in the tree stage and the ECO. The chains are not
       stitched again by clock arrival.
     - shift hold in the sign-off (not yet run on r13); scan shift
       simulation of the final netlist
   * - DR-24
     - The port skew limit is 5% of 1,176 ps, 58.8 ps. Gated registers
       arrived 60.8 ps after ungated ones at SS, the r0 buffer's port
       registers 93.5 ps after the mean at SS, and ``dispatch_data[215]``
       missed hold at FF by 94.2 ps.
     - high
     - The case held. Fixed in the RTL: the balanced tree removed the mean
       gap, but gated port registers still lay up to 95.5 ps after the mean
       at SS in r13 (the FPU stage's ``out_ctrl``), and hanging their clones
       on earlier tree nets spread the whole tree (r13 trial 2). The port
       registers of the core clock now run on the ungated clock: the FPU, EM
       and send operand data and the fetch word follow their sources every
       cycle, since they are read only while valid, and the control words,
       the r0 buffer and the branch instruction load through enables
       (commits 2d9986e and 636d69f; a first form with enables on every port
       register, commit 9f10d7c, raised the starting utilization to 52.52%
       and was reverted; the frozen outline now starts at 52.44%). On run
       r14's tree database the port registers lie within 50.3 ps of the
       register mean at SS and 34.5 ps at FF (limit 58.8 ps), the worst the
       r0 buffer's data behind its enable. On the extraction of r14's routed
       layout the same registers, on a late leaf of the tree, lie 61.3 ps
       after the mean of all registers at SS (55.8 ps after the port
       registers' own mean) and 45.4 ps at FF, so the case is not closed
       at SS. The ECO's clock step (commit 929389c) now moves each port
       register that lies more than 45 ps after the mean, by arrivals taken
       midway between early and late as the sign-off takes them, from its
       leaf to the net that feeds the leaf's buffer; tried on r14's routed
       database it moved 16 of the r0 buffer's data registers and took the
       worst from 60.4 to 53.1 ps (moved nets estimated). On run r18's
       routed extraction the same step found the worst port register
       17.8 ps after the mean and moved none. The r0 buffer's port
       registers then led setup instead (-26.5 ps after r18's tree,
       -33.1 ps on its extraction), their enable being the take derived
       from ``dispatch_valid``; commit e9772b9 loads them while the buffer
       is empty, so that their enable is the buffer's own full flag (run
       r19: +0.4 ps after the tree, starting utilization 51.98% against
       52.44%). The sign-off's own verdict waits for a final layout.
     - ``make clock-arrivals``; the sign-off clocks check (port skew)
   * - DR-25
     - The FPU pins (north half of the east edge) were fed from the chain's
       last link at thread 5 (south), so at least 1,024 wires crossed
       y = 150 um in the strip west of the east column, about 1,850 wires
       against about 2,090 vertical tracks, and run r11's router left all
       but 52 of its 7,550 markers in x 100 to 179, y 60 to 199 um.
     - high
     - The case held in part. Each read bus now ends beside its own pins
       (FPU at thread 3, EM at thread 5, send at thread 2), so the FPU bus no
       longer climbs back north. The markers did not move: after the
       router's iteration 4 of run r13, 10,983 of 11,745 lie in the same
       tiles (r11: 6,739 of 7,254), mostly M2 and M3, where the east-edge
       nets climb to M6 and the east column's macro pins leave on M4. The
       strip runs out of low-metal room rather than of the vertical tracks
       counted here. Run r14 added a relief screen over those tiles (a
       third of their cells moved out) and reached global route with setup
       nearly met, so few repair buffers went back in; its router ended
       with no marker after iteration 12. The deck's DRC and LVS have not
       run on an r14 GDS, so the case stays open until they do. The bus's
       timing is open too: in r18 to r20 thread 0's operands into the FPU
       stage lead setup on the extraction (-87.9 ps in r20), mostly in the
       fan-out of each bank's 3-bit route register through its decoder to
       every read bit (about 430 ps from the flop to the data gate in
       r19). Decoding the route before one-hot select registers, one per
       destination, macro and 32-bit slice (480 flops, kept apart by a
       keep attribute), passed the bench, coverage and mutants but
       started the outline at 53.02%, over 52.5%, because ABC's area
       recovery then met a shorter slowest path (flow/config.mk). Run
       r21 maps with a fixed ABC delay target of 1,450 ps
       (``flow/abc_area.script``): the r20 RTL then starts at 51.96% and
       the route select change at 52.41%, and r21 carries it: -0.7 ps
       after the tree and -1.0 ps at global route (r20: -16.0 and
       -4.9 ps), with the operand sequencers leading. On r20's final
       layout, before the change, the path still led at -29.4 ps in the
       sign-off (``runs/r20_clock_masters.rst``).

     - router markers by tile at each iteration (r13 against r11); routing,
       drc and lvs in the sign-off
   * - DR-26
     - The message pins lie at least 242 um from thread 3's even macro, and
       queue select and merge fall in the macro's shortened cycle. Run r11
       had 337 setup misses at -85.3 ps from the message queue's read select
       to thread 3's write data.
     - medium
     - The case held and is still open. The return queues were not moved. In r13 the worst setup
       paths after the tree are the instruction buffers' gate enables
       (-99.0 ps), ahead of the write data. In r14, with the port registers
       on the ungated clock, setup after global route is -9.7 ps on the r0
       buffer's data and no macro write input is among the 20 worst
       endpoints. On the extraction of r14's routed layout, before the
       ECO, the write data of thread 3's even macro misses by -85.0 ps from
       the FPU queue's read select, with the macro's clock pin 126 ps ahead
       of the launching register (21 ps planned at the tree stage). Across
       the twelve macros the routed advance was 19 to 88 ps (registers 19 ps
       later than estimated, macros up to 49 ps earlier), with write slack
       of -85.0 to +39.6 ps and read slack of +85.7 to +425.7 ps. Fixed
       another way: the tree stage aims the macros at the register mean
       from taps within 120 um (commit 910625a; run r15's estimate puts
       them 10.7 ps after to 8.1 ps before the mean), and the ECO's clock
       step delays each macro whose write inputs still miss, by chains of
       buffers before its clock pin (commit 929389c; on r14's routed
       database the worst write slack went from -85.0 to -6.9 ps with 17
       buffers, new nets estimated). Open until a final layout is signed
       off.
     - setup at SS in the sign-off; the ECO clock step's report lines
       (``runs/r15_macro_clock.rst``)
   * - DR-27
     - Route 120 min and ECO 146 min, sign-off up to the timing checks 1.6 h,
       then one audit per mode of 3.8 h one after the other, because the
       450 MB database (870,000 fill instances) let only one OpenROAD job
       fit in memory: at least 13.5 h.
     - high
     - The case held. Fixed in part: the rows take the widest decaps before routing
       (205,017 fill instances and 304 MB for run r11's layout), and the ECO
       keeps the routed wires and the fill and changes only its own cells.
       The full build and sign-off still take longer than a working day, so
       the sign-off runs on its own on a layout built before.
     - the durations of one ``make signoff``, recorded in runs/

Changed plan of run r14
-----------------------

A reading of the plan as changed for run r14 (the port registers of DR-24 on
the ungated clock, the second instruction word's gate without the grant, and
the relief screen over the router's crowded tiles), worked from the figures
of runs r11, r13 and r14's placement, found the cases below. Each was checked
against run r14's databases (``runs/r14_relief.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
   * - DR-28
     - Only the second word's gate lost the grant. The head and front gates
       of each instruction buffer still take ``pop``, one or two gates deep,
       as the old second-word enable did when it missed setup by 99 ps in
       r13; moving the grant into data muxes instead would take about 1,830
       mux bits, over the outline's utilization margin.
     - high
     - The case held in part. On r14's tree database the head gates' clones
       lie at -5.5 ps (5 of 60 failing) and the front gates' at +3.7 ps at
       SS, the second word's at +455 ps; the worst setup endpoints after the
       tree and at global route are the r0 buffer's data (-17.3 and
       -9.7 ps). Open: the head and front enables stay at the edge. Run
       r15 (the fetch word free-running, otherwise the same RTL) put
       thread 5's head gate clones at -63.7 ps after the tree, the worst
       endpoints of the run; setup repair at global route brought them
       back (worst there: the front gate at -4.6 ps). The grant is still in
       both enables. On r19's extraction thread 5's head gate missed by
       59.0 ps, and the ECO's repair stopped on it at -48.1 ps; the cause
       was the tree, not the enable's logic: the tree stage's setup repair
       had swapped one branch of the clock tree to SLVT, so the gate took
       its clock 97 ps before the clone that launches its enable path.
       With the tree's masters restored after every repair (run r20) the
       worst gate enable on the extraction is a front gate clone's at
       -22.4 ps, below the FPU read path, the macros' write data and the
       branch port. Data enables in
       place of the head gate were tried in synthesis and took the starting
       utilization from 51.98% to 52.72%, over the outline's 52.5%.
     - setup by gate enable at SS (r14, r19 and r20 records); setup at SS
       in the sign-off
   * - DR-29
     - The starting utilization margin is about 38 um2 (52.44% against
       52.5%), and the area figures of the port-register commits do not
       add up per enable bit (0 points for 1,280 bits in 9f10d7c, 0.08
       points for 128 in 636d69f). Commit 2d9986e stood at 52.52%.
     - medium
     - The case held. ``make ci`` on a clean clone of 636d69f passes
       ``check-floorplan`` at 52.44%; the margin is stated in the r14
       record, and every later RTL change must show its area. Commit
       e9772b9 (the r0 buffer's enable) took it to 51.98% (run r19).
       Part of the area figures' scatter was ABC's: its area script had
       no delay target, so an RTL change that moved the slowest mapped
       path moved area across the design. With a fixed target
       (``flow/abc_area.script``, run r21) the r20 RTL starts at 51.96%,
       and the route select change of DR-25 at 52.41%.
     - ``make check-floorplan`` in CI
   * - DR-30
     - The relief screen does not change the recorded cause of the
       markers: the hot tiles of r11 already held 20% to 25% fewer cells
       than the band's middle, the 1,762 east-edge nets still climb from M6
       and the column's 3,120 macro pins still arrive on M4, and the port
       and staging registers pulled to the east column do not fit east of
       the screen.
     - high
     - The case held in part. Judged by run r14's detailed route against
       run r13's: at iteration 1 the screened column's markers fell from
       28,594 to 12,224 while the two columns west of it rose from 8,340 to
       14,308, and the router ended with no marker after iteration 12
       (r13: 11,745 after iteration 4). r14 also had almost no global-route
       repair buffers, where r13 had 2,019 in the crowded tile, so the run
       does not show the screen alone to be the fix. Run r15 held it more
       strongly: with the fetch word's registers changed, the placer piled
       the read select logic of both columns at x = 70 to 115 um (up to 936
       loads in a 10 x 40 um bin) and the router stalled there (12,069
       markers after iteration 5). Run r16 fenced each column's read select
       beside its macros for the global placer; the logic then lay along the
       east fence's inner edge and global routing overflowed there (2,981
       after three extra iterations). A second screen over r15's pile
       (commit ad96a14) spread it to a largest bin of 684 loads with no
       global-route overflow on the placement. Run r18, on that placement,
       ended its route stage with no router marker after iteration 13 and
       no antenna violation; after iteration 1 its markers lay in the band
       between the columns (x = 40 to 160 um, y = 40 to 160 um) and cleared
       from iteration 3 on. The router's own check is met there; the deck's
       DRC and LVS have not run on an r18 layout, so the finding stays open
       until they do.
     - router markers by tile at each iteration; loads of the read data nets
       by bin and global-route overflow by tile (runs r15 and r16); routing,
       drc and lvs in the sign-off
   * - DR-31
     - The band outside the screen fills more than the plan said: the
       placer's minimum feasible density rose to 0.570 and its
       timing-driven target to 0.638, and the rows north and south of the
       screen reached 53% to 55% cell area, not the plan's 50%.
     - medium
     - The case held. The plan states the placer's figures.
     - the r14 record's tile table
   * - DR-32
     - ``out_data`` now runs from a gated staging register straight to an
       ungated port register, about 1,480 paths with about 10 ps of hold
       slack before the clock difference.
     - medium
     - The case held. After the tree stage's capped hold repair, 145 of the
       1,280 operand data bits still miss hold at FF (worst -19.7 ps); the
       control words pass (+2.0 ps). The ECO's hold step takes the rest.
     - hold by register group at FF (r14 record); hold at FF in the sign-off
   * - DR-33
     - Input port registers without a mux meet hold only if their clock
       arrives no later than the FF mean.
     - low
     - The case held. On r14's tree database after repair, 35 of 132 fetch
       word pins (worst -7.3 ps, with their enable still in) and 231 of 304
       message port pins (-35.9 ps) miss hold at FF; the r0 buffer's data
       misses on 2 of 256 (-2.4 ps). The ECO's hold step takes them.
     - hold by register group at FF (r14 record); hold at FF in the sign-off
   * - DR-34
     - The plan said no port register sits behind a gate, which the AXI
       slave's do by design, and ``make clock-arrivals`` had left them out
       of every figure.
     - low
     - Fixed: the plan names the core clock's port registers, and the
       script measures the AXI slave's port registers against the
       ``axi_clk`` mean (within 1.3 ps at SS on r14).
     - ``make clock-arrivals``
   * - DR-35
     - About 1,995 registers are now clocked every cycle, about 1.7 mW more
       in an idle block and about 0.6 mW on the workload (estimate from the
       flop's Liberty).
     - low
     - The case holds as an estimate; the power of the next sign-off run on
       the workload records it. Not otherwise acted on.
     - power in the sign-off
   * - DR-36
     - No test drove undefined input payloads while their valid was low,
       so a block that read an input payload late could pass.
     - low
     - Fixed in the bench: every input payload carries random data while
       its valid is low, and the interface specification states the rule
       for inputs. An AXI slave that takes the write payload one edge late
       (``tests/cases/bench_axi_late.patch``) passed the old bench and fails
       the new one. The four-state reset run still drives the inputs to 0,
       so unknown payloads are not simulated.
     - bench
   * - DR-37
     - The plan cited run r14 before its record existed, and the review
       table, README and pending list still described the reverted change.
     - low
     - Fixed with the r14 record and the updated rows. The settings comment
       that the screen reaches the east column's hold room is 1.7 um off
       (172.0 against 173.73 um); it stays until the settings next change,
       since any change to that file rebuilds the layout from the floorplan.
     - the documents of this landing

Faults found after the layouts
------------------------------

Directed runs written from the interface specification, and two-cell timing
sessions on the kit's Liberty, found the faults below after runs r20 and r21.
Each changed the RTL, the constraints or the flow after the freeze, and each
check named below fails without its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix adopted
     - Covered by
   * - DR-38
     - A master presents ``wvalid`` in one ``axi_clk`` cycle and
       ``awvalid`` in the next, with both readies high. The W handshake
       completes, but the slave took a write only with both valids high
       together, so the data is dropped, ``bvalid`` never rises and the
       master waits for ever. The same holds with AW first.
     - high
     - Address and data are each held with their ready low until the other
       arrives, and the write is taken at the later handshake. Landing and
       response are counted from that handshake.
     - bench ``test=axi`` (W first, and AW first by one to four cycles)
   * - DR-39
     - Slot 1 is dispatched before slot 0, runs alone under round robin,
       and POLICY is then set to 0. Both slots are ready with a send, and
       the send pipe grants slot 0. One order matrix served both policies
       and was moved at grants only under round robin, so a POLICY write
       carried the other policy's order.
     - medium
     - One matrix per policy, each kept in every cycle (dispatch order, and
       issue order moved at each grant too); POLICY only selects the one
       that the grants read. The select is on flops, off the grant loop.
     - bench ``test=axi`` (a switch in each direction)
   * - DR-40
     - Every thread runs compact FPU and EM instructions with a few sends and
       branches, under oldest first. The oldest threads read their macros in
       three of every four cycles, and a result write at a queue head yields
       to each of those reads until the thread is stalled four cycles later.
       Every beat behind the head waits too, the pipe's queue room reaches 0,
       and FPU and EM issue 494 to 498 per 1,000 cycles at five to seven
       threads.
     - high
     - A planned write that has waited a cycle at its queue head and is
       dropped for a read of its own thread holds that thread's grant in
       the same cycle, so the retry meets no new read. The hold is a few
       gates after registers in each thread's ready term. A shortfall of
       up to about one instruction in 1,000 stays (see the README's open
       items).
     - bench ``test=workload`` (both policies); ``make bench-threads`` and
       ``make issue-rate`` (five, six and seven threads)
   * - DR-41
     - In the ECO's shift-mode hold steps the scan enable is held at 1, and
       the kit's clock gate conditions its clock arc on
       ``(ENA) + (!ENA * SE)``, so OpenSTA passed no clock through any gate.
       Every register behind a gate, the AXI slave's among them, had no hold
       check there, and the steps could not see the shift-mode misses that
       the sign-off measures.
     - high
     - Every flow session reads the gate from a copy of the Liberty without
       the condition, as the sign-off reads it. The CI gate now also runs
       check_setup in the shift mode, which finds 5,564 unconstrained
       endpoints with the stock Liberty.
     - ``make ci`` (ci-place, ``constrained/shift``); the ECO's shift steps
       of the next layout
   * - DR-42
     - The SDCs derated the GRF macros' checks with ``-late 1.10
       -cell_check``, which STA applies to setup only. The hold checks of
       all 3,168 macro inputs used the bare library time of 50 ps in both
       modes, where the plan asks for 55 ps.
     - medium
     - ``set_timing_derate -early 1.10 -cell_check`` on the macro in both
       SDCs, so every hold repair works against 55 ps.
     - ``make ci`` (ci-place, ``macros/hold_derate`` in both modes)
   * - DR-43
     - Every thread runs FPU and EM instructions in turn with 2.5% sends and
       1.5% branches at random places. At five threads the FPU and EM issued
       3,985 to 3,996 instructions in 8,000 cycles, and at six and seven
       threads 3,996 to 4,000 (RTL ce86946). A cycle that grants both pipes swaps the kinds
       at the two granted heads, so three threads wait for one pipe and two
       for the other, and the pipe with two holders loses a cycle whenever
       both are out at once: after a branch, sending, held for a GRF write,
       with an empty buffer, or in the first read cycle of an instruction
       granted to the other pipe the cycle before.
     - high
     - A branch is granted during its thread's reads and write holds, a
       refill is requested in the cycle after the grant that empties a word,
       and the first request of a branch target in the cycle after the
       transfer (commit e343de4). Five threads then read 3,994 to 3,998 and
       six and seven 3,995 to 4,000, still short. The issue rules alone, with
       no write conflict, no fetch wait and a branch granted even in its
       thread's read cycles, stay below 4,000 under either policy in 16 to 20
       of 30 programs when a thread has no head for five cycles after its
       branch, the shortest gap the interface specification's branch and
       fetch rules allow with one-cycle fetch answers and the one the mended
       block reaches, and in 11 to 23 of 30 with the six cycles of two-cycle
       answers. With a four-cycle gap they miss in one program of 30. Open.
     - bench ``test=rate``; ``make issue-rate``, ``make issue-rate-five``,
       ``make issue-rate-bound``, ``make issue-rules-model`` and
       ``make test-rate-window``
