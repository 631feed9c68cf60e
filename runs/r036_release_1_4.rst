r036: release run of release 1.4
================================

A fresh clone of commit 4d4e887 was placed beside the locked limits with an
empty build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=3`` ran in it. It started at 22:41 and exited 0 at 00:45, in
124 minutes, three sign-off runs side by side.

Every level ends in SIGNOFF PASS with the release bars, the lock check and the
record check among them:

.. code-block:: text

   SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalyan_dep4_metal: 31 passed; not applicable: rebuilt, levels, faults

The project's checks and self-tests printed 215 ok lines, no MISS, and no
check failed. Among them: the spare check and its four cases on the
derivative, the metal-only change's checks (floorplan, scan shift through
12,548 flops, the four-state reset run with ID 0x44455002, layout figures,
clock slew in every mode) and its patch self-test, the derivative's proofs
(five units of the power patch, the frame-start bit, mutants 94, 104 and 105),
and 30 chip-level readings of the views of the base, eco2, the grade, the
derivative and dalyan_dep4_metal, each in the func, capture and shift modes at
the slow and fast corners, all PASS. ``tb/pending`` is empty.

.. list-table:: Routed DEFs (SHA-256, first 8 digits)
   :header-rows: 1

   * - Level
     - r036
     - Release 1.3 (r033) or the level's own run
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
     - 86363a66
     - 86363a66 (r034; release 1.3: f6457f21)
   * - dalyan_dep4_metal
     - 66804a39
     - 66804a39 (r035)

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cycles a pixel
   * - base
     - +0.745
     - +0.056
     - 77.97
     - 48
   * - eco1
     - +0.735
     - +0.056
     - 78.15
     - 48
   * - eco2
     - +0.730
     - +0.057
     - 78.69
     - 53.81
   * - dalyan_dep160
     - +0.369 at 6.25 ns
     - +0.031
     - 91.35
     - 53.81
   * - dalyan_dep4
     - +0.760
     - +0.054
     - 82.21
     - 48
   * - dalyan_dep4_metal
     - +0.760
     - +0.054
     - 82.24
     - 48

After the run, in the same clone, ``make dep4-abstract-compare
DEP4_RELEASE_BUILD=`` release 1.3's build gave 0 differences for the
derivative's die, 10 SRAMs and 244 pins in the DEF and its size and 244 pins
in the LEF of the new views. ``make handoff-integration-table`` wrote the
derivative's and dalyan_dep4_metal's slack tables of the integration notes.

Release 1.3's derivative was rebuilt on this machine from a checkout of commit
8065061 with ``make dep4-layout THREADS=8`` in 6 minutes, and its routed DEF
begins f6457f21 as in run r033.

Not run here: the comparison of the derivative's abstract is not part of
``make signoff``, and the chip-level reading skips the typical corner.
