r035: the metal-only change dalyan_dep4_metal
=============================================

The change (specification, section Metal-only change dalyan_dep4_metal) was
made on the routed stepping of run r034 by rewiring 66 of its 1,580 free spare
gates, with no cell added, removed, moved or resized. At commit 4d4e887 its
sign-off (``signoff run signoff/dalyan_dep4_metal.toml --record``, output
``build/so_metal_r035``) gave SIGNOFF PASS, 30 passed, with the frozen check's
eight items (ports, clock tree, placement, base layers, pins, pin order,
outline, TopMetal1) unchanged and the goal eco_cells = 0.

.. image:: r035_dalyan_dep4_metal_spares.png
   :width: 420

The spares that the change takes are drawn in red. The lanes' product
registers and found bits sit in the center channel, so every lane's zero test
is built there. The ID's gate sits beside the register bank in lane 1's band.

Function and testbench
----------------------

The RTL patch adds ``amplitude_zero`` (product bits 25:11 all 0) and
``record = decide3_found & !amplitude_zero`` in the lane, and uses ``record``
for the slot writes, the found bits and the finish of the pixel. The
fifth-peak event and the noise update keep ``decide3_found``. The model patch
finishes a pass whose rounded amplitude is 0 as if its peak were below the
threshold. The ID is 0x44455002.

The bench patch adds frames to the ``peeling`` run, since the bench already
holds its limit of 12 runs: three frames of 4 x 32 pixels at reset settings,
the case pixels on the odd diagonals among support pixels of four exact pulses
at bins 100, 140, 170 and 200, which keep the cases' returns through the
relink. The dispatcher deals 15 to 17 pairs to each lane in every frame, so
every lane peels cases of each kind (a printer bound to the dispatcher in a
scratch copy, not committed).

- Case a: one photon at bin 170 (Y = 3, T_0 = 0, a_0 = 0).
- Case b: a pulse of 85 at bin 100 and a photon at bin 200 (at pass 1, Y = 3,
  T_1 = 0, a_1 = 0).
- Case c: the four pulses of the support pixel (85, 76, 62 and 48) and a
  photon at bin 230, so that the fifth pass has n_4 = 1, T_4 = 0, Y_4 = 3 and
  a_4 = 0 and sets the fifth-peak flag.

The plan named a pulse of 100 and pulses of 90 to 48. Under the reset template
a pulse is recovered exactly only up to 85, because its weight-3 bin must fit
in 8 bits. A pulse of 100 saturates, and pass 1 then finds Y = 70 and a = 4 at
bin 99 instead of the photon. A pulse of 90 reads back as 88 and leaves a
residue. With 85 every figure of the plan's cases holds exactly.

The bench checks each return word against the model, RETURNS and STATUS
(flag and row) after a clear, and ID.

.. list-table:: The change's bench on both RTLs
   :header-rows: 1

   * - RTL
     - Result
   * - the change (``make dalyan_dep4_metal-bench``)
     - 12 of 12 runs pass; workload 48.00 cycles a pixel, 19,456 words
   * - the stepping, with the change's model and bench
     - 9 of 12 runs fail; workload and settings on ID (read 0x44455001),
       ``peeling`` on frame 0 word 17 (a return of amplitude 0), the other
       six on existing scenes that hold zero-amplitude returns
   * - the stepping, case frames alone (scratch start)
     - case a fails at frame 0 word 4 (depth 170, amp 0), case b at word 5
       (depth 200, amp 0); case c passes, as it must

A copy with the zero test moved into the fifth-peak event (review M1) fails
case c on STATUS. Mutants on the patched RTL (sign-off): 29 of 30 and 17 of
20, survivors 14, 94, 104 and 105, the derivative's own (release 1.3). One
drawn mutant holds ``record`` at 0 in a slot write and is caught.

The patch
---------

``scripts/metal_eco.py`` compares the stepping's routed netlist with the
synthesis of the changed RTL by simulation. 74 inputs differ: in each lane the
8 slot gates' enables, 8 found bits and 2 finish bits, and the ports
``ahb_hrdata[0]`` and ``ahb_hrdata[1]``. The product registers of a lane are
cleared together in about half the simulated words, and in half of those one
bit is set again, since uniform words almost never clear 15 bits at once.

.. list-table:: Spares taken
   :header-rows: 1

   * - Function
     - Spares
     - Distance from the centroid of the pins joined (um)
   * - zero test, 14 gates a lane
     - 56: ``a21oi`` 18, ``nand2`` 10, ``nor2`` 9, ``and2`` 8, ``mux2`` 5,
       ``o21ai`` 4, ``or2`` 2
     - mean 68.5 to 130.3 by lane, at most 181.3
   * - gated found bit, one a lane
     - ``and2`` 3, ``mux2`` 1
     - 68.8 to 129.2, and 226.5 in lane 1
   * - copy of the NAND2 of ``decide3_valid`` and ``decide3_found``, one a
       lane
     - ``nand2`` 3, ``a21oi`` 1
     - 51.0 to 133.8
   * - copy of lane 0's NOR2 that also feeds the flag
     - ``nor2`` 1
     - 107.9
   * - ``ahb_hrdata[1]``: OR of the ID select
     - ``mux2`` 1
     - 36.3

