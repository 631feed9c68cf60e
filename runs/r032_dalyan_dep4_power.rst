r032: the derivative with its power patch, 82.34 mW
====================================================

The derivative's power patch (``dalyan_dep4/rtl_power.patch``, commit af880a9)
gates the register groups of run r031's budget that load rarely. The layout
of commit 71c5f5b holds release 1.2's outline, bands and SRAM places and is
finished by the clock fix stage. Its sign-off (``signoff run
signoff/dalyan_dep4.toml --record``, output ``build/so_dep4_final``) gave
SIGNOFF PASS, 29 passed, with power 82.34 mW on the workload against the goal
of at most 85.0 mW.

.. image:: r032_dalyan_dep4_final.png
   :width: 420

First form of the patch
-----------------------

The first form (commit c586569) put 147 gates in, among them the lanes' pass
pipeline, link, offsets and decisions behind their stages' valid bits. Its
layout drew 75.47 mW, but two things failed:

- The testbench's random-start run (``reset_min`` with random initial values)
  stopped on the relink's assertion that every owned slot belongs to an active
  frame, at 96 ns. A slot's state now sat behind a gate that was closed during
  the reset, and the reset, already low at power-on, gave those registers no
  edge in the simulator, so they kept their random values. Every new gate in
  front of registers with an asynchronous reset is now open while the reset is
  asserted.
- The proof that the patched lane equals the released lane did not close. The
  valid-gated registers differ between valid cycles, and with an invariant
  that states them equal only under their valid bits the induction step timed
  out after 1,200 s and ABC's engines stayed undecided (pdr at frame 14 after
  1,219 s). The lane keeps only the gates whose enable is its registers' load
  condition, which gives up about 5.9 mW of the budget.

A mutant of the first form's draw, survivor 10 (``ret_last`` without a reset),
is kept as probe 6 of the four-state reset run, which shows ``ret_last``
unknown at 82 ns (``make dep4-mutant-reset``).

Gates and their duty
--------------------

95 gates are new, 182 in all. Duty is the share of clock edges that a gate
passes on the workload.

.. list-table:: New gates (run r032)
   :header-rows: 1

   * - Gates
     - Registers
     - Duty
   * - lanes' fill tag and fill noise (16)
     - 256
     - 0.25%
   * - lanes' read tag (8), read noise (8)
     - 256
     - 0.25%, 1.51%
   * - lanes' read threshold (8)
     - 136
     - 1.26%
   * - lanes' factor (4), third decision (4)
     - 148
     - 2.52%
   * - lanes' best (4), accumulator (4)
     - 148
     - 10.4 to 10.6%, 16.1%
   * - lanes' products (4), threshold shift (4)
     - 220
     - 35.3%, 42.9%
   * - store slots (8)
     - 328
     - 0.27%
   * - store link payloads (4), pick, writeback
     - 184
     - 2.03%
   * - store SRAM commands (2)
     - 18
     - 23.9%
   * - relink frame pixels (2), sweep, writeback
     - 52
     - 0.01 to 2.03%
   * - relink result and held words, load buffer tag
     - 150
     - 8.08%
   * - relink operand and result information, support
     - 148
     - 16.1%
   * - input skid, position, frame end
     - 94
     - 0.01 to 2.03%
   * - output skid and output register
     - 130
     - 8.08%

Power
-----

``make dep4-power-record`` on the sign-off run's activity and typical
extraction: its kinds add up to sign-off's 82.341 mW.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Release 1.2 (r031)
     - r032
     - Change
   * - Clock tree
     - 21.370
     - 19.358
     - -2.012
   * - Register clock pins
     - 36.889
     - 25.760
     - -11.129
   * - Register data
     - 6.474
     - 6.754
     - +0.280
   * - Logic
     - 6.320
     - 6.023
     - -0.297
   * - SRAM
     - 24.445
     - 24.444
     - 0
   * - All
     - 95.498
     - 82.341
     - -13.157

.. list-table:: Power by band (mW)
   :header-rows: 1

   * - Band
     - Release 1.2
     - r032
   * - Lane 0
     - 11.354
     - 11.379
   * - Lane 1
     - 14.725
     - 15.016
   * - Lane 2
     - 10.560
     - 10.317
   * - Lane 3
     - 11.203
     - 11.578
   * - Store and relink
     - 14.079
     - 12.420
   * - Channel
     - 33.578
     - 21.630

.. list-table:: Power by gate group (mW)
   :header-rows: 1

   * - Gates
     - Gates' own
     - Tree below them
     - Their registers' clock pins
   * - 95 new gates, release 1.3: lanes (64)
     - 0.160
     - 0.370
     - 0.573
   * - store (16)
     - 0.040
     - 0.046
     - 0.042
   * - relink (10)
     - 0.030
     - 0.160
     - 0.180
   * - input (3) and output (2) stages
     - 0.013
     - 0.027
     - 0.052
   * - 87 gates of release 1.2, before / after
     - 0.219 / 0.219
     - 2.582 / 2.732
     - 4.530 / 4.550
   * - Tree above the gates, before / after
     - 
     - 18.569 / 15.560
     - 

