r028: the four-lane derivative's clock trees as built
=====================================================

The derivative's trees of run r023 (layout of commit cd892f8, routed DEF
SHA-256 beginning bdec87a4, signed off in run r024) are recorded here as they
stand. Nothing in the layout was changed and the tree was not rebuilt, because
every target of the specification's table of clock tree targets of the
four-lane derivative is met on sign-off's extraction (section Four-lane
derivative dalyan_dep4).

``make dep4-clock-tree-record`` reads the routed DEF with the kit's LEF views
in OpenROAD, walks each tree from its port through buffers and clock gates to
the register and SRAM clock pins, and writes
``build/dalyan_dep4/clock_tree_record/clock_tree_record.txt``. Arrival is taken
at the slow corner on the sign-off run's slow extraction, midway between the
early and late values, as the specification judges clock trees. Power is taken
at the typical corner (1.20 V, 25 C) on the sign-off run's typical extraction
and the activity of its workload simulation, with no clock defined, which is
the basis of sign-off's power check. The run takes 70 s on four threads.

.. list-table:: Clock tree targets at the slow corner
   :header-rows: 1

   * - Figure
     - As built, sign-off's extraction
     - Run r023, the layout flow's extraction
     - Target
   * - ``clk`` register skew
     - 0.275 ns (sign-off reads 0.275 ns)
     - 0.280 ns
     - at most 0.35 ns
   * - ``hclk`` register skew
     - 0.033 ns
     - 0.040 ns
     - at most 0.15 ns
   * - SRAM clock pins before the ``clk`` registers' mean
     - 0.520 to 0.688 ns
     - 0.511 to 0.656 ns
     - 0.4 to 0.8 ns
   * - ``clk`` insertion delay, registers' mean
     - 2.002 ns
     - 1.916 ns
     -

The clock slew limit of 150 ps was not measured again. It holds on this layout
by the clock slew check of run r023.

Levels
------

A level-n cell is driven by a net of level n-1, and the port drives the net of
level 0.
The ``clk`` tree has 16 levels of cells above its registers: 2,371 buffers
(2,331 of the tree builder and 40 on the SRAM branches) and 85 clock gates.
The ``hclk`` tree has 8 levels: 75 buffers and 2 clock gates. The two trees
hold 2,446 buffers and 87 gates, the 2,533 cells of sign-off's clock group.
No clock net drives more than eight loads (1,266 nets drive eight), as the
specification states for the leaves (section Floorplan).

.. list-table:: ``clk`` cells and sinks by level
   :header-rows: 1

   * - Level
     - Cells
     - sg13g2_buf_4
     - sg13g2_buf_8
     - sg13g2_buf_16
     - sg13g2_slgcp_1
     - Registers
     - SRAMs
   * - 1
     - 1
     -
     - 1
     -
     -
     -
     -
   * - 2, 3, 4
     - 1, 2, 3
     -
     -
     - 1, 2, 3
     -
     -
     -
   * - 5
     - 4
     -
     - 3
     - 1
     -
     -
     -
   * - 6
     - 7
     -
     - 2
     - 5
     -
     -
     -
   * - 7
     - 14
     -
     - 5
     - 9
     -
     -
     -
   * - 8
     - 25
     -
     - 13
     - 12
     -
     -
     -
   * - 9
     - 37
     -
     - 25
     - 12
     -
     -
     -
   * - 10
     - 61
     - 9
     - 31
     - 17
     - 4
     -
     -
   * - 11
     - 95
     - 16
     - 32
     - 14
     - 33
     -
     -
   * - 12
     - 125
     - 21
     - 62
     - 6
     - 36
     -
     - 10
   * - 13
     - 280
     - 39
     - 205
     - 24
     - 12
     -
     -
   * - 14
     - 734
     - 364
     - 346
     - 24
     -
     - 500
     -
   * - 15
     - 1,014
     - 554
     - 424
     - 36
     -
     - 3,563
     -
   * - 16
     - 53
     - 43
     - 9
     - 1
     -
     - 7,640
     -
   * - 17
     -
     -
     -
     -
     -
     - 411
     -
   * - All
     - 2,456
     - 1,046
     - 1,158
     - 167
     - 85
     - 12,114
     - 10

