r15: macro clocks aimed at the register mean, and a clock step in the ECO
=========================================================================

Run r15 is built from commit 910625a by ``make stitch`` and ``make route`` in
the build cache of run r14: the RTL of commit 636d69f (the fetch word follows
its port every cycle) reran the flow from synthesis. Against run r14 it
changes two things: that fetch word, and the tree stage's aim for the macros'
clock pins, which moved from 30 ps before the register mean to the mean
itself, from taps within 120 um of each pin (DR-26). The ECO's new clock step
and its legalization fallback (commits 929389c and df25163) were tried on
run r14's routed database while r15 ran, and are recorded here as well.

Why the macro aim moved
-----------------------

On the extraction of run r14's routed layout (its ``route.spef``, read over
placement estimates in an OpenROAD session at SS), the registers' mean late
arrival was 438.4 ps, 19 ps later than the tree stage's estimate of 419.0 ps,
while the macros came 0 to 49 ps earlier than estimated. The macro that moved
most, thread 3's even bank, hung from a trunk net 227 um away. Per macro, late
arrival of the clock pin, and the worst setup slack of its write inputs and
of its read outputs:

.. code-block:: text

    macro          tree stage  routed    write     read
    thread 0 even    396.4     387.8    -51.62     85.68
    thread 0 odd     374.3     358.4    -49.46    226.12
    thread 1 even    391.6     385.0     -3.02    291.34
    thread 1 odd     438.5     419.2     39.61    249.76
    thread 2 even    365.0     365.0    -26.08    349.21
    thread 2 odd     414.2     396.3     -4.59    304.77
    thread 3 even    400.0     350.7    -85.04    364.18
    thread 3 odd     388.1     381.9    -44.31    378.02
    thread 4 even    389.9     383.5    -23.69    422.42
    thread 4 odd     392.6     374.6    -11.59    425.67
    thread 5 even    366.1     361.3    -33.51    374.35
    thread 5 odd     373.5     379.9    -15.89    290.13

So the macros sat 19 to 88 ps before the register mean where the plan wanted
30, every write side but one missed, and every read side had 85 ps or more to
spare. The tree stage now aims at the mean. In r15 its estimate put the
twelve macros between 10.7 ps after and 8.1 ps before the mean of 410.5 ps
(r14: 19.5 ps after to 54.0 ps before):

.. code-block:: text

    [INFO FLW-0041] g_thread\[3\].u_grf_bank.u_even.u_ram/clk from clknet_4_12_0_core_clk, 103 um away
    slow corner: clk registers 410.5 ps, axi_clk registers 459.3 ps, macro target advance 0.0 ps
    g_thread[5].u_grf_bank.u_odd.u_ram            arrival   421.2 ps  advance  -10.7 ps
    g_thread[0].u_grf_bank.u_even.u_ram           arrival   402.4 ps  advance    8.1 ps

The ECO's clock step, tried on r14's routed layout
--------------------------------------------------

The estimate will miss again, so the ECO now measures the macros on the
routed extraction before anything else (``ECO_STEP=clock``, at SS). Arrivals
are taken midway between early and late, as the sign-off takes the register
mean. A macro whose write inputs miss setup gets a chain of BUFx2 cells before
its clock pin, for half the difference between its read and write slack and
at most 10 ps past the register mean; each chain is measured and lengthened
until it is within half a buffer of its aim. On r14's routed database:

.. code-block:: text

    [INFO FLW-0100] g_thread[3].u_grf_bank.u_even.u_ram/clk at 328.0 ps (register mean 409.5), write slack -85.0, read slack 346.0 ps
    [INFO FLW-0101] g_thread[3].u_grf_bank.u_even.u_ram/clk trimmed to 411.1 ps (register mean 409.5), write slack -6.9, read slack 276.2 ps
    [INFO FLW-0101] g_thread[0].u_grf_bank.u_even.u_ram/clk trimmed to 410.6 ps (register mean 409.5), write slack -6.0, read slack 34.9 ps

