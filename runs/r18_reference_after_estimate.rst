r18: port budgets referenced after the wire estimate
=====================================================

Run r18 is built from commit b159502 by ``make route`` in the build cache of
run r17. It is r17's placement and tree with one change: the tree, route and
ECO stages read the SDC again once their wires are estimated or extracted, so
that the port budgets' reference register (the one clocked nearest the mean,
chosen when the SDC is read) is chosen on wires, as the sign-off chooses it on
its extraction. The stages up to the tree's setup repair were kept from r17's
cache, since their inputs did not change.

Tree stage
----------

.. code-block:: text

    cts_tree setup WNS   -20.3 TNS   -1327.6 ps (slow)  skew 174.3 ps  latency 420.3 ps  setup repair cells 446
    cts      hold WNS     4.9 TNS       0.0 ps (fast)  skew -110.1 ps  latency 258.8 ps  hold buffers 8534  cells 142621  7100 s

The hold step found 6,282 endpoints below its 5 ps margin at FF (WNS
-50.5 ps, TNS -24.1 ns) and ended with every endpoint at 5 ps or more after
8,534 buffers, under its cap of 10%. It took 7,100 s, against 1,491 s for r16's
10,907 buffers.

Reading the repair's progress table explains run r17's apparent stall. The
repair visits every failing endpoint once per pass, in order of slack, and
inserts at most one buffer per visit. The worst endpoint therefore stays
where its first buffer left it until the next pass, and in the second half of
a pass the visits go to endpoints between 0 and 5 ps, which add buffers
without changing TNS. In r18 the fetch word's port input ``u_fetch.word[126]``
stood at -31.9 ps and TNS at -3.3 ns through the rest of the first pass
(iterations 80 to 6,282), and both cleared in the second and third passes:

.. code-block:: text

    Iteration | Buffers |   WNS   |    TNS     | Endpoint
         6280 |    7106 | -31.862 | -3286.817  | u_issue.u_fetch.word[126]$_DFF_P_/D
         7290 |    8450 |  -8.795 |    -9.257  | u_datapath.u_fpu_stage.g_first_slots.stage_first[5]$_DFF_P_/SI
         7370 |    8528 |   2.904 |     0.000  | u_issue.g_thread[0].u_ibuf.back_raw[81]$_DFF_P_/SI
        final |    8534 |   5.000 |     0.000  | u_datapath.u_em_queue.g_entry[8].be_q[19]$_DFF_P_/SI

r17's step, stopped after 5,450 iterations, was still in its first pass, so
its levelling off at -5.47 ns was the same pattern and not a stall. Why a
visit costs 0.2 to 1.7 s here and far less in r16 was not read.

Most of the 6,282 endpoints are port inputs (the fetch word and the return
queues' operand data, 333 of the 500 worst). Their hold paths start at the
reference register's clock arrival with the early derate and end at the port
register's with the late one, and the report gives them no clock
reconvergence credit for the shared part of the tree, so each misses by about
the derate on the whole latency plus 8 ps of uncertainty. A port register
clocked later than the reference makes it worse: ``u_fetch.word[126]`` was
clocked 48 ps after the reference at FF before the repair.

Global route
------------

.. code-block:: text

    global route: overflow 0, setup WNS -19.7 ps, TNS -1435.6 ps (slow)

No overflow (1,143 s), and setup on the global-route estimates is within
0.6 ps of the tree stage's.

Detailed route
--------------

The router ended with no marker after iteration 13 and no antenna violation,
and the route stage took 7,468 s with extraction (r14: 9,347 s). Its counts
after each iteration, against runs r14 (which ended clean) and r15 (stopped
in iteration 6):

.. code-block:: text

    iteration        0        1        2       3      4     5     6    7   8  ...  13
    r14        110,000   42,000   39,000   5,100    917   197
    r15        127,000   64,000   62,000  24,700 15,900 12,100
    r18        111,862   46,419   43,373   6,322  1,650   428   188  117  74  ...   0

After iteration 1 the markers lay in the band between the macro columns
(x = 40 to 160 um, y = 40 to 160 um, 1,700 to 4,500 per 40 um tile), on M2
and M3, mostly end-of-line keep-out, corner spacing and shorts, and they
cleared from iteration 3 on.

.. code-block:: text

    route    setup WNS  -113.9 TNS   -2046.1 ps (slow)  overflow 0  DRC 0  antenna nets 0  SLVT 0.6% of 137953  7468 s  (extracted)

On the extraction, setup at SS is -113.9 ps with -2.0 ns TNS, against
-19.7 ps on the global-route estimates: the gap is larger than r14's (-9.7
against -85.0 ps), and the paths behind it were not read in this record. The
ECO's clock and setup steps are meant for this residue (on r14 the clock step
took the macros' write slack from -85.0 to -6.9 ps).

