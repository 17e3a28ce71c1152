r7: first pass to global routing
================================

The RTL of commit 1f8c567 (message return credits and the reset changes) went
through synthesis, placement, scan stitching and the clock tree stage with
gate clones (run r6), and then into global routing. The run stopped there:
global routing overflows far beyond what detailed routing can clear, so there
is no routed database, GDS or full sign-off verdict yet.

=============== ======= ========== =========== ==========================
Stage           Cells   WNS (ps)   TNS (ns)    Note
=============== ======= ========== =========== ==========================
synthesis       113,667 n/a        n/a         ABC area script
floorplan       103,531 n/a        n/a         die 213.948 x 299.430 um
placed          129,392 +7.2       0           ideal clocks
stitched        130,107 +10.1      0           16 chains
tree, repaired  133,133 -109.5     -43.1       setup at SS, capped repair
=============== ======= ========== =========== ==========================

Clock tree
----------

Before repair the tree stood at WNS -238 ps and TNS -128.8 ns at SS. The
capped setup repair took it to -109.5 ps. The tree's skew is 305 ps and its
mean latency 436 ps. The clones did not end up next to the registers in
time: the tree builder still puts a clone's clock pin at an arrival of its
own guess, because the nets below the clones have no tree and it finds no
path through them (CTS-0179). In the worst path a clone's clock arrives at
359 ps against 481 ps at the registers of its enable's source. The remaining
misses are clone enables, the write data of the GRF macros, and operand
sequencer registers fed by gated registers, which are late by a gate delay.

Hold
----

At FF, 8,602 endpoints missed hold after the tree (WNS -121.0 ps, TNS
-85.1 ns). Almost all are D inputs, not scan links. The worst are the r0
buffer's data registers, fed straight from ``dispatch_data``, whose clone is
clocked about 125 ps after the registers that the port budget refers to.
Hold repair inserted 6,389 buffers in 6,350 iterations and reached TNS
-20.4 ns with the worst endpoint unchanged at -102.7 ps, and it was stopped by
hand, so no database was kept. ``-max_iterations`` does not bound the hold
repair in this version.

Global routing
--------------

Global routing of the tree database overflowed in its first pass, and the
overflow iterations took about 2.5 minutes each without converging::

  Layer     Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
  M2         1117632    724411     64.82%       12 /  2 / 56726
  M3         1559072   1078746     69.19%        1 / 24 / 79284
  M4         1195248    739758     61.89%       11 /  1 / 62596
  M5         1351114    714884     52.91%        2 / 11 / 36354
  M6         1004363    564986     56.25%        8 /  1 / 23853
  M7          982421    433936     44.17%        1 / 13 / 12609
  Total      7209850   4256721     59.04%       35 / 52 / 271422

The overflow sits over the macro field and its channels (x from 20 to 160 um,
y from 20 to 220 um), in both directions, with the GRF read nets and the read
chain on nearly every overflowing edge. The macros block M1 to M4, so east-west
wires over a column have only M6, and the channels of 7 and 12 um also carry
the bank logic placed there. A second try with the layer adjustment lowered
from 0.25 to 0.10 was still iterating after five rounds and was stopped.

Not run
-------

Detailed routing, the ECO stages, fill, GDS, the hand-off views and the full
sign-off were not reached. On the tree database, the sign-off command's
structure, crossings, equivalence, gate simulation and size checks pass. Its
``rtl`` check fails: 366 of 20,649 registers, all in the six operand
sequencers, have next states that differ from the RTL in its random runs
(the register ``pipe[0]`` of each sequencer has a counterexample). The gate
simulation of every bench run passes on both netlists, so the difference lies
outside what the bench reaches. Synthesis had recoded that register as a
one-hot state machine (yosys's fsm pass; ``fsm_detect`` finds no other
register in the design). With the register marked ``fsm_encoding = "none"``
and the RTL synthesized again (113,724 cells), ``rtl`` and ``equiv`` pass on
the netlist of its floorplan database, with 96 of 66,463 compare points
resting on 20,000 random cycles rather than a proof.
