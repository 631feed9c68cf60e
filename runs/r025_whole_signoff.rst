r025: whole make signoff of every level from an empty clone
===========================================================

One ``make signoff THREADS=8`` ran on a fresh clone of commit b8c55dd with an
empty build folder. It builds the base to GDS, both late changes on its routed
database, the grade and the four-lane derivative from their own synthesis,
runs the sign-off command on each, two at a time, and then the project's own
checks of every level, with the derivative's checks and self-tests for the
first time.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - Verdict
   * - dalyan_dep-base
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   * - dalyan_dep-eco1
     - SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt, levels, faults
   * - dalyan_dep-eco2
     - SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt, levels, faults
   * - dalyan_dep160
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   * - dalyan_dep4
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project folder. The
runs were without the release bars.

The routed DEFs came out byte for byte as before (SHA-256 beginning):
base 5c3bd45b, eco1 311453b1, eco2 efa9c501, grade routed 7726b10d and final
8fc10643, derivative bdec87a4, the layout of runs r023 and r024. The same
hashes came from a rebuild of the first four layouts at commit 4bea91b.

The make target exited 0 after 145 minutes (layouts about 7, sign-off runs
two at a time about 120, checks about 20). Every project check passed on every
level, the derivative's included (floorplan and pins, scan shift through all
eight chains, four-state reset, layout figures, clock slew at every tree pin,
worst 138.3 ps at the slow corner for both the grade and the derivative),
every self-test case failed on its bad input (85 ok lines, no MISS line), and
no FAIL line named a check.

Not run here: the release bars, the hand-off views and their chip-level
reading, and the mutant proofs (``make mutant-proofs``,
``make dep4-mutant-proofs``).

