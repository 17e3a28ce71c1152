r12: incremental ECO on the routed database of run r11
======================================================

Run r11's ECO routed every net again and took 146 minutes, 110 of them in
the router. Its sign-off (see :doc:`r11_first_pass`) added three findings
that concern the ECO: slew misses on 1,580 pins that the ECO never counted,
hold misses at SS that only the FF corner had repaired, and a setup figure
worse than the route stage's because every wire moved. Run r12 reruns the
ECO on run r11's routed database with these changes:

- Both steps keep the routed wires. Only nets on new, resized or moved cells
  lose theirs, and the router then works incrementally: on a database that
  holds wires, its iterations 0 to 2 route only the nets without wires
  (OpenROAD's ``RipUpMode::INCR``), and from iteration 3 it repairs markers
  wherever they are, those of the route stage too. The cap rises from
  iteration 4 to 12.
- New nets are estimated from their placement, and the route stage's
  extraction is read over that. Global-route parasitics made the setup
  repair rebuild routed nets from global-route trees that reached only some
  of their pins (RSZ-0074 in run r11), which is why run r11 dropped every
  wire.
- The electrical count matches the report's ``(VIOLATED)`` lines. With the
  old pattern it counted none, and repair_design never ran.
- repair_design judges a net by its placement estimate, and the scan-enable
  nets look short there, so nets that still miss slew on the extraction and
  have more than 32 loads get one BUFx4 for every group of up to 16 nearby
  loads (k-means on the load locations, the same grouping as the clock gate
  clones).
- The setup step also repairs hold at SS, capped at 0.25% of the cells.
- The router ran on eight threads. A first attempt on fourteen reached 30 GB
  beside a sign-off run and was stopped by the kernel (out of memory) in its
  first iteration. On eight it peaked at 30.0 GB as well, so the thread count
  does not set the memory here, and the stage is back to fourteen threads
  with nothing large beside it.

ECO repair
----------

The hold step repeats run r11's exactly: 10,307 endpoints missed hold at FF
(WNS -82.0 ps, TNS -49.2 ns on the extraction), and the repair stopped at
its cap with 679 buffers, leaving WNS -45.0 ps and TNS -42.8 ns on placement
estimates of the new nets (-33.6 ps and -14.0 ns on global-route estimates
in run r11). The setup step found 1,678 slew misses on the extraction;
repair_design inserted 62 buffers in 58 nets, and the split took 16 nets
with 118 buffers (21 nets and 133 buffers before repair_design). Setup
repair then worked on 289 endpoints: 71 buffers, 260 cells resized (187 of
them to a faster threshold) and 117 pin swaps, to WNS -20.0 ps on the
estimates. Hold at SS: 2,332 endpoints missed, and 340 buffers (the cap)
left WNS -38.8 ps and TNS -14.7 ns. In all 838 cells were new, resized or
moved and 1,725 nets lost their wires.

Clock skew between gated and ungated registers
----------------------------------------------

The hold misses of run r11 all have a later capture clock. Measured on the
tree stage's database at SS, the 2,088 ungated registers are clocked at 470.5
ps on average and the 18,332 registers behind gate clones at 531.3 ps
(p10 507.7, p90 557.2, max 643.4); at FF 289.9 and 319.3 ps. Two changes were
tried on that database with placement estimates and were not taken:

- Hanging each clone one tree level higher (on the input net of the buffer
  that drove it) moved the gated registers later, to 570.2 ps at SS, because
  the higher nets then reach far across the die; hold TNS at FF grew from
  -79.8 to -454.5 ns.
- Two BUFx4 in front of the ungated registers on each leaf net (592
  buffers) brought their mean to 526.3 ps at SS and 322.1 ps at FF, level
  with the gated ones, but hold at FF only went from -79.8 to -64.2 ns TNS,
  with WNS unchanged at -94.1 ps. So the gap between the two groups gives
  only a fifth of the misses. The spread among the gated registers is
  measured; that the 5% derate on the unshared part of the tree gives much
  of the rest is an inference that was not tested.

So hold is left to buffers: the tree stage's cap rises from 2% to 5% of the
cells for the next run, and the ECO's to 1% at FF and 0.5% at SS.

Incremental routing
-------------------

The router began with the route stage's wires in place and 1,725 nets
without wires, on eight threads:

========= ========== ======= ==========================================
Iteration Violations Minutes Kind of pass
========= ========== ======= ==========================================
0         40,794     24.0    nets without wires routed
1         17,467     21.8    nets without wires routed again
2         15,195     8.8     nets without wires routed again
3         11,330     21.2    markers repaired
4         9,825      16.9    markers repaired
========= ========== ======= ==========================================

It was stopped in iteration 5 at the session's end, so run r12 has no ECO
database, final layout or sign-off. Two things are plain from these passes.
The passes that route only the unwired nets are not much cheaper than full
ones (24 minutes on eight threads against 26 on fourteen in run r11), since
each still checks every window. And the new nets, routed around fixed wires
in the crowded tiles, raised the count well above the 7,254 markers that the
route stage left, and the repair passes bring it down more slowly than in
the route stage (11,330 to 9,825, against 14,788 to 7,254), so an ECO that
changes over a thousand nets in those tiles needs more passes than the cap
of the route stage.

Not run
-------

The ECO's antenna check and extraction, the final stage, GDS, views and a
sign-off run of r12 were not reached. The new hold caps (5% in the tree
stage, 1% and 0.5% in the ECO) have not run beyond the tree stage's setup
step, whose figures repeat run r10's exactly with the shared grouping code.
