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

ECO: hold, shift, setup and route
---------------------------------

.. code-block:: text

    hold before: WNS -25.5 TNS -890.2 ps (extracted, new nets estimated), 107 electrical
    eco_hold hold WNS     1.1 TNS       0.0 ps (fast, estimated)  changed cells 6339  nets unrouted 12606  840 s
    shift_fast before: WNS -47.1 TNS -1530.1 ps (extracted, new nets estimated)
    eco_shift_fast hold WNS     6.3 TNS       0.0 ps (shift mode, fast, estimated)  changed cells 294  nets unrouted 515  344 s
    shift_slow before: WNS 11.2 TNS 0.0 ps (extracted, new nets estimated)
    eco_shift_slow hold WNS    11.2 TNS       0.0 ps (shift mode, slow, estimated)  changed cells 0  nets unrouted 0  381 s
    setup before: WNS -10.7 TNS -22.5 ps (extracted, new nets estimated), 268 electrical
    eco_setup setup WNS    -0.8 TNS      -1.3 ps, hold WNS    11.4 ps (slow, estimated)  electrical 51  changed cells 55  nets unwired 137271  706 s
    markers by iteration: 101,636 35,554 32,442 4,160 760 216 90 34 27 27 11 10 10 0
    eco      setup WNS   -34.1 TNS     -96.3 ps, hold WNS    11.1 ps (slow)  electrical 41  DRC 0  antenna nets 0  SLVT 0.8% of 146580  4223 s  (extracted)

The hold step inserted 3,046 buffers at FF (within its 2% cap). The shift
steps are the first on any run to see the shift-mode misses at the AXI slave's
registers: the fast one repaired them with 294 cells, and the slow one found
nothing left under its 10 ps margin. The setup step's repair_design inserted
51 buffers in 48 nets, and its timing repair swapped four cells to SLVT. The
route step ended with no marker after iteration 14 (70 minutes), and on its
extraction setup fell from -0.8 ps (estimated) to -34.1 ps.

Sign-off of the first final layout
----------------------------------

``make gds`` finished the layout and ``make handoff`` wrote its views; the
sign-off then ran without the port audits (clocks, sdc, constrained,
exceptions), the rebuilt views and the record, with
``--only lock,design,size,bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,levels,goals``
(``-j 8``, 2,062 s):

.. code-block:: text

    PASS  lock, size, placement, structure, design, bench (16 of 16), coverage, grid,
          crossings, equiv, mutants (survivor 102 only), gatesim (24 of 24), lvs, macros,
          power (130.28 mW), rtl, ir, parasitics, corners, drc (132 of 660 windows), routing
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 41 pins over; worst _202355_/B 0.4949 ns (at most 0.32)
            (38 at TT, 45 at FF; the same in the shift mode)
    OPEN  slack        39 of 42 items passed
            fail setup/func/SS: -0.034074 ns, u_datapath.u_msg_queue.read_select[1]$_SDFFE_PN0P_/QN
                 to g_thread[3].u_grf_bank.u_even.u_ram/wd_in[175]; 6 of 46360 endpoints miss, by 0.09631 ns in all
            fail hold/func/FF: -0.004472 ns, dispatch_data[70] to u_datapath.u_r0_buffer.data[70]$_DFFE_PN_/D;
                 3 of 46360 endpoints miss
            fail hold/shift/FF: -0.004239 ns, the same port input; 3 of 46374 endpoints miss
    OPEN  goals        12 of 13 items passed; bench_operand_latency_cycles 11 (at most 7)
    N/A   frozen, antenna, levels

Shift-mode hold at SS and TT, which missed by up to 69.3 ps on r20's final
layout, passes; at FF only the three functional port misses remain. The
setup misses and most of the slew misses come from two nets that the setup
step's repair_design built, ``net72239`` (driven by ``wire72249``, a BUFx24
at x = 44.7 um) and ``net72238`` (driven by ``load_slew72248``, a BUFx16f at
x = 151.2 um). Each has eleven loads, five or six beside each macro column,
105 um apart. The extraction gives ``net72239`` 46.1 fF and 8.6 kOhm in 185
segments, about twice the resistance of the placement estimate (32 Ohm/um)
over that span, so its far loads see up to 495 ps of slew, and the
AO21x1 behind one of them takes 260 ps on the worst path, which ends at a
macro's write data. The setup step judged those nets by the estimate.

Second ECO round
----------------

The second round (``make eco2``, before the finish stage) works in
``build/flow/eco2`` on the first round's routed layout, with that layout's
extraction and DRC report where the ECO's steps read the route stage's. Its
hold step is the ECO's own, unchanged:

.. code-block:: text

    hold before: WNS -4.5 TNS -8.5 ps (extracted, new nets estimated), 45 electrical
    eco_hold hold WNS     3.5 TNS       0.0 ps (fast, estimated)  changed cells 619  nets unrouted 1233  447 s

