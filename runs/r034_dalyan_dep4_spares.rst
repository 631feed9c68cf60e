r034: spare cells in the derivative's stepping
==============================================

The derivative's stepping carries 1,981 spare cells from the plan of the
specification (section Spare cells), placed by the spares step after global
placement. The layout of commit 4d4e887 (``make dep4-layout THREADS=8``)
signed off with ``signoff run signoff/dalyan_dep4.toml --record`` (output
``build/so_dep4_r034``): SIGNOFF PASS, 29 passed, power 82.21 mW on the
workload against the goal of at most 85.0 mW. The RTL, patches, outline, band
heights, SRAM places and pins are those of release 1.3.

.. image:: r034_dalyan_dep4_spares.png
   :width: 420

The picture shows the SRAMs (blue-grey), the spare gates and tie cells of each
group (green) and the spare flops (blue). The four ``hclk`` flops stand
together beside the register bank in lane 1's band.

Plan and placement
------------------

The mix was counted from the two late changes' routed netlists (366 and 150
new cells) and written by ``scripts/spare_mix.py`` into
``dalyan_dep4/spare_plan.txt``. Two changes to the plan's estimates were made
while the step was written, both for the reach:

- 158 groups where the plan estimated about 130. Each band, the center
  channel and the strip west of the keep-out is divided on its own into parts
  of at most 150 um in each of 15 columns of 148.35 um, so that no group falls
  into a halo or a band gap. The step's own sampling finds every row place
  within 74.2 um of a group in x and in y.
- 21,339 um2 (1.9% of the cell area) where the plan estimated about 19,000
  um2, from the larger group count.

.. code-block:: text

   spares: 15 columns at 148.35 um, 158 grid points
   spares: legalization moved 1195 of 1981 spares, at most 15.30 um
   cells 1981  area 21339.2 um2   (1580 gates, 318 ties, flops on clk 79, flops on hclk 4)

Three other ways of legalizing the groups were tried before this one, and each
failed. Without legalization in the step, on this grid and on an earlier one
of 156 groups, global routing left an overflow of 1 in the 10 um strip west of
lane 2's first SRAM, where the west bands' inputs pass the SRAM rows. Holding
the spares in place before legalizing left the clock gate
``g_lane[2].u_factor_gate`` driving two leaf buffers, with 164.6 ps of slew at
the slow corner. The kept form places each group as a cluster of three rows,
legalizes it with the logic and then holds it in place.

Before routing, the bands' placed density rose by 0.6 to 0.8 points against
release 1.3 (channel 46.0 to 46.7%, lane 1 52.9 to 53.7%, relink 51.5 to
52.3%), and global routing had no overflow (usage 18.85% against 18.73%).

Results
-------

.. list-table:: Stepping with spares against release 1.3 (run r032)
   :header-rows: 1

   * - Figure
     - r032
     - r034
   * - Placed cells (spares apart)
     - 79,296
     - 79,922 (81,903 with the spares)
   * - Cell area (um2), utilization of the core
     - 1,443,787, 53.38%
     - 1,464,273, 53.92%
   * - Global-route overflow
     - 0
     - 0
   * - Setup, func slow / fast (ns)
     - +0.760 / +2.665
     - +0.760 / +2.602
   * - Hold, func slow / fast (ns)
     - +0.221 / +0.061
     - +0.264 / +0.054
   * - Setup, capture and shift slow / fast (ns)
     - +4.344 / +6.076
     - +4.174 / +6.016
   * - Hold, capture and shift slow / fast (ns)
     - +0.221 / +0.061
     - +0.264 / +0.054
   * - Worst clock pin slew, slow / typical / fast (ps), every mode
     - 135.8 / 90.7 / 76.1
     - 137.5 / 104.0 / 85.6
   * - ``hclk`` worst clock pin slew, slow (ps)
     - 124.9
     - 132.7
   * - Register skew ``clk`` / ``hclk``, layout figures (ns)
     - 0.166 / 0.020
     - 0.213 / 0.044
   * - Clock skew, sign-off (ns)
     - 0.164
     - 0.237
   * - SRAM clocks before the registers (ns)
     - 0.584 to 0.735
     - 0.537 to 0.693
   * - Power on the workload (mW)
     - 82.341
     - 82.211
   * - IR drop, worst supply
     - 0.106%
     - 0.068%
   * - Scan chains
     - 3 x 1,730, 4 x 1,731, ``hclk`` 351
     - 1 x 1,741, 6 x 1,742, ``hclk`` 355

Power by kind (``make dep4-power-record`` on this run, mW): clock tree 18.701
(r032 19.358), register clock pins 26.243 (25.760), register data 6.751
(6.754), logic 6.072 (6.023), SRAM 24.445 (24.444). The 83 spare flops draw
0.497 mW at their own pins, 6.0 uW each, and the spare gates' leakage is under
1 uW. The new tree is 0.66 mW lighter than r032's, so the total fell although
the flops were added.

Checks
------

- ``make dep4-checks``: spare check (every spare at the place and with the
  master that the spares step gave it, gate inputs on their group's tie nets,
  outputs open, chains balanced), scan shift through all eight chains (12,548
  flops, 0 wrong), four-state reset run, layout figures, clock slew in every
  mode, floorplan check on the held outline. All pass.
- ``make dep4-selftests``: every case fails as it should, among them the four
  new spare cases (a spare flop one site east, a spare flop resized, a spare
  gate input opened, clk chains of 1,742 to 1,746 flops).
- ``make dep4-abstract-compare`` against release 1.3's build: die, 10 SRAMs and
  244 pins in the DEF, size and 244 pins in the LEF, 0 differences.
- ``make dep4-ci-equiv``: the placed netlist with its spares is equivalent to
  the RTL.
- Base, eco1, eco2 and grade stage inputs are unchanged when ``SPARE_PLAN`` is
  empty. Their DEFs are checked byte for byte in release 1.4's run.

Weaknesses
----------

- The spares step runs in the global placement target and rewrites
  ``global_place.odb``, since the scan stitch reads that name. Placement
  without spares is kept only in ``global_place.log`` and
  ``regions_placed.rpt``.
- Tie nets drive up to 11 inputs against the library's fanout limit of 8. The
  router's repair warns about them, and sign-off's electrical check passes
  them.
- The clock slew at the typical corner rose from 90.7 to 104.0 ps, and the
  sign-off skew from 0.164 to 0.237 ns, both within their limits.
- The tree is built anew, and the mean ``clk`` insertion delay at the slow
  corner rose from 2.085 to 2.463 ns (layout figures). The pins and abstract
  are unchanged, but the views give a later clock arrival than release 1.3's,
  which the chip's clock tree must take (integration notes).
