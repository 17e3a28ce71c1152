r20: the clock tree keeps its masters through repair
====================================================

Run r20 is r19's RTL and placement with one flow change (commit f62f213),
started from r19's stitched database in a build folder of its own. On r19's
routed extraction thread 5's instruction buffer head gate missed setup at its
enable by 59.0 ps. The gate took its clock at 295.8 ps, while the gate clone
that launches the enable path (the head registers behind it feed the issue
check, the arbiter and the grant) took its clock at 392.7 ps:

.. code-block:: text

    launch   clkbuf_1_1_0_core_clk/Y (BUFx12_ASAP7_75t_L)   31.9   167.8
             clkbuf_2_2_0_core_clk/Y (BUFx12_ASAP7_75t_L)   36.0   203.8
             ...
             clkbuf_leaf_10_core_clk/Y (BUFx8_ASAP7_75t_L)  57.7   392.7
    capture  clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)  25.1  1314.7
             clkbuf_2_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)  26.8  1341.5
             ...
             clkbuf_leaf_280_core_clk/Y (BUFx8_ASAP7_75t_SL) 34.0  1469.2

The tree stage builds every clock buffer in LVT. Its setup repair after the
tree then swapped 11 clock cells to SLVT: the clock mux, the clock port's
buffer and the buffers of one branch from clkbuf_1_0_0 down to level 5
(r19's ``cts_tree.before_repair.txt`` shows them in LVT, its tree database in
SLVT). A faster branch helps paths launched on it and hurts paths captured on
it, and the head gate sits on that branch. ``flow/clock_cells.tcl`` now
records the master of every cell that drives a clock net before each repair
after the tree (tree stage, global route, ECO) and swaps back whatever the
repair changed. Marking those cells do-not-touch instead stopped the repair
with ODB-0370, since buffering a gate's enable net disconnects the gate's
pin.

Results
-------

.. code-block:: text

    [INFO FLW-0125] 11 of 2417 clock cells swapped back to their masters                  (tree stage)
    cts_tree setup WNS   -16.0 TNS     -36.1 ps (slow)  skew 184.4 ps  latency 418.7 ps  setup repair cells 386  SLVT 0.9% of 128584  719 s
    cts      hold WNS     4.8 TNS       0.0 ps (fast)  skew -135.7 ps  latency 259.0 ps  hold buffers 8920  cells 142591  285 s
    [INFO FLW-0125] 0 of 2527 clock cells swapped back to their masters                   (global route, twice)
    global route: overflow 0, setup WNS -4.9 ps, TNS -38.8 ps (slow)
    route    setup WNS   -87.9 TNS  -10739.8 ps (slow)  overflow 0  DRC 0  antenna nets 0  SLVT 1.1% of 137754  2975 s  (extracted)

========================= ============ ============
Figure                    r19          r20
========================= ============ ============
tree setup WNS, TNS (ps)  -39.5, -337  -16.0, -36.1
tree skew at SS (ps)      205.3        184.4
hold buffers at the tree  9,158        8,920
global route WNS, TNS     -11.9, -40.0 -4.9, -38.8
router markers by pass    ... 8, 8, 0  ... 1, 1, 0
extracted WNS, TNS (ps)   -94.2, -4100 -87.9, -10740
========================= ============ ============

The tree stage's repair ended with r19's cell count (133,659), area and 386
repair cells, so it made r19's moves; undoing the 11 swaps after it took the
stage from -39.5 to -16.0 ps. The
global route stage's repairs changed no clock cell. The router ended clean
after iteration 12 (97,113, 40,306, 37,150, 4,670, 1,103, 322, 117, 25, 10,
10, 1, 1, 0).

On the extraction the head gates are no longer the lead. By
``scripts/worst_paths.tcl`` (300 worst endpoints by group, worst slack in ps):

