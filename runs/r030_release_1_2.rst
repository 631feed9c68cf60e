r030: release run of release 1.2
================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit a5726bc with an empty build folder, in a folder beside the locked limits
so that the sign-off command's lock check applied. It exited 0 after 119
minutes: 6 for the five layouts from synthesis, 89 for the five sign-off runs,
two side by side, and 24 for the project's checks, the derivative's proofs and
the reading of the hand-off views. The commits after a5726bc change the
documents, CI and the derivative's clock tree record, which ``make signoff``
does not run.

.. list-table:: Verdicts with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - base
     - SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
     - 17 min
   * - eco1
     - SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt,
       levels, faults
     - 26 min
   * - eco2
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults
     - 33 min
   * - dalyan_dep160
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
     - 33 min
   * - dalyan_dep4
     - SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
     - 39 min

The lock check passed on every level (``3 of 3 items passed``), the
derivative's goals passed with its die area under the new bound
(``die_area_um2 3.8959e+06 (at most 3.896e+06)``), and the record check found
every recorded figure again (``17 of 17 items passed`` on the derivative). No
level has a pending row.

Layouts
-------

The routed DEFs are byte for byte those of the releases before and of the
derivative's first sign-off (SHA-256): base ``5c3bd45b``, eco1 ``311453b1``,
eco2 ``efa9c501``, grade ``8fc10643`` after its clock fix stage, dalyan_dep4
``bdec87a4``. The derivative's picture is that of run r024.

.. image:: r024_dalyan_dep4_final.png
   :width: 420

The derivative
--------------

.. list-table:: dalyan_dep4, sign-off's figures (run r030)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.440 ns
     - +2.424 ns
     - +0.171 ns
     - +0.055 ns
   * - capture
     - +4.709 ns
     - +6.245 ns
     - +0.171 ns
     - +0.055 ns
   * - shift
     - +4.709 ns
     - +6.245 ns
     - +0.171 ns
     - +0.055 ns

::

   die_area_um2=3895883 placed_cells=80827 power_mw=95.498 clock_power_mw=21.370
   clock_skew_ns=0.275 ir_drop_pct=0.134 (VDD 0.080) bench_cycles_per_pixel=48.0
   pixel_rate_mpixel_s=2.918 mutants_percent=96.7 control_mutants_percent=85.0
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed

TNS is 0 in every mode and corner. The project's clock slew check gives
138.3 ps at the slow corner, 117.2 ps typical and 103.6 ps fast on the clk
tree's worst pin in every mode, every clock pin within the 150 ps limit, and the layout figures give a clk register skew of 0.280 ns and
an hclk skew of 0.040 ns against 0.35 and 0.15 ns. The scan chains hold 1,730
flops in chains 0, 2 and 4, 1,731 in chains 1, 3, 5 and 6 and 351 in chain 7,
and shift clean. Every figure equals run r024's.

Project checks and hand-off views
---------------------------------

Every project check and self-test passed: 176 ``ok`` lines, no ``MISS`` and
no failed check. They include the floorplan, scan, four-state reset, layout
figure and clock slew checks of every level with their self-tests, the
derivative's dispatch order check over its 12 testbench runs (no violation)
and its self-test, the derivative's mutant proofs (94, 103, 104 and the
start-bit proof, each ``PROVED``) and their self-test, and ``make
handoff-checks``. The last made the views of all four levels from the routed
layouts and read them at the chip-level top in the func, capture and shift
modes at the slow and fast corners against this run's own sign-off reports::

   integration dalyan_dep4 func slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration dalyan_dep4 capture fast_1p32V_m40C: PASS, 26 group checks, 0 faults
   integration dalyan_dep4 shift slow_1p08V_125C: PASS, 24 group checks, 0 faults

All 24 readings passed, and each view's self-tests failed every broken copy on
its own fault.

Not run
-------

The base's mutant proofs (``make mutant-proofs``), whose mutant 14 is
unproved, are not part of ``make signoff`` and were not run. The chip-level
reading does not cover the typical corner.
