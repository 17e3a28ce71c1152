r10: first routed run
=====================

The frozen RTL (commit 9718a5f) went through synthesis, placement, scan
stitching, the clock tree, hold repair at FF and global routing with its
repairs, with the macros in two edge columns (run r9), and on into detailed
routing.
Timing is at SS unless marked FF, on estimated wires up to global routing.

============ ======= ========== ============ ===================================================
Stage        Cells   WNS (ps)   TNS (ps)     Note
============ ======= ========== ============ ===================================================
synthesis    113,724 n/a        n/a          ABC area script
floorplan    103,564 n/a        n/a          die 214.056 x 299.700 um, 51.98%
global place 127,798 -65.9      -25,494.6    density 0.50
placed       127,878 +9.5       0            ideal clocks
stitched     128,590 +10.3      0            16 chains
tree         132,100 -19.8      -39.0        skew 260.5 ps, 621 repair cells
hold repair  134,743 -75.3 (FF) -27,674 (FF) 2,643 buffers, stopped at the cap of 2%; 18,681 um2
global route n/a     -15.9      -21.7        overflow 0 after 5 extra iterations
============ ======= ========== ============ ===================================================

Clock tree
----------

The tree came out far better than in run r7 (WNS -109.5 ps after the same
capped repair), because the clock gate clones now sit in a band of logic
instead of 12 um channels, and their enable nets are shorter. Before repair the
worst path still ended on a clone's enable (-339.6 ps): the enable of an
instruction buffer entry fans out to about 22 clones across the band, and the
tree builder clocks the clones early.

Hold at FF
----------

Before repair the worst hold misses were the r0 buffer's data registers
(-94.2 ps) and the fetch word registers (-92.8 ps).
Both take their data straight from input ports, whose minimum delay is zero
against the mean clock arrival (268.5 ps at FF), while their gate clones
clock them at 368.6 ps::

  dispatch_data[215] (in)                          279.95
  input178/Y (BUFx2_ASAP7_75t_L)                   294.09
  u_datapath.u_r0_buffer.data[215]$_DFF_P_/CLK     368.55 + 8 uncertainty
  library hold time                                 11.73
  slack                                            -94.15

The repair inserted 2,643 buffers, reached its cap of 2% of the cells
(RSZ-0060) and left WNS -75.3 ps and TNS -27.7 ns. The rest is left to the
ECO on the routed database.

Macro clocks against a balanced tree
------------------------------------

The macro clock pins are hung on the register tree 30 ps before the
registers' mean arrival. To see what that buys, the same stitched placement
got a second tree with the macros hung at the mean arrival (a balanced tree),
without setup repair, and hold on all 3,168 macro inputs was read at FF on
both trees with placement parasitics:

================================ ============ ============ ============= ===========
Macro clock                      Inputs       Worst (ps)   Total (ps)    Mean spare
                                 failing                                 (ps)
================================ ============ ============ ============= ===========
30 ps early (the flow)           24           -18.7        -263.1        116.1
balanced (comparison tree)       45           -48.9        -794.7        96.7
================================ ============ ============ ============= ===========

Most macro inputs have about 100 ps of hold to spare either way, because the
write data and addresses come from registers and logic several gates deep.
The plan's estimate of thousands of hold buffers for a balanced tree assumed
a driving flop next to each input. The advance halves the failing inputs and
cuts the delay to add from about 795 to 263 ps in all. Hold repair was not
run on the comparison tree, so no buffer count is given for it.

Detailed routing
----------------

Detailed routing started from the global routing without overflow, on eight
threads. Pin access took 9 minutes and each of the first iterations 37 to 46
minutes (peak memory 24.7 GB). The violation count fell slowly:

========= ========== ==========
Iteration Violations Minutes
========= ========== ==========
0         118,334    38
1         53,854     46
2         50,245     37
========= ========== ==========

After iteration 2 the violations lay almost all on M2 to M4 (where in the
band, run r11 shows: it repeats these iterations to the same counts), the
largest groups being end-of-line keep-out on M2 (15,183), shorts
on M2 (3,690), corner spacing on M3 (4,059) and metal spacing on M3 (3,208)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Corner Spacing      85   1611      0   4059      0   1669      0    137
  CutSpcTbl            0      0      0      0    703      0    335      0
  EOL                  0   3499      0   1394      0    443      0     87
  Metal Spacing        0   1458      0   3208      0    653      0     91
  Short                0   3690    249   2162     36   1183     17    146
  eolKeepOut           0  15183      0   4417      0   2419      0    405

The run was stopped in iteration 3 to try a likely cause on the same
database, so no routed database was kept, and the router's later iterations
were not reached. The placement is not dense (standard cells take at most 59%
of any 10 x 10 um bin and 41% in the median bin), but the detailed placer
packs the cells against each other without padding, and most violations lie
in the M2 pin access between neighbours. The globally routed database was
therefore legalized again with one site of padding on each side of every cell
(average move 0.1 um, largest 1.9 um), routed it globally again (no
overflow) and ran the first two iterations of detailed routing on 14 threads:

=========== ================ ==================
Iteration   Without padding  One site each side
=========== ================ ==================
0           118,334          117,046
1           53,854           53,449
=========== ================ ==================

Padding changes the count by about 1%, so crowding between neighbouring cells
is not the cause, and the flow keeps its placement. The iterations took 24
and 28 minutes on 14 threads against 38 and 46 on eight, and the peak memory
was 28.9 GB. The next routed run goes on from the globally routed database
on twelve threads, through the later iterations.
