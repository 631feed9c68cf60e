r033: release run of release 1.3
================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on an empty clone
of commit 94d5d17, placed beside the locked limits so that the lock check
applies, with an empty build folder. It built the base, both late changes, the
grade and the derivative from synthesis, signed off each with the release bars,
ran the project's checks and self-tests and read every level's hand-off views
at a chip-level top. It started at 17:29 and exited 0 at 19:26, in 117 minutes.

.. list-table:: Verdicts with the release bars
   :header-rows: 1

   * - Level
     - Verdict
   * - base
     - SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - eco1
     - SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt,
       levels, faults
   * - eco2
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults
   * - dalyan_dep160
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - dalyan_dep4
     - SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults

The derivative's figures equal run r032's: power 82.341 mW on the workload
(goal at most 85.0 mW), setup +0.760 ns, hold +0.061 ns, 65,260 synthesized
cells, 48 cycles a pixel (2.918 Mpixel/s), die 3,895,883 um2, and its record
check passed against ``runs/signoff.csv``. The lock check passed on every
level, and nothing was listed as pending.

.. list-table:: Routed DEFs, SHA-256
   :header-rows: 1

   * - Level
     - Release 1.2 (r030)
     - r033
   * - base
     - 5c3bd45b
     - 5c3bd45b
   * - eco1
     - 311453b1
     - 311453b1
   * - eco2
     - efa9c501
     - efa9c501
   * - dalyan_dep160
     - 8fc10643
     - 8fc10643
   * - dalyan_dep4
     - bdec87a4
     - f6457f21 (as r032)

The project's checks and self-tests that ``make signoff`` runs printed 184
``ok`` lines and no ``MISS``, and none failed. Among them, on the derivative:
the layout figures and clock slew check (135.8 ps at the slow corner in every
mode), scan shift through the eight chains, the four-state reset run and its
self-test, the dispatch order check, the mutant proofs (105, 104 and 94
PROVED), probe 6 of the reset run, the power patch's proofs (five units PROVED,
the top CHECKED) and their self-test, the gate enable report (+1.124 ns
routed), the clock tree record (clk skew 0.164 ns, SRAM branches 0.584 to
0.735 ns early) and the power record (82.341 mW by kind, as sign-off) with its
self-test. The chip-level reading of the base, eco2, grade and derivative views
passed in the func, capture and shift modes at the slow and fast corners, 24
readings, with the self-tests of the views and of the reading.

Not run here: the comparison with release 1.2's outline, pins and abstract
(``make dep4-abstract-compare``), which needs a build of release 1.2 and was
run in r032 with 0 differences.
