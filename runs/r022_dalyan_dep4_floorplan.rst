r022: the four-lane derivative's floorplan and placement
========================================================

The derivative's outline, SRAM places, bands and pins come from the base's
scripts on the synthesis of run r021, with no setting of their own: the core
follows the specification's formula, the macro script finds four lanes by
instance name and puts lanes 0 to 2 in the west column and lane 3 below the
store and relink band in the east column, and the pin script places the base's
pin order anew on the larger edges (``make dep4-pin-order``, written to
``dalyan_dep4/pin_order.txt``). The layout was built by ``make dep4-layout``
at commit f964aac, eight threads.

Outline and bands
-----------------

The floorplan log reads::

   floorplan: cells 1132835 um2, SRAMs 590274 um2, core 2225.28 x 1712.34 um, die 2245.44 x 1735.02 um
   floorplan: utilization without the keep-out 45.97 %
   macros: bands lane0 lane1 lane2 need 1444.9 um at the density limit and have 1286.2 um
   macros: bands relink lane3 need 1102.1 um at the density limit and have 1056.1 um

.. list-table:: Density by region, at the floorplan (scan-flop size) and after placement
   :header-rows: 1

   * - Region
     - Height or width
     - Planned cells
     - Planned density
     - Placed cells
     - Placed density
   * - Lane 0
     - 391.87 um
     - 197,795 um2
     - 60.0%
     - 127,942 um2
     - 41.6%
   * - Lane 1 and register bank
     - 502.68 um
     - 256,387 um2
     - 60.0%
     - 207,945 um2
     - 52.7%
   * - Lane 2
     - 391.63 um
     - 197,672 um2
     - 60.0%
     - 104,616 um2
     - 34.1%
   * - Relink
     - 634.18 um
     - 302,103 um2
     - 60.0%
     - 263,489 um2
     - 53.0%
   * - Lane 3
     - 421.88 um
     - 197,815 um2
     - 60.0%
     - 123,359 um2
     - 37.3%
   * - Center channel
     - 656.32 um
     - 161,995 um2 and 96,377 um2 from the bands
     - 21.1%
     - 524,783 um2
     - 46.7%

The bands spill 96,377 um2 into the center channel by plan, as design review
case D3 expects. The timing-driven placer moves more than that: every band
ends below its 60%, and the channel holds twice its planned cells, mostly the
lanes' logic next to the spine and the link merge. The placed figures count
the placer's buffers and the port and tie cells, which the planned figures
leave out.

Routing and timing
------------------

Global routing (the stage grt, after the clock tree and repair) ends with no
overflow. Usage by layer is Metal2 13.4%, Metal3 19.2%, Metal4 26.1% and
Metal5 20.4%. The router names its tightest area at (1425.6, 273.6) to
(1454.4, 302.4) um, at the west end of lane 3's second SRAM, at 113% of what
detailed routing can fill, with 0.3% of the die over 100%. Detailed routing
then ended with no violation.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV, the
0.2 ns uncertainty and ideal clocks (``flow/trial_paths.tcl`` on the placed
database), has its worst endpoint at +0.179 ns, 2.5% of the period on the good
side. The 36 worst endpoints, up to +0.40 ns, are lane logic fed by one
settings register, ``u_cdc_settings.settings_bank1[63]``, into the residual
subtraction and the filter of lanes 0, 1 and 3. The placer's own figure agrees::

   worst slack max 0.179
   tns max 0.000

.. list-table:: Long links at the placement, slow corner, worst endpoint of each class
   :header-rows: 1

   * - Path
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Spine, dispatcher to lane
     - +2.748 ns
     - +2.279 ns
     - +2.865 ns
     - +2.537 ns
   * - Link, lane to store
     - +5.732 ns
     - +5.969 ns
     - +5.640 ns
     - +5.728 ns
   * - Credit, store to lane
     - +5.329 ns
     - +5.605 ns
     - +5.431 ns
     - +5.446 ns
   * - Buffer release, lane to dispatcher
     - +5.630 ns
     - +5.753 ns
     - +5.904 ns
     - +6.039 ns

Lane 2's link, the longest at about 2,000 um, keeps 5.6 ns, so the RTL's one
register hop on the spine and the links stands, and the derivative's patch
adds no stage (design review case D4).

.. image:: r022_dalyan_dep4_place.png
   :width: 640

Not checked here: the placement's congestion map was read as the router's
table and tightest area, not drawn; the placer's spill beyond plan was not
tried with fences, since the bands and the channel route with no overflow.
