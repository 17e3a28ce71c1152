# TCU: thread control and issue block

The TCU is the issue block of one GPU execution unit. Six hardware threads share four pipes (FPU,
extended math, send and branch) and issue up to four instructions a cycle, one per pipe, oldest
thread first. Each thread has a two-word instruction buffer refilled from the EU instruction cache,
a scoreboard of eight results in flight and sixteen send tokens, and a 4 KB register file held in
two `fakeram7_64x256` macros, so the block carries twelve macros. It is hardened on ASAP7 cut to
metal M1 to M7 and runs at 850 MHz (1,176 ps).

![TCU final layout, run r22 after its second ECO round (make gds): macro columns at the west and east edges, supply straps and signal wires between them](runs/r22_final.png)

The block is **not signed off**. The RTL was frozen at commit 9718a5f and changed after the
freeze for the review's findings: the read bus order of DR-25 (commit 312dc56), the port
registers of DR-24 on the ungated clock (commits 2d9986e and 636d69f), the r0 buffer's port
registers loading on the buffer's own full flag (DR-24, commit e9772b9), and the GRF banks'
read route decoded ahead of one select register per destination, macro and 32-bit slice
(DR-25). It changed again for three faults found by directed runs: an AXI write whose address
and data handshakes fall in different cycles (DR-38), the arbiter's order after a POLICY write
(DR-39), and GRF writes starved by their own thread's reads, which kept FPU and EM under 500 per
1,000 cycles (DR-40). The SDCs derate the macros' hold checks (DR-42), and every flow session
reads the clock gate's Liberty as the sign-off does, so the ECO's shift-mode steps see the gated
registers (DR-41).

Run r22 (runs/r22_function_faults.rst, RTL of commit ce86946) lays out that RTL with those
constraints and that flow; its final layout is the one that `make gds` builds. The full
sign-off judged it with `make signoff SIGNOFF_ARGS=--record` on commit fc39b88 (about 3.5
hours with `-j 8`, the port audits of both modes side by side): SIGNOFF FAIL, 23 checks passed
(among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, sdc, placement, macros,
grid, routing, drc, lvs, power at 130.4 mW, ir, corners and rebuilt). The two failed checks,
exceptions and record, failed only because their pending rows no longer named a miss, and the
rows are gone now; the record's figures are in `runs/signoff.csv`. Slack, clocks, electrical,
constrained and goals are open, each on its pending row. The project's own checks in the same
run passed (shift simulation of every chain, GDS layers and keep-out, four-state reset run,
workload at five, six and seven threads) except the floorplan check's keep-out routing item,
which it cannot judge on routed wires. Where r22 stands:

- Routing, DRC and LVS. The ECO routes every net again from its guides in a session of its own
  (`flow/eco_route.tcl`) in each of its two rounds; the second round's router ended with no
  marker after iteration 14 (72 minutes), and the sign-off's routing, drc (132 of 660
  windows) and lvs checks passed every item of their own.
- Setup at SS. -11.2 ps on 5 endpoints (TNS -27.8 ps), the write data of thread 0's even macro
  from the FPU return queue's read select (DR-26); the ECO's clock step delays each macro's
  clock for its write inputs only up to 10 ps past the register mean.
- Hold. Met in both modes at SS, TT and FF (worst +2.8 ps).
- Slew. 16 pins over 320 ps at SS, by at most 7.6 ps (327.6 ps), in func and shift; none at TT
  or FF.
- Clock slew. Up to 127.6 ps at TT on 3,419 of 20,921 register clock pins, against 60 ps: the
  clock gates drive their registers directly, most of them ICGx1 and ICGx2. The tree stage at
  the head gives every gate an ICGx5 and splits groups over 18 fF (open items). Port skew
  passes at every corner.
- Constraints. r22's functional SDC gave the 32 scan ports no input or output delay; the SDC at
  the head budgets them (open items).

