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

Not run
-------

No ECO, finishing, GDS, DRC deck, LVS or sign-off ran on r18 in this record.
The routed database is in the build cache with its stamp, so ``make eco``
starts from it.
