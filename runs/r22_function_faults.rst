r22: function faults, macro hold derate and the gate's Liberty
==============================================================

Run r22 lays out the RTL after three faults found by directed runs (DR-38 to
DR-40) with the constraints and flow after two found in timing sessions
(DR-41, DR-42). No earlier layout has any of them, so the run starts from
synthesis.

What changed
------------

* AXI slave: address and data are each held until the other arrives, and the
  write is taken at the later handshake (DR-38).
* Arbiter: one age matrix per policy, both kept in every cycle (DR-39).
* Write scheduler: a result write that has waited a cycle at its queue head
  and is dropped for its own thread's read holds that thread's grant
  (``write_hold``, DR-40).
* SDCs: ``set_timing_derate -early 1.10 -cell_check`` on the macro, so its
  hold checks carry the 10% derate (DR-42).
* ``read_libraries`` reads the clock gate without its SE condition in every
  session, so the ECO's shift-mode steps see the gated registers (DR-41).

Trial r22a
----------

The first two RTL changes, without the write hold, went through the flow as
r22a while the third was written, and the run was stopped in detailed route
once the third had landed. The new hold derate costs about 500 hold buffers
in the tree stage (r21: 9,965):

.. code-block:: text

    floorplan      cells 107136  std area   14373.1  utilization 52.4%
    cts_tree setup WNS    -0.9 TNS      -2.4 ps (slow)  skew 188.0 ps  latency 410.0 ps  setup repair cells 279  SLVT 0.7% of 131022  509 s
    cts      hold WNS     4.8 TNS       0.0 ps (fast)  skew -115.4 ps  latency 254.6 ps  hold buffers 10465  cells 146574  2455 s
    [INFO FLW-0051] global route: overflow 0, setup WNS -2.5 ps, TNS -11.8 ps (slow)
    [INFO DRT-0199]   Number of violations = 100299.
    [INFO DRT-0199]   Number of violations = 35661.

The router's first two iterations match r21's (100,237 and 35,761).

Outline start
-------------

With the write hold's first form, twelve flags loaded from the queues' pops at
plan time, synthesis started the outline at 52.50% (14,428.0 um2 of cells,
r22a's RTL 14,373.1), and ``make ci`` on a clean clone failed:

.. code-block:: text

    FAIL  utilization/start: 52.50% at the floorplan, target 52.0% within 0.5

The flags repeat what each source's count of cycles at its queue head already
says one cycle later, so the hold now reads that count at the planned write's
source. The workload's counts are identical at five, six and seven threads for
the default program and seeds 1 and 2, and synthesis starts at 52.48%
(14,413.4 um2). The first start of r22 was stopped in the tree stage and the
run began again from synthesis.

Tree stage and global route
---------------------------

.. code-block:: text

    floorplan      cells 107471  std area   14413.4  utilization 52.48%
    cts_tree setup WNS    -0.2 TNS      -0.3 ps (slow)  skew 183.6 ps  latency 424.3 ps  setup repair cells 208  SLVT 0.5% of 130936  594 s
    cts      hold WNS     4.7 TNS       0.0 ps (fast)  skew -114.3 ps  latency 260.8 ps  hold buffers 8708  cells 144731  1078 s
    [INFO FLW-0051] global route: overflow 0, setup WNS -1.6 ps, TNS -3.7 ps (slow)

The tree stage's hold repair works against the macros' derated hold time now
and still needs fewer buffers than r21's (8,708 against 9,965); the count
scatters between runs of nearly the same netlist (r22a: 10,465).

Shift-mode hold as the flow now sees it
---------------------------------------

A session on the tree stage's database (placement estimates, the shift SDC
read after the parasitics, one corner each, the clock gate read as the sign-off
reads it) finds the shift-mode hold misses that the sign-off measured on r20,
where a flow session of the old libraries read -40.8 ps at SS:

.. code-block:: text

    corner  worst hold  TNS         endpoints
    FF      -52.4 ps    -1,555.5 ps 40
    SS      -71.8 ps    -1,908.2 ps 39

Thirty-two of the endpoints are the AXI slave's registers (address, data,
strobes and its state), five the send stage's output registers and two the r0
buffer's. These are what the ECO's two shift steps now see and repair.

Detailed route
--------------

The router ended with no marker after iteration 14 (4,040 s), with no antenna
violation. Setup on the routed extraction before the ECO is close to r21's
(-55.2 ps, -1,329.5 ps TNS), again led by the macros' write data (DR-26):

.. code-block:: text

    markers by iteration: 98,989 35,063 32,531 4,215 889 263 107 55 23 15 9 8 8 0
    route    setup WNS   -56.5 TNS   -1585.1 ps (slow)  overflow 0  DRC 0  antenna nets 0  SLVT 0.9% of 139885  4028 s  (extracted)
    [INFO FLW-0100] g_thread[0].u_grf_bank.u_even.u_ram/clk at 373.8 ps (register mean 417.6), write slack -56.5, read slack 213.0 ps

Eleven of the twelve macros have write slack below zero on the route stage's
extraction (-4.6 to -56.5 ps) and read slack of 213 ps or more, which is the
room the ECO's clock step trims from. The clock step took setup to -10.7 ps
(estimated on the moved nets) and moved no port register:

.. code-block:: text

    [INFO FLW-0106] 0 port registers moved; worst now 21.6 ps after the mean
    eco_clock setup WNS   -10.7 TNS     -21.7 ps (slow, estimated)  changed cells 11  nets unrouted 22  655 s
    [INFO FLW-0080] hold before: WNS -25.5 TNS -890.2 ps (extracted, new nets estimated), 107 electrical, 0 DRC markers from the route stage

The ECO's hold step was running when this was written; its shift and setup
steps, its route step, the final layout and the sign-off have not run on r22.

.. image:: r22_routed.png
   :alt: Run r22's routed layout before the ECO: macro columns at the west and east edges, signal wires and supply straps between them
