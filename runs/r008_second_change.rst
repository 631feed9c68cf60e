r008: second late change (fifth-peak flag) on the first change's layout
=======================================================================

The second change was applied to the routed layout of run r007 as a layout
stage of its own (``make eco2-layout``) and signed off as variant ``eco2``
from a clean clone of commit 6252d1e: ``make signoff SIGNOFF_VARIANTS=eco2``,
then the sign-off command with ``--record`` and, once the figures were
committed, with the release bars. This is the revision for the next stepping.

.. image:: r008_eco2.png
   :width: 420

The patch changed 26 inputs: the lanes' pass control (``read_last``,
``read_finished`` and the slot clock-gate enables, so that the fifth pass
writes no slot), STATUS bits 1 and 14 to 8 in the register bank, and the new
flag, row and holding registers of the status crossing. It needed one round of
the simulation check.

.. list-table:: What the change did to the layout
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (sign-off frozen check)
     - 150, of them 17 scan flops and 3 fanout buffers (limit 150 with
       moved cells)
   * - Cells moved, resized
     - 0, 0
   * - Cells removed
     - 36 gates of the replaced cones
   * - Nets rerouted
     - 416
   * - Fillers
     - 265 removed under the new cells, 186 added in the gaps left over
   * - Placed cells
     - 65,718 (+0.59% on the plan)

.. list-table:: Slack before and after, slow corner, func (the two stage paths by ``make eco-paths`` on the router's extraction)
   :header-rows: 1

   * - Path
     - First change
     - Second change
   * - Relink compare stage
     - 1.457 ns
     - 1.457 ns
   * - Status crossing (from the holding registers)
     - 6.337 ns
     - 6.258 ns
   * - Whole design, setup / hold (sign-off command)
     - +0.735 / +0.056 ns
     - +0.317 / +0.056 ns

The status crossing's worst path now starts at a new row holding register.
The record run wrote its figures to ``runs/signoff.csv``, and the run with
the release bars compared them.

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
     - 0.317
     - 1.997
     - 2.453
     - 0.228
     - 0.127
     - 0.056
   * - capture
     - 4.122
     - 5.416
     - 6.109
     - 0.228
     - 0.127
     - 0.056
   * - shift
     - 4.122
     - 5.416
     - 6.109
     - 0.228
     - 0.127
     - 0.056

Every slack is positive, so TNS is 0 in every mode and corner. IR drop is
0.074%, power 78.7 mW on the workload, DRC 0 and LVS clean, clock skew
0.311 ns and port skew 0.157 ns by the sign-off command. Mutants: 27 of 30 and
18 of 20 caught; coverage 100% of lines and 99.6% of branches.

Five worst setup paths of func at the slow corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[4]$_DFFE_PP0P_``
     - 0.317
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[5]$_DFFE_PP0P_``
     - 0.318
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[1]$_DFFE_PP0P_``
     - 0.433
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[3]$_DFFE_PP0P_``
     - 0.505
     - g_lane[0].u_lane, u_cdc_status
   * - ``g_lane[0].u_lane.decide3_pixel$_DFFE_PP_``
     - ``u_cdc_status.fifth_row[6]$_DFFE_PP0P_``
     - 0.527
     - g_lane[0].u_lane, u_cdc_status

All five run from lane 0's decided-pixel register to the new row register of
the status unit. The patch placed the row registers beside their scan
neighbours in lane 2 and the store, so the row of lane 0 crosses the die, and
the synthesized three-way priority select adds four levels. Slack is +0.317
ns. If it had to improve, the first thing to try is to place the row
registers by the mean of their loads and drivers, as the gates are, rather
than beside their scan neighbour, and to take the scan neighbour from there.

Five worst hold paths of func at the fast corner (the same as the base's,
at the data inputs of lane 1's input SRAM):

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

Surviving mutants: 0 and 30 of this draw change the fourth residual slot, as
on the base. On this revision the fifth pass reads that slot, so they are
faults that the testbench does not see: bit 31 of the slot amplitudes is the
top bit of the fourth return's amplitude, and the tap is that of bin 5 of its
window. The fifth-peak cases of the ``peeling`` run do not reach them. This is
listed as a weakness of the second change's testbench. The others (14, 93,
102) are those of the base.

Sign-off, the record run::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dalyan_dep-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and the run with the release bars, in the same clone with the figures
committed::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

With three lanes and five passes the dense workload runs at 53.81 cycles a
pixel, within the limit of 56; RELINK_WAIT and the first word's latency are
checked against the bounds of the change's specification, and all twelve
testbench runs pass. Scan chains: 1,479, 1,496, 1,482, 1,481, 1,479, 1,478,
1,478 and 351 flops, shift clean (``make eco2-checks``). Register skew at the
slow corner 0.306 ns on clk and 0.117 ns on hclk; SRAM branches 0.534 to
0.658 ns early. Supply wiring unchanged against the first change.

What failed on the way
----------------------

- The first patch added 165 cells against the limit of 150. Leaving out the
  synthesis's buffers and inverter pairs, and taking the complement of an
  existing net with one inverter, brought it to 146.
- New flops first took the scan-enable net of their chain neighbour, which
  was at its fanout limit, so each needed a buffer (155 cells). They now take
  a net of the scan-enable tree with room, and reused nets at the limit are
  avoided: 150 cells, of which 3 fanout buffers on nets with no alternative.
  The change sits exactly at its limit.
