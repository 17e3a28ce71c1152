r11: first full pass to GDS and sign-off
========================================

The database of run r10 after global routing (same RTL, placement, tree and
hold repair) went on into detailed routing with the router's iterations
capped, then through the ECO, fill, GDS, hand-off views and the full
sign-off. Timing is at SS unless marked FF. The router ran on 14 threads,
every other stage on four.

Detailed routing
----------------

The router repeats run r10 exactly: its first three iterations left the same
counts. Its schedule explains the slow start. Iterations 0 to 2 rip up and
route every net in each window, so each costs a whole routing; from
iteration 3 on it works only where markers are, with marker costs, and the
count halves in each pass:

========= ========== ======= ===========================================
Iteration Violations Minutes Kind of pass
========= ========== ======= ===========================================
0         118,334    25.6    every net routed
1         53,854     26.8    every net routed again, windows shifted
2         50,245     26.4    every net routed again, windows shifted
3         14,788     19.3    markers repaired
4         7,254      7.2     markers repaired
========= ========== ======= ===========================================

Pin access took 5.4 minutes and the stage 120 minutes in all (peak memory
26.0 GB). The stage caps the router at iteration 4, so 7,254 markers remain
in ``route.drc.rpt``. The markers lie in one place. ``scripts/drc_tiles.py``
counts them in 20 um tiles (x to the east, y to the north, lower-left
corners in um); the macro columns span x = 0 to 35 and 179 to 214::

  y \ x    80    100    120    140    160    180
    180     1      0     11    137      7      0
    160     0      5     28    530     63      0
    140     0     37    159   1118     89      0
    120     0     11    503   1404    113      0
    100     0      8    326   1336     89      0
     80    16     12    172    633     26      0
     60     0      0     77    301      2      0

All other tiles hold 14 markers or fewer (40 in all). By layer: M2 4,382,
M3 1,992, M4 565; by type: end-of-line keep-out 3,493, shorts 1,220, corner
spacing 914. The markers of iteration 1 (40,108 in its report) already
crowded into the same tiles, with 1,755 to 3,181 a tile at x = 140, against
about 300 a tile along the west column's pins and fewer than 100 in most of
the band.

The place is the one where the operand outputs leave. The east edge carries
1,792 pins, and the 1,024 bits of ``fpu_op_data`` and ``em_op_data`` and
their 128 control bits stand between y = 54.5 and 240.6 um. Their nets are
gathered from all twelve macros by the operand multiplexers (AO221, AO32
and AO21 lead the cell count in these tiles) and must climb to M6 before
the east macro column, the only layer that crosses it eastward. Cell
density is not higher there: counted in bins of 19.5 x 20 um on the filled
layout of this placement, the bins between x = 136 and 175 hold 770 to 990
cells, against 1,000 to 1,240 in the middle of the band.

Timing after routing
--------------------

On the extraction of the routed wires, setup at SS was WNS -67.8 ps and TNS
-1,379.9 ps (-15.9 ps on global-route estimates). The worst endpoints are the
macros' write data: the macros are clocked 30 ps before the registers'
mean, and the write data of threads 3, 0 and 5 arrive late::

  g_thread[3].u_grf_bank.u_even.u_ram/wd_in[36]   required 1484.53  arrival 1552.30  slack -67.78
  g_thread[0].u_grf_bank.u_odd.u_ram/wd_in[28]    required 1474.20  arrival 1517.56  slack -43.36
  u_datapath.u_fpu_stage.stage_last[39]/D         required 1561.24  arrival 1590.68  slack -29.44
  u_datapath.u_send_instruction_gate.u_icg_clone_6/ENA                        slack -23.02

Hold at FF on the same extraction was WNS -82.0 ps and TNS -49.2 ns over
10,307 endpoints, led again by the r0 buffer and fetch word registers behind
their gate clones (run r10).

ECO
---

The ECO runs in two sessions, hold at FF and then setup at SS. Since every
run of the router begins with three passes that route every net again, the
hold step only unwires the nets that it changes, and the setup step routes
once, with the same iteration cap as the route stage. Both steps estimate
every net from a global route and read the route stage's extraction over
that estimate.