Rebuilt from a clean cache
--------------------------

The build cache was lost between sessions, so ``make gds`` rebuilt r18 from
commit 8269a71 (the flow of b159502, with commit 45f4414's ECO) in an empty
cache. Every stage repeated r18's figures exactly, from the stitched
database's WNS of 11.1 ps to the router's counts (111,862 after iteration 0,
none after iteration 13) and the extraction's -113.9 ps, so the stages are
deterministic with their pinned thread counts. The host ran them faster than
in r18's session: the tree stage's hold repair took 2,708 s (7,100 s in r18),
global route 589 s (1,143 s) and the route stage 3,562 s (7,468 s).

Extracted setup paths
---------------------

``scripts/worst_paths.tcl`` on the routed database and its extraction
(SS, SDC read after the SPEF) splits each endpoint's path into the arrival at
its start pin, the data delay and the capture clock. The 300 worst
endpoints, by group (endpoints, worst slack in ps):

.. code-block:: text

    u_datapath.u_fpu_stage                  15   -113.9
    g_thread.u_grf_bank.u_odd               21    -59.0
    g_thread.u_grf_bank.u_even              34    -56.6
    u_datapath.u_r0_buffer                 151    -33.1
    u_issue.u_branch_port                   54    -14.2
    u_issue.g_thread                         2     -8.7
    u_datapath.g_sequencer.u_operand_seq    19     -5.3

The two worst are FPU stage operand bits fed from thread 0's read routing
select (``route_odd_q[1]``): 1,086 ps of data, of which the select's buffer
tree takes 76 ps and 119 ps of wire on two of its nets (36 and 43 ps on the
placement estimate) and an AO221x1 drives 24 fF alone at 226 ps of slew. The
macros' write data from the return queues' read selects miss by up to
-59.0 ps: against the placement estimate of the same database their data
delay grew by 40 to 90 ps, while their launch and capture clocks each moved
by about 12 ps. The r0 buffer's data, behind its load enable from
``dispatch_valid``, misses by -33.1 ps (-21 to -25 ps on the estimate).

Whether the estimate is low across the board was measured on 4,189 signal
nets of 40 um or more half-perimeter (one in four), driver to slowest load,
placement estimate against extraction:

.. code-block:: text

    half-perimeter   nets   estimate   extracted   extracted / estimate
                            mean ps    mean ps     median   90th pct.   of sums
    40-60 um         1,136    10.2       15.3       1.30      2.07       1.49
    60-100 um        1,247    18.0       21.9       1.16      1.61       1.22
    100-150 um       1,029    29.4       30.7       1.01      1.38       1.04
    150-250 um         764    53.2       50.9       0.95      1.25       0.96
    all              4,189                                               1.09

The estimate is close for long nets and about a fifth low for short ones, so
a scale on the wire resistance and capacitance would not remove the gap. The
misses come from the tail: nets that the router detoured in the band between
the columns (the 90th percentile is 1.4 to 2.1 times the estimate), which
add up along the write and read buses' long paths. The cure is at the
paths: the r0 buffer's enable (run r19) and repair on the extraction in the
ECO.

ECO
---

``make gds`` went on into the ECO from the rebuilt routed database, with the
marker rounds of commit 6413668 in its setup step.

.. code-block:: text

    eco_clock  clock before: WNS -113.9 TNS -3830.2 ps (extracted, new nets estimated), 523 electrical, 0 DRC markers from the route stage
    eco_clock  eco_clock setup WNS  -113.9 TNS   -2811.8 ps (slow, estimated)  changed cells 11  nets unrouted 22  591 s
    eco_hold   hold before: WNS -27.2 TNS -1372.5 ps (extracted, new nets estimated), 229 electrical, 0 DRC markers from the route stage
    eco_hold   eco_hold hold WNS    -0.1 TNS      -0.1 ps (fast, estimated)  changed cells 1572  nets unrouted 3122  1137 s

The clock step delayed eleven macros' clocks (write slack from -59.0 to
-13.8 ps at worst, read slack 99 ps or more) and moved no port register: the
worst lay 17.8 ps after the register mean by midway arrivals (45 ps
allowed). The hold step repaired FF hold from -27.2 ps to -0.1 ps on
estimated new nets with 1,572 changed cells. The setup step's repair, on the
extraction with new nets estimated, ended at -19.9 ps (from -113.9 ps) with
15 buffers, 45 resized cells (33 of them threshold swaps) and pin swaps on 10,
and its incremental route began with 3,379 nets without wires.

