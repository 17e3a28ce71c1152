r16: fences for the read select logic, and the tree stage's hold cap at 10%
===========================================================================

Run r16 is built from commit 684ef62 by ``make route`` in the build cache of
run r15 (same RTL and netlist, so synthesis, floorplan, taps, grid and scan
were kept). Against r15 it changes two things: global placement runs in two
passes with a fence for each macro column's read select logic (commit
80b854c), and the tree stage's hold repair may add up to 10% new cells
instead of 5% (commit 5e9afd0). Its global placement ran first as a trial in a
scratch folder with the committed script and the same inputs, and that
database was taken into the build with the stage's stamp; every later stage
ran under make. The run was stopped in global route, after its tenth extra
congestion iteration, once a global route of its own clock tree database had
shown where the overflow lay; a second start of that global route was
stopped in its fourth extra iteration when run r17 took the build. r16 has
no routed database.

Why fences
----------

Run r15's router stalled at x = 80 to 120 um, y = 40 to 160 um, where the
global placer had piled the loads of the macros' read data nets. Counted in
10 x 40 um bins of r15's global-route database (west column's loads / east
column's loads), the pile was:

.. code-block:: text

    x (um)       70        80        90        100
    y 80-120   506/0    925/81    431/408    60/228
    y 120-160   46/0    377/2     541/304   312/409

So the west column's read select of threads 1 and 2 had moved 50 um east of
its macros, into the band's middle, where the east column's met it. Three
cheap changes were tried first, each a global placement on r15's scan
database in a scratch folder, judged by the same bins:

* a second relief screen over x = 70 to 115 um, y = 40 to 160 um at 60%: the
  pile moved west (up to 684 west loads at x = 60 to 70 um);
* padding of 3 sites on each side of the 10,694 read data loads
  (``set_placement_padding -instances``): the bins came out as r15's, so the
  global placer does not read that padding;
* routability-driven placement: the placer reported no inflation
  (``GPL-1012``, +0.00%), and the bins came out as r15's.