The RTL at the head is no longer r22's. Commit e343de4 mends three of the block's own issue
rules for the FPU and EM issue rate (DR-43): a branch is granted during its thread's reads and
write holds, a refill is requested in the cycle after the grant that empties a word, and the
first request of a branch target in the cycle after the transfer. The added cells (about 200
um2) would have taken the starting utilization to 52.8% on the fixed outline, so the flow's core
margin is 0.54 um instead of 1.08 um (52.36%). The functional SDC now gives the scan ports the
west edge's budget, and the tree stage sizes the clock gates for clock slew. Run r23 lays them
out (runs/r23_issue_mends.rst). It has reached its route stage so far (setup -50.8 ps on the
route stage's extraction, 29 router markers, clock slew at most 36.5 ps at TT after the tree),
so every final-layout and sign-off figure here is still r22's, of RTL ce86946 with the old
margin and SDC.

`signoff/pending` lists every miss with its figure and cause. The table says what has been
measured and by which run and commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,176 ps, 35 ps setup uncertainty | sign-off of r22's final layout: WNS -11.2 ps, TNS -27.8 ps on 5 endpoints, the write data of thread 0's even macro; r22 after its first ECO round -34.1 ps; r11's final layout -85.3 ps (runs/runs.rst has every run) | r22 (RTL ce86946, flow d5177ec), r11 (916507a) |
| hold at FF | 8 ps uncertainty | sign-off of r22's final layout: met in the functional and the shift mode at SS, TT and FF (worst +2.8 ps); r22 after its first ECO round -4.5 ps at FF on 3 port inputs; r11's final layout -35.6 ps on 5,391 endpoints | r22 (RTL ce86946, flow d5177ec), r11 (916507a) |
| port skew | port registers within 5% of the period (58.8 ps) of the mean at every corner | full sign-off of r22's final layout: core-clock port registers within 24.1 ps of the mean at SS, 21.4 ps at TT and 20.7 ps at FF, AXI ones within 2.1 ps, scan ones within 49.1 ps of 500 ps; r11's final layout 93.5 ps at SS (the r0 buffer behind a clock gate, since moved to the ungated clock, DR-24) | r22 (RTL ce86946, flow d5177ec, sign-off on fc39b88), r11 (916507a) |
| clock-pin slew | 60 ps at TT (the sign-off's bar for ASAP7) | miss: up to 127.6 ps on 3,419 of 20,921 register clock pins on r22's final layout, behind clock gates that drive their registers directly; the tree stage at the head sizes the gates (open items) | r22 (sign-off on fc39b88) |
| AXI4-Lite clock | 425 MHz, divided from `clk` and in phase with the EU clock | generated clock in the SDC; every AXI output checked against the EU clock in every bench run | bench |
| scan shift | 100 MHz on `scan_clk`, 16 chains | 16 chains stitched by location; a pattern shifts through every chain of the final netlist in simulation (`SCAN SHIFT PASS`) | r11 (916507a) |
| port budgets | west 530, east 470, south 640, north 530, AXI 1,180 ps | written in the SDC against the mean clock arrival; the early sign-off in CI holds them; the full sign-off's sdc check, with the port audits of both modes, passed on r22's final layout (21 of 21 items), and its constrained check found the 32 scan ports without a delay in the functional mode (open items) | r22 (sign-off on fc39b88), r14 (2d9986e) |
| operand latency without contention | at most 7 cycles | miss: 11 cycles for a send of eight registers (L + 3 for L registers) and 8 for an FPU or EM instruction of five source registers; 7 or fewer for every instruction of up to four registers | bench `test=latency` |
| FPU and EM issue rate | at least 500 per 1,000 cycles each | miss: 500 and 500 in the committed workload runs at five, six and seven threads, each figure the worse of oldest first and round robin, rounded down; with six more random programs at each count the workload read 499 in 6 of 21 runs (eba5e8b), and the issue-rate input (bench `test=rate`) 499 in 20 of 21 runs at five, six and seven threads on RTL e343de4, 498 or 499 in all 21 on RTL ce86946 (fad9a69) (open items) | bench `test=workload` and `test=rate`, `make bench-threads`, `make issue-rate` and `make issue-rate-bound` |
| send and branch issue alongside | at least 1 per 1,000 cycles | 25 and 15 | bench `test=workload` |
| slew | 320 ps at SS | 16 pins over at SS on r22's final layout (up to 327.6 ps), none at TT or FF; 41 after r22's first ECO round (up to 495 ps); 1,580 on r11's | r22 (RTL ce86946, flow d5177ec), r11 (916507a) |
| SLVT share | at most 35% of cells | 1,220 of 147,217 cells (0.83%) on r22's final database, fillers and taps left out | r22 (RTL ce86946, flow d5177ec) |
| outline | height 1.4 times width, 52% starting utilization | 214.056 x 299.700 um (1.4001), 51.98%, fixed at RTL freeze; 52.48% with the RTL of DR-38 to DR-40 (within 0.5 of 52%); 52.36% with the issue-rate mends and a core margin of 0.54 um | r9, r22 (ce86946), r23 (e343de4) |
| north-east keep-out | 12 x 12 um, no cells, macros or M1 to M5 routing | no cell or pin inside on the final database, and no M1 to M5 shape inside in the GDS (`make check-gds-keepout`) | r11 (916507a) |
| layers | M1 to M7 only | derived seven-layer technology; routing on M2 to M7; no shape on M8, M9, V7 or V8 in the GDS (`make check-gds-layers`) | r11 (916507a) |
| routing | no DRC marker | r22's final layout: the router ended the second ECO round's route with no marker after iteration 14, and the sign-off's routing, drc (132 of 660 windows) and lvs checks passed every item of their own; r11's final layout had 7,550 router markers and 403 deck markers | r22 (RTL ce86946, flow d5177ec), r11 (916507a) |
| grid share of M6 and M7 tracks | at most 25% | 19.3% and 19.7% on the final database | r11 (916507a) |
| static IR drop | at most 2.5% per rail | 0.47% on VDD and 0.52% on VSS at 130.4 mW of workload power on r22's final layout (sign-off, ideal supplies on the rails' M7 pins) | r22 (RTL ce86946, flow d5177ec) |
| placed cells | about 50,000 in the requirements, an estimate; 130,000 to 140,000 in the plan corrected after run r1 (doc/plan.rst, Size estimate) | 147,247 placed on r22's final database (sign-off's count), 107,471 at the floorplan and 144,731 after the tree and its hold buffers; r11: 135,733 | r22 (RTL ce86946, flow d5177ec), r11 (916507a) |
| fill instances | (sign-off run time) | 870,000 plain fillers and a 450 MB final database in r11; 205,017 decaps and fillers before routing in r13 and 203,687 in r14 (304 MB for r11's layout filled the same way) | r11, r13, r14 |

## RTL freeze

The RTL is frozen at commit 9718a5f. The outline that goes with it is a die of 214.056 x
299.700 um (64,152.6 um2, height 1.4001 times the width) with a core of 211.896 x 297.540 um,
at 51.98% starting utilization. `flow/settings.tcl` fixes the die width, and `signoff/tcu.toml`
holds the die's width and height as goals. Later RTL changes need a reason from a report, a
review or a failing test.

## Documents

- `doc/plan.rst`: the design plan, which is the specification of the block's design, with its
  floorplan, clocking, resets and the main sizes and margins.
- `doc/interface.rst`: every port and register, the instruction formats, the handshakes, the credit
  loop, the fetch bound and the outcome wherever two requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/runs.rst`: the table of runs and a short record of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; the top is `rtl/tcu.sv` |
| `sim/` | simulation models of the macro and of the kit cells that the RTL instantiates |
| `model/` | the reference model used by the bench |
| `tb/` | the self-checking top-level bench |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | technology derivation, stage hashing, the floorplan check and the thread-count bench |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `runs/` | run records, report excerpts and pictures |

## Tools

The project needs the machine's installed tools and nothing else: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, `jq` and Python 3. Derived views
(the seven-layer technology, netlists, databases, GDS) are made under `build/`, which is never
committed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through global placement with its gates, the early sign-off on the placed database, the floorplan check, the workload at five, six and seven threads, the issue-rate window checks, the four-state reset run, and each own check's failing case, the placement chain beside the rest (`scripts/ci.sh`, logs in `build/ci`; 9.7 minutes on a clean clone of commit 8cd012c beside the tree stage of a layout run, where earlier sessions on a slower host took 22 to 30 minutes) |
| `make function` | `signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis and the project's stages through detailed placement, each saving `build/flow/STAGE.odb` |
| `make stitch scan-shift test-scan-shift` | scan chains by location on the placement, the shift simulation and its failing case |
| `make cts route eco eco2 finish gds` | the back-end stages, each saving its database: clock tree, global and detailed routing (rows filled first), the ECO on the routed database, its second round on the first round's routed extraction (hold, then a buffer for each group of nearby loads on the nets that miss slew there, `flow/eco_split.tcl`, in `build/flow/eco2`), the final database, netlist and extraction, and the GDS |
| `make eco3` | a third ECO round on the second round's routed layout, in `build/flow/eco3`, which `finish` does not take yet: later macro clocks where write inputs still miss setup and stronger drivers on the nets that miss slew on the second round's extraction (`flow/eco_trim.tcl`), hold at FF, and every net routed again; tried on r22's layout at commit 335c72e, outside CI |
| `make preeco` | finishes and streams the routed database in `build/preeco`, a trial layout before the ECO, for `signoff run signoff/tcu.toml --only routing,drc,lvs -D layout=build/preeco --out build/signoff/preeco` |
| `make handoff` | the views for the GPU top in `build/handoff` (database, GDS, netlists, SPEF, timing models of both modes at SS, TT and FF, abstract LEF, pin order, SDC), see doc/integration.rst; `make update-views` copies the committed ones in `views/` |
| `make clock-slew` | clock slew at the register clock pins at TT on the tree stage's database (placement estimates), worst pin and count over 60 ps |
| `make clock-arrivals` | clock arrivals of gated, ungated and port registers at SS and FF on the tree stage's database, the AXI slave's port registers against the `axi_clk` mean (`SKEW_LIMIT=ps` makes it fail past a limit) |
| `make signoff` | the whole build to GDS, then `signoff run signoff/tcu.toml` and the own checks on the final layout (`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early` | `signoff run signoff/tcu.toml --early` on the placed database |
| `make bench-threads` | the workload at five, six and seven threads |
| `make issue-rate` | the workload and the issue-rate input at five, six and seven threads, each with six more random programs (outside CI) |
| `make issue-rate-five` | the issue-rate input at five threads, every fetch answered after one and after two cycles, held to 4,000 issues per pipe (outside CI; fails, open items) |
| `make test-rate-window` | the issue-rate input with its old initialization inside the window, at seven threads under oldest first, which the bench must reject for an instruction of one read cycle and, without that check, for a count above half the window; then the input as it is, which must pass both checks (in CI) |
| `make issue-rate-bound` | the issue-rate input on a copy of the RTL whose GRF writes never wait, with every fetch answered after one cycle (outside CI) |
| `make issue-rules-model` | the issue rules alone in a cycle model, with every other part at its most favourable (outside CI) |
| `make xcheck` | the four-state Icarus run: no control output unknown in the 50 cycles after reset |
| `make check-gds-layers GDS=...` | no shape on M8, M9, V7 or V8 in a GDS |
| `make check-gds-keepout GDS=...` | no M1 to M5 shape in the north-east keep-out of a GDS |
| `make test-check-floorplan test-xcheck test-gds-layers test-gds-keepout test-bench-threads test-drc-tiles` | each own check rejects its bad input from `tests/cases/` |
| `CHECK_DB=... [SPEF=...] scripts/worst_paths.tcl` (in `openroad -exit`) | the worst setup endpoints at one corner by group, each split into start arrival, data delay and capture clock (`OUT=file.csv` for comparing two databases) |
| `scripts/drc_tiles.py REPORT [--supply VDD VSS]` | counts the detailed router's DRC markers in tiles of the die, by layer and by type, and with `--supply` those that touch the supply nets |

A stage reruns only when the content of its inputs or its command line changes. Thread counts
are pinned in the stage scripts (four, fourteen for detailed routing), so a run repeats exactly.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The design is flat, so there is
no cross-level timing to add.

- Setup at SS. r22's final layout misses by 11.2 ps on five write inputs of thread 0's even
  macro, launched by the FPU return queue's read select (DR-26). The ECO's clock step delays a
  macro's clock for its write inputs by half the difference between its read and write slack,
  but no later than 10 ps after the register mean, since the delay comes off the inputs' hold
  at FF. The third ECO round (`make eco3`, a trial) delays that macro's clock by two more
  buffers, to 456.6 ps against the latest macro's 455.5 ps. On the second round's extraction,
  with its new nets estimated, the macro's write data then has +20.5 ps and its reads 132.2 ps,
  and after the round's hold step (174 buffers at FF) setup reads +2.1 ps over the whole
  block. Its route ended with no marker after iteration 12 (57 minutes), and on its own
  extraction setup at SS reads +4.2 ps. `finish` does not take the round yet, so no final
  layout or sign-off of it exists.
- Operand latency. A send of L registers takes L + 3 cycles (11 for eight) and an FPU or EM
  instruction of five source registers 8, against seven; every instruction of up to four
  registers takes at most seven (design plan, Operand reads and beats).
- FPU and EM issue rate. Every thread of the issue-rate input (bench `test=rate`: FPU and EM in
  turn, 2.5% one-register sends and 1.5% branches at random places, 8,000 cycles after 400 of
  warm-up, behind a short program in every slot that writes the source registers) alternates
  FPU and EM, and a cycle that grants both pipes swaps the kinds at the two granted heads, so at
  five threads three threads wait for one pipe and two for the other. The pipe with two holders
  loses a cycle whenever both are out at once: after a branch (no head for at least five cycles),
  sending, held for a GRF write (`write_hold`, `write_stall`, `rmw_hold`), with an empty buffer,
  or in the first read cycle of an instruction granted to the other pipe the cycle before. With
  the mends of e343de4 `make issue-rate` reads 3,994 to 3,998 issues per pipe in 8,000 cycles at
  five threads, 3,995 to 4,000 at six and 3,997 to 4,000 at seven, and `make issue-rate-five`
  fails in all 24 runs, 3,996 to 3,998 with one-cycle and 3,994 to 3,999 with two-cycle fetch
  answers (RTL ce86946: 3,985 to 3,996 at five threads; runs/issue_rate_bound.rst,
  signoff/pending). `make issue-rules-model` runs the issue rules alone
  (`scripts/issue_rules_model.py`: in order, two read cycles per FPU or EM instruction, one
  instruction per pipe every two cycles, oldest first or round robin) with every other part at
  its most favourable: no write conflict, no fetch wait, a branch granted even in its thread's
  read cycles. When a thread is without a head for five cycles after its branch, the shortest
  gap that the interface specification (Fetch, Branches) allows with one-cycle fetch answers and
  the one the mended block reaches, it stays below 4,000 in 16 to 20 of 30 programs under either
  policy at five, six and seven threads, and with the six cycles of two-cycle answers in 11 to
  23 (design review DR-43).
- Slew. 16 pins over at SS on r22's final layout, by at most 7.6 ps, on four nets: three buffers
  from placement's repair (BUFx5 to 12 and to 6 loads, BUFx3 to 12 loads) over 28.7 to 35.4 fF
  of routed wire, and an AND3x1 driving 22.8 fF of wire to two buffers. The second ECO round
  splits only the nets that miss on the first round's extraction, and none of these 16 pins was
  among the 41 that the sign-off found there, so the four nets went over in the second round's
  reroute. The ECO's repair_design judges new nets by placement estimates, which on
  r22 gave two nets across the die half their extracted resistance. The third ECO round's trial
  gives each of the four drivers one size more (two BUFx5 to BUFx6f, BUFx3 to BUFx4, AND3x1 to
  AND3x2), after which the second round's extraction shows no pin over. After its reroute, 17
  other pins miss on its own extraction, by at most 19.3 ps, 15 of them the scan-enable inputs
  of the EM return queue's clock gate clones; their cause was not read.
- Clock-pin slew. The tree stage builds subtrees under the root and the AXI branch only, and
  every other clock gate drives its registers directly. On r22's final layout 3,419 of 20,921
  register clock pins see more than the sign-off's 60 ps at TT, up to 127.6 ps behind the send
  stage's ICGx2, which drives 23 registers. The tree stage at the head gives every gate and
  clone an ICGx5 and splits a group again while its estimated load is over 18 fF; with that done
  in memory on r22's tree database every register clock pin read at most 39.4 ps at TT, on
  placement estimates. The routed layout of the change does not exist yet.
- Scan ports in the functional mode. r22's functional SDC gave scan_in and scan_out no input
  or output delay, which the constrained check asks for in every mode. The SDC at the head gives
  them the west edge's 530 ps, which the next layout will carry.
- Sign-off run time. The full `make signoff` on r22's final layout took about 3.5 hours with
  `-j 8`, nearly all of it the port audits of both modes side by side (11,891 s). The build to
  a final layout takes about six hours from synthesis with both ECO rounds, so a full sign-off
  starts first thing in a session on a layout built before.
- The block's M7 supply straps end 1.07 um inside the die edge and the abstract obstructs M6 and
  M7 over the block, so a seven-layer top can feed them only from their ends. Sign-off's IR
  analysis of run r11, rerun with the supply at the strap ends only, gave 14.0% drop on VDD and
  14.2% on VSS against 2.5% (doc/integration.rst). The sign-off's figures on r22 (0.47% on VDD, 0.52% on VSS)
  assume supplies along the whole of every strap.
- Mutants. Control mutant 102 survives: it lets the dispatch payload's r0 write go ahead beside a
  read of the same thread's even macro, which the block never presents, since a slot is
  dispatched only once its last operand read is done and the new thread issues nothing before
  its r0 write. A bench-side monitor run once over the twelve runs saw no r0 write beside a read
  of its thread, and the sign-off's prover did not decide it, so it stays a survivor. Bench
  weaknesses: the four-state reset run drives the inputs to 0 during reset, fetch_ready never falls in the bench, so no fetch payload is held, and
  write-back delays under four cycles are not observable by the specification's rules, so the
  bench checks only the four-cycle write stall.
- `scripts/check_floorplan.tcl` cannot read detailed-routed wires (its keep-out routing item
  fails as not judged on the final database); `make check-gds-keepout` judges the same corner on
  the GDS.
