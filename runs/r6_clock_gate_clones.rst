r6: clock gates cloned among their registers
============================================

Run r5 left the clock tree stage with setup misses on clock gate enables that
repair could not remove. The tree was built again on the r4 placement
(commit 7f73845) without repair and read the paths. The worst one ends on the
r0 buffer's gate::

  u_datapath.u_fpu_queue.g_entry[9].data_q[87]/CLK   launch clock   523.6 ps
  u_datapath.u_r0_buffer.u_clock_gate.u_icg/CLK      capture clock  281.1 ps (+1,176)
  library setup time                                                 94.4 ps
  slack                                                            -318.0 ps

The gate clocks about 270 registers, and the tree builder gave it a subtree
of three buffer levels and clocked it early by that subtree's delay, so that
its registers line up with the rest. The enable comes from registers at the
full arrival, so it loses the whole difference, about 240 ps. To match the
gated subtrees, the ungated register tree got six delay buffers in a row,
which put the mean register arrival at 488 ps.

Four trees were built on the same placement, each without repair:

=============================================== ========= ========== =========================
Tree                                            WNS (ps)  TNS (ns)   Gate clock against mean
=============================================== ========= ========== =========================
stock, gates balanced by insertion delay        -318      -78.7      about 240 ps early
gates split into groups of 32, same tree        -609      -104.0     enable nets not buffered
stock with ``-no_insertion_delay``              -353      -76.2      registers spread 359 to 651 ps
groups of 12, gated nets left without a tree    -617      -247.4     about 35 ps early
=============================================== ========= ========== =========================

The last row is the one that removes the cause: each clone drives its twelve
registers directly, so its clock is early only by its own delay (about 35 ps in the
path above, against 240). Its slack is still worse, because the split enable
nets were left without buffers in this trial and the gate's setup time rose to
213 ps on their slow edges. The clock tree stage therefore splits every clock
gate but the AXI one into clones of up to 12 registers, placed at the centre of
their group, buffers the enable nets with ``repair_design`` and builds the tree
only for the root net and the AXI clock's net::

  [INFO FLW-0044] split 115 clock gates into groups of up to 12 registers, adding 1451 clones

The clones add about 1,450 cells. The sign-off equivalence check takes cloned
gates and clock gates proved as enables, so the netlist stays comparable with
the synthesized one. The tree's latency is still high (about 470 ps at the
mean), which this run did not address.
