r014: sign-off of the 160 MHz grade
===================================

The layout of trial 8 of run r013 was built with ``make grade-layout
THREADS=8`` at commit 35f74e6 (routed DEF SHA-256 beginning 7726b10d) and
signed off in the project folder with ``signoff run
signoff/dalyan_dep160.toml -j 8 --record`` (45 minutes), which ended in
SIGNOFF PASS dalyan_dep160: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record. Its figures are the grade's rows of
``runs/signoff.csv``. The run with the release bars followed in the project
folder at commit 9d3577c, whose sources build the same layout, and ended in
SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen, rebuilt,
levels, faults (record 15 of 15, lock).

.. image:: r014_grade_final.png
   :width: 420

The east column's SRAMs stand 25.28 um west of the core's east edge, and the
channel beside them carries the nets between the relink and the lane 2 band.

.. list-table:: Slack by mode and corner (ns), sign-off command
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.404
     - +1.402
     - +1.684
     - +0.223
     - +0.132
     - +0.048
   * - capture
     - +3.596
     - +4.709
     - +5.328
     - +0.223
     - +0.132
     - +0.048
   * - shift
     - +3.596
     - +4.709
     - +5.328
     - +0.223
     - +0.132
     - +0.048

No endpoint has negative slack, so TNS is 0 in every mode and corner. The
worst setup path runs from the settings bank to lane 0's filter
(``u_cdc_settings.settings_bank1[66]`` to ``filter_high[70]``), and the worst
hold from one load-row register of the relink to the next on its scan input.
The relink's compare stage has +1.298 ns at the slow corner
(``flow/eco_paths.tcl`` on the grade's extraction), the settings crossing
+4.823 ns and the status crossing +5.002 ns against their 6.25 ns bounds.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Grade at 6.25 ns
     - eco2 revision at 7.14 ns (r012)
   * - Rate on the dense workload
     - 53.81 cycles a pixel, 2.97 Mpixel/s
     - 53.81 cycles a pixel, 2.60 Mpixel/s
   * - Placed cells, cell area
     - 68,356, 1,225,680 um2
     - 65,718, 1,201,361 um2
   * - Register skew clk / hclk, slow (sign-off's clock skew)
     - 0.234 / 0.016 ns (0.226 ns)
     - 0.305 / 0.118 ns (0.311 ns)
   * - SRAM clock branches before the clk registers' mean, slow
     - 0.544 to 0.739 ns
     - the base's
   * - Worst clock slew (sign-off)
     - 53.4 ps
     - 63.0 ps
   * - Static IR drop
     - 0.09% (1.13 mV)
     - 0.07%
   * - Wire length
     - 3,955,880 um
     -
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 29 of 30 and 18 of 20
     - the same

Register skew and branches are the layout figures check's (``make
grade-checks``), on the grade's own targets: at most 0.31 ns of clk register
skew and 0.4 to 0.8 ns for the branches.

Five worst setup paths of func at the slow corner (``scripts/worst_paths.py``
over the release run's report):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_cdc_settings.settings_bank1[66]$_DFF_PP0_``
     - ``g_lane[0].u_lane.filter_high[70]$_DFF_P_``
     - 0.404
     - u_cdc_settings, g_lane[0].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[70]$_DFF_P_``
     - 0.431
     - g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[66]$_DFF_PP0_``
     - ``g_lane[0].u_lane.filter_high[71]$_DFF_P_``
     - 0.452
     - u_cdc_settings, g_lane[0].u_lane
   * - ``g_lane[2].u_lane.filter_exclude[6]$_DFF_P_``
     - ``g_lane[2].u_lane.search_value[45]$_DFF_P_``
     - 0.460
     - g_lane[2].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[81]$_DFF_P_``
     - 0.463
     - g_lane[2].u_lane

The settings bank feeds every lane, so its registers sit in the channel and
their wires to lane 0's filter cross half the die. Lane 2's subtraction stage
(+0.431 ns) is the grade's own, since lane 2 sits in the smaller east band.

Five worst hold paths of func at the fast corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_relink.g_load_row[1].row_data[3][10]$_DFF_PP0_``
     - ``u_relink.g_load_row[2].row_data[3][10]$_DFF_PP0_``
     - 0.048
     - u_relink
   * - ``u_relink.g_load_row[0].row_data[2][16]$_DFF_PP0_``
     - ``u_relink.g_load_row[4].row_data[2][17]$_DFF_PP0_``
     - 0.048
     - u_relink
   * - ``u_store.command_data[0][5]$_DFF_PP0_``
     - ``u_store.g_memory[0].u_sram.u_macro``
     - 0.051
     - u_store
   * - ``u_store.command_data[0][6]$_DFF_PP0_``
     - ``u_store.g_memory[0].u_sram.u_macro``
     - 0.051
     - u_store
   * - ``u_relink.g_window_column[2].column_data[4][0][16]$_DFF_PP0_``
     - ``u_relink.g_window_column[3].column_data[2][0][16]$_DFF_PP0_``
     - 0.054
     - u_relink

Power on the dense workload at the typical corner, by group (sign-off's power
check; the base's groups from ``signoff run signoff/dalyan_dep.toml --only
power`` on the base's layout):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base at 140 MHz
     - Grade at 160 MHz
     - Ratio
   * - Clock tree
     - 15.99
     - 17.96
     - 1.12
   * - Registers
     - 35.84
     - 40.87
     - 1.14
   * - Logic
     - 5.39
     - 6.39
     - 1.19
   * - SRAMs
     - 20.74
     - 24.60
     - 1.19
   * - Total
     - 77.97
     - 89.82
     - 1.15

The clock ratio 160/140 is 1.14. The logic and SRAMs rise a little more
because the grade carries the second change's fifth pass, and the clock tree
a little less because it holds about as many buffers on a smaller spread.

Clock slew
----------

``make grade-checks`` runs the floorplan check, the scan shift through every
chain (10,724 flops in chains of 1,481, six of 1,482 and 351, no wrong bit),
the four-state reset run (no unknown control output after the resets), the
layout figures on the grade's targets (all met) and the clock slew check. The
last fails. At the slow corner, with the wire spread of the hand-off views
(capacitance 1.12 times the typical extraction), 37 pins of the clk tree are
over the 150 ps of the grade's section, the worst 175.7 ps at the input of a
leaf buffer (``clkbuf_leaf_715_clk/A``); 35 are clock buffer pins and 2 are
outputs of relink row gates. The register clock pins reach 83.8 ps. The
typical corner's worst is 113.2 ps and the fast corner's 81.0 ps, and the
three modes give the same figures. Sign-off's own clock slew limit, 150 ps at
the registers' clock pins at the typical corner, is met at 53.4 ps.

The tree builder takes a slew aim for the register pins only, and several of
its upper nets run several hundred microns on a buffer of 16 drives. Three
trees were built again from the placed database, each routed and measured
with the same check:

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 150 ps, slow
     - Worst
     - Setup after routing
   * - as built (``-max_skew 0.15``)
     - 37
     - 175.7 ps
     - +0.533 ns
   * - buffers at most 200 um apart
     - 2
     - 160.5 ps
     - +0.302 ns
   * - slew aim 0.12 ns at the registers
     - 44
     - 218.1 ps
     - +0.615 ns
   * - buffers at most 150 um apart
     - 2
     - 197.4 ps
     - +0.567 ns, 72,857 cells

Each trial was ``make grade-layout`` with ``GRADE_CTS_ARGS`` set, in a build
folder of its own. In the 200 um tree the two pins left are the inputs of two
leaf buffers below the second lane 2 SRAM, whose net comes from a buffer above
it and runs round the SRAM's west end. None of the trials closed the target,
and each would have needed the whole sign-off again, so the layout as built
stands, and the miss is listed in ``tb/pending`` and the README. The same
check on the base's and the eco2 revision's layouts, which were not built
against it, reads 158.6 and 159.3 ps at the slow corner (11 and 17 pins over
150 ps). The check
reads the flow's own extraction, whose cut resistance is lower than the
kit's (run r015), so its figures may read low.
