Run r23: issue-rate mends, core margin, gate drive and scan budgets
====================================================================

Run r23 lays out RTL e343de4, which mends three of the block's own issue rules
for the FPU and EM issue rate (design review DR-43, run record of the
issue-rate bound). Three flow changes, each of which needed a new layout, go
into the same run:

* The core margin is 0.54 um instead of 1.08 um. The mends add about 214 um2
  of cells (14,627.7 against 14,413.4 um2 after synthesis), which on the fixed
  outline gave a starting utilization of 52.82%, outside the 52% plus or minus
  0.5 of the floorplan check. The new margin gives 52.36%.
* The tree stage makes every clock gate and clone an ICGx5 and halves a group
  again while its estimated load is over 18 fF (``flow/cts.tcl``). On r22's
  final layout, clock-gate groups of up to 34 registers behind ICGx2 gates gave up
  to 127.6 ps of clock slew at TT against 60 ps.
* The functional SDC gives the 32 scan ports the west edge's 530 ps.

The run was started from synthesis with ``make gds`` on commit 7ea3555, and
its tree stage was run again on 1e1b006 with the gate drive rule. A first
version of the rule (ICGx8DC above 15 registers) was dropped before its tree
stage ended, because on r22's tree database the DC gates' longer enable setup
failed 18 enable checks at SS by up to 29.2 ps.

Figures
-------

Setup at SS, placement estimates up to the tree, hold at FF:

============ ======== ========= ====== ========== ======= ================
Stage        WNS (ps) TNS (ps)  Hold   Area (um2) Cells   r22 WNS (ps)
============ ======== ========= ====== ========== ======= ================
global place -100.5   -69,199.8 n/a    18,163.1   131,971 -60.1
placed       +6.7     0         n/a    18,354.0   132,440 +7.0
stitched     +9.5     0         n/a    18,393.3   132,892 n/a
tree, setup  -3.8     -6.8      n/a    n/a        131,780 -0.2
tree, hold   n/a      n/a       +4.8   19,827.7   144,839 n/a
global route -6.1     -26.4     n/a    n/a        n/a     -1.6
detail route -50.8    -1,167.7  n/a    19,880.7   145,385 -56.5
============ ======== ========= ====== ========== ======= ================

The detail route row is on the route stage's own extraction. Global routing
ended with no overflow. The detailed router stopped at its iteration limit with
29 markers (13 metal spacing, 8 end of line, 6 end-of-line keep-out, a corner
spacing and a short), where r22's route stage reached none after 14
iterations; its markers fell from 96,212 in the first iteration to 154 after
the twelfth and stayed there for two more before falling to 29. The ECO
rounds route every net again from its guides, so the route stage's markers
are not the final layout's.

.. image:: r23_routed.png
   :alt: Run r23 after its route stage: macro columns at the west and east edges, signal wires between them

Global placement starts 40 ps further behind than r22's, on the send stage's
instruction registers and the operand sequencers' register lists, which the
grant reaches, and the placement repair closes it as before. The tree stage
split 109 gates into 1,325 clones, all ICGx5, and added 7,948 hold buffers
(8,708 on r22). ``make clock-slew`` on its database reads at most 36.5 ps of
clock slew at TT, with none of 20,921 register clock pins over 60 ps
(placement estimates; r22's tree database read 121.2 ps and 3,257 pins).
``make clock-arrivals`` at SS puts the gated registers' mean 4.5 ps after the
ungated ones' and every port register within 22.2 ps of the mean.

First ECO round
---------------

The ECO's steps before its route, on the route stage's extraction with new
nets estimated (``build/flow/reports/figures.txt``):

=============== ===================================== ==============================
Step            Before                                After
=============== ===================================== ==============================
hold, FF        -32.1 ps, TNS -1,637.5 ps             -0.4 ps, 7,561 cells changed
shift hold, FF  -50.8 ps                              +10.0 ps, 326 cells changed
shift hold, SS  +17.9 ps                              +17.9 ps, no change
setup, SS       -16.6 ps, TNS -308.8 ps, 328 slew     -27.2 ps, TNS -212.0 ps, 128
                or capacitance misses                 misses, 67 cells changed
=============== ===================================== ==============================

The setup step again judges its new nets by estimates, which in r22 read half
the routed resistance on long nets, so the second round's split step is
needed as before.

Not yet run
-----------

The ECO's route step and second round, the final layout, its GDS and views,
and the sign-off. Until
they run, every layout figure in the README is r22's.
