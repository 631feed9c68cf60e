r001: first synthesis and the number of lanes
=============================================

The first synthesis of the whole RTL (commit 063b1c2, with
``LANES`` set to 4 and to 3) ran at the slow corner (1.08 V, 125 C) with the technology LEF
for wire estimates, the two SRAM views and a clock-only constraint file. Both
runs met the 7.14 ns clock by the synthesis estimate.

.. list-table:: Synthesized netlist
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
     - SRAM area (um2)
   * - 4
     - 75,165
     - 13,126
     - 1,228,181
     - 590,274
   * - 3
     - 60,699
     - 11,196
     - 1,015,412
     - 489,296

One lane accounts for about 14,500 cells and 1,750 registers: the residual
stage with four return slots, the 8-tap filter giving eight outputs a cycle,
the peak search, the threshold and amplitude multipliers, and per-pixel state
for four pixels. The relink, the store and the rest take about 17,000 cells.

Both counts lie far above the planned 33,000 cells. Three lanes lie nearest,
so ``LANES`` is 3. The relink still binds the base revision at 48 cycles a
pixel, since three lanes peel four passes of 32 cycles a pixel in 42.7 cycles.
The second late change's fifth pass raises the lanes' bound to about 55 cycles
a pixel, inside the requirements' bound of 56 for three lanes but over the
48.3 of the sign-off goal, which then stands as pending for that revision.

Still open: the placed cell count (buffers, scan and clock tree come on top)
and the reason the design is about twice the planned size, which the
placement run records.
