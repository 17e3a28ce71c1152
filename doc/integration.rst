TCU integration guide
=====================

The TCU is the thread control and issue block of one execution unit (EU). The
GPU top places it 96 times, once in every EU, on the same seven-layer ASAP7
stack (M1 to M7) that the block is built on. The ports' behaviour is defined
in the interface specification and the block's inside in the design plan.
This guide covers what the top needs from the layout, and it repeats neither.

The block is not signed off. The views described here come from the final
layout of run r22, the latest complete layout, which still misses setup at
SS by 11.2 ps and slew at SS on 16 pins, and whose port skew and port
audits have not been judged (see Open items). They serve for floorplanning, grid planning and early timing of
the top, and they will be built again from the signed-off layout. Every
figure below names the run it was measured on. A figure that is not marked as
measured is a planned value or a limit.

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff``. It runs after the flow's ``gds`` target, and reruns a step
only when the content of that step's inputs has changed.

======================== ==============================================================
File                     Contents
======================== ==============================================================
``tcu.odb``, ``tcu.def`` the routed and filled database, as OpenROAD and as DEF
``tcu.gds``              the layout, with the twelve GRF macros left empty (the kit
                         ships no GDS for ``fakeram7_64x256``)
``tcu.v``                the netlist without physical cells, for timing and simulation
``tcu_physical.v``       the netlist with fillers, taps and supply connections, for LVS
``tcu.spef``             the extracted parasitics, for every corner (see below)
``tcu_MODE_CORNER.lib``  timing models, ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
``tcu.lef``              the abstract
``tcu.pins.csv``         the pin order
``tcu_func.sdc``,        the constraints of each mode, as the sign-off run reads them
``tcu_shift.sdc``
``derive_tech.tcl``      the script that derives the seven-layer technology from the kit
======================== ==============================================================

The abstract, the six timing models and the pin order are also committed in
``views/``. Each starts with a comment that names the database and its hash,
and the sign-off run checks that the committed copies equal the ones just
built (Liberty figures within 1% or 0.5 ps). ``make handoff`` only reports a
committed view that differs from the new build, and ``make update-views``
copies the new ones over them for the next commit.

The build takes these variables:

================= ================== ============================================
Variable          Default            Meaning
================= ================== ============================================
``HANDOFF_FROM``  ``build/flow``     folder with ``final.odb``, ``.def``, ``.gds``,
                                     ``.v`` and ``.spef``
``HANDOFF_DIR``   ``build/handoff``  output folder
``HANDOFF_AFTER`` ``gds``            flow target run first; empty takes the
                                     layout in ``HANDOFF_FROM`` as it stands
``HANDOFF_JOBS``  2                  OpenROAD sessions side by side
``VIEWS_DIR``     ``views``          folder of the committed copies
================= ================== ============================================

Each timing model is written by an OpenROAD session of its own, with only that
corner's libraries loaded, because with several corners loaded every model
gets the slow clock-to-output. The models are written from a copy of the
mode's SDC without ``set_driving_cell``, since ``write_timing_model`` would
otherwise add the driver's delay to every arc, the clock pin's too. The
sessions also read the kit's clock gate without the condition on its falling
arc, as the sign-off run does. With the condition, OpenSTA clocks no register
behind a gate once ``scan_en`` holds the gate open, and the shift models would
lose every arc of those registers.

Each session holds the final database and its extraction. On the layout of
run r11, with two at a time, the whole build took 25 minutes and each
session up to 5 GB. A build with nothing changed takes a minute.

The build then checks its own output. The GDS copy goes through ``make
check-gds-layers`` and ``make check-gds-keepout``, and a fresh OpenROAD
session reads the abstract with the seven-layer technology and checks every
pin's edge and layer against the pin plan and the pin order, and the
obstructions against the keep-out. ``make test-handoff-lef`` shows that this
check rejects an abstract with M3 in the keep-out and one with a pin moved
off its edge and layer.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

The kit has one set of extraction rules, with one RC model in it, and the
sign-off run reads the same set at every corner. There is therefore no
maximum or minimum RC extraction. ``tcu.spef`` is the one extraction of the
final layout, and it stands for SS with maximum RC, FF with minimum RC and TT
alike. No scaling has been applied, so the SS and FF models differ from TT by
the cell libraries only. A top that reads the SPEF once for each corner reads
the same file three times.

Technology
~~~~~~~~~~

The top must use the same derived technology as the block, so that layer and
via names match the abstract. ``derive_tech.tcl`` makes it from the
installed kit without copying the kit into a project::

  tclsh derive_tech.tcl $FLOW_HOME build/tech