The ECO's setup step, also run unchanged on that extraction, did not help,
and its result was not routed: its repair_design judges nets by their
placement estimate and found 6 slew misses where the extraction has 41, and
its timing repair swapped five cells to SLVT and left -37.4 ps (estimated).
In its place a step of its own (``flow/eco_split.tcl``) takes every net with a
pin over the slew limit on the extraction and gives each group of nearby loads
(one group for every 40 um of the loads' extent, at least two) a BUFx4 beside
them:

.. code-block:: text

    before: 41 pins over the slew limit on 6 nets, setup WNS -34.1 ps (extracted, new nets estimated)
    net72239: 11 loads over 118.4 um, 3 buffers
    net72238: 11 loads over 118.4 um, 3 buffers
    net56134: 77 loads over 77.5 um, 2 buffers
    net72271: 23 loads over 151.3 um, 4 buffers
    net46388: 12 loads over 96.9 um, 3 buffers
    net56003: 33 loads over 92.9 um, 3 buffers
    eco_split setup WNS   -19.7 TNS     -62.2 ps, hold WNS    11.1 ps (slow, estimated)  slew pins 41 before, 0 after  nets split 6  buffers 18  nets unwired 149819  395 s

What is left on the estimate are five write inputs of thread 0's even macro
(-19.7 to -5.2 ps), which the first round's extraction also showed behind the
thread 3 path; the split step does not repair setup.

The second round's route ended with no marker after iteration 14 (72
minutes), with no antenna violation:

.. code-block:: text

    markers by iteration: 101,271 36,169 32,218 4,288 976 258 86 39 30 30 14 13 13 0
    eco      setup WNS   -11.2 TNS     -27.8 ps, hold WNS    11.5 ps (slow)  electrical 16  DRC 0  antenna nets 0  SLVT 0.8% of 147217  4320 s  (extracted)

Sixteen pins still miss slew on its extraction, by at most 7.6 ps (327.6 ps
at SS), none of them on the split nets.

Sign-off of the final layout
----------------------------

``make gds`` finished the layout, ``make handoff`` wrote its views (committed
in ``views/``), and the sign-off ran with the same ``--only`` list as on the
first round (``-j 8``, ``--out build/signoff/r22b``, 2,344 s, beside the
handoff sessions):

.. code-block:: text

    PASS  lock, size, placement, structure, design, bench (16 of 16), coverage, grid,
          crossings, equiv, mutants (survivor 102 only), macros, gatesim (24 of 24), lvs,
          rtl, power (130.41 mW), parasitics, corners, drc (132 of 660 windows), ir, routing
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst _171275_/A1 0.3276 ns (at most 0.32)
            fail slew/shift/SS: 16 pins over; the same pins
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.011189 ns, u_datapath.u_fpu_queue.read_select[0]$_SDFFE_PN1P_/QN
                 to g_thread[0].u_grf_bank.u_even.u_ram/wd_in[80]; 5 of 46360 endpoints miss, by 0.02781 ns in all
    OPEN  goals        12 of 13 items passed; bench_operand_latency_cycles 11 (at most 7)
    N/A   frozen, antenna, levels
    figures: cell_area_um2=20008 power_mw=130.41 setup_slack_ns=-0.011189 hold_slack_ns=0.002784
    SIGNOFF PARTIAL tcu (not signed off): 21 passed; open: slack, electrical, goals;
        not applicable: frozen, antenna, levels; not run: clocks, sdc, constrained, exceptions,
        rebuilt, faults, record

Hold is met in both modes at every corner (worst +2.8 ps), static drop is
0.47% on VDD and 0.52% on VSS. The five setup misses are thread 0's even
macro's write data (DR-26), which the first round's extraction also showed;
the ECO's clock step delays a macro's clock only up to 10 ps after the
register mean. The rebuilt check ran by itself once the new views were
committed (``--only rebuilt``, ``--out build/signoff/r22b_rebuilt``) and passed
8 of 8. The port audits (clocks, sdc, constrained, exceptions) and the record
did not run. Of the own checks that ``make signoff`` adds: the shift simulation
of the final netlist passed (16 chains, ``SCAN SHIFT PASS``), the GDS layer and
keep-out checks passed in ``make handoff``, and ``scripts/check_floorplan.tcl``
on the final database passed every item but the keep-out routing item, which it
cannot judge on detailed-routed wires (listed in the README).

.. image:: r22_final.png
   :alt: Run r22's final layout after the second ECO round: macro columns at the west and east edges, signal wires and supply straps between them

.. image:: r22_routed.png
   :alt: Run r22's routed layout before the ECO: macro columns at the west and east edges, signal wires and supply straps between them

Full sign-off of the final layout
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on commit fc39b88 with every stage
up to date (``-j 8``, about 3.5 hours, 11,891 s of it the port audits of both
modes side by side):

