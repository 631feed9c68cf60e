r013: placement and routing trials of the 160 MHz grade
=======================================================

The grade dalyan_dep160 was synthesized at 6.25 ns from the second change's
sources and laid out on the base's outline with the base's scripts
(``make grade-layout``). Synthesis gave 56,388 cells and 954,944 um2 of
cells without the SRAMs, 1.5% over the base's 940,746 um2, and estimated the
clock met with 0.12 ns to spare.

Placed with ideal clocks and before any repair, the slow corner read -0.172
ns, 2.8% of the period. Only two endpoints were below zero, both in lane 2
behind one register with a large fan-out that repair buffers later
(``stage2_buffer`` to ``stage3_residual[42]``). The slack histogram from
``flow/trial_paths.tcl``:

.. list-table:: Setup endpoints at placement, slow corner, first trial
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
   * - -0.2 to -0.1
     - 2
   * - +0.2 to +0.3
     - 517 (SRAM read data into the capture flops, before the SRAM branches)
   * - +0.3 to +0.6
     - 230
   * - +0.6 to +1.0
     - 2,169
   * - above +1.0
     - 36,168

No path class asked for a pipeline change. Timing closed after the tree
(+0.493 ns) and at global routing (+0.299 ns), but global routing was left
with one track of overflow in the die margin east of the row formed by the
second store SRAM and the first lane 2 SRAM::

  violation type: Vertical congestion
  comment: capacity:38 usage:38 congestion:1
  bbox = (2037.6000, 907.2000) - (2051.0400, 914.4000)

That row spans the whole east column, 784 um wide, between the relink band
and the lane 2 band. The placer had put 729 of the relink's registers (525 of
the window columns, 102 of the load rows, 70 operand registers) in the lane 2
band, where the base has 17, and 115 nets crossed the row, against 44 in the
base. Such a net can pass the row only through the center channel or the 10
um margin.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
   * - 1, base scripts on the base outline
     - global route +0.299 ns, overflow 1 in the east margin
   * - 2, the relink's named cells fenced in its band
     - placement -5.121 ns: unnamed relink logic kept out of the fence,
       a 3.6 ns NAND on a long wire; the tree then clocked the second store
       SRAM only 0.351 ns early
   * - 3, the lane 2 band fenced with the cells its registers claim
     - 12,981 cells at 71.7% in the band, overflow 14,283
   * - 4, the lane 2 band fenced with the cells that serve lane 2 alone
     - 12,926 cells, placement -6.694 ns; the tree clocked lane 0's second
       SRAM only 0.384 ns early
   * - 5, placed again with the relink kept out of the lane 2 band
     - the band kept 4,201 cells (21%), 1,983 relink cells went out, lane 2
       spread into the channel; overflow 32, -1.514 ns
   * - 6, the margins' capacity raised in global routing
     - the router took more capacity away instead (Metal3 19.6% against
       17.8%), overflow 307
   * - 7, the east column's SRAMs 30 um west of the core edge
     - east margin clear; overflow 2 beside the south-west corner of the
       second lane 2 SRAM, where a routing cell of 7.2 um kept 2.48 um
       beside the SRAM (capacity 9); +0.098 ns
   * - 8, the SRAMs 25.28 um west, with their west edge on the routing cells'
       grid at 1,231.2 um, and repair to a 0.15 ns setup margin
     - overflow 0, +0.539 ns at global routing

Fences fail here because the east column cannot hold its own units: its
bands need 1,112 um of height at the placement density and have 909 um, so
any fence either forces a unit's logic into too small a band or pushes its
logic away from its registers. A routing channel beside the SRAMs serves the
crossing nets where they are. The setup margin is the base's loss from global
routing to sign-off's extraction (0.892 to 0.745 ns, run r006). Trial 7 read
+0.099 ns at its first global route without it and trial 8 +0.504 ns with it,
though the two placements differ as well.

Trial 8 was routed with no router or antenna violation: +0.533 ns setup at
the slow corner, hold +0.163 ns slow and +0.076 ns fast, 68,356 cells and
1,225,680 um2 of cells. The sign-off command's ``--only slack,clocks`` run
on it passed (setup +0.404 ns, hold +0.048 ns, clocks 24 of 24). It is the
layout of run r014. The trials were made at commit 35f74e6 and its parents,
each from the stage that changed; trials 2 to 7 left no setting behind.
