r012: second late change with its flops' clock nets chosen by arrival
=====================================================================

The eco2 layout of run r011 met its row path (+0.595 ns) but missed the
specification's clk register skew target at the slow corner, 0.373 ns against
0.35 ns. Every clk leaf holds eight sinks, the kit's fanout limit, so the
seven row registers and the flag of the status unit hang on nets one level up
the tree, and one row holding register did too. Those nets reach the leaf
buffers' inputs about 0.2 ns before the leaves reach their registers, and the
patch script chose among them by distance alone. The earliest of them (a net
of the status holding gate, 1.443 ns at its loads on the first change) set
the earliest register arrival of the whole tree at 1.450 ns. Run r011 had
varied only the distance that a net one level up is counted further (30, 150
and 400 um), which gave 0.373 and 0.351 ns.

The patch script now chooses each new flop's clock net by its arrival.
``flow/eco_clock_nets.tcl`` times the routed first change on its own
extraction and writes the slow-corner arrival range of every clock leaf and of
every net one level up, with each clock's register window
(``build/eco2/layout/clock_nets.rpt``, a make rule ahead of the patch). The
first change's window was 1.517 to 1.822 ns. A flop takes only a net with
room that keeps its clock's window within the specification's target less
20 ps, so a clk net must arrive between 1.492 and 1.847 ns. Among those it
takes the nearest, with 5 um of distance traded for every 10 ps of later
arrival, since a later capture clock gives the row select more time. The flop
is then moved to within 60 um of that net as before. The first change keeps
``--flops-by scan`` and its patch and routed DEF are byte for byte those of
run r007 (SHA-256 of ``final.def`` beginning 311453b1, the base 5c3bd45b).

The layout was built with ``make eco2-layout THREADS=8 ECO_THREADS=8`` at
commit c0bb0b7 (routed DEF SHA-256 beginning efa9c501) and signed off in the
project folder with ``signoff run signoff/dalyan_dep.toml -D variant=eco2 -j 8
--record``.

.. image:: r012_eco2.png
   :width: 420

.. image:: r012_eco2_new_cells.png
   :width: 420

New gates in red and new flops in blue on the routed layout.

.. list-table:: Clock nets of the new clk registers (arrival at the loads of each net on the first change, slow corner)
   :header-rows: 1

   * - Registers
     - r011
     - r012
   * - ``fifth_flag``
     - ``clknet_8_7__f_clk``, 1.471 ns
     - ``clknet_9_27__f_clk``, 1.508 ns
   * - ``fifth_row[0]``
     - ``clknet_8_8__f_clk``, 1.463 ns
     - ``clknet_9_27__f_clk``, 1.508 ns
   * - ``fifth_row[1]``, ``[2]``, ``[3]``
     - ``clknet_8_8__f_clk`` and ``clknet_8_9__f_clk``, 1.463 and 1.489 ns
     - ``clknet_9_30__f_clk``, 1.504 ns
   * - ``fifth_row[4]``
     - ``clknet_9_27__f_clk``, 1.508 ns
     - ``clknet_9_28__f_clk``, 1.518 to 1.528 ns
   * - ``fifth_row[5]``, ``[6]``
     - ``clknet_8_9__f_clk`` and ``clknet_9_27__f_clk``
     - ``clknet_9_29__f_clk``, 1.502 ns
   * - ``fifth_row_hold[5]``
     - ``clknet_2_2__f__000566_`` (one level up), 1.443 ns
     - ``clknet_leaf_13__000566_`` (a leaf), 1.612 ns
   * - ``fifth_hold``, the other six ``fifth_row_hold``
     - leaves of the status holding gate
     - the same leaves

The holding registers and ``clear_hold[5]`` capture nothing from the lanes,
so they stay on leaves with room beside their own logic, leaves of the holding
gate and of hclk near the west edge of the core. The row registers and the
flag are placed by their logic, between lane 0's decided pixel (y = 1,094 um)
and the decided pixels of lanes 1 and 2 (y = 525 um), and now hang on later
nets one level up. On the
routed result the new registers arrive 4 to 23 ps later than the loads of
their nets did on the first change (the row registers and the flag at 1.518
to 1.532 ns, the holding registers at 1.627 to 1.635 ns), so the estimate
erred on the safe side at the early end. The earliest register arrival is
1.518 ns, at ``fifth_row[5]``, and the window is that of the first change
(0.305 ns).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r011
     - r012
   * - clk register skew, slow corner (target 0.35 ns)
     - 0.373 ns
     - 0.305 ns
   * - Earliest / mean / latest clk register arrival, slow corner
     - 1.450 / 1.665 / 1.823 ns
     - 1.518 / 1.666 / 1.823 ns
   * - hclk register skew, slow corner (target 0.15 ns)
     - 0.118 ns
     - 0.118 ns
   * - Clock slew, worst pin (limit 150 ps)
     - 62.6 ps
     - 63.0 ps, ``fifth_row[4]`` at the typical corner
   * - Row path, lane 0's decided pixel to ``fifth_row``
     - +0.595 ns
     - +0.733 ns
   * - Worst func setup, slow corner
     - +0.595 ns
     - +0.730 ns
   * - Worst func hold, fast corner
     - +0.056 ns
     - +0.057 ns
   * - Cells added (limit 150 with moved cells)
     - 150 (17 flops, 3 fanout buffers)
     - 150 (17 flops, 3 fanout buffers)
   * - Cells moved, resized, removed
     - 0, 0, 36
     - 0, 0, 36
   * - Nets rerouted
     - 429
     - 440
   * - Scan chains (flops)
     - 1,477, 1,498, 1,482, 1,481, 1,479, 1,478, 1,478, 351
     - 1,477, 1,495, 1,485, 1,481, 1,479, 1,478, 1,478, 351
   * - Relink compare stage, status crossing (``make eco-paths``)
     - 1.457, 6.252 ns
     - 1.457, 6.275 ns

