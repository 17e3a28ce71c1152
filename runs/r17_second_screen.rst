r17: a second relief screen over run r15's pile of read select logic
====================================================================

Run r17 is built from commit ad96a14 by ``make route`` in the build cache of
run r16 (same RTL and netlist, so synthesis was kept and the flow reran from
the floorplan, whose settings changed). Against run r15 it changes two
things: a second relief screen over x = 70 to 115 um, y = 40 to 160 um at
60%, where r15's placement had piled the read select logic of both macro
columns and its router stalled, and the tree stage's hold repair cap of 10%
(commit 5e9afd0). Global placement is one timing-driven pass again, as in
r15; run r16's fences are gone (runs/r16_read_select_fences.rst).

The tree stage's hold repair was stopped after 80 minutes, when the reading
below changed the tree stage's script, so r17 has no clock tree database,
global route or routed layout. The stages up to stitching are in the build
cache with their stamps; the tree stages rerun with the changed script.

Placement
---------

The global placement repeated the scratch trial of run r16's record in cell
count and slack (129,424 cells, WNS -64.1 ps, TNS -22,492.1 ps).
Read data loads by 10 x 40 um bin (west column / east column) at x = 60 to
100 um, against r15:

.. code-block:: text

    x (um)            60        70        80        90
    r15 y 80-120    219/0     506/0    925/81    431/408
    r17 y 80-120    495/0     684/0    502/70    247/182

A global route of this placement alone, with three extra congestion
iterations, ended without overflow (20 minutes; r15's placement: 1).

.. figure:: r17_placed.png
   :width: 300

   Run r17's global placement, drawn by the flow's stage report with the
   placement density heat map: both relief screens show as the lower-density
   areas west of the east column (x = 112 to 172 um) and in the band's middle
   (x = 70 to 115 um, y = 40 to 160 um).

.. code-block:: text

    global_place   cells 129424  SLVT     0  std area   17745.2  utilization  57.8%  WNS    -64.1 ps  TNS   -22492.1 ps
    repair_place   cells 129968  SLVT    68  std area   17956.8  utilization  58.1%  WNS     10.2 ps  TNS        0.0 ps
    stitched       cells 130395  SLVT    81  std area   17993.9  utilization  58.2%  WNS     11.1 ps  TNS        0.0 ps
    cts_tree       cells 134076  SLVT   508  std area   18743.6  utilization  59.3%  WNS    -20.2 ps  TNS    -2147.0 ps

After the tree and its setup repair, WNS is -20.2 ps (r15: -63.7 ps,
r16: -19.2 ps), with more negative slack left than in r16 (-2.1 ns against
-0.5 ns).

Hold repair at the tree stage
-----------------------------

The hold step found 6,421 endpoints missing hold at FF (r16: 6,667), TNS
-29.3 ns (r16: -42.0 ns), and repaired them far more slowly than r16's:
r16's whole stage took 1,491 s for 10,907 buffers and ended with no negative
slack, where r17's reached -5.6 ns TNS after about 3,100 iterations and
4,207 buffers (48 minutes) and then stayed there: after 5,450 iterations and
6,568 buffers it stood at -5.47 ns, with the fetch word's port input
``u_fetch.word[126]`` at -37.7 ps from its 400th iteration on. The step does not
check setup (``-allow_setup_violations``), so the larger setup TNS that the
tree stage left does not explain it, and the cause was not found in this
run. The stage was stopped when the work ended, and it reruns from the tree
database in the next build.

The port budgets' reference register
------------------------------------

That endpoint's path at FF on r17's tree database, read in a session of its
own: the fetch word's port input arrives through its port buffer at
245.1 ps, against a register clocked at 288.1 ps, so it misses hold by
56.3 ps before repair. The SDC sets the port delays from the register whose
clock arrives nearest the mean (``at_mean_arrival``), chosen when the SDC is
read. Every post-tree stage of the flow read the SDC before estimating any
wire, so the reference was chosen on ideal wires. Read again after the
estimate, the reference moved from an EM stage register to an instruction
buffer register, and hold at FF went from WNS -56.3 ps, TNS -29.3 ns to WNS
-50.5 ps, TNS -24.1 ns. The sign-off extracts first and reads the SDC after,
so the flow's port budgets differed from the sign-off's by about 6 ps here.
Commit b159502 reads the SDC again once the wires are estimated (tree and
route stages) or extracted (ECO). With it, the tree stage reran from the
stitched database (run r18, in the build cache): setup after the tree at
WNS -20.3 ps, TNS -1,327.6 ps (r17: -2,147.0 ps), and a hold step that started
from 6,282 endpoints at WNS -50.5 ps, TNS -24.1 ns and reached -31.9 ps,
-10.7 ns after 1,010 iterations and 1,607 buffers in about three minutes,
where r17's took about 20 minutes to its 1,200th iteration and never moved
the fetch word input past -37.7 ps. Why the reference choice changed the
repair's speed was not read. The session ended with that step running, so
its end is for the next build.
