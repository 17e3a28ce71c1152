r8: channel width and placement density against routing overflow
=================================================================

Run r7 stopped at global routing with an overflow of 271,422 over the macro
field. To find what moves it, the same netlist (synthesis of run r7) was
placed again with one or two settings changed, and global routing ran on each
global placement, with no overflow iterations, so every row is the first
pass's figure. Each took about 15 minutes on four threads. None of these
settings is in the flow yet.

=================================== ========== ========== ============ ============
Placement                           Channel    Density    Adjustment   Overflow
=================================== ========== ========== ============ ============
r7 settings                         12 um      0.62       0.25         251,284
wider channels                      24 um      0.62       0.25         216,611
lower density                       12 um      0.45       0.25         318,743
wider channels, lower density       24 um      0.45       0.25         162,651
widest channels, lower density      36 um      0.45       0.25         156,676
24 um, 0.45, routability-driven     24 um      0.45       0.25         173,062
the same, M3 to M7 derated less     24 um      0.45       0.10         75,621
=================================== ========== ========== ============ ============

"Channel" is the gap between macro columns and "Density" the global
placer's target density. "Adjustment" is global routing's derating of
M3 to M7 (M2 keeps 0.25). It changes only the model of the routing
resources, so that row shows how close the estimate is, not a placement that
routes.

Wider channels help, and a lower density helps only together with them: with
12 um channels the cells spread into the rest of the die, the wires grow and
the overflow rises. The overflow stays in the macro field in every case
(x from 20 to 160 um in the run with 24 um channels), on the GRF read and
write nets, the read chain and the bank logic beside the macro pins. The
global placer's routability mode made the 24 um case worse, and on the r7
settings it cut the placer's own overflow estimate only from 4,695 to 3,872
over eleven rounds.

With 36 um channels the overflow map shows the cause. Column A and the
channel east of it are nearly free of overflow, while columns B and C and the
strips beside their pins carry almost all of it. The largest share is
horizontal overflow in routing cells with a capacity of 6 tracks, which lie
over the macros: the macros block M1 to M4, so a wire that crosses a column
from west to east has M6 alone, shared with the grid's straps. Columns B and
C are crossed by the read chain from the columns west of them and by the FPU
and EM writeback buses coming in from the east edge, and the crossings bunch
at the heights of the macro pins and the bank logic rather than spreading over
the column. The plan counted 1,600 bits against about 2,600 free M6 tracks per
column (DR-14), which the spread estimate holds, but the wires do not spread.

One other arrangement was tried in the same way: three rows of four macros
across the die, each turned by 90 degrees so that its pins face a band of
logic (the lower two rows facing north, the top row south), with a density of
0.55. Its first-pass overflow was 279,464, no better than the columns. It sat
in the band that the middle and top rows both face, where the bank logic of
four threads meets, and over the middle row, whose vertical routing cells
have a capacity of 10. M4 also showed a local overflow of 182 tracks at the
turned macros' pins, which lie along a horizontal edge on a horizontal layer.

A second row arrangement, with the south row's pins turned to the south
band so that each band faces one row at most, reached 341,372, now mostly
vertical (M3 and M5) where the read chain and the thread logic cross the
rows.

Two columns of six macros at the west edge, with a 24 um channel and a density
of 0.50, so that only one column stands between the other and the logic,
reached 260,478, now led by vertical overflow on M3 in the channel and along
the columns.

Opening the gap between the two threads of each column from 7 to 30 um, so
that a horizontal channel free of macros crosses the field, gave 223,224
(and 219,327 with 14 um between a thread's two macros as well), with 24 um
channels and a density of 0.45, against 162,651 without it. Both drew a local
vertical overflow of more than 120 tracks on M3.

The channel and density changes fall well short of a routable placement, and
none of the other arrangements tried here does better. The next step is an
arrangement in which each band of logic serves one row or column of macro
pins and the east-west buses get a band that no macro blocks, judged the same
way at global routing.