The ``hclk`` tree has one sg13g2_buf_16 at each of levels 1 to 3, then 2, 3,
6, 13 and 50 cells at levels 4 to 8 (19 sg13g2_buf_16, 56 sg13g2_buf_8, a
clock gate at levels 4 and 5), and its 351 registers hang at level 9.

Branches
--------

The ``clk`` root, an sg13g2_buf_8, stands in the center channel at (1,147.4,
1,468.5) um, 282 um south of the pin. It drives a single sg13g2_buf_16 272 um
further south, and the tree splits at level 3 into an east half (buffer at
1,416.2, 1,166.1 um, at the channel's east edge) and a west half (1,111.9,
1,011.1 um). The east half feeds the store and relink band, lane 3 and 3,563
channel sinks. The west half feeds lanes 0 to 2 and 1,721 channel sinks. Every
cell of levels 1 to 3 and two of the three at level 4 stand in the channel,
between y = 901 and 1,469 um.

.. list-table:: Band to branch, ``clk``
   :header-rows: 1

   * - Band
     - Sinks
     - Level-3 half
     - Level-6 nets (sinks of the band)
     - Sinks on a net that also feeds another band, levels 7, 10, 16
   * - Lane 0
     - 734
     - west
     - ``clknet_5_5_0_clk`` (734)
     - 63, 63, 0
   * - Lane 1
     - 1,317
     - west
     - ``clknet_5_5_0_clk`` (831), ``clknet_5_4_0_clk`` (486)
     - 1,316, 450, 2
   * - Lane 2
     - 703
     - west (695), east (8)
     - ``clknet_5_4_0_clk`` (692) and three more
     - 701, 298, 1
   * - Store and relink
     - 3,251
     - east
     - ``clknet_5_2_0_clk`` (2,503), ``clknet_5_1_0_clk`` (622),
       ``clknet_5_3_0_clk`` (126)
     - 748, 253, 0
   * - Lane 3
     - 835
     - east
     - ``clknet_5_0_0_clk`` (811) and two more
     - 32, 24, 0
   * - Channel
     - 5,284
     - east (3,563), west (1,721)
     - five nets, the largest 2,063
     -

Each sink and cell is counted in the band that holds its center, a band of the
specification's floorplan spanning its two SRAMs and the logic between them. The channel is the rest of the core, with the pocket west of the
keep-out. The channel holds 5,284 of the 12,114 ``clk`` registers and 1,070 of
its 2,456 tree cells. ``hclk`` stays in lane 1's band (306 registers, 66 cells)
and the channel beside it (45 registers, 11 cells). Its root, an
sg13g2_buf_16, stands 193 um east of the pin.

.. list-table:: SRAM rows, ``clk``
   :header-rows: 1

   * - Row
     - Tree cells north, south
     - Clock nets with pins on both sides
   * - Lane 0 B and lane 1 A
     - 143, 252
     - 0
   * - Lane 1 B and lane 2 A
     - 252, 147
     - 8
   * - Store 1 and lane 3 A
     - 670, 174
     - 1

Each of the three inner SRAM rows has tree cells on both sides, but nine nets
have pins on both sides, so their wire runs round the row's end. At the lane 1
B and lane 2 A row these are four nets of sg13g2_buf_16 (0.10 to 0.12 pF of
wire) and one of sg13g2_buf_8 at levels 9 to 15, a leaf net behind a clock
gate and two nets of SRAM branches (``sram_clock_4_316151``,
``sram_clock_5_216158``), whose buffers stand in lane 1's band and drive lane
2's SRAM A. At the store 1 and lane 3 A row it is
``clknet_14_0__f_clk`` with three pins in the relink band and one in lane 3's.
The SRAM branches tap the tree at levels 5 to 9, with 2 to 6 buffers each.

