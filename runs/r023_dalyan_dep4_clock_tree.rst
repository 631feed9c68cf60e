r023: the four-lane derivative's clock tree
===========================================

The derivative's trees are built by the tree builder with the base's clock
tree script (leaves of at most eight sinks, SRAM branches 0.4 to 0.8 ns early,
a skew bound of 0.15 ns on the builder's own estimate) and checked by the
project's clock slew check on sign-off's extraction with the kit's cut
resistance, at every corner and in every mode. The limit is 150 ps at every
pin of the trees.

First tree
----------

The first layout (commit f964aac) met every other target but had 31 pins over
the limit at the slow corner in each mode, up to 180.7 ps (132.8 ps typical,
105.8 ps fast). Every one was the input of a tree buffer or a gate sub-tree's
root output. Read net by net (driver, sinks, routed wire, bounding box of the
pins):

.. list-table:: Nets over the limit on the first tree, slow corner
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Wire
     - Box of the pins
     - Worst slew
   * - ``clknet_1_1__f_clk``
     - sg13g2_buf_16
     - 6
     - 1,751 um
     - 917 x 507 um
     - 180.7 ps
   * - ``clknet_7_119__f_clk``
     - sg13g2_buf_8
     - 4
     - 806 um
     - 100 x 125 um
     - 169.9 ps
   * - ``clknet_0__000773_``
     - sg13g2_buf_4
     - 4
     - 438 um
     - 368 x 64 um
     - 169.1 ps
   * - ``clknet_0__000774_``
     - sg13g2_buf_4
     - 4
     - 424 um
     - 348 x 64 um
     - 165.4 ps
   * - ``clknet_0__000763_``
     - sg13g2_buf_8
     - 6
     - 1,066 um
     - 725 x 284 um
     - 155.1 ps
   * - ``clknet_1_0_0_clk``
     - sg13g2_buf_16
     - 3
     - 1,598 um
     - 168 x 960 um
     - 154.2 ps
   * - ``clknet_4_2_0_clk``
     - sg13g2_buf_16
     - 3
     - 1,459 um
     - 203 x 495 um
     - 150.3 ps

Each buffer size reaches the limit at about the same wire length whatever its
sinks: about 1,450 um for sg13g2_buf_16, 750 to 800 um for sg13g2_buf_8 and
400 um for sg13g2_buf_4. Where the wire is far longer than the pins' box, it
runs round the end of an SRAM row, which blocks Metal1 to Metal4 over 784 um.
The cause is therefore the distance between tree cells, which the base's
script leaves unbounded.

Trials
------

Each trial rebuilt the layout from the tree on (``make dep4-layout`` with
``DEP4_CTS_ARGS`` set, in a build folder of its own, eight threads) and read
the check on sign-off's extraction.

.. list-table:: Worst clock tree pin, every mode, and register skew at the slow corner
   :header-rows: 1

   * - Tree
     - Slow
     - Typical
     - Fast
     - Pins over 150 ps, slow
     - ``clk`` register skew
     - Setup, hold after routing
   * - as first built
     - 180.7 ps
     - 132.8 ps
     - 105.8 ps
     - 31
     - 0.196 ns
     - +0.663, +0.047 ns
   * - cells at most 400 um apart
     - 164.6 ps
     - 118.1 ps
     - 100.2 ps
     - 15
     - 0.242 ns
     - +0.647, +0.082 ns
   * - 400 um, without sg13g2_buf_4
     - 170.6 ps
     - 116.3 ps
     - 95.0 ps
     - 29
     -
     - +0.637, +0.069 ns
   * - without sg13g2_buf_4
     - 170.2 ps
     - 118.9 ps
     - 100.5 ps
     - 28
     -
     - +0.623, +0.056 ns
   * - 400 um and the clock fix stage
     - 138.8 ps
     - 111.1 ps
     - 95.2 ps
     - 0
     - 0.241 ns
     - +0.647, +0.082 ns (before the stage)
   * - **cells at most 300 um apart**
     - **138.3 ps**
     - **106.1 ps**
     - **90.4 ps**
     - **0**
     - **0.280 ns**
     - **+0.567, +0.060 ns**

400 um is half an SRAM row, so that a net need not round a whole row. It left
two sg13g2_buf_8 nets of 833 and 977 um of wire in boxes of 264 x 359 and
141 x 333 um, whose sinks again lay on both sides of a row's end, at 158.7 and
150.3 ps. Leaving out the smallest buffer made the tree builder use the
middle one where it had used two small ones, over longer wires, and read worse.
The clock fix stage of the grade, with an aim of 140 ps and 0.31 ns, finished
the 400 um tree with four cells (two buffers one size up, one sg13g2_buf_4 to
sg13g2_buf_8 and one copy of a leaf driver) and no skew pass, since the
registers lay within 0.232 ns.

At 300 um the tree builder alone meets the limit with 11.7 ps to spare, and
the derivative keeps that tree (commit cd892f8) with no clock fix stage. The
grade needed 262 buffers only to hold back early branches after its slew fixes
(run r016); this tree needed none, and its ``clk`` register skew of 0.280 ns
stays within the 0.35 ns target. It has 2,446 clock buffers (2,291 on the
first tree), 3.0% of the placed cells.

.. list-table:: The derivative's clock trees as kept (layout figures and clock slew check)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
   * - ``clk`` insertion delay at the registers
     - 1.916 ns
     - 0.835 ns
     -
   * - ``clk`` register skew
     - 0.280 ns
     - 0.110 ns
     - at most 0.35 ns, slow
   * - ``hclk`` register skew
     - 0.040 ns
     - 0.016 ns
     - at most 0.15 ns, slow
   * - SRAM clock branches before the registers' mean
     - 0.511 to 0.656 ns
     -
     - 0.4 to 0.8 ns
   * - Worst clock tree pin, ``clk``
     - 138.3 ps
     - 90.4 ps (typical 106.1 ps)
     - 150 ps
   * - Worst clock tree pin, ``hclk``
     - 106.7 ps
     - 48.6 ps (typical 69.9 ps)
     - 150 ps
   * - Worst register clock pin
     - 96.9 ps
     -
     -

``make dep4-checks`` passes every check on this layout (floorplan and pins,
scan shift through all eight chains, four-state reset run, layout figures,
clock slew in the func, capture and shift modes), and ``make dep4-selftests``
sees each of them fail on its bad input of this level: an SRAM turned over,
chain 2 fed from the middle of chain 5, the RTL without the output stage's
reset, five copies of the specification with one target changed, and the four
clock slew cases.

The tree is the tree builder's, with the spacing as its only setting from
the floorplan. Its root buffer, an sg13g2_buf_8, stands under the ``clk`` pin
at (1,144.3, 1,466.6) um, and the six sg13g2_buf_16 of the three levels below
it lie between x = 1,069 and 1,540 um, in the center channel and at the west
end of the east column. Whether each band has a branch of its
own and each SRAM row has buffers on both sides, as the plan describes the
tree, was not checked.

Not tried: a bound on the sink clusters' span, since the leaves were never
over the limit; the two unkept trees without sg13g2_buf_4 were not read for
skew.
