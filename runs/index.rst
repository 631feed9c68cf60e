Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r001 first synthesis
     - 063b1c2
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 1,015,412 (three lanes)
   * - r002 first placement
     - 0ef868c
     - placement
     - +0.245
     - 0
     - -0.657 (before the tree)
     -
     -
     - 1,121,027
   * - r003 first whole sign-off
     - 349606d
     - sign-off
     - +0.745
     - 0
     - +0.056
     - 0
     - 0
     - 1,195,964
   * - r004 recorded sign-off
     - 0b503b3
     - sign-off
     - +0.745
     - 0
     - +0.056
     - 0
     - 0
     - 1,195,964
   * - r005 late-change trials
     - acdcf29
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     -
   * - r006 reference sign-off of the base, release bars
     - 34d7265
     - sign-off
     - +0.745
     - 0
     - +0.056
     - 0
     - 0
     - 1,195,964
   * - r007 first late change on the routed base
     - 6252d1e
     - sign-off
     - +0.735
     - 0
     - +0.056
     - 0
     - 0
     - 1,199,473
   * - r008 second late change on r007
     - 6252d1e
     - sign-off
     - +0.317
     - 0
     - +0.056
     - 0
     - 0
     - 1,201,361
   * - r009 fifth pass in the second change's testbench, proofs of the
       base's surviving mutants
     - cd67514
     - testbench, mutants, proofs
     -
     -
     -
     -
     -
     -
   * - r010 hand-off views at a chip-level top
     - aced262
     - hand-off
     - +0.745 (base), +0.595 (eco2)
     - 0
     - +0.056
     -
     -
     -
   * - r011 second late change, new flops placed by their logic
     - d32c43c
     - sign-off
     - +0.595
     - 0
     - +0.056
     - 0
     - 0
     - 1,201,361
   * - r012 second late change, clock nets of the new flops chosen by
       arrival
     - c0bb0b7
     - sign-off
     - +0.730
     - 0
     - +0.057
     - 0
     - 0
     - 1,201,361
   * - r013 160 MHz grade, placement and routing trials (trial 8)
     - 35f74e6
     - detailed routing
     - +0.533
     - 0
     - +0.076
     - 0 (trial 1: 1)
     - 0
     - 1,225,680
   * - r014 160 MHz grade, sign-off
     - 35f74e6
     - sign-off
     - +0.404
     - 0
     - +0.048
     - 0
     - 0
     - 1,225,680
   * - r015 hand-off views of the 160 MHz grade at a chip-level top
     - 09f3a12
     - hand-off
     - +0.404
     - 0
     - +0.048
     -
     -
     -
   * - r016 the grade's clock slew on sign-off's extraction, clock fix stage
     - 60e1030
     - sign-off
     - +0.369
     - 0
     - +0.031
     - 0
     - 0
     - 1,230,463
   * - r017 hand-off views on sign-off's extraction, clock pin loads of the
       timing models
     - 9606d29
     - hand-off
     - +0.745 (base), +0.730 (eco2), +0.404 (grade before r016)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.048 (grade before r016)
     -
     -
     -
   * - r018 proof of base mutant 14 at the input stage and the relink
     - 880acf3
     - proofs
     -
     -
     -
     -
     -
     -
   * - r019 base mutant 14: claims at the core, the relink's frame table and
       an invariant across the copies
     - fff7581
     - proofs
     -
     -
     -
     -
     -
     -
   * - r020 whole make signoff from an empty clone, hand-off reading
     - c7823d3
     - sign-off of every level
     - +0.745 (base), +0.730 (eco2), +0.369 (grade)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.031 (grade)
     - 0
     - 0
     -
   * - r021 testbench and synthesis of the four-lane derivative
     - 48adecb
     - synthesis, bench
     - met (estimate)
     -
     -
     -
     -
     - 1,132,464 (four lanes)
   * - r022 the four-lane derivative's floorplan and placement
     - f964aac
     - placement, global route
     - +0.179 (ideal clocks)
     - 0
     - -0.698 (before the tree)
     - 0
     -
     - 1,385,856
   * - r023 the four-lane derivative's clock tree
     - cd892f8
     - routed
     - +0.567
     - 0
     - +0.060
     - 0
     - 0
     - 1,443,593
   * - r024 the four-lane derivative's first sign-off
     - cd892f8
     - sign-off
     - +0.440
     - 0
     - +0.055
     - 0
     - 0
     - 1,443,593
   * - r025 whole make signoff of every level from an empty clone
     - b8c55dd
     - sign-off of every level
     - +0.745 (base), +0.730 (eco2), +0.369 (grade), +0.440 (dalyan_dep4)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.031 (grade), +0.055 (dalyan_dep4)
     - 0
     - 0
     -
   * - r031 power of release 1.2's derivative by gate, group and SRAM, and
       the budget
     - 307249a
     - measurement on the sign-off run of release 1.2
     - as r030
     -
     - as r030
     -
     -
     -
   * - r032 derivative with its power patch, 82.34 mW
     - 71c5f5b
     - sign-off of dalyan_dep4
     - +0.760
     - 0
     - +0.061
     - 0
     - 0
     - 1,443,787
   * - r033 release run of release 1.3, every level from an empty clone
     - 94d5d17
     - sign-off of every level, with the release bars
     - +0.745 (base), +0.730 (eco2), +0.369 (grade), +0.760 (dalyan_dep4)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.031 (grade), +0.061 (dalyan_dep4)
     - 0
     - 0
     -
   * - r034 spare cells in the derivative's stepping, 1,981 in 158 groups
     - 4d4e887
     - sign-off of dalyan_dep4
     - +0.760
     - 0
     - +0.054
     - 0
     - 0
     - 1,464,273
   * - r035 metal-only change dalyan_dep4_metal on 66 spares
     - 4d4e887
     - sign-off of dalyan_dep4_metal
     - +0.760
     - 0
     - +0.054
     -
     - 0
     - 1,464,273
   * - r036 release run of release 1.4, every level from an empty clone
     - 4d4e887
     - sign-off of every level, with the release bars
     - +0.745 (base), +0.730 (eco2), +0.369 (grade), +0.760 (dalyan_dep4 and
       dalyan_dep4_metal)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.031 (grade), +0.054 (dalyan_dep4 and
       dalyan_dep4_metal)
     - 0
     - 0
     -
   * - r026 the four-lane derivative's surviving mutants 94 and 103 proved
       on its own RTL
     - ac48a66
     - proofs
     -
     -
     -
     -
     -
     -
   * - r027 lane order of the dispatcher
     - 140ce9f
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - r028 the four-lane derivative's clock trees as built
     - 031549b (layout of cd892f8)
     - record on the routed layout
     - as r024
     - as r024
     - as r024
     -
     -
     - 1,443,593
   * - r029 hand-off views of the derivative, chip-level reading in every
       mode
     - 74a62b9
     - hand-off views
     - as r006, r012, r016, r024
     -
     - as r006, r012, r016, r024
     -
     -
     -
   * - r030 release run of release 1.2, every level from an empty clone
     - a5726bc
     - sign-off of every level, with the release bars
     - +0.745 (base), +0.730 (eco2), +0.369 (grade), +0.440 (dalyan_dep4)
     - 0
     - +0.056 (base), +0.057 (eco2), +0.031 (grade), +0.055 (dalyan_dep4)
     - 0
     - 0
     -

Each row names the one commit whose checkout builds that run's layout. The
layouts of r003, r004 and r006 are the same DEF byte for byte.
Setup and hold are the sign-off command's figures where the stage reached
sign-off, else the flow's own, at the slow corner for setup and the worst
corner for hold.
