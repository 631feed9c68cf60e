r011: second late change with its new flops placed by their logic
=================================================================

The second change's new registers (the fifth-peak flag, the seven row bits,
their holding registers and one clear bit) were placed by run r008 beside a
scan neighbour whose clock leaf had room. Leaves with room are rare, because
the tree was built with eight sinks a leaf, the kit's fanout limit, so the row
registers landed in lane 2 and the store and the row of lane 0 crossed the die
(+0.317 ns). The patch script now places a new flop at the mean of its drivers
and loads, like the gates, and takes the clock net and scan neighbour from
there (``--flops-by logic``, used by the second change only; the first change
keeps ``--flops-by scan`` and its patch is byte for byte that of r007).

The layout was built with ``make eco2-layout`` at commit d32c43c and signed
off in the project folder with ``signoff run signoff/dalyan_dep.toml -D
variant=eco2 -j 8 --record`` (54 minutes), then with the release bars at
commit 29d45e0, whose sources build the same layout (routed DEF SHA-256
beginning 0318fbb6).

.. image:: r011_eco2_new_cells.png
   :width: 420

New gates in red and new flops in blue on the routed layout. Before, in r008:

.. image:: r011_eco2_new_cells_before.png
   :width: 420

The first try took the nearest clock leaf with room. For the row registers
that leaf was up to 1 mm away, and the sign-off clocks check failed on the
150 ps slew limit at 28 clock pins (186.7 ps at ``fifth_row[6]``). The script
now takes the clock net with room whose nearest pin is closest, a leaf or the
net one level up (counted 30 um further), and moves the flop to within 60 um
of that pin. All seven row registers and the flag then hang on nets one level
up the tree, which clock them about 0.2 ns before the leaves. A trial that
counted the level-up nets 150 um further moved only one holding register to a
leaf and gave +0.581 ns and a register skew of 0.351 ns, and one at 400 um
made the same choices, so this run keeps 30 um.

.. list-table:: The change's cells (sign-off frozen check)
   :header-rows: 1

   * - Figure
     - r008
     - r011
   * - Cells added (limit 150 with moved cells)
     - 150 (17 flops, 3 fanout buffers)
     - 150 (17 flops, 3 fanout buffers)
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Cells removed
     - 36
     - 36
   * - Nets rerouted
     - 416
     - 429
   * - Scan chains (flops)
     - 1,479, 1,496, 1,482, 1,481, 1,479, 1,478, 1,478, 351
     - 1,477, 1,498, 1,482, 1,481, 1,479, 1,478, 1,478, 351

.. list-table:: Slack before and after, func, slow corner (ns)
   :header-rows: 1

   * - Path
     - r008
     - r011
   * - Worst setup of the design (sign-off command)
     - +0.317
     - +0.595
   * - Lane 0 decided pixel to the row registers
     - +0.317
     - +0.595
   * - Settings bank to lane 2's subtraction (the base's worst)
     - above +0.527
     - +0.733
   * - Relink compare stage (``make eco-paths``)
     - 1.457
     - 1.457
   * - Status crossing, from the holding registers (``make eco-paths``)
     - 6.258
     - 6.252

Five worst setup paths of func at the slow corner, after:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[5]$_DFFE_PP0P_``
     - 0.595
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[1]$_DFFE_PP0P_``
     - 0.656
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[3]$_DFFE_PP0P_``
     - 0.718
     - g_lane[0].u_lane, u_cdc_status
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[95]$_DFF_P_``
     - 0.733
     - u_cdc_settings, g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[93]$_DFF_P_``
     - 0.776
     - u_cdc_settings, g_lane[2].u_lane

The row path still ends 0.14 ns short of the first change's worst (+0.735
ns), outside the 0.1 ns that was aimed at. Two things limit it. The capture
clock of the row registers arrives 0.35 ns before the launch clock of lane 0's
decided-pixel register, because no leaf near them has room and they hang on
nets one level up. The synthesized select of the row takes eleven gates of
single drive strength, of which a four-input NAND alone takes 0.89 ns into
49 fF. A leaf buffer of their own would bring the clock back, but it is one
cell over the change's limit of 150.

Five worst hold paths of func at the fast corner (unchanged from r008):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_dispatch.g_band[1].band_data[13]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.056
     - u_dispatch, g_lane[1].u_lane
   * - ``u_dispatch.g_band[1].band_data[23]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.065
     - u_dispatch, g_lane[1].u_lane
   * - ``u_dispatch.g_band[1].band_data[19]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.068
     - u_dispatch, g_lane[1].u_lane
   * - ``u_store.command_data[1][3]$_DFF_PP0_``
     - ``u_store.g_memory[1].u_sram.u_macro``
     - 0.069
     - u_store
   * - ``u_dispatch.g_band[1].band_data[12]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.070
     - u_dispatch, g_lane[1].u_lane

.. list-table:: Timing by mode and corner (ns), sign-off command, record run
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 0.595
     - 1.997
     - 2.476
     - 0.228
     - 0.127
     - 0.056
   * - capture
     - 4.548
     - 5.601
     - 6.160
     - 0.228
     - 0.127
     - 0.056
   * - shift
     - 4.548
     - 5.601
     - 6.160
     - 0.228
     - 0.127
     - 0.056

Every slack is positive, so TNS is 0 in every mode and corner. IR drop
0.074%, power 78.68 mW on the workload, DRC 0, LVS clean, clock slew at most
62.6 ps at the typical corner, rate 53.81 cycles a pixel. Coverage 100% of
lines and 99.6% of branches.

Sign-off, the record run::

   PASS  frozen       8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The run with the release bars, in the project folder with the figures
committed (sources of commit 29d45e0, 56 minutes)::

   PASS  record       17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt, levels, faults

Its mutants check caught 28 of 30 and 18 of 20 with the first of the new
fourth-slot cases of the testbench; mutant 30 was caught, and 0 still
survived. With the second case added (commit d9f3d88, the same layout),
``signoff run signoff/dalyan_dep.toml -D variant=eco2 --only
bench,coverage,mutants`` gave 16 of 16 bench items, 100% of lines and 99.6% of
branches, and 29 of 30 and 18 of 20 mutants caught, with 0 and 30 caught
(survivors 14, 93 and 102, the base's; run r009).

The record run wrote the eco2 figures to ``runs/signoff.csv`` (setup slack
0.317 to 0.595 ns, wire length 3.987 to 3.975 m; the others within 0.01%).

Project checks (``make eco2-checks``)
-------------------------------------

Floorplan, scan shift (10,724 flops in eight chains, no wrong bit), the
four-state reset run, the supply wiring against the first change and the
except list pass. The layout figures check fails on one target::

   FAIL clk register skew 0.373 ns at the slow corner, over the target of 0.35 ns

The row registers and a holding register on nets one level up arrive at 1.450
ns against a mean of 1.665 ns. Hold at those registers passes at every corner
in the sign-off command, which reads no skew target. The trial at 150 um
brought the skew to 0.351 ns, still over. This is a listed miss of the eco2
revision. The first change (0.305 ns) and the base (0.260 ns) meet it.
