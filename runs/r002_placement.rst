r002: first placement at 7.14 ns
================================

The first placement of the full design with three lanes (commit 0ef868c)
went from synthesis through floorplan, SRAM columns, pins, scan swap, power
grid, global placement, scan stitching and detailed placement in 21 s on four
threads (``make place``).

.. image:: r002_place.png
   :width: 600

Setup was read at the slow corner (1.08 V, 125 C) with 5% derates, the locked
uncertainty, ideal clocks and placement parasitics, in one session for each
mode's constraints.

.. list-table:: Placed timing, slow corner
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - func
     - +0.245
     - 0
   * - capture
     - +4.602
     - 0
   * - shift
     - +4.603
     - 0

Hold at placement read -0.657 ns at SRAM data inputs, as expected before the
clock tree, which the clock tree stage repairs.

Two faults of the first flow showed here and were fixed before this run. The
flow platform's copy of the SRAM Liberty gives ``A_DOUT`` a
``max_capacitance`` of "6.4e-14" in a pF library, which the placer read as no
load at all. It put a buffer in front of every capture flop, and the flops
drifted up to 278 um from their pins; 508 read pins broke the limit. The flow
now reads the kit's own views (64 fF) and fixes the capture flops in the two
rows in front of each SRAM's pins, 26 um at most. The scan stitching sorted by
row and column the wrong way round, so chains ran up and down the die and
4,100 scan wires crossed the SRAM pairs. Global routing went from 139,772
gcell edges over capacity to none once the sort was fixed.

.. list-table:: Placement figures
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,030.88 x 1,564.92 um
   * - Utilization without the keep-out, floorplan
     - 45.9%
   * - Region density after placement
     - lane 0 43.1%, lane 1 44.5%, lane 2 37.1%, relink 51.4%, channel 46.8%
   * - Scan chains
     - 1,477, six of 1,478 (clk) and 342 (hclk), 10,687 flops

Still open at this run: the placed cell count against the plan, recorded in
r003.