It writes ``build/tech/asap7_m7`` with a technology LEF without V7, M8, V8,
M9, V9 and Pad, the KLayout technology and layer map, RC settings, tracks and
router settings for M2 to M7 (signals) and M4 to M7 (clocks), and an ORFS
platform ``config.mk`` with ``MAX_ROUTING_LAYER = M7``. The other platform
files are links to the kit. The kit's DRC and LVS decks apply unchanged,
because only layers are removed.

Outline and pins
----------------

The die is 214.056 x 299.700 um, fixed at RTL freeze (run r9), with its
origin at the south-west corner. The block was built and checked in R0 only.
A mirrored placement moves the keep-out and the pin edges with it.

Every signal pin is a 0.5 um stub on the die edge, on M5 along the north and
south edges and on M6 along the west and east edges. Positions in the table
are the pin centres along the edge, in um from its south or west end,
measured on the final layout of run r11.

===== ===================================== ===== ===== =================
Edge  Ports, in order from the south or     Pins  Layer Along the edge
      west end                                          (um)
===== ===================================== ===== ===== =================
west  ``scan_in``                           16    M6    16.8 to 73.0
west  ``scan_out``                          16    M6    76.8 to 133.0
west  ``dispatch_``                         267   M6    150.0 to 248.5
west  ``fetch_``                            133   M6    248.8 to 297.7
west  ``fetch_req_``                        5     M6    298.1 to 299.5
north ``branch_``                           133   M5    38.7 to 94.0
north ``scan_clk``, ``test_mode``,          7     M5    96.0 to 118.0
      ``scan_en``, ``rst_n``, ``clk``,
      ``axi_rst_n``, ``axi_clk_en``
north ``s_axi_``                            106   M5    120.3 to 198.7
east  ``em_wb_``                            303   M6    6.1 to 54.4
east  ``em_op_``                            578   M6    54.5 to 146.8
east  ``fpu_op_``                           578   M6    152.9 to 240.6
east  ``fpu_wb_``                           303   M6    240.7 to 286.6
south ``send_``                             330   M5    38.7 to 104.8
south ``msg_``                              305   M5    109.3 to 175.4
===== ===================================== ===== ===== =================

That is 3,080 signal pins. ``tcu.pins.csv`` lists each with its edge, its
place in order along that edge, its direction, layer and centre, for example::

  north,137,clk,input,M5,110.7,299.45

Bits keep their order within each bus. The east edge carries 1,762 pins in
280.5 um, so the FPU and EM neighbours should face that edge with their own
pins in the same order, to keep the wires between them straight.

The abstract obstructs every layer from M1 to M7 over the whole block, except
M1 to M5 over the keep-out. The block routes its own signals on every layer
up to M7 (its east-edge wires cross the east macro column on M6), so no track
over the block is left for the top's signals, and the top routes between the
instances.

Supplies
--------

``VDD`` and ``VSS`` are pins on M7 only, 31 vertical straps each, 0.544 um
wide at a pitch of 6.8 um. Their west edges stand at x = 2.808 + 6.8 k um
(``VSS``) and x = 3.448 + 6.8 k um (``VDD``) for k = 0 to 30, and they run
from y = 1.071 to 298.629 um. The eastern pair (k = 30) stops at y = 287.628
um, below the keep-out. Inside the block M6 straps (0.288 um at 4.32 um) and
M5 straps (0.12 um at 5.4 um) tie them to the rails and to the macros' M4
supply pins. On the final layout of run r11 the grid took 19.3% of the M6
tracks and 19.7% of the M7 tracks, against a limit of 25%.

The top has no layer above M7, so its grid cannot reach the straps from above
by vias. The design plan takes the top's bumps to land on the M7 straps, and
the top budgets the drop from its bumps to these pins. The block's own drop
in the sign-off run of run r11 was 0.44% of VDD (3.08 mV) and 0.45% on VSS
(3.14 mV), at 119 mW of workload power and 0.70 V, against a limit of 2.5%
(17.5 mV). The top adds this drop to its own. That figure holds every point
of every M7 strap at the supply, as if bumps covered each strap along its
whole length. With bumps at a wider pitch the block's own drop is higher. It
has not been measured for any bump pattern, and the top's bump plan must be
judged with the block's grid in it.

A top that feeds the straps only at their ends, across the 1.071 um between a
strap's end and the edge of the die, is far from enough. The same sign-off
analysis of run r11, with the sources moved to the last 0.544 um at each end
of every strap (the south end only for the eastern pair), gave a drop of
98.1 mV on VDD (14.0%) and 99.1 mV on VSS (14.2%), because the whole block
current of about 170 mA then runs the length of the straps. The abstract also
obstructs M7 over that gap.

