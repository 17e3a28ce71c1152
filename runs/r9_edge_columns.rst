r9: macro columns at the west and east edges
============================================

Run r8 showed that the three macro columns in the west and centre could not
route. East-west wires over a column had M6 alone, and the bank logic in the
12 um channels had to spread the write buses of three return queues along a
208 um column. The twelve macros were therefore moved into two columns of six
against the west and east edges, three threads to a column, every pin edge
facing the logic between them, so that the band of 145.4 um between the
columns is free of macros on every layer. The pins on the west and east edges
moved to M6, because the columns block M4 there, and the north and south pins
moved between the columns.

As in run r8, each row is the first pass of global routing on the global
placement, with no overflow iterations. The netlist is the resynthesized one
with the sequencer's binary state encoding (113,724 cells), and the die is
214.056 x 299.700 um.

======================================== ======== ============ ===========
Placement                                Density  Adjustment   Overflow
======================================== ======== ============ ===========
three columns of four (run r8, best)     0.45     0.25         156,676
two edge columns                         0.62     0.25         45,341
two edge columns                         0.50     0.25         13,628
the same, routability-driven             0.50     0.25         15,474
two edge columns                         0.50     0.15         591
two edge columns                         0.50     by layer     299
======================================== ======== ============ ===========

"Density" is the global placer's target. Any target below 0.50 is raised to
the uniform density of the free area (GPL-0302), so 0.50 is the lowest that
the placer takes. "Adjustment" is global routing's derating of the layers,
and "by layer" is 0.25 on M2, 0.15 on M3 and 0.10 on M4 to M7.

With a density of 0.50 the first pass left 13,628 of overflow, in the middle
third of the band's height where the east-west traffic between the west
column and the east edge crosses the bank logic::

  Layer     Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
  M2         1149964    611493     53.17%        6 /  1 /  1210
  M3         1559103   1041397     66.79%        0 /  7 /  6324
  M4         1197906    635294     53.03%        6 /  1 /  1454
  M5         1351320    653004     48.32%        0 /  8 /  2708
  M6         1005485    447534     44.51%        5 /  1 /   953
  M7          982945    305500     31.08%        0 /  3 /   979
  Total      7246723   3694222     50.98%       17 / 21 / 13628

The global placer's routability mode made it slightly worse (15,474). The
largest overflow of any routing cell is 8 tracks, against 24 in run r7,
so the demand is spread and only just above the derated capacity. The stock
derating of a quarter counts the straps twice, since they already stand in
the router's model as blockages, and above M3 no cell pin has to be reached.
With 0.25 kept on M2, where the cells' pins are reached, 0.15 on M3 and 0.10
above, the first pass left 299. The flow now sets these figures before
global routing (``flow/route_layers.tcl``), and the placer does not see them.

The placement density and the die width are now fixed in the settings
(0.50, and 214.056 um, which the floorplan derived from this netlist).
Whether detailed routing clears the tracks that the lower derating counts as
free is decided only by the routed run that follows.
