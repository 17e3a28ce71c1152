Runs
====

Every run of the flow that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 35 ps setup uncertainty, 5% derates (10% on the
GRF macros) and ideal clocks before the tree. Hold is judged only once the tree
is built. Areas are standard-cell areas without the twelve macros
(18,673 um2). Figures that rest on the macros' typical-only Liberty are
estimates. The DRC column of runs r10 and r11 is the detailed router's own count
(r10 after its third iteration, where the run was stopped; r11 after the ECO's
fifth, r12 after the ECO's fifth, where it was stopped, r13 after the route stage's fourth, where it was stopped, r14 at the end of the route stage), not a deck's. Run r11's
timing is on the extraction of the final layout; run r12's setup figures are the
ECO repair's, with new nets estimated from placement, its hold figure the FF
step's, and its area and cells those after the hold step. Run r13's hold figure is the tree stage's at FF after its repair. Run r14's
setup figures are on the extraction of the routed layout before the ECO, and
its hold figure is the ECO's starting point at FF on the same extraction.
Run r15's setup figures are global route's, its hold figure, area and cells the
tree stage's, and its DRC figure the router's after iteration 5, where the
route stage was stopped; the trial of the ECO's new steps on r14's routed
database is in r15's record. Run r16's setup figures are the tree stage's
before its hold repair, its hold figure, area and cells the tree stage's after
it, and its overflow figure a global route of its tree database with three
extra iterations, run beside the route stage, which was stopped in global
route. Run r17's setup figures are the tree stage's before its hold
repair, which was stopped after 80 minutes; its overflow figure is a global
route of its placement alone. Run r18's setup figures are on the extraction of
its routed layout before the ECO, its hold figure the tree stage's at FF after
its repair, and its cells the tree stage's. Run r19's setup figures are on the
extraction of its routed layout before the ECO (global route: -11.9 ps, -40.0 ps
TNS), its hold figure and cells the tree stage's after its repair. Its ECO row
has setup on the extraction after the ECO's full reroute, the hold step's FF
figure (new nets estimated), the router's markers at the end, and area and
cells after the ECO. Run r20's setup figures are on the extraction of its routed layout
before the ECO (global route: -4.9 ps, -38.8 ps TNS), its hold figure and
cells the tree stage's after its repair. Its ECO row has the sign-off's setup and
hold at SS on the final layout (hold at FF -0.6 ps, shift-mode hold at SS
-69.3 ps), the router's markers at the end of the ECO's route step, and area
and cells of the final database. Run r21's hold figure, area and cells are the
tree stage's after its repair. Its ECO row has the setup step's figures (the
route stage's extraction, new nets estimated), before the ECO's route step,
and the hold step's FF figure. Run r22's first row has the tree stage's hold
figure, area and cells after its repair; its route row has setup on the
extraction of the routed layout before the ECO, and the route stage's area and cells.
Its ECO rows have the sign-off's setup at SS and hold at FF on the final layout of each
round, the router's markers at the end of the round's route step, and the sign-off's cell
area and placed cells. The third round's row, a trial without a final layout, has setup on
its route step's own extraction and the flow's count of placed cells. Run r23's
first row has the tree stage's setup before and hold after its repair, and area and cells
after it; its route row has setup on the route stage's extraction and the router's markers
at its iteration limit.

===== ============================ ============ ======== ========= ====== ========= ====== ========== ===========
Run   What changed                 Stage        WNS (ps) TNS (ps)  Hold   Overflow  DRC    Area (um2) Cells
===== ============================ ============ ======== ========= ====== ========= ====== ========== ===========
r1    first synthesis, ABC speed   synthesis    n/a      n/a       n/a    n/a       n/a    n/a        102,842
r2    first placement of r1        placed       -5.1     -5.1      n/a    n/a       n/a    17,576     130,836
r3    ABC area script, SLVT repair placed       +7.9     0         n/a    n/a       n/a    17,488     129,256
r4    scan chains stitched         stitched     +10.3    0         n/a    n/a       n/a    17,692     129,936
r5    clock tree trials            cts repair   -210     n/a       n/a    n/a       n/a    n/a        n/a
r6    gate clones, trees compared  cts          -318     -78,700   n/a    n/a       n/a    n/a        n/a
r7    review fixes, first pass     global route -109.5   -43,119   -121.0 271,422   n/a    18,376     133,133
r8    channel width and density    global place n/a      n/a       n/a    156,676   n/a    n/a        n/a
r9    macro columns at both edges  global place n/a      n/a       n/a    13,628    n/a    n/a        127,798
r10   first routed run             detail route -15.9    -21.7     -75.3  0         50,245 18,681     134,743
r11   first full pass, GDS         GDS          -85.3    -2,933.9  -42.5  0         7,550  18,766     135,733
r12   incremental ECO on r11       ECO route    -20.0    -4,494    -45.0  n/a       9,825  18,761     135,693
r13   bus order, balanced tree,    detail route -71.9    -4,082    -58.6  0         11,745 19,420     141,567
      scan-enable repair, fill
r14   port registers ungated,      detail route -85.0    -9,319    -34.5  0         0      19,655     144,616
      relief screen
r15   macros at register mean,     global route -14.0    -79.9     -44.7  0         12,069 19,271     141,173
      fetch word free-running
r16   read select fences, tree     cts          -19.2    -462.1    +4.7   2,981     n/a    19,672     146,742
      stage hold cap 10%
r17   second relief screen over    cts tree     -20.2    -2,147.0  n/a    0         n/a    18,744     134,076
      r15's pile
r18   port budgets referenced      detail route -113.9   -2,046.1  +4.9   0         0      n/a        142,621
      after the wire estimate
r19   r0 buffer loads while empty  detail route -94.2    -4,100.1  +4.8   0         0      n/a        142,829
r19   ECO: clock, hold, setup      ECO route    -50.3    -552.5    -4.1   n/a       2,225  19,499     145,043
r20   clock masters kept           detail route -87.9    -10,739.8 +4.8   0         0      n/a        142,591
r20   ECO routed from its guides   GDS          -29.4    -5,549    -3.9   n/a       0      19,474     144,741
r21   ABC delay target, route      global route -1.0     -2.7      +4.9   0         n/a    19,544     144,923
      selects per slice
r21   ECO: shift-mode hold,        ECO setup    -0.8     -0.8      -5.0   n/a       n/a    19,929     149,933
      10 ps hold margins
r22   AXI split writes, POLICY     global route -1.6     -3.7      +4.7   0         n/a    19,579     144,731
      order, write hold, macro
      hold derate, gate Liberty
r22   route stage                  detail route -56.5    -1,585.1  n/a    0         0      19,609     144,960
r22   ECO, first round             GDS          -34.1    -96.3     -4.5   n/a       0      19,961     146,610
r22   ECO second round: hold,      GDS          -11.2    -27.8     +2.8   n/a       0      20,008     147,247
      slew split by location
r22   ECO third round (trial):     ECO route    +4.2     0.0       n/a    n/a       0      n/a        147,393
      macro clock, drivers
r23   issue-rate mends, core       cts          -3.8     -6.8      +4.8   n/a       n/a    19,828     144,839
      margin 0.54 um, ICGx5 gates
r23   route stage                  detail route -50.8    -1,167.7  n/a    0         29     19,881     145,385
===== ============================ ============ ======== ========= ====== ========= ====== ========== ===========

Records: :doc:`r1_first_synthesis`, :doc:`r2_first_placement`,
:doc:`r3_area_synthesis`, :doc:`r4_scan_stitch`, :doc:`r5_cts_trials`, :doc:`r6_clock_gate_clones`,
:doc:`r7_first_pass`, :doc:`r8_congestion`,
:doc:`r9_edge_columns`, :doc:`r10_routed`, :doc:`r11_first_pass`,
:doc:`r12_incremental_eco`, :doc:`r13_closure`, :doc:`r14_relief`,
:doc:`r15_macro_clock`, :doc:`r16_read_select_fences`, :doc:`r17_second_screen`,
:doc:`r18_reference_after_estimate`, :doc:`r19_r0_buffer_enable`,
:doc:`r20_clock_masters`, :doc:`r21_abc_target`, :doc:`r22_function_faults`,
:doc:`r23_issue_mends`.
The bench's issue-rate input and its bound: :doc:`issue_rate_bound`.
