r19: the r0 buffer loads while empty
====================================

Run r19 is r18's flow with one RTL change (commit e9772b9 on r18's flow
commit 8269a71), built from an empty cache in a build folder of its own. The
r0 buffer's 259 data and thread registers are port registers of the dispatch
port on the ungated clock. Their load enable was the take, which came from
``dispatch_valid`` through the thread match and the idle flags, six logic
levels and a six-buffer fan-out tree after the port's 530 ps budget: 546 ps
from the port to D on r18's tree database, where they led setup at -26.5 ps
(249 of the 300 worst endpoints on the placement estimate of its global
route), and -33.1 ps on its extraction (runs/r18_reference_after_estimate.rst).

The registers now load whenever the buffer is empty and hold while it is
full. The data is read only while the buffer is full, and a take comes only
while it is empty, so the cycle of the take loads the taken payload, and the
enable is the buffer's own full flag. In the DR-24 sense these stay port
registers with an enable, but the enable no longer depends on a port.

Function
--------

``make function`` on the change: bench 16 of 16, coverage 3 of 3, mutants 2 of
2, with the four-state reset run passing (23 control outputs known in each of
50 cycles). The change first let control mutant 108 survive again (a stale r0
write candidate claiming its macro): the candidate's thread now follows the
idle dispatch port, which the bench drives with random thread numbers, so the
phantom claim seldom met the measured write. The latency run now drives the
idle port with the held result's thread while that result returns, a value as
undefined there as any other, and 108 is killed again; 102 stays the only
survivor, as before.

Placement and tree
------------------

.. code-block:: text

    utilization/start: 51.98% at the floorplan (r18's RTL: 52.44%)
    global_place   cells 129169  utilization  57.6%  WNS   -127.0 ps  TNS   -88191.6 ps
    stitched       cells 130054  utilization  58.0%  WNS     10.0 ps  TNS        0.0 ps
    cts_tree setup WNS   -39.5 TNS    -337.4 ps (slow)  skew 205.3 ps  latency 394.5 ps  setup repair cells 386
    cts      hold WNS     4.8 TNS       0.0 ps (fast)  skew -134.0 ps  latency 250.9 ps  hold buffers 9158  cells 142829  303 s

The change takes 0.46 points off the starting utilization. After the tree the
r0 buffer's worst endpoint is at +0.4 ps, and setup TNS is -337 ps against
r18's -1,328 ps; the worst endpoints are now thread 5's instruction buffer
head gate and its clones (-39.4 ps, the grant in the gate enable of DR-28),
then its head word from the fetch word (-27.0 ps). The hold repair at the
tree stage ended at +4.8 ps with 9,158 buffers in 303 s (r18: 8,534 in
2,708 s on the same host); why r18's repair took nine times as long was not
read.

Global route
------------

.. code-block:: text

    global route: overflow 0, setup WNS -11.9 ps, TNS -40.0 ps (slow)

No overflow, and setup on the global-route estimates at -11.9 ps with
-40.0 ps of TNS (r18: -19.7 and -1,435.6 ps).