.. code-block:: text

    u_datapath.u_fpu_stage                  8    -87.9
    g_thread.u_grf_bank.u_even             21    -65.0
    g_thread.u_grf_bank.u_odd               5    -45.5
    u_issue.u_branch_port                  30    -40.3
    u_datapath.g_sequencer.u_operand_seq  217    -37.8
    u_issue.g_thread                        3    -23.5
    u_issue.g_thread.u_ibuf                14    -22.4

No head gate enable is among the 427 endpoints that the reader listed; the
instruction buffers' worst is a front gate clone of thread 0 at -22.4 ps,
started by thread 5's head registers. The FPU stage's operands from thread
0's read route selects lead as in r18
and r19 (start at 490.6 ps, 1,104.9 ps of data). The macros' write data from
the queues' read selects follow (DR-26, which the ECO's clock step trims).
Setup TNS grew from -4.1 to -10.7 ns: 217 operand sequencer endpoints, all
from thread 5's head registers (launched at 556.8 ps, behind the gate
clones), miss by up to 37.8 ps, where r19 had them above -15.8 ps.

ECO
---

The ECO's three steps ran on r20's routed database with the route of commit
24e7ebc (no full reroute at the end):

.. code-block:: text

    eco_clock setup WNS   -87.9 TNS   -9642.9 ps (slow, estimated)  changed cells 9  nets unrouted 18  481 s
    eco_hold  hold before: WNS -19.3 TNS -1222.5 ps (extracted, new nets estimated), 174 electrical
    eco_hold hold WNS     4.5 TNS       0.0 ps (fast, estimated)  changed cells 1623  nets unrouted 3220  299 s
    eco       [INFO RSZ-0094] Found 561 endpoints with setup violations.
    eco       [INFO FLW-0125] 9 of 2536 clock cells swapped back to their masters
    eco       [INFO FLW-0081] 490 cells new, resized or moved, 156 of them swapped in place; 669 nets lose their wires

The clock step trimmed the macros' clocks to 365.9 to 438.0 ps (worst write
slack left -19.9 ps, thread 0's even macro), and the port registers lay
within 19.3 ps of the mean, so none moved. The hold step took FF hold from
-19.3 to +4.5 ps with 1,623 cells. The setup repair's passes reached
-23.6 ps (CRPR off, the tree stage's 30 ps allowance in its margin), with
thread 5's head gate enable again the worst endpoint, and its closing row
read -61.3 ps; it had swapped 9 clock cells, which went back to their
masters. Its route restarted five times on DRT-1231 in 40 minutes (SE, SI and
D pins of registers beside changed cells) and was stopped there, so that the
router's session question below could be tried with the memory it needs.

The ECO's router sessions
-------------------------

The markers that r19's ECO left sit on the nets of the cells it changed, and
its router keeps stopping on pins without an access point next to them. One
possible cause was pin access data that the ECO's session keeps from its
global route while the ECO adds and moves cells. Two trials, each a new
OpenROAD session on 14 threads with the database's own guides and the same
layer settings:

========================================= ==================================================
Database                                  First detailed-route iteration
========================================= ==================================================
r19 after its ECO (2,225 markers)         DRT-1231 on the SE pin of
                                          ``u_issue.g_thread[5].u_ibuf.back_raw[49]``
r20 after its route stage (no marker)     DRT-1231 on the SE pins of the FPU queue's
                                          ``g_entry[4].data_q[98]`` and ``data_q[245]``
========================================= ==================================================

Neither register was changed by an ECO step. The clean route-stage layout
stops the same way, on the same two pins that stopped r20's ECO route first,
so DRT-1231 comes from running the router again over a routed layout, not
from the cells that the ECO changed, and not from the ECO's session. Every
pin named by DRT-1231 in these runs is an SE, SI or D pin of a scan register,
and the SE pin of SDFHx1 has an M2 segment of its own. The markers that stay
on the changed cells' nets were not explained by these trials.

Not run
-------

The ECO's route on r20 did not finish, so r20 has no final layout; no
finishing, GDS or sign-off ran. The build cache holds r20's databases through
the ECO's hold step.