The same step moves port registers that lie more than 45 ps after the mean
(sign-off allows 58.8 ps) from their leaf net to the net that feeds the
leaf's buffer, at most twelve to a feed net, and renames both nets so that
they take placement estimates instead of the old extraction. On r14 the r0
buffer's data registers were the late ones:

.. code-block:: text

    [INFO FLW-0103] port registers of clk: worst 60.4 ps after the mean (midway arrivals, target 45.0 ps)
    [INFO FLW-0105] u_datapath.u_r0_buffer.data[54]$_DFFE_PP_/CLK: 60.4 ps after the mean, moves from clknet_leaf_4_core_clk_regs to clknet_6_10__leaf_core_clk_regs (35.3 ps earlier at the buffer)
    [INFO FLW-0106] 16 port registers moved; worst now 53.1 ps after the mean
    [INFO FLW-0081] 17 cells new, resized or moved; 28 nets lose their wires
    eco_clock setup WNS   -64.3 TNS   -5142.6 ps (slow, estimated)  changed cells 17  nets unrouted 28  1419 s

The worst setup path after the step (-64.3 ps, new nets estimated) no longer
ends at a macro: it runs from thread 0's read route select register
(``route_even_q[2]``, an SDFHx1 driving 29 fF with 370 ps of slew) through
two buffers of 29 and 24 loads into the FPU stage's last staging register.
Setup repair does not resize scan flops here (``SDF*`` is barred), so that
net is left to the setup step's buffering.

Placement, tree and global route
--------------------------------

.. code-block:: text

    [INFO FLW-0011] die 214.056 x 299.700 um (aspect 1.4001), core 63047.5 um2, cells 14386.8 um2, macros 18673.2 um2, utilization 52.44%
    [INFO GPL-0023] Placement target density:       0.5700
    placed         cells 130488  SLVT   588  std area   17996.5  macro area  18673.2  utilization  58.2%  WNS      8.5 ps  TNS        0.0 ps
    cts_tree setup WNS   -63.7 TNS   -1882.7 ps (slow)  skew 183.7 ps  latency 382.9 ps  setup repair cells 295  SLVT 1.5% of 129374  1358 s
    cts      hold WNS   -44.7 TNS   -5720.3 ps (fast)  skew -119.9 ps  latency 245.6 ps  hold buffers 6724  cells 141185  458 s
    [INFO FLW-0051] global route: overflow 0, setup WNS -14.0 ps, TNS -79.9 ps (slow)

After the tree the worst setup endpoints are thread 5's head gate clones
(-63.7 ps, DR-28), a path of about 30 gates from the scoreboard through the
issue choice into the gate's enable, against a gate clock 143 ps ahead of the
launching register. Repair at global route brought them back: the worst
endpoints there are the r0 buffer's data (-14.0 ps) and a front gate clone
(-4.6 ps), with r14 at -9.7 ps. The tree stage's hold repair stopped at its cap
of 5% new cells (6,724 buffers) with the fetch word's port inputs worst
(-33.7 ps at FF), as in r14.

Detailed route: stopped in iteration 6
--------------------------------------

The router's marker counts after each iteration, against r14's:

.. code-block:: text

    iteration        0        1        2        3        4       5
    r14        110,336   42,046   39,147    5,137      917     197
    r15        127,384   64,105   62,286   24,666   15,896  12,069

