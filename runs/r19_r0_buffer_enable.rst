r19: the r0 buffer loads while empty
====================================

Run r19 is r18's flow with one RTL change (commit e9772b9 on r18's flow
commit 8269a71), built from an empty cache in a build folder of its own. The
r0 buffer's 259 data and thread registers are port registers of the dispatch
port on the ungated clock. Their load enable was the take, which came from
``dispatch_valid`` through the thread match and the idle flags, six logic
levels and a six-buffer fan-out tree after the port's 530 ps budget: 546 ps
from the port to D on r18's tree database, where they led setup at -26.5 ps
(249 of the 300 worst endpoints on the placement estimate of its global
route), and -33.1 ps on its extraction (runs/r18_reference_after_estimate.rst).

The registers now load whenever the buffer is empty and hold while it is
full. The data is read only while the buffer is full, and a take comes only
while it is empty, so the cycle of the take loads the taken payload, and the
enable is the buffer's own full flag. In the DR-24 sense these stay port
registers with an enable, but the enable no longer depends on a port.

Function
--------

``make function`` on the change: bench 16 of 16, coverage 3 of 3, mutants 2 of
2, with the four-state reset run passing (23 control outputs known in each of
50 cycles). The change first let control mutant 108 survive again (a stale r0
write candidate claiming its macro): the candidate's thread now follows the
idle dispatch port, which the bench drives with random thread numbers, so the
phantom claim seldom met the measured write. The latency run now drives the
idle port with the held result's thread while that result returns, a value as
undefined there as any other, and 108 is killed again; 102 stays the only
survivor, as before.

Placement and tree
------------------

.. code-block:: text

    utilization/start: 51.98% at the floorplan (r18's RTL: 52.44%)
    global_place   cells 129169  utilization  57.6%  WNS   -127.0 ps  TNS   -88191.6 ps
    stitched       cells 130054  utilization  58.0%  WNS     10.0 ps  TNS        0.0 ps
    cts_tree setup WNS   -39.5 TNS    -337.4 ps (slow)  skew 205.3 ps  latency 394.5 ps  setup repair cells 386
    cts      hold WNS     4.8 TNS       0.0 ps (fast)  skew -134.0 ps  latency 250.9 ps  hold buffers 9158  cells 142829  303 s

The change takes 0.46 points off the starting utilization. After the tree the
r0 buffer's worst endpoint is at +0.4 ps, and setup TNS is -337 ps against
r18's -1,328 ps; the worst endpoints are now thread 5's instruction buffer
head gate and its clones (-39.4 ps, the grant in the gate enable of DR-28),
then its head word from the fetch word (-27.0 ps). The hold repair at the
tree stage ended at +4.8 ps with 9,158 buffers in 303 s (r18: 8,534 in
2,708 s on the same host); why r18's repair took nine times as long was not
read.

Global route
------------

.. code-block:: text

    global route: overflow 0, setup WNS -11.9 ps, TNS -40.0 ps (slow)

No overflow, and setup on the global-route estimates at -11.9 ps with
-40.0 ps of TNS (r18: -19.7 and -1,435.6 ps).

Detailed route
--------------

.. code-block:: text

    iteration       0       1       2      3    4    5   6   7   8   9  10  11  12  13
    r18       111,862  46,419  43,373  6,322 1,650 428 188 117  74  38  21  17  17   0
    r19       108,533  41,040  38,024  4,594  973 215  51  17  16  16  10   8   8   0

    route    setup WNS   -94.2 TNS   -4100.1 ps (slow)  overflow 0  DRC 0  antenna nets 0  SLVT 1.2% of 138100  3094 s  (extracted)

The router ended with no marker after iteration 13 and no antenna violation,
with fewer markers than r18's at every iteration. On the extraction, setup at
SS misses by -94.2 ps (r18: -113.9 ps) with -4.1 ns of TNS (r18: -2.0 ns).
By ``scripts/worst_paths.tcl``, the 300 worst endpoints by group (endpoints,
worst slack in ps):

.. code-block:: text

    u_datapath.u_fpu_stage                  19    -94.2
    u_issue.g_thread.u_ibuf                 13    -59.0
    g_thread.u_grf_bank.u_even              55    -54.6
    u_issue.u_branch_port                   28    -43.0
    u_datapath.u_send_instruction_gate       2    -37.4
    g_thread.u_grf_bank.u_odd               35    -34.4
    u_datapath.g_sequencer.u_operand_seq   139    -15.8
    u_datapath.u_r0_buffer                   1     -4.9

The r0 buffer is off the list. The lead is the same as r18's: FPU stage
operand bits fed from thread 0's and thread 1's read routing selects
(``route_odd_q`` and ``route_even_q``), with 1,009 to 1,113 ps of data. The
FPU read bus ends beside its pins at thread 3 (DR-25), so thread 0's
operands cross the band, and in both runs the worst of those nets are the
ones the router detoured. Then come thread 5's head gate enable with the
grant in it (DR-28, -59.0 ps), the macros' write data from the message
queue's read select (DR-26, -54.6 ps; the ECO's clock step trims these) and
the branch port (-43.0 ps). The ECO has not run on r19.