.. code-block:: text

    FAIL  exceptions   3 of 4 items passed
            fail pending/*: nothing fails under the pending row tcu:exceptions: remove the row
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 127.61 ps (at most 60), u_datapath.u_send_stage.ctrl_q[3]$_DFF_P_/CLK; 3419 of 20921 pins over
            fail slew/shift/TT: the same pins
    OPEN  constrained  17 of 19 items passed
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row tcu:record: remove the row
    SIGNOFF FAIL tcu (not signed off): 23 passed; failed: exceptions, record;
        open: slack, clocks, electrical, constrained, goals

Slack, electrical and goals read as in the run without the audits. Port skew
passes at every corner: the core clock's port registers lie within 24.1 ps of
the mean at SS, 21.4 ps at TT and 20.7 ps at FF (58.8 ps allowed). Two
findings are new. The register clock pins see up to 127.6 ps of slew at TT,
where the sign-off allows 60 ps for ASAP7, on 3,419 of 20,921 pins; the worst
is behind the send stage's clock gate, an ICGx2 that drives its 23 registers
directly, as every gate but the AXI one does, since the tree stage builds no
subtree under them. And the functional SDC gives the 32 scan ports no input
or output delay. Both need a new layout from the tree stage or from placement.
The exceptions and record rows were removed from ``signoff/pending``, and the
record's figures are in ``runs/signoff.csv``. The project's own checks in the
same run passed, but for the floorplan check's keep-out routing item, which it
cannot judge on routed wires.

Third ECO round
---------------

The five setup misses and the sixteen slew pins have plain causes on the
second round's extraction. Thread 0's even macro is clocked at 422.6 ps, 4.6
ps after the register mean, because the first round stops a macro's delay 10
ps past the mean, while its reads keep 168.5 ps and the tree put the other
eleven macros up to 455.5 ps. The slew pins lie on four nets: three buffers of
placement's repair (BUFx5 to 12 and to 6 loads, BUFx3 to 12 loads) over 28.7
to 35.4 fF of routed wire, and an AND3x1 driving 22.8 fF of wire to two
buffers. None of the sixteen pins was among the 41 that missed on the first
round's final layout.

``make eco3`` is a trial that ``finish`` does not take yet. Its first step
(``flow/eco_trim.tcl``) adds clock delay to each macro whose write inputs miss
setup, a buffer at a time up to the latest macro arrival, and gives each slow
net's driver one size more while the extraction still shows a pin over. The
first round's hold step at FF and the split step's guides follow:

.. code-block:: text

    g_thread[0].u_grf_bank.u_even.u_ram/clk at 422.6 ps (latest macro 455.5), write slack -11.2, read slack 168.5 ps, 21.2 ps wanted
    g_thread[0].u_grf_bank.u_even.u_ram/clk now at 456.6 ps after 2 buffers, write slack 20.5, read slack 132.2 ps
    net47958: driver place47968 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    _105590_: driver _168073_ from AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L
    net47713: driver place47723 from BUFx3_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    net54686: driver place54696 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    eco_trim setup WNS     2.1 TNS       0.0 ps (slow, extracted, new nets estimated)  slew nets 4 before, 0 after  cells changed 6  735 s
    hold before: WNS -11.5 TNS -33.4 ps (extracted, new nets estimated), 0 electrical, 0 DRC markers from the route stage
    eco_hold hold WNS    10.0 TNS       0.0 ps (fast, estimated)  changed cells 174  nets unrouted 348  337 s
    eco_split setup WNS     2.1 TNS       0.0 ps, hold WNS    12.1 ps (slow, estimated)  slew pins 0 before, 0 after  nets split 0  buffers 0  nets unwired 150901  402 s

The two buffers moved the macro's clock 34 ps, past the 21.2 ps wanted, and
hold at FF read -11.5 ps before the hold step, which added 174 buffers. The
second round's router peaked at 27.7 GB, more than was free beside the
sign-off's port audits, so the round's route started once the sign-off had
ended. It routed every net from the guides and ended with no marker after
iteration 12 (57 minutes, beside a CI run):

.. code-block:: text

    markers by iteration: 101,073 36,281 32,222 3,961 763 211 99 39 30 30 1 0
    eco      setup WNS     4.2 TNS       0.0 ps, hold WNS    10.4 ps (slow)  electrical 17  DRC 0  antenna nets 0  SLVT 0.8% of 147393  3422 s  (extracted)
    u_datapath.u_em_queue.g_entry[4].u_clock_gate.u_icg_clone_26/SE  320.00  339.30  -19.30 (VIOLATED)

Setup is met on the round's own extraction, and the four nets of the second
round no longer miss slew, but 17 other pins do, by at most 19.3 ps: 15 are
the scan-enable inputs of the EM return queue's clock gate clones and two are
buffer inputs. Their cause was not read. ``finish`` does not take the round
yet, so it has no final layout, GDS, hold figure at FF or sign-off.