The router stopped three times in its pin access on scan flops' SE pins
(DRT-1231), and each restart unwired the pin's net and 37 to 75 signal nets
within a micron. Its counts then levelled off, as in r14's trial:

.. code-block:: text

    iteration      0       1       2       3       4       5       6   ...     12
    markers   38,240  23,746  22,944  21,759  21,628  21,618  21,585  ...  21,579

    by layer: M3 5974, M2 5773, M4 4530, M5 2222, M6 1770, V4 438, V3 325, ...
    by type:  Short 9915, Lef58EolKeepOut 6035, Corner Spacing 2134, Metal Spacing 1350, ...

The 21,579 markers lie over the whole die, thickest in the band between the
columns (up to 781 in a 20 um tile), and nearly half are shorts, up to M6.
From iteration 3 each pass took about a minute and changed almost nothing.
The marker round of commit 6413668 then unwired the 6,548 signal nets named
in the last report: 108,309 markers after its iteration 0, 39,884 after
iteration 1, and in iteration 2 it stopped on DRT-1231 at another SE pin,
which the round did not restart on, so the stage failed and r18 has no final
layout. The ECO's route is now one procedure that restarts on DRT-1231 for
the first run and for each round alike, the first run stops at iteration 6,
one marker round follows, and should markers still be left every signal net
loses its wires and is routed again from its guides with the route stage's
cap of 20 iterations (the route stage itself ended clean after iteration 13
on this placement). That last step gives up the ECO's aim of keeping the
other nets' wires, which the incremental router has not been able to route
around on r14 or r18; its figures will be on a new extraction. It has not
run yet.

Trial layout before the ECO
---------------------------

``make preeco`` finished the routed database and streamed its GDS in a
folder of its own, and the sign-off judged it there
(``signoff run signoff/tcu.toml --only routing,drc,lvs -D layout=build/preeco``):

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 261 s
            fail pending/*: nothing fails under the pending row tcu:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1251 s
            fail pending/*: nothing fails under the pending row tcu:routing: remove the row

Both checks pass every item of their own on the router's layout; each fails
only because its pending row has nothing left under it. LVS traced no short
(r11: 384, VDD to VSS among them), and the routing check's fresh router
check, opens, shorts and die items are clean.

Not run
-------

No final layout, GDS or full sign-off of r18: the ECO's setup step failed in
its marker round. r18's RTL is no longer main's (run r19 changed the r0
buffer), so its layout will not be signed off; the ECO's changed route runs
next on r19's routed database.
