r007: first late change (amplitude floor) on the routed base
============================================================

The first change was applied to the routed base of run r006 as a layout
stage of its own (``make eco1-layout``, ``scripts/eco_patch.py`` and
``flow/eco.tcl``) and signed off as variant ``eco1`` from a clean clone of
commit 6252d1e: ``make signoff SIGNOFF_VARIANTS=eco1``, then the sign-off
command with ``--record`` and, once the figures were committed, with the
release bars.

.. image:: r007_eco1.png
   :width: 420

The patch was worked out from a synthesis of the patched RTL. It changed 148
inputs: the 16 compare columns' counted flags and the low four bits of each
column's term, the read data of AMP_FLOOR at the AHB-Lite outputs, and the
registers of the settings banks and the compare stage. The term bits 7 to 4
are unchanged functions, since an amplitude of 16 or more always reaches a
4-bit floor, and were rewired to the old nets.

.. list-table:: What the change did to the layout
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (sign-off frozen check)
     - 366, of them 20 scan flops and 17 fanout buffers (limit 400 with
       moved cells)
   * - Cells moved, resized
     - 0, 0
   * - Cells removed
     - 96 gates of the replaced cones
   * - Nets rerouted
     - 972
   * - Fillers
     - 599 removed under the new cells, 489 added in the gaps left over
   * - Placed cells
     - 65,604 (+0.41% on the plan)

.. list-table:: Slack before and after, slow corner, func (the stage paths by ``make eco-paths`` on the router's extraction)
   :header-rows: 1

   * - Path
     - Base
     - First change
   * - Relink compare stage (to ``compare_counted`` and ``compare_term``)
     - 2.632 ns
     - 1.457 ns
   * - Status crossing (from the counters' holding registers)
     - 6.338 ns
     - 6.337 ns
   * - Settings crossing (from ``settings_hold``)
     - 5.778 ns
     - 5.778 ns
   * - Whole design, setup / hold (sign-off command)
     - +0.745 / +0.056 ns
     - +0.735 / +0.056 ns

The worst compare-stage path of the change starts at the new
``operand_floor`` register, which reaches the sixteen columns through fanout
buffers, and has 1.457 ns of slack.

Sign-off with the release bars, run in the same clone after the record run
had written the rows of ``runs/signoff.csv`` that are committed::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dalyan_dep-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table:: Timing by mode and corner (ns), sign-off command
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 0.735
     - 1.997
     - 2.452
     - 0.227
     - 0.127
     - 0.056
   * - capture
     - 4.567
     - 5.611
     - 6.166
     - 0.227
     - 0.127
     - 0.056
   * - shift
     - 4.567
     - 5.611
     - 6.166
     - 0.227
     - 0.127
     - 0.056

Every slack is positive, so TNS is 0. IR drop 0.073%, power 78.1 mW, DRC 0
and LVS clean, clock skew 0.312 ns and port skew 0.157 ns by the sign-off
command; mutants 26 of 30 and 18 of 20, the same survivors as the base. The
worst setup paths are those of the base, from the settings bank into lane 2,
0.010 ns worse:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[95]$_DFF_P_``
     - 0.735
     - u_cdc_settings, g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[93]$_DFF_P_``
     - 0.779
     - u_cdc_settings, g_lane[2].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[58]$_DFF_P_``
     - 0.787
     - g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[94]$_DFF_P_``
     - 0.797
     - u_cdc_settings, g_lane[2].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[59]$_DFF_P_``
     - 0.822
     - g_lane[2].u_lane

The worst hold paths are the base's, at lane 1's input SRAM (+0.056 ns).

Scan chains after the change: 1,477, 1,482, 1,482, 1,481, 1,479, 1,478, 1,478
and 350 flops, shift clean (``make eco1-checks``). Register skew at the slow
corner 0.305 ns on clk and 0.118 ns on hclk, within 0.35 and 0.15; the SRAM
branches 0.535 to 0.658 ns early. Supply wiring unchanged against the base.

What failed on the way
----------------------

- The first patch compared signatures of 2,048 random words only. A column's
  term bit differs from the base only when a candidate is counted, lies under
  the floor and has that bit set, which those words did not reach, so 22
  registers and two read-data bits kept the base's logic. The sign-off
  equivalence check failed on them. The patch now counts an input as changed
  when its cone reaches a new register, and checks the patched netlist against
  the new one on three further sets of words, banning each reused net that
  differs there. That check found 18 wrong reuses in the first round and one
  in the second.
- Reusing a net whose cone reached an AHB-Lite input the new one did not gave
  a path from ``ahb_hready`` to ``ahb_hrdata[0]`` that missed by 2.8 ns. Reuse
  now requires that the old net reach no register or port that the new one
  does not.
- The new ``operand_floor`` bits drove 17 to 33 loads against the fanout
  limit of 8, and two settings flops were first given leaves already at eight
  sinks, so that the fanout repair put buffers into the clock tree and the
  frozen check failed on the tree. Loads over the limit now get buffers on
  data nets only, and a flop whose source has no leaf with room takes the net
  one level up the tree.
- Two clean builds placed the refill cells differently, because the gaps were
  taken in the order of a hash set. They are now taken in sorted order.