Keep-out
--------

The north-east corner holds a 12 x 12 um keep-out, x = 202.056 to 214.056 um
and y = 287.700 to 299.700 um, for the top's thermal sensor and
process-monitor oscillator. It holds no cell, no pin and no M1 to M5 shape of
the block. ``make check-gds-keepout`` passes on the handed-off GDS of run r11.
In that GDS only four M6 shapes, two V6 cuts and four M7 shapes of the
block's signal wires cross it (0.50 um2 of M6, 0.09 um2 of M7).

The abstract leaves M1 to M5 and the threshold-voltage implant layers open
over the keep-out, and obstructs M6 and M7 there. The top must wire the
sensor and oscillator on M1 to M5 from outside the die, across the north or
the east edge, and bring their own supply, because no rail or strap of the
block reaches into the corner. The abstract's outline is still the whole
rectangle, so the top's placer sees the corner as part of the TCU instance,
and the sensor's cells must be placed there as fixed cells or as a macro that
may overlap it.

Clocks
------

============== ============ ========= ============================================
Clock          Source       Period    Notes
============== ============ ========= ============================================
``clk``        port         1,176 ps  850 MHz, every register in func mode
``axi_clk``    clock gate   2,352 ps  made inside from ``clk``, AXI4-Lite slave
               on ``clk``
``scan_clk``   port         10,000 ps 100 MHz, every register in shift mode
============== ============ ========= ============================================

The top must drive ``axi_clk_en`` high during the ``clk`` cycle that begins
with each rising edge of the EU's 425 MHz clock, and low in the cycle after.
The block registers the pin and passes the following ``clk`` edge as an
``axi_clk`` edge, which is then the EU's next 425 MHz edge. Timing analysis
cannot see a phase error, since the SDC defines ``axi_clk`` as ``clk``
divided by two and in phase with it. A pin that is high one cycle early makes
``axi_clk`` trail the EU clock by a whole ``clk`` period. For example, with
EU edges at ``clk`` edges 0, 2 and 4, the pin is high in the cycles that begin
at edges 0, 2 and 4, and ``axi_clk`` rises at edges 2, 4 and 6.

The clock trees of ``clk`` and ``scan_clk`` are inside the block. The mean
arrival at the block's registers, measured from the clock pin on the final
layout of run r11, is the figure that the top's tree must balance its own
registers to:

====== ============= ==================
Corner ``clk`` (ps)  ``scan_clk`` (ps)
====== ============= ==================
SS     470.6         445.6
TT     352.4         333.6
FF     284.8         269.1
====== ============= ==================

The timing models give the spread as well (``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pin, for example 372 to 572 ps for
``clk`` at SS).

Resets and modes
----------------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
asserted asynchronously and released through a synchronizer inside the
block, so the top needs no timing relation between a reset pin and a clock.
The block bounds the path from each pin to its synchronizer to 1,176 ps, and
from ``axi_rst_n`` to the AXI outputs to 2,352 ps, both inside the block. The
ready outputs, and for ``axi_rst_n`` also the AXI valid outputs, fall from the
pin without a clock edge, and the timing models carry these arcs (about
300 ps at SS from ``rst_n`` to ``dispatch_ready``). A block's logic leaves
reset at the fourth ``clk`` edge after its pin rises. A
pin that rises close to an edge may be taken one edge later, so two instances
whose pins rise together may leave reset one cycle apart. The EU's neighbours
and front end must be reset with the TCU, because the core ports are masked
as soon as ``rst_n`` falls.

===== ============= =========== ===============================================
Mode  ``test_mode`` ``scan_en`` Clocks
===== ============= =========== ===============================================
func  0             0           ``clk`` and ``axi_clk``
shift 1             1           ``scan_clk`` on every register, all gates open
===== ============= =========== ===============================================

Both pins are static within a mode. The block is timed in these two modes
only. A capture with ``test_mode`` = 1 and ``scan_en`` = 0 is not timed, so
the top must capture slowly enough for the tester, or time that mode itself.
The top needs the shift models to time its scan connections, because in func
mode ``scan_clk`` reaches no register, and the func models give ``scan_in``
and ``scan_out`` against ``clk`` only.

Port timing
-----------