The earliest and latest arrivals of r011 are those of its record (1.450 ns
and a skew of 0.373 ns); the r012 arrivals and skews come from ``make
eco2-checks`` on this layout, the slews, cells, rerouted nets and slacks
from the sign-off command's record run.

The row path gained 0.138 ns, still ending at ``fifth_row[5]``. Its new
clock net, ``clknet_9_29__f_clk``, shares two more buffers of the tree with
lane 0's decided pixel than ``clknet_8_9__f_clk`` did, so the capture clock
arrives 16 ps later and the common-path pessimism removed grows by 27 ps. The
four-input NAND of the row select drives 38 fF instead of 49 fF (0.747 against
0.894 ns), and the data arrives 0.110 ns earlier. The row path is no longer
the design's worst: the settings bank to lane 2's subtraction, a path of the
base, is 2 ps worse. The new gates therefore keep the single drive strength of
the synthesis, and no other placement was tried.

Five worst setup paths of func at the slow corner (``scripts/worst_paths.py``
over the record run's report):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[95]$_DFF_P_``
     - 0.731
     - u_cdc_settings, g_lane[2].u_lane
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[5]$_DFFE_PP0P_``
     - 0.733
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[4]$_DFFE_PP0P_``
     - 0.745
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[3]$_DFFE_PP0P_``
     - 0.761
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[1]$_DFFE_PP0P_``
     - 0.763
     - g_lane[0].u_lane, u_cdc_status

Five worst hold paths of func at the fast corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_dispatch.g_band[1].band_data[13]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.057
     - u_dispatch, g_lane[1].u_lane
   * - ``u_dispatch.g_band[1].band_data[23]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.066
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
     - 0.730
     - 1.997
     - 2.453
     - 0.229
     - 0.127
     - 0.057
   * - capture
     - 4.540
     - 5.596
     - 6.158
     - 0.229
     - 0.127
     - 0.057
   * - shift
     - 4.540
     - 5.596
     - 6.158
     - 0.229
     - 0.127
     - 0.057

Every slack is positive, so TNS is 0 in every mode and corner. IR drop
0.074%, power 78.69 mW on the workload, DRC 0, LVS clean, rate 53.81 cycles a
pixel, coverage 100% of lines and 99.6% of branches, 29 of 30 and 18 of 20
mutants caught. The command records a clock skew figure of 0.311 ns and a
latency of 1.778 ns, measured in its own way. The specification's register
skew target is held by the project's layout figures check below.

Sign-off, the record run::

   PASS  frozen       8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

It took 48 minutes at commit c0bb0b7 and wrote the eco2 figures to
``runs/signoff.csv``: setup slack 0.595 to 0.730 ns, hold slack 0.056 to
0.057 ns, power 78.68 to 78.69 mW and wire length 3.975 to 3.977 m, the others
unchanged.

Project checks (``make eco2-checks``)
-------------------------------------

Floorplan, scan shift (10,724 flops in eight chains, no wrong bit), the
four-state reset run, the supply wiring against the first change and the
except list pass, and the layout figures check meets every target::

   figure skew_clk_slow_ns             0.305
   figure skew_hclk_slow_ns            0.118
   figure sram_early_clk_slow_min_ns   0.535
   figure sram_early_clk_slow_max_ns   0.659
   layout figures: all targets met

The except list of ``signoff/eco2.toml`` is unchanged, since the patch adds
the same flops and removes the same gates.

What failed or was not checked
------------------------------

The patch script stops on an arrival report with a clock net missing, on a
line that it cannot read and on a specification without the table of clock
tree targets; each was seen once on a broken copy. Where no net keeps the
window, the script takes the one that widens it least and says so, and the
layout figures check then fails; this case did not arise and was not tried.
The margin of 20 ps was chosen for the flop's own wire and load and not
varied. The routed registers came 4 to 23 ps later than the estimate, so a net
chosen within 20 ps of the late end of the window could still widen it; every
net taken here lies at least 0.2 ns below that end. The release run was not
made.