The clock pins of the registers on the free clock fell from 32.36 to 20.36
mW and their leaf tree share from 10.25 to 6.63 mW, so the registers that moved
behind the new gates drew about 12.0 and 3.6 mW there in release 1.2; behind
the gates they draw 0.85 and 0.60 mW, and the gates themselves 0.24 mW. Most of the gated
registers sit in the center channel, which gives most of the saving. Registers on the free clock fell from 6,115 to 3,783, and their
clock pins from 32.36 to 20.36 mW. The registers behind a gate draw 5.40 mW at
their clock pins. The budget of run r031 put the gates that were kept at about
14.2 mW; 13.16 mW was recovered.

Timing, clocks and size
-----------------------

.. list-table:: Sign-off slack, worst of each mode (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup, release 1.2
     - Setup, r032
     - Hold, release 1.2
     - Hold, r032
   * - func, slow
     - +0.440
     - +0.760
     - +0.171
     - +0.221
   * - func, fast
     - +2.432
     - +2.666
     - +0.055
     - +0.061
   * - capture, slow
     - +4.709
     - +4.344
     - +0.171
     - +0.221
   * - capture, fast
     - +6.245
     - +6.076
     - +0.055
     - +0.061
   * - shift, slow
     - +4.709
     - +4.344
     - +0.171
     - +0.221
   * - shift, fast
     - +6.245
     - +6.076
     - +0.055
     - +0.061

Enable slack of the 182 gates at the slow corner (``make
dep4-report-gate-enables``): +1.056 ns placed, after a margin of 0.52 ns for the
tree's earliness; +0.998 ns after the tree; +1.181 ns at global route; +1.124
ns routed.

The tree builder left weak buffers at the root, ``sg13g2_buf_16`` behind three
gates, and one leaf buffer 960 um from its driver round the row of lane 1's
SRAM B and lane 2's SRAM A, 197.9 ps at the slow corner. The clock fix stage
made the buffers behind gates ``sg13g2_buf_8``, gave the far leaf a repeater at
the row's east end, and held back 88 early branches to a skew of 0.30 ns on its
extraction, which moved the registers' mean later. Lane 2's SRAMs were then
0.833 and 0.862 ns early, and a buffer ahead of each brought them inside 0.75
ns.

.. list-table:: Clocks (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - r032
     - Target
   * - Clock slew, worst tree pin, slow / typical / fast, every mode
     - 138.3 / 117.2 / 103.6 ps
     - 135.8 / 90.7 / 76.1 ps
     - 150 ps
   * - ``clk`` register skew, sign-off's extraction
     - 0.275 ns
     - 0.164 ns
     - 0.35 ns
   * - ``hclk`` register skew
     - 0.033 ns
     - 0.025 ns
     - 0.15 ns
   * - SRAM branches before the registers' mean
     - 0.520 to 0.688 ns
     - 0.584 to 0.735 ns
     - 0.4 to 0.8 ns

.. list-table:: Size and supply
   :header-rows: 1

   * - Figure
     - Release 1.2
     - r032
   * - Synthesized cells
     - 67,858
     - 65,260
   * - Placed cells
     - 80,827
     - 79,296
   * - Cells, buffers and ties aside (sign-off)
     - 65,727
     - 63,414
   * - Die
     - 3,895,883 um2
     - 3,895,883 um2
   * - IR drop, ``VDD`` / ``VSS``
     - 0.080% / 0.134%
     - 0.089% / 0.106%

Function and outline
--------------------

- All 12 testbench runs pass with the lane order checker, and in sign-off's
  simulator (bench, coverage, gate-level simulation, 48 cycles a pixel).
- ``make dep4-power-proofs``: ``dep_hist_in``, ``dep_lane``, ``dep_relink``,
  ``dep_ret_out`` and ``dep_store`` PROVED equal to the released units at their
  outputs from reset, clock gates read as enables, with the registers that both
  copies name alike asserted equal too (the lane in 76 s, the relink in 114 s);
  the top CHECKED to gain only ``scan_en`` connections. Registers that the
  patch moved into generate blocks are compared at the outputs only. The
  self-test's probe is found apart at each of its three files.
- Sign-off's mutants on the patched RTL: 29 of 30 and 17 of 20 caught (the
  first form's draw, before its layout, 28 of 30 and 17 of 20, as release
  1.2). The survivors 94, 104 and 105 are PROVED invisible (``make
  dep4-mutant-proofs``), and 14 stays unproved, as on the base.
- ``make dep4-abstract-compare`` against release 1.2: die area, 10 SRAM places
  and 244 pins of the routed DEF and the abstract's size and 244 pins, 0
  differences. The floorplan check reads 45.42% of the held core.
- Scan: eight chains of 3 x 1,730, 4 x 1,731 and 351 flops shift clean.

Not done here: the grade, base and late changes were not signed off in this
run (run r033 does all five levels).
