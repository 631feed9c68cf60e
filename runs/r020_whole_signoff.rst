r020: one make signoff of every level from an empty clone
=========================================================

A fresh clone of commit c7823d3 was made under ``/var/cache``, with
``build/`` linked to a new empty folder, and the whole sign-off was run as one
command in the background::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 00:52:29 and exited 0 after 5,060 s (84 minutes). The clone was
then moved forward to commit 90580eb, which adds the hand-off views on
sign-off's extraction and the mutant 14 proofs and changes no file that ``make
signoff`` reads, and ``make handoff-integration THREADS=8`` ran in the same
build folder. It rebuilt no layout stage and exited 0 after 396 s.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis and layout of the base, eco1, eco2 and the grade, pictures
     - 00:52:29
     - 00:57:52
   * - Sign-off of the base and eco1, side by side
     - 00:57:52
     - 01:17:37 and 01:28:02
   * - Sign-off of eco2 and the grade
     - 01:17:45 and 01:28:10
     - 01:54:29 and 02:08:24
   * - Project checks
     - 02:08:24
     - 02:16:49

Layouts
-------

.. list-table:: Routed DEF, SHA-256
   :header-rows: 1

   * - Layout
     - This run
     - Release 1.1
   * - base
     - 5c3bd45b
     - 5c3bd45b
   * - eco1
     - 311453b1
     - 311453b1
   * - eco2
     - efa9c501
     - efa9c501
   * - grade, routed stage
     - 7726b10d
     - 7726b10d (its final DEF then)
   * - grade, after the clock fix stage
     - 8fc10643
     - 

Verdicts
--------

::

   sign-off of dalyan_dep-base: SIGNOFF PASS dalyan_dep-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   sign-off of dalyan_dep-eco1: SIGNOFF PASS dalyan_dep-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   sign-off of dalyan_dep-eco2: SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   sign-off of dalyan_dep160: SIGNOFF PASS dalyan_dep160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project folder, which
has no locked limits beside it.

Every project check that ``make signoff`` runs passed, and every self-test
case failed on its bad input, with no line reading MISS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check, floorplan and placed (base) and routed (eco1, eco2,
       grade)
     - pass on each
   * - Scan shift through every chain
     - base 10,687, eco1 10,707, eco2 10,724, grade 10,724 flops in eight
       chains; the broken netlist fails
   * - Four-state reset simulation
     - pass on the base, eco1, eco2 and the grade; the RTL without the
       output stage's reset fails
   * - Layout figures
     - all targets met on each; five self-test cases fail on the base and on
       the grade
   * - Supply wiring of each change against its start
     - unchanged on eco1 and eco2; the moved strap fails
   * - Clock slew of the grade, three modes
     - 138.3 ps worst at the slow corner, every pin within 150 ps; four
       self-test cases fail
   * - Chip-level reading of the hand-off views
     - base, eco2 and the grade pass at the slow and fast corners, 23 group
       checks each, 0 faults

Against the README's targets
----------------------------

Each figure of the README's targets table was compared with this run's
reports (``build/signoff/*/report.json``) and check logs. The base and eco2
columns agree to the digits shown: setup +0.745 and +0.730 ns, hold +0.056
and +0.057 ns, capture and shift +4.610 and +4.540 ns, 48.0 and 53.81 cycles
a pixel, 65,334 and 65,718 placed cells, 366 and 150 cells of the changes,
static drop 0.07% and 0.07%, power 78.0 and 78.7 mW, register skew 0.260 /
0.038 and 0.305 / 0.118 ns, scan chains as listed, 0 DRC markers and LVS
clean, the outline and die area. The grade's column stood on run r014, the
layout before the clock fix stage, and each of these figures differed and was
corrected in the README from this run:

.. list-table::
   :header-rows: 1

   * - Grade's figure
     - README before (r014)
     - This run
   * - Setup slack, func, slow
     - +0.404 ns
     - +0.369 ns
   * - Hold slack, fast
     - +0.048 ns
     - +0.031 ns
   * - Capture and shift setup, slow
     - +3.596 ns
     - +3.594 ns
   * - Placed cells
     - 68,356
     - 68,636
   * - Static IR drop
     - 0.09%
     - 0.16% (1.89 mV)
   * - Power on the workload
     - 89.8 mW
     - 91.4 mW
   * - Register skew clk / hclk
     - 0.234 / 0.016 ns
     - 0.237 / 0.017 ns
   * - Clock slew at every clock pin
     - 175.7 ps at 37 pins, on the router's extraction
     - 138.3 ps, on sign-off's extraction

The grade's rate (53.81 cycles a pixel, 2.97 Mpixel/s), scan chains (1,481, 6
x 1,482 and 351), equivalence, DRC and LVS agree. The base's and eco2's clock
slew row now gives their figures on sign-off's extraction from run r016.

Not run
-------

The typical corner and the capture and shift modes of the chip-level reading,
and a chip-level run with the SPEF, netlist and GDS views.
