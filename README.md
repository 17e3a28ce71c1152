# TCU: thread control and issue block

The TCU is the issue block of one GPU execution unit. Six hardware threads share four pipes (FPU,
extended math, send and branch) and issue up to four instructions a cycle, one per pipe, oldest
thread first. Each thread has a two-word instruction buffer refilled from the EU instruction cache,
a scoreboard of eight results in flight and sixteen send tokens, and a 4 KB register file held in
two `fakeram7_64x256` macros, so the block carries twelve macros. It is hardened on ASAP7 cut to
metal M1 to M7 and runs at 850 MHz (1,176 ps).

![TCU placement density after global routing, run r10: macro columns at the west and east edges, logic between them](runs/r10_placed.png)

The block is **not signed off**. The RTL is frozen at commit 9718a5f. With the macros in two
columns at the west and east edges (run r9) the placed design routes globally without overflow
(run r10), but its detailed routing has not been run to the end, so there is no routed database,
GDS or full sign-off verdict yet. The table says what has been measured so far
and by which run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,176 ps, 35 ps setup uncertainty | WNS -15.9 ps, TNS -21.7 ps after global routing and repair (estimated wires); -19.8 ps after the clock tree | r10 |
| hold at FF | 8 ps uncertainty | WNS -75.3 ps, TNS -27.7 ns after the tree and 2,643 hold buffers (the repair's cap); the worst are port inputs into gated registers | r10 |
| AXI4-Lite clock | 425 MHz, divided from `clk` and in phase with the EU clock | generated clock in the SDC; every AXI output checked against the EU clock in every bench run | bench |
| scan shift | 100 MHz on `scan_clk`, 16 chains | 16 chains stitched by location; a pattern shifts through every chain of the stitched netlist in simulation; shift timing not yet judged on a routed layout | r4, r7 |
| port budgets | west 530, east 470, south 640, north 530, AXI 1,180 ps | written in the SDC against the mean clock arrival; judged by the early sign-off; slack not yet on a routed layout | CI |
| operand latency without contention | at most 7 cycles | 6 cycles | bench `test=latency` |
| FPU and EM issue rate | at least 500 per 1,000 cycles each | 500 and 500 (also at five and seven threads) | bench `test=workload`, `scripts/bench_threads.sh` |
| send and branch issue alongside | at least 1 per 1,000 cycles | 25 and 15 | bench `test=workload` |
| SLVT share | at most 35% of cells | 1,822 of 132,100 cells (1.4%) after the tree | r10 |
| outline | height 1.4 times width, 52% starting utilization | 214.056 x 299.700 um (1.4001), 51.98%, fixed at RTL freeze | r9 |
| north-east keep-out | 12 x 12 um, no cells, macros or M1 to M5 routing | blockages in place, `make check-floorplan` passes | r9 |
| layers | M1 to M7 only | derived seven-layer technology; global routing on M2 to M7 | r10 |
| grid share of M6 and M7 tracks | at most 25% | 19.3% and 19.7% | r9 |
| static IR drop | at most 2.5% per rail | not measured | |
| placed cells | about 50,000 | 127,878 after placement: a miss, see runs/r1_first_synthesis.rst | r10 |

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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through global placement with its gates, the early sign-off on the placed database, the floorplan check, the workload at five and seven threads, the four-state reset run, and each own check's failing case (about 30 minutes) |
| `make function` | `signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis and the project's stages through detailed placement, each saving `build/flow/STAGE.odb` |
| `make stitch scan-shift test-scan-shift` | scan chains by location on the placement, the shift simulation and its failing case |
| `make cts route eco finish gds views` | the back-end stages, each saving its database: clock tree, global and detailed routing, the ECO on the routed database, fill and final views, the GDS, and the timing views of three corners (run r11) |
| `make signoff` | the whole build to GDS, then `signoff run signoff/tcu.toml` and the own checks on the final layout (`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early` | `signoff run signoff/tcu.toml --early` on the placed database |
| `make bench-threads` | the workload at five and seven threads |
| `make xcheck` | the four-state Icarus run: no control output unknown in the 50 cycles after reset |
| `make check-gds-layers GDS=...` | no shape on M8, M9, V7 or V8 in a GDS |
| `make test-check-floorplan test-xcheck test-gds-layers test-bench-threads test-drc-tiles` | each own check rejects its bad input from `tests/cases/` |
| `scripts/drc_tiles.py REPORT` | counts the detailed router's DRC markers in tiles of the die, by layer and by type |

A stage reruns only when the content of its inputs or its command line changes. Thread counts
are pinned in the stage scripts (four, fourteen for detailed routing), so a run repeats exactly.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The design is flat, so there is
no cross-level timing to add.

- There is no routed database yet. Detailed routing of run r10 started from a global routing
  without overflow and left 118,334, 53,854 and 50,245 violations after its first three
  iterations, about 40 minutes each on eight threads, and was stopped in the fourth. The ECO,
  fill, GDS, hand-off views and the full sign-off have not run on a routed layout yet, and
  `make signoff` has not been run to its end.
- Hold at FF misses by 75.3 ps after the tree's capped repair (run r10). Port inputs into gated
  registers are the worst, since a gate clone clocks its registers later than the register the
  port budgets refer to, by about the gate's delay.
- Setup after the tree misses by 19.8 ps at SS and by 15.9 ps after global routing (estimated
  wires). The worst paths end on gate clones' enables, which the tree builder clocks without
  seeing the registers below them (CTS-0179).
- The sign-off `rtl` check failed on the operand sequencers' recoded state register (run r7). The
  RTL now keeps that register's binary encoding; on the resynthesized netlist, read from its
  floorplan database, `rtl` and `equiv` pass, with 96 of 66,463 compare points resting on random
  cycles rather than a proof.
- Own checks not yet run on a final layout: the floorplan check, the GDS layer check and the scan
  shift simulation of the final netlist. The shift simulation passes on the stitched netlist of
  run r7.