.. list-table:: Places of the spares taken (um, block coordinates)
   :header-rows: 1

   * - Function
     - Spares
     - x
     - y
     - Groups
   * - lane 0
     - 17
     - 819 to 984
     - 934 to 1,228
     - g05_07, g06_06, g06_07, g06_08
   * - lane 1
     - 16
     - 820 to 980
     - 507 to 798
     - g05_03, g05_05, g06_03, g06_04, g06_05
   * - lane 2
     - 16
     - 1,116 to 1,274
     - 79 to 363
     - g07_00, g07_01, g07_02, g08_01
   * - lane 3
     - 16
     - 1,120 to 1,281
     - 370 to 658
     - g07_03, g07_04, g08_02, g08_03, g08_04
   * - ``ahb_hrdata[1]``
     - 1
     - 372
     - 1,047
     - g02_06
   * - ``ahb_hrdata[0]``, tie-high
     - (tie cell)
     -
     -
     - g03_06, 45.9 um from the NAND4

In lanes 1 to 3 the NAND2 of ``decide3_valid`` and ``decide3_found`` feeds two
gates toward the slot writes and found bits and one toward the flag. It is
copied on a spare with the gated found bit in place of ``decide3_found``, and
the first two move to the copy. In lane 0 one NOR2 behind it feeds both kinds
and is copied too. For ``ahb_hrdata[0]`` the input of the NAND4 that
carried the ID select is moved to the nearest group's tie-high net (45.9 um),
and the select's inverted net feeds the MUX2 that ORs it into
``ahb_hrdata[1]``. 221 pins are rewired and 66 nets created. The patched
netlist equals the changed RTL's synthesis at all 25,213 register, gate and
port inputs in three random runs. Its self-test (``make
metal-eco-selftest``), a changed RTL whose zero test leaves out bit 11,
fails that comparison at lane 0's slot gates.

``flow/metal_eco.tcl`` read the stepping's routed database, rewired the pins,
removed the wires of the 181 touched nets and routed them again in 9 s: 0
router violations and 0 antenna violations, so no layer change or bridge was
needed. Sign-off counts 182 nets rerouted.

Timing, power and rate
----------------------

.. list-table:: The change against the stepping (run r034)
   :header-rows: 1

   * - Figure
     - r034
     - r035
   * - Setup func slow / fast (ns)
     - +0.760 / +2.602
     - +0.760 / +2.602
   * - Hold func slow / fast (ns)
     - +0.264 / +0.054
     - +0.264 / +0.054
   * - Setup capture and shift slow / fast (ns)
     - +4.174 / +6.016
     - +4.173 / +6.016
   * - Worst new path at the slow corner (router extraction)
     -
     - +1.725 ns, lane 2 product bit to slot gate enable
   * - Worst slot gate enable slack, slow, kit extraction (ns)
     - +2.982 (lanes), +1.285 (store)
     - +1.339 (lanes), +1.285 (store)
   * - Worst gate enable slack of all 182 gates, slow (ns)
     - +1.144
     - +1.143
   * - ``ahb_hrdata[1]`` output slack, slow (router extraction)
     -
     - +5.668 ns
   * - Worst clock pin slew slow / typical / fast (ps), every mode
     - 137.5 / 104.0 / 85.6
     - 137.5 / 104.0 / 85.6
   * - Register skew ``clk`` / ``hclk`` (ns), layout figures
     - 0.213 / 0.044
     - 0.212 / 0.044
   * - Clock skew, sign-off (ns)
     - 0.237
     - 0.235
   * - Power on the workload (mW)
     - 82.211
     - 82.242
   * - Cycles a pixel, pixel rate
     - 48.00, 2.918 Mpixel/s
     - 48.00, 2.918 Mpixel/s
   * - Wire length (m)
     - 4.676
     - 4.689

The workload's scene has no zero-amplitude pass, so its returns, rate and
power barely move. The gate enable slack of the lanes' slot gates falls by
1.6 ns and keeps 1.3 ns at the slow corner. ``make metal-checks`` passes: the
floorplan check, scan shift (12,548 flops in eight chains), the four-state
reset run with the level's ID, the layout figures and the clock slew at every
tree pin in every mode and corner. Sign-off's rtl check proves the change's
registers and all 101 outputs. 43 of 40,308 compare points (lane filters,
``stage2_sub``, ``decide5_removed`` and the relink's support, none in the
change) rest on 20,000 random cycles, as 37 do on the stepping.

Weaknesses
----------

- The directed cases do not catch a zero test that leaves out bit 11. Seven
  other runs do, through a support that is off by 1.
- The four-state reset run takes the ID from the RTL under test, so it checks
  the read path and that no value is unknown, not the value. The bench checks
  the value.
- The lane spread of the cases was counted in a scratch copy, not by the
  bench. The dispatch order checker was not run on this level.
- Lane 1's gated found bit stands 226.5 um from its pins, since the nearer
  AND2 and MUX2 spares had been taken by its zero test.