The fences (commit 80b854c, the plan's floorplan section) keep each column's
read data loads within 40 um of its hold room: a first placement for
wirelength only, then fences whose members are the loads and every cell that
the first pass put inside them, then the timing-driven placement, then the
fences are removed. The global placer counted the area of every soft
blockage in the core against each fence (``GPL-0301``, 6,153 um2 wherever
the fence lay, measured with fences at two places and two member counts), so
the second pass lifts the hold rooms and keeps only the screen's part
outside the fences, and restores both after it.

Placement and tree
------------------

.. code-block:: text

    r16 global_place   cells 131588  SLVT     0  std area   17936.8  utilization  58.1%  WNS    -17.5 ps  TNS     -432.2 ps
    r15 global_place   cells 133234  SLVT     0  std area   18171.1  utilization  58.4%  WNS   -171.7 ps  TNS  -158583.9 ps
    r16 stitched       cells 132373  SLVT    90  std area   18142.0  utilization  58.4%  WNS     14.5 ps  TNS        0.0 ps
    r16 cts_tree       cells 135835  SLVT   511  std area   18877.2  utilization  59.6%  WNS    -19.2 ps  TNS     -462.1 ps
    r15 cts_tree       cells 134449  SLVT  1977  std area   18780.8  utilization  59.4%  WNS    -63.7 ps  TNS    -1882.7 ps
    r16 cts      hold WNS     4.7 TNS       0.0 ps (fast)  skew -112.2 ps  latency 256.5 ps  hold buffers 10907  cells 146754  1491 s

Timing came out better at every stage: the second, timing-driven pass
started from a placement that already had the read data loads beside their
macros. After the tree the worst endpoints are the r0 buffer's data
(-19.2 ps); the head gate clones that led r15's list (DR-28) are not among
them. With the cap at 10%, the tree stage's hold repair ended at +4.7 ps at
FF with no negative slack, after 10,907 buffers (r15: -44.7 ps after 6,724
at the 5% cap), so the ECO's hold step should have only a residue left.

Bins of read data loads after the second pass:

.. code-block:: text

    x (um)       60        70        130       140
    y 40-80    245/0     579/0     100/422     9/702
    y 80-120   854/0     772/0     121/525    58/859
    y 120-160  222/0     690/0      91/520    64/555

The loads left the band's middle, but they lie along each fence's inner edge,
where the pull of the merge and staging logic holds them.

Global route: overflow at the east fence's inner edge
-----------------------------------------------------

The route stage's global route went into extra congestion iterations and
had not ended after ten of its 50 (about 40 minutes). A global route of the
same tree database with three extra iterations, run alongside, left:

.. code-block:: text

    M2  overflow 1233   M3  29   M4  1055   M5  29   M6  623   M7  12   total 2981

Its 1,725 congested cells, counted in 20 um tiles, lie at x = 120 to 140 um,
y = 60 to 160 um (1,173 of them), against the east fence's inner edge and the
pile of east read select logic there, and over the east column on M6 (x =
180 to 200 um, y = 100 to 200 um). The same global route on the placements
alone, before the tree, gave 1,911 for r16's and 1 for one with r15's single
pass (the padding trial above, whose bins equal r15's). The fences therefore
made global routing worse where the east-edge nets cross toward the band: the
pile moved from the band's middle to the east fence's edge, in the path of
the 1,762 east-edge nets. The run was stopped there, since a detailed route
would start from that overflow.

Placement variants judged at global route
-----------------------------------------

Each variant below is a global placement on r15's scan database in a scratch
folder, followed by a global route of that placement alone (no tree, no
repair) with three extra congestion iterations. WNS is the placement
stage's own figure at SS; the largest bin is the most read data loads in one
10 x 40 um bin.

.. code-block:: text

    variant                                   WNS (ps)   largest bin   overflow
    one timing-driven pass (r15's)             -190.6     925 (x 80)          1
    second relief screen at x 70 to 115         -64.1     684 (x 70)          0
    fences for both columns (r16)               -17.5     859 (x 140)     1,911
    west fence only, no padding in pass 2       +16.2   1,463 (x 60)      2,455
    west fence filled to 55%, screen fenced    -164.8   1,563 (x 60)      2,968

The west-only fence with padding, as in r16, stopped in its second pass
with ``GPL-0301`` (107.3%): without the east fence, the whole relief screen
counts against the west fence. In every fenced variant the loads packed
along the fence's inner edge, and global routing overflowed there, on the
horizontal layers (M2, M4, M6), where the read select's outputs leave toward
the band and the east-edge nets cross. The single pass and the second screen
routed globally without overflow (the second screen's route took 20 minutes,
the others six to eight); the single pass's detailed route stalled in r15.
The second screen, with its largest bin near r14's (622), is the form that
main carries next (commit ad96a14, run r17); the fences are gone from main.

The ECO's route restart on run r14's layout
-------------------------------------------

With the route stage's database unfinished, the ECO's setup step was tried
again on run r14's routed layout (its hold step's database from run r15's
trial), with the restart of commit 684ef62: after ``DRT-1231`` the signal
nets of the stuck cell and of every cell within 1 um lose their wires, not
the stuck pin's net alone. The router stopped once on the FPU queue
register's SE pin (54 nets unwired), once on the two SE pins that had stopped
the earlier trial (77 and 62 nets), and then passed iteration 0 with 28,992
markers, iteration 1 with 14,375 and iteration 2 with 13,894. The three
nets named in those errors (``net59766``, ``net59829``, ``net59908``) are new
scan-enable nets of the setup step's slew repair, so these pins belong to
nets that the ECO changed after all.

The route then stopped converging: iterations 3 to 5 took the count to
12,555 (12,601, 12,563, 12,555), and iterations 6 to 12 ended in under a second each with the same
12,554 markers, spread over the whole die (shorts 5,734, end-of-line
keep-out 3,351; M3 4,095, M2 3,736), many between a new net and an old one.
The step ended after 5,843 s with setup WNS -69.5 ps, TNS -722.4 ps on the
new extraction, 66 electrical misses (slew on clock gate SE pins) and those
12,554 markers. Run r12's incremental passes had levelled off the same way
near 10,000. An incremental detailed route over about 1,200 changed nets and
their neighbourhoods does not converge on this design; the route stage, which
routes every net from its guides, ended clean in r14. So the ECO has to stay
small enough for the incremental route (the tree stage's hold repair, now
complete, takes most of its former work), or route every net again at the
cost of a route stage. This is a trial on r14's layout with the flow scripts
of main, not a run of main.
