r006: reference sign-off of the base revision
=============================================

Commit 34d7265 was cloned into an empty folder, with ``build/`` empty, and
built and signed off from there::

   make signoff THREADS=8 SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--release

The run synthesized the RTL, laid it out to GDS, applied both late changes to
the routed base, ran the sign-off command on the base with the release bars,
and ran every project check. It took 34 minutes. The routed DEF is byte for
byte the one of runs r003 and r004 (SHA-256 ``5c3bd45b...``), so those runs'
picture stands for this one. Every file that the base's build and sign-off
read is unchanged from commit 34d7265 to the release commit (``git diff
34d7265 -- rtl tb model constraints flow tools design.json Makefile
signoff/base.toml signoff/dalyan_dep.toml`` is empty).

The sign-off command ended::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS dalyan_dep-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project folder,
because the locked limits are not beside it; the project's copy of the limits
is the locked one (CI compares them on every landing). The project's checks
ended::

   ok   10687 of 10687 scan flops in the eight chains
   PASS scan shift: 10687 flops in 8 chains
   PASS reset: no unknown control output after the resets
   layout figures: all targets met
   ok   the specification with planned 60,000 fails
   ok   the moved strap fails the supply comparison

The same run checked both late changes' layouts (``eco1-checks``,
``eco2-checks``), which passed. Those layouts came from a commit whose patch
placed fillers in a varying order, so their sign-off is recorded in runs r007
and r008 on a later commit.

.. list-table:: Timing by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 0.745
     - 1.996
     - 2.454
     - 0.227
     - 0.126
     - 0.056
   * - capture
     - 4.610
     - 5.632
     - 6.178
     - 0.227
     - 0.126
     - 0.056
   * - shift
     - 4.610
     - 5.632
     - 6.178
     - 0.227
     - 0.126
     - 0.056

Every slack is positive, so TNS is 0 in every mode and corner.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Register skew, clk / hclk, slow corner (layout figures check)
     - 0.260 / 0.038 ns (targets 0.35 / 0.15)
   * - SRAM clock branches, clk, slow corner
     - 0.530 to 0.658 ns before the registers' mean (window 0.4 to 0.8)
   * - Insertion delay, clk / hclk, slow corner
     - 1.660 / 0.694 ns
   * - Clock skew and port skew (sign-off command)
     - 0.257 ns and 0.159 ns
   * - Placed cells, against the plan of 65,334 within 5%
     - 65,334 (+0.00%)
   * - IR drop
     - 0.07% (0.87 mV)
   * - Power on the workload, typical corner
     - 78.0 mW
   * - Rate, dense workload
     - 48.0 cycles a pixel (limit 56)
   * - Coverage
     - 100% of lines, 99.6% of branches
   * - Mutants caught
     - 26 of 30 over all modules, 18 of 20 in control logic

Worst paths
-----------

Five worst setup paths of func at the slow corner (from the sign-off
command's report ``timing/func/slow_1p08V_125C/setup.rpt``, listed by
``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Units
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[95]$_DFF_P_``
     - 0.745
     - u_cdc_settings, g_lane[2].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[58]$_DFF_P_``
     - 0.787
     - g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[93]$_DFF_P_``
     - 0.788
     - u_cdc_settings, g_lane[2].u_lane
   * - ``u_cdc_settings.settings_bank1[55]$_DFF_PP1_``
     - ``g_lane[2].u_lane.stage2_sub[94]$_DFF_P_``
     - 0.806
     - u_cdc_settings, g_lane[2].u_lane
   * - ``g_lane[2].u_lane.stage1_pixel$_DFF_P_``
     - ``g_lane[2].u_lane.stage2_sub[59]$_DFF_P_``
     - 0.822
     - g_lane[2].u_lane

The worst path starts at a register of the settings bank in the centre
channel and ends in lane 2's residual stage at the east side. Four rebuffering
cells between the two units take 0.89 ns of its 5.9 ns data path. If it
had to improve, the first thing to try is a copy of the settings that lane 2
reads, loaded with the bank and placed in the lane's band, since the settings
are static during a frame. The relink's compare stage, which the first late
change lengthens, has 2.63 ns of slack in this layout (``make eco-paths``).

Five worst hold paths of func at the fast corner
(``timing/func/fast_1p32V_m40C/hold.rpt``):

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
   * - ``u_dispatch.g_band[1].band_data[12]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.070
     - u_dispatch, g_lane[1].u_lane
   * - ``u_dispatch.g_band[1].band_data[51]$_DFF_P_``
     - ``g_lane[1].u_lane.g_buffer[0].u_sram.u_macro``
     - 0.070
     - u_dispatch, g_lane[1].u_lane

All five end at the data input of one lane's input SRAM and start at the
dispatcher's band registers. The SRAM's own hold time binds them, and the hold
buffers that the flow adds with a 0.1 ns margin leave 0.056 ns. The first thing
to try would be a larger hold margin on the SRAM data pins alone, which costs a
few delay cells on those 64 nets.

Surviving mutants
-----------------

The mutants run gives six survivors, not the four that r004 described (it
had left out 14 and 93). No directed run of the base can show any of them at
the ports, so none became a test:

- 0 and 29 change the fourth residual slot (an amplitude bit and one tap of
  its weight window). The slot contributes only when its found flag is set,
  which only the fourth return does, and that return ends the pixel. The base
  bench passes all twelve runs on RTL without the slot.
- 14 forces bit 0 of the relink's frame-active mask when a frame with frame
  bit 1 starts. The phantom frame owns no slot and is never ready, and the
  next frame with bit 0 overwrites its entry.
- 93 loads the input stage's frame-start bit on every cycle but the start
  cycle. The bit changes only when a frame ends, and the next start waits
  about 19 cycles for its settings, so the held value is always the right
  one.
- 30 and 101 leave ``second_ready_held`` and ``operand_first`` without reset.
  The first loads 0 at the edge that the reset synchronizer always gives
  while the core reset is low, and the second is read only with
  ``operand_valid``, which is reset.

Twelve core resets during sweep 2 of a dense frame, of 1 ns and of the
minimum length, were tried in a scratch testbench against 14, 30, 93 and 101
and caught none of them. No formal tool was run on these survivors.

Cost of the second change's provision
-------------------------------------

The base carries the fourth residual slot and a pass counter that reaches
five for the second change. A copy of the RTL with three slots and a two-bit
pass counter, patched in a build folder only and synthesized by the project's
rule, gave 52,240 cells and 1,400,227 um2, against 55,105 cells and 1,429,748
um2 for the base: 2,865 cells (lanes 894, 959 and 1,021) and 29,521 um2 go to
the provision, 5.2% of the cells and 3.1% of the cell area. Other modules
moved by 11 cells at most. The base bench passes all twelve runs on that copy
too, which is why the two mutants in the slot cannot be caught on the base.