ECO clock and hold steps
------------------------

The ECO's first two steps ran on r19's routed database at the end of the
session (commit d6d7786's flow), the setup step with its route not yet:

.. code-block:: text

    eco_clock  clock before: WNS -94.2 TNS -4100.4 ps (extracted, new nets estimated), 410 electrical, 0 DRC markers from the route stage
    eco_clock  eco_clock setup WNS   -94.2 TNS   -2678.1 ps (slow, estimated)  changed cells 9  nets unrouted 18  451 s
    eco_hold   hold before: WNS -24.0 TNS -1266.7 ps (extracted, new nets estimated), 170 electrical, 0 DRC markers from the route stage
    eco_hold   eco_hold hold WNS    -4.1 TNS      -9.0 ps (fast, estimated)  changed cells 1743  nets unrouted 3464  310 s

The clock step trimmed the macros' clocks to 373 to 439 ps against a
register mean of 398.4 ps; the worst write slack left is -9.4 ps (thread 3's
even macro), and thread 0's even macro keeps 30.8 ps of read slack. The
worst port register lies 36.5 ps after the mean (45 ps target), and none was
moved. The hold step took FF hold from -24.0 to -4.1 ps with 1,743 changed
cells, on estimated new nets.

ECO setup step
--------------

The setup step ran on the hold step's database (commit c4f8608's route, in the
next session):

.. code-block:: text

    setup before: WNS -94.2 TNS -2678.1 ps (extracted, new nets estimated), 410 electrical, 0 DRC markers from the route stage
    [INFO FLW-0087] 0 nets with slew misses split by 0 buffers
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0081] 739 cells new, resized or moved, 567 of them swapped in place; 340 nets lose their wires
    [INFO FLW-0114] 2217 markers left after the capped route: round 1 of 1 unwires the 1131 signal nets that they name
    [INFO FLW-0116] marker round 1: 2217 markers before, 2224 after
    [WARNING FLW-0118] 2224 markers left after the marker rounds: all 141401 signal nets lose their wires and are routed again
    eco      setup WNS   -50.3 TNS    -552.5 ps, hold WNS     1.7 ps (slow)  electrical 58  DRC 2225  antenna nets 0  changed cells 739  nets rerouted in full 141401  SLVT 1.6% of 139968  7443 s  (extracted)

The repair took the estimated setup from -87.0 ps to -48.1 ps and then
stopped after 960 passes with thread 5's head gate enable still its worst
endpoint, as it had been for most of them. The incremental route restarted three times on DRT-1231 (pins of
three flops without an access point, each with 54 to 67 neighbouring nets
unwired) and then levelled off at 2,217 markers after six iterations (r18:
21,579). The marker round and the full reroute of every signal net from its
guides both ended at the same count, 2,224 and 2,225: the full reroute went
from 103,911 markers to 2,555 in six iterations, and then no lower than 2,225
in iterations 10 to 20. That the count does not depend on how the nets are
ripped up points at the placement the ECO left, not at the routing order, but
the cause was not settled. In the last report 1,195 markers lie on M2 and 678
on M3 (742 shorts, 602 end-of-line keep-outs, 365 spacing, 337 corner
spacing), spread over the whole die, and each is listed several times. They
sit on the changed cells' nets: 1,122 of the 1,224 distinct markers (92%)
touch one of the 5,107 nets of the 2,491 cells that the three steps added,
resized or moved (507 touch a net of the hold step's 1,743 buffers, 569 one of
the setup step's 739 cells), and 12% of those cells have a marker on their own
footprint (14% of the new hold buffers, 5% of the cells swapped in place). The ECO added one master
that the route stage did not use (DLLx2).

Before the full reroute the in-session report put setup at -25.8 ps (head gate
enable, new nets estimated); on the extraction after it, with every wire laid
anew, setup is -50.3 ps, as in r11, where a full reroute also lost what the
repair had gained.

The extracted path that led before the ECO (and the enable that stopped its
repair) showed the cause of DR-28's misses on this run: thread 5's head gate
took its clock at 295.8 ps, through a branch whose five tree buffers, the clock
mux and the port buffer the tree stage's setup repair had swapped to SLVT,
while the gate clone that launches the enable path took its clock at
392.7 ps on an LVT branch. Run r20 keeps the tree's masters through every
repair.

No finishing, GDS or sign-off ran on r19: its final layout would carry the
2,225 markers.