Insertion delay
---------------

.. list-table:: ``clk`` arrival at the register clock pins by band, slow corner (ns)
   :header-rows: 1

   * - Band
     - Registers
     - Min
     - Median
     - Max
   * - Lane 0
     - 732
     - 1.990
     - 2.050
     - 2.159
   * - Lane 1
     - 1,315
     - 1.902
     - 2.019
     - 2.070
   * - Lane 2
     - 701
     - 1.966
     - 2.039
     - 2.080
   * - Store and relink
     - 3,249
     - 1.945
     - 1.995
     - 2.068
   * - Lane 3
     - 833
     - 1.916
     - 1.999
     - 2.066
   * - Channel
     - 5,284
     - 1.884
     - 2.000
     - 2.104
   * - All
     - 12,114
     - 1.884
     - 2.001
     - 2.159

Lane 0 ends the tree: its registers are the latest, and its median is 50 ps
after the block's. ``hclk`` arrives at 1.072 to 1.105 ns (median 1.081 ns in
lane 1's band, 1.100 ns in the channel).

.. list-table:: SRAM clock pins, slow corner
   :header-rows: 1

   * - SRAM
     - Branch buffers
     - Tapped at level
     - Arrival
     - Before the registers' mean
   * - Lane 0 A
     - 2
     - 9
     - 1.483 ns
     - 0.520 ns
   * - Lane 0 B
     - 3
     - 8
     - 1.414 ns
     - 0.589 ns
   * - Lane 1 A
     - 4
     - 7
     - 1.333 ns
     - 0.669 ns
   * - Lane 1 B
     - 5
     - 6
     - 1.329 ns
     - 0.673 ns
   * - Lane 2 A
     - 5
     - 6
     - 1.405 ns
     - 0.597 ns
   * - Lane 2 B
     - 6
     - 5
     - 1.361 ns
     - 0.641 ns
   * - Lane 3 A
     - 4
     - 7
     - 1.427 ns
     - 0.575 ns
   * - Lane 3 B
     - 5
     - 6
     - 1.362 ns
     - 0.641 ns
   * - Store 0
     - 2
     - 9
     - 1.393 ns
     - 0.610 ns
   * - Store 1
     - 4
     - 7
     - 1.315 ns
     - 0.688 ns

Power
-----

A cell's switching power is that of the net it drives, so the tree cells'
figures hold the tree's wire and its load pins. The registers' clock pin power
is each register's internal power with every other pin held still at its duty
of the run, which leaves the internal power of its clock pin alone. The timer
gives no figure per pin.

.. list-table:: ``clk`` tree power by level, typical corner (mW)
   :header-rows: 1

   * - Levels
     - Cells
     - Internal
     - Switching
     - Total
     - Wire driven
   * - 1 to 9
     - 94
     - 1.422
     - 0.731
     - 2.153
     - 1.8 pF
   * - 10 and 11
     - 156
     - 1.456
     - 0.622
     - 2.078
     - 1.9 pF
   * - 12
     - 125
     - 0.610
     - 0.529
     - 1.139
     - 2.9 pF
   * - 13
     - 280
     - 1.365
     - 1.187
     - 2.553
     - 7.9 pF
   * - 14
     - 734
     - 2.896
     - 3.127
     - 6.023
     - 14.4 pF
   * - 15
     - 1,014
     - 2.919
     - 3.565
     - 6.485
     - 17.6 pF
   * - 16
     - 53
     - 0.336
     - 0.379
     - 0.715
     - 0.7 pF
   * - All
     - 2,456
     - 11.004
     - 10.140
     - 21.147
     - 47.1 pF

The leaf levels 14 to 16 take 13.2 of the 21.1 mW. Their nets carry 32.6 pF
of wire and 41.3 pF of pins. The ``hclk`` tree takes 0.225 mW, and the port
nets, which no cell drives, 0.007 mW (``clk``) and 0.003 mW (``hclk``).