Every input is registered inside the block and every output comes from a
register. The block is constrained with the budgets below, counted from the
mean clock arrival at its registers (the table under Clocks). An input may
change at the pin no earlier than that clock edge and must settle within the
budget after it. An output changes no earlier than the edge and settles by
the period less the budget, so the top has the budget, setup included, from
the pin to its capturing register. The budgets were judged with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, and the
timing models carry tables from 1.44 to 92.16 fF for other loads. The SDC
files set the budgets against a register of the block, through the sign-off
command's ``sdc.tcl``, so they read only on the block itself. The top takes
the budgets from this table.

============================================= =========== ============ ============
Ports                                         Edge        Clock        Budget (ps)
============================================= =========== ============ ============
``fetch_*``, ``dispatch_*``                   west        ``clk``      530
``fpu_*``, ``em_*``                           east        ``clk``      470
``send_*``, ``msg_*``                         south       ``clk``      640
``branch_*``, ``axi_clk_en``                  north       ``clk``      530
``s_axi_*``                                   north       ``axi_clk``  1,180
every data port and ``scan_in``, ``scan_out`` all         ``scan_clk`` 5,000
in shift mode
============================================= =========== ============ ============

The functional SDC of the repository's head also gives ``scan_in`` and
``scan_out`` the west edge's 530 ps against ``clk``. The committed views and
their SDC come from run r22 and do not have that budget yet.

The budgets hold only if the block's own port registers are clocked close to
the mean. The limit is 5% of the period (58.8 ps) from the mean at every
corner. The port registers of the core clock run on the ungated clock.
The full sign-off of run r22's final layout measured the port registers
within 24.1 ps of the mean at SS, 21.4 ps at TT and 20.7 ps at FF for the
core clock, and within 2.1 ps for the AXI clock, and its sdc check, which
audits every port budget in both modes, passed 21 of 21 items. The budgets
are also checked on the placed database by the early sign-off run in CI.

The FPU, EM and send operand data outputs and the fetch word register now
follow their sources every cycle. The outputs change only when the block
reads its register file, but the fetch word register takes ``fetch_data`` at
every edge, so a top that lets an idle ``fetch_data`` toggle pays for the
switching of that register and the decoders behind it. The free-running port
registers add about 1.7 mW of clock power in an idle block (an estimate from
the flop's Liberty, not measured).

Hold at the top
~~~~~~~~~~~~~~~

The timing models and flat timing of the top can differ by a few
picoseconds. On another ASAP7 design, flat timing of a top showed hold inside
a block 4 to 6 ps worse than the block alone, as recorded in the sign-off
command's notes on closing (section asap7, at 20,000 cells and more). This
has not been measured for the TCU, since no top exists yet. Until it has,
the top should close hold on every path into and out of the TCU with at least
6 ps of margin when it times with the models, or time the TCU flat with
``tcu.v`` and ``tcu.spef`` at sign-off.

Hold from the block's own inputs is met on the final layout of run r22 at
every corner in both modes; on run r11 164 of the 2,418 hold misses in func
mode at SS started at input ports.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the
west edge, shifted by ``scan_clk`` in shift mode. In the scan chain report of
the layout of runs r10 and r11 each chain holds 1,275 or 1,276 flops and one
``DLLx1`` lockup latch. A chain inverts the shifted data when the register
that ends it drives ``scan_out`` through its inverted output. Chains 0, 4, 8
and 12 invert, the others do not. A load of 1,276 bits takes 12.76 us at
100 MHz. A pattern shifts through every chain of the final netlist of run r11
in simulation. The reset synchronizer stages are not on the chains.

Open items
----------

These results of the full sign-off of run r22's final layout concern the top
(runs/r22_function_faults.rst).

================================== ==============================================
Item                               State on the final layout of run r22
================================== ==============================================
setup                              WNS -11.2 ps at SS in func mode, on the GRF
                                   macros' write data, inside the block
hold                               met in both modes at SS, TT and FF
port skew                          within 24.1 ps of the mean at SS against
                                   58.8 ps
clock-pin slew                     up to 127.6 ps at TT against 60 ps on 3,419
                                   register clock pins behind clock gates
scan ports                         no input or output delay in func mode
slew                               over 320 ps on 16 pins at SS, by at most
                                   7.6 ps
supply feed                        drop measured only with the M7 straps held at
                                   the supply along their length (run r11), or
                                   fed at their ends (14.0% on VDD, 14.2% on
                                   VSS, run r11)
================================== ==============================================

Some figures rest on the GRF macro's Liberty view, which exists for the
typical corner only, so they stay estimates. These are the timing of every
path into and out of the macros at every corner (the setup WNS above among
them), and the power and IR drop, which take the macro's power from that view
and add an allowance of 4 mW to each of the twelve macros (the
specification's limits). Every port is
registered inside the block, so no arc of the timing models passes through a
macro.