15,281 of r15's 15,896 markers after iteration 4 lie in x = 80 to 120 um,
y = 40 to 160 um, mostly M2 end-of-line keep-out and shorts, and a third of
them (5,058) name a macro read data net (``even_rd``, ``odd_rd``); in r14
the same count was 290 of 917. Cell area in that strip is lower in r15 than
in r14 (37% to 45% of the tile against 40% to 47%), so density is not the
cause. The loads of the 3,072 read data nets are: counted by 10 um column
and 40 um row of the global-route database, the east threads' read select
logic sat in x = 120 to 170 um in r14, inside the relief screen and beside
the east column's pins, and in x = 70 to 115 um in r15, west of the screen,
with up to 1,006 loads in one 10 x 40 um bin (r14's most: 622). The global
placer pushed the east banks' read select out of the screen in this netlist
and not in r14's, so the screen that cleared the east climb in r14 made a
pile of read data wires 50 um west of it in r15.

With about 10 to 30 minutes an iteration and the count falling by a quarter
each time, the route stage would have ended near iteration 20 well after
the session's end, and its database is written only at the end, so the
stage was stopped in iteration 6. r15 has no routed database. The cause is
for the next run: the read select logic of each bank belongs beside its
macro column, whatever the screen does to the cells around it.

The ECO's hold and setup steps, tried on r14's routed layout
------------------------------------------------------------

The same trial continued from the clock step's database. The hold step at
FF inserted 3,486 buffers (its cap is 1% of the instances, fill included),
and legalizing them in the filled rows took four forms of the step:

* Fill cleared 1 um around each new cell, then 2, 4 and 8 um around all of
  them: 40, 27, 20 and 18 buffers found no site (DPL-0036). The first of the
  18 lay at x = 17.9 um, over a west-column macro, where the repair had put
  it beside the macro's pin.
* The last resort (free the cells near each unplaced one) first found none
  to free, because it looked at the unplaced cells' positions after the
  failed legalization; with the repair's own positions, and such cells moved
  off the macros first, it freed 5,533 and legalization passed, moving 2 of
  them.
* Refilling all the cleared room with plain fillers, by script, had not
  ended after 14 minutes (most of the time in creating instances).
* The form kept (commit c454112) takes all fill out before legalization
  and puts it back with the route stage's filler placer afterwards, which
  places the same cells in every gap the ECO leaves alone: legalization
  passed at the first try.

.. code-block:: text

    [INFO RSZ-0032] Inserted 3486 hold buffers.
    [INFO FLW-0081] 3486 cells new, resized or moved; 6968 nets lose their wires
    [INFO FLW-0088] 203997 fill cells back in the rows
    eco_hold hold WNS   -15.3 TNS    -136.4 ps (fast, estimated)  changed cells 3486  nets unrouted 6968  764 s

So the hold step changes only its own cells, but 3,486 of them are not the
residue the plan wants: the tree stage's hold repair stops at its cap of 5%
new cells (6,724 buffers in r15, with -44.7 ps left), and the next run raises
that cap so that the tree stage repairs hold in full.

The setup step at SS started from -64.3 ps and -5.2 ns (new nets
estimated), repaired slew on 64 nets with 78 buffers, and repaired setup to
-28.6 ps by its own measure (clock reconvergence credit off, 30 ps allowed
for it), the worst at thread 3's and 4's front gate clones (DR-28), with 49
buffers, 401 resized cells and 12 hold buffers at SS:

.. code-block:: text

    [INFO FLW-0080] setup before: WNS -64.3 TNS -5155.6 ps (extracted, new nets estimated), 429 electrical, 0 DRC markers from the route stage
    [INFO RSZ-0051] Resized 401 instances: 67 up, 0 up match, 0 down, 334 VT
    [INFO FLW-0081] 526 cells new, resized or moved; 1196 nets lose their wires

The step's incremental route stopped in iteration 0, two minutes in, on a
pin of a net that the ECO had not changed:

.. code-block:: text

    [ERROR DRT-1231] Pin u_datapath.u_fpu_queue.g_entry\[10\].data_q\[121\]$_DFF_P_/SE does not have access point

The route now unwires such a net and starts again, up to ten times (commit
656cad1). In the trial the restart passed that pin and stopped seven minutes
into iteration 0 on two more scan-enable pins (``g_thread[1].u_ibuf.head[61]``
and ``u_em_queue.g_entry[1].data_q[163]``); the trial was ended there with
the session, so it has no routed ECO result. All three pins are SE pins of
scan flops; why their access points went was not found. Candidates not yet
checked: the slew repair's 78 buffers on scan-enable nets, and the filler
placer's decaps next to routed wires in gaps where the route stage's fill had
other cells.