.. list-table:: Power of both trees by band, typical corner (mW)
   :header-rows: 1

   * - Band
     - Tree cells
     - Tree power
     - Registers
     - Their clock pins
   * - Lane 0
     - 143
     - 1.652
     - 732
     - 3.071
   * - Lane 1
     - 318
     - 3.050
     - 1,621
     - 4.530
   * - Lane 2
     - 147
     - 1.579
     - 701
     - 2.799
   * - Store and relink
     - 670
     - 3.384
     - 3,249
     - 4.431
   * - Lane 3
     - 174
     - 1.926
     - 833
     - 2.803
   * - Channel
     - 1,081
     - 9.780
     - 5,329
     - 19.245
   * - All
     - 2,533
     - 21.372
     - 12,465
     - 36.880

By kind, the tree builder's 2,406 buffers take 20.109 mW, the 40 buffers of
the SRAM branches 1.044 mW and the 87 clock gates 0.219 mW. The registers'
clock pins take 36.880 mW more, which sign-off counts in its registers' 43.36
mW. The trees and the registers' clock pins together take about 58 mW of the
block's 95.5 mW, the SRAMs' clock pins aside.

The tree's 21.372 mW reconciles with sign-off's 21.370 mW cell by cell. Both
count the same 2,533 cells, and internal and switching power agree to 0.00001
mW (11.144 and 10.224 mW). The 0.0015 mW difference is leakage, 3.11 against
1.59 uW: with the slow and typical corners defined together the timer gives an
sg13g2_buf_16 4.06 nW, and with the typical corner alone 1.39 nW, the
library's cell leakage and sign-off's figure (seen on two cells). The design
total, 95.304 against 95.498 mW, differs by 0.194 mW, of which 0.183 mW is in
the registers and 0.148 mW in the 512 registers that capture SRAM read data.
Sign-off reads its own copies of the SRAM timing views, whose read data arcs
differ from the kit's. That difference lies outside the tree and was not
traced further.

Against the plan
----------------

The plan has the ``clk`` root at the north pin, a trunk down the center
channel with a branch into each band, and tree buffers on both sides of each
SRAM row. As built:

- The root stands 282 um south of the pin, and the trunk is four cells in the
  channel from y = 1,469 to 1,011 um, which splits into an east and a west
  half rather than running down the channel. The east half enters lane 3's
  band at level 5 from a buffer at the channel's east edge (1,429.2, 901.5
  um). The west half runs down the channel's west edge (x = 797 to 837 um,
  down to y = 433 um at level 7) and enters the west bands from there.
- The store and relink band and lane 3 have branches of their own from level
  6 and 7 (77% and 96% of their sinks), and lane 0 from level 7 (91%). Lanes 1
  and 2 share the west half's level-6 net ``clknet_5_4_0_clk`` and nets below
  it, 450 lane 1 and 298 lane 2 sinks still at level 10, and three sinks share
  a leaf net across the row between them.
- The channel, planned near 21% density, holds 44% of the ``clk`` registers,
  1,081 tree cells and 9.8 of the 21.4 mW, fed from every branch.
- Every inner SRAM row has tree cells on both sides, but nine clock nets run
  round a row's end, two of them SRAM branches laid straight from their tap
  across the lane 1 B and lane 2 A row.

None of these costs a target, so the tree stands as built.

Not checked
-----------

The clock slew and the fast corner's figures were not measured again (run
r023 holds them for this layout). Power was not read in the capture and shift
modes, and no activity other than the workload's was tried. The SRAMs' clock
pin power is left in their own figure, since their views give it with the rest
of the access. The registers' clock pin figure rests on holding every other pin
still and was not compared with a per-pin figure, which the timer does not
give. The leakage difference between one and two corners was seen on two cells
only, and the cause of the registers' difference in the design total was not
traced.