Hold step: 10,307 endpoints missed hold at FF (WNS -82.0 ps, TNS -49.2 ns on
the extraction). The repair reached its cap of 0.5% of the cells with 679
buffers (RSZ-0060) in 349 s, and left WNS -33.6 ps and TNS -14.0 ns on
global-route estimates of every net; 1,358 nets lost their wires.

Setup step: its first attempt stopped in the repair, on a routed net whose
global route reached one of its two pins (RSZ-0074). The step now drops
every wire before its global route, since the router routes every net again
anyway. The repair then worked on 296 endpoints (WNS -67.8 ps, TNS -1,379.9
ps): 40 buffers, 145 cells resized (107 of them to SLVT) and 61 pin swaps,
170 cells changed in all.

========= ========== =======
Iteration Violations Minutes
========= ========== =======
0         120,280    27.4
1         55,525     28.4
2         51,925     26.7
3         14,659     18.4
4         7,550      8.9
========= ========== =======

The routed ECO ended at 7,550 markers in the same tiles as the route stage
(1,323 in the worst tile, x = 140, y = 100; 52 outside x = 100 to 179 and
y = 60 to 199), no antenna violation, and setup at SS on its extraction of
WNS -85.3 ps and TNS -2,933.9 ps: worse than the route stage's -67.8 ps,
since routing every net again moved wires on paths that the repair had not
touched. The stage took 146 minutes, 110 of them in the router.

Fill, GDS and views
-------------------

The final stage filled the rows with LVT and SLVT filler cells (with LVT
alone the filler placement stopped at the first SLVT cell, DPL-0050) and
wrote the final database, DEF, netlist and extraction. It then stopped on
``report_cell_usage``, which takes no redirection (STA-0566); the stage now
captures that report, and its last steps (cell usage, summary, picture and
figures) ran in a session of their own on the written database. The GDS was
streamed with the derived layer map, whose label entries were also mended:
written as a purpose of their layer they dropped every pin name, and the
sign-off's LVS needs a label on each port. No shape lies on M8, M9, V7 or V8
(``make check-gds-layers``).

The views of the three corners were written in sessions of their own, side
by side. On the final extraction:

======= ========= ============ ========= ============ ======== ============
Corner  Setup WNS Setup TNS    Hold WNS  Hold TNS     Skew     Mean clock
        (ps)      (ps)         (ps)      (ps)         (ps)     arrival (ps)
======= ========= ============ ========= ============ ======== ============
SS      -85.3     -2,933.9     -60.3     -20,960.3    245.9    470.6
TT      +155.4    0            -41.8     -22,028.8    182.1    352.4
FF      +254.9    0            -42.5     -36,831.2    148.4    284.8
======= ========= ============ ========= ============ ======== ============

Own checks on the final layout: the scan shift simulation of the final
netlist passes on all 16 chains; ``check_floorplan`` passes 26 items on the
final database (utilization 59.38% without fillers, SLVT 1.98%, grid on
19.3% and 19.7% of the M6 and M7 tracks, keep-out blockages, pins, layers)
and fails one: it cannot read detailed-routed wires, so routing inside the
keep-out is not judged there.

Sign-off
--------

``signoff run signoff/tcu.toml --record`` was started by hand on the final
layout as soon as its GDS existed (``-j 10``), not through ``make signoff``,
and stopped at the session's end, so it gave no verdict and recorded
nothing. Before that it printed these checks:

============ ====== ======= ==================================================
Check        Result Seconds Items
============ ====== ======= ==================================================
lock         pass   0       2 of 2
design       pass   88      14 of 14
size         pass   88      2 of 2
bench        pass   132     16 of 16
structure    pass   134     7 of 7
coverage     pass   202     3 of 3
mutants      pass   406     2 of 2
equiv        pass   521     6 of 6
gatesim      pass   679     24 of 24
rtl          pass   1,580   7 of 7
drc          fail   2,116   3 of 13
============ ====== ======= ==================================================

The deck ran in 132 windows and failed ten back-end rules, 403 markers in
all, every one between x = 131 and 156 um and y = 90 and 160 um, inside the
router's crowded tiles::

  M3.S.6       154  corner-to-corner spacing of M3
  M2.S.6       130  corner-to-corner spacing of M2
  M4.S.2        66  horizontal spacing of M4
  M4.S.1        20  vertical spacing of M4
  M4.AUX.3      10  M4 may not bend
  M5.S.2         8  vertical spacing of M5
  M6.S.2         6  horizontal spacing of M6
  V4.S.1-2-3     6  V4 spacing
  V3.S.2         2  V3 corner spacing
  V5.S.1-2-3     1  V5 spacing

Its timing runs one session at a time, each of 12 to 14 minutes on this
layout; func TT and shift SS had finished when it was stopped.

Sign-off, second run
--------------------

``signoff run signoff/tcu.toml --record`` ran again on the same final layout
(``-j 8``, started by hand, with the ECO of run r12 beside it). The command
sizes its OpenROAD sessions by the database, and at 450 MB (870,000 filler
cells among the 135,733 others) only one fits in memory at a time, so its
six timing sessions ran one after another, 10 to 18 minutes each. After
them come the audits, one session a mode, which trace every port by itself,
once with the path exceptions held back and once with them; the shift audit
had traced 1,001 of the 3,080 ports in 36 minutes (about 2.2 s a trace),
which puts each audit near four hours. The run was stopped after 2.5 hours
in that audit, so clocks, sdc, constrained, exceptions, power, ir, routing
and the record have no verdict from it. routing, power and ir then ran
alone (``--only``, own folder). power and ir passed every item but one, a
pending row with nothing under it: 119 mW on the workload, and a static drop
of 0.44% on VDD and 0.45% on VSS with ideal supplies on the 31 M7 pin shapes
of each rail (limit 2.5%). The routing check was stopped in its tile reports
after an hour, when the ECO of run r12 and this run together left no free
memory. The second run's checks:

============ ====== ======= ====================================================
Check        Result Seconds Items and figures
============ ====== ======= ====================================================
lock         pass   0       2 of 2
size         pass   83      2 of 2
design       pass   85      14 of 14
structure    pass   103     7 of 7
antenna      fail   132     the kit has no antenna rules; the pending row had nothing under it
bench        pass   139     16 of 16
placement    pass   227     4 of 4
coverage     pass   233     3 of 3
equiv        pass   457     6 of 6
grid         pass   625     7 of 7
gatesim      pass   713     24 of 24
crossings    pass   757     4 of 4
mutants      pass   806     2 of 2
lvs          open   1,240   6 of 7; 384 shorts (VDD to VSS among them)
macros       pass   1,358   7 of 7
rtl          pass   1,574   7 of 7
drc          open   2,625   3 of 13; the same ten rules and 403 markers as the first run
electrical   open   5,584   7 of 13; slew over 320 ps on 1,580 pins at SS, 1,393 at TT, 1,394 at FF
parasitics   fail   5,592   3 of 4; the pending row had nothing under it
corners      fail   5,598   11 of 12; the pending row had nothing under it
slack        open   5,599   35 of 42; setup and every hold item
============ ====== ======= ====================================================

Slack by mode and corner (WNS in ps, failing endpoints of 45,559 in func and
45,573 in shift)::

  setup func SS   -85.3    337   msg_queue read_select to GRF thread 3 wd_in[101]
  hold  func SS   -60.3  2,418   branch_inst[46] to r0_buffer data[242] SI
  hold  func TT   -41.8  3,153
  hold  func FF   -35.6  5,391
  hold  shift SS  -73.7  2,447   s_axi_araddr[8] to the AXI read address register
  hold  shift TT  -63.2  3,154
  hold  shift FF  -54.3  5,378

Of the 2,418 hold misses in func SS, 1,150 end on D pins and 1,104 on scan
inputs between registers, and 164 come from ports (141 of them
``dispatch_data``). The capture clock arrives later than the launch clock on
every one of the register-to-register misses, by 0 to 100 ps. The registers
behind gate clones (18,332) are clocked 61 ps later at SS than the ungated
ones (2,088) on average, and the r0 buffer's port registers up to 93.5 ps
after the mean arrival (66.1 ps at TT, 50.7 ps at FF), so the clocks check's
port skew item, which allows 5% of the period (58.8 ps), would fail too.

1,265 of the 1,678 slew misses that the flow's own extraction shows sit on
scan-enable pins, at the ends of nets of over a hundred pins that the router
laid out as long runs on thin layers (up to 2.3 ns of slew in the flow, 2.6
ns in the sign-off). The flow's ECO counted no electrical violation, since
its pattern looked for lines ending in ``VIOLATED`` and the report ends them
in ``(VIOLATED)``, so its repair_design never ran.
