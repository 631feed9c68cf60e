Releases
========

Dalyan-DEP is released at six levels: the base at 140 MHz for the first
stepping, the eco1 revision with the first late change, the eco2 revision with
both late changes for the next stepping, the speed grade dalyan_dep160, which
is the eco2 revision's function laid out anew at 160 MHz on the same outline
and pins, the four-lane derivative dalyan_dep4, the eco2 revision's function with
four lanes and ten SRAMs at 140 MHz on an outline of its own, and from release
1.4 dalyan_dep4_metal, a change of the derivative's function made in the metal
layers of its stepping. The late changes are applied to the routed base layout as
engineering changes (Late changes). Each release below names its commit and
the runs whose sign-off stands behind each level, with the verdict that the
sign-off command gave with the release bars (``--release``). Every run named
here has its record in Runs. The derivative is released from release 1.2 on.

Release 1.4
-----------

Release 1.4 is commit 7a38ead. It gives the four-lane derivative's stepping
spare cells and adds the level dalyan_dep4_metal, the first change made on
them in the metal layers alone. One ``make signoff`` with the release bars on an empty clone of commit
4d4e887, placed beside the locked limits, exits 0 on all six levels (run
r036). The locked limits are unchanged. The commits after 4d4e887 change the
documents and run records only.

Changes since release 1.3:

- The derivative's stepping carries 1,981 spare cells in 158 groups from the
  plan of the specification (section Spare cells): gates in the proportions of
  the two late changes' new cells, a tie-high and a tie-low cell in each
  group, and 83 spare scan flops that the tree and the scan chains take in. A
  spares step after global placement places them, for the derivative only
  (run r034). Its function, RTL, patches, outline, band heights, SRAM places,
  pins and pin order are those of release 1.3, and its power on the workload is
  82.21 mW.
- A check after routing holds every spare at the place and with the master
  that the spares step gave it (``make dep4-checks``), with four self-test
  cases.
- The level dalyan_dep4_metal (Dalyan-DEP specification, section Metal-only
  change dalyan_dep4_metal): a pass whose rounded amplitude is 0 records no
  return and finishes the pixel, and ID reads 0x44455002. Its patches in
  ``dalyan_dep4/metal/`` follow the derivative's, its bench adds cases to the
  ``peeling`` run that fail on the stepping and pass on the change, and its
  layout is the stepping's routed database with 66 spares rewired by ``make
  metal-layout`` (run r035). Sign-off's frozen check keeps the base layers,
  and the goal eco_cells counts added, removed, resized and moved cells, at
  most 0.
- The four-state reset run takes the expected ID from the level's own RTL.
- ``make signoff``, the hand-off views and the chip-level reading cover
  dalyan_dep4_metal, and CI runs its bench.
- The README is short again. The full targets table of release 1.3 moved here.

The derivative of release 1.3 is rebuilt from a checkout of commit 8065061
with ``make dep4-layout THREADS=8``, which gave the routed DEF of release 1.3
again (SHA-256 beginning f6457f21) on this release's machine, and its views
with ``make handoff``. The stepping of release 1.4 is rebuilt from this
release's commit with the same target, and ``make metal-layout`` then makes
dalyan_dep4_metal on it.

.. list-table:: Release 1.4
   :header-rows: 1

   * - Level
     - Run
     - Verdict with ``--release``
   * - base
     - r036
     - SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - eco1
     - r036
     - SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt,
       levels, faults
   * - eco2
     - r036
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults
   * - dalyan_dep160
     - r036
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - dalyan_dep4
     - r034, r036
     - SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - dalyan_dep4_metal
     - r035, r036
     - SIGNOFF PASS dalyan_dep4_metal: 31 passed; not applicable: rebuilt,
       levels, faults

The base, eco1, eco2 and grade layouts are those of release 1.3 byte for byte
(routed DEF SHA-256 beginning 5c3bd45b, 311453b1, efa9c501 and 8fc10643). The
derivative's routed DEF begins 86363a66 and dalyan_dep4_metal's 66804a39, as in
runs r034 and r035. The project's checks printed 215 ok lines and no MISS, the
30 chip-level readings passed, and nothing was listed as pending. The
derivative's clock arrives about 0.4 ns later at the slow corner than in
release 1.3, since its tree is built anew around the spares, and its views give
the new latency (integration notes, section Clocks and scan of the
derivative).

Open at this release besides those of the README:

- The four-state reset run passes a gated clock's edge while the gate's
  enable is unknown, so it cannot show a register without a reset behind a
  gate as unknown. Its self-test on the derivative breaks the input stage's
  reset, not the output stage's.
- The derivative's clock tree does not follow the plan's structure of a
  branch for each band, though every clock tree target is met (runs r028,
  r032 and r034).
- The grade's clock fix stage decides on the router's extraction, which reads
  about 2.4% more capacitance than sign-off's, so the clock slew check on
  sign-off's extraction judges its result (run r016).
- The spares step runs in the derivative's global placement target and
  rewrites its database, since the scan stitch reads that name, so placement
  without spares is kept only in its logs (run r034).

Release 1.3
-----------

Release 1.3 is commit 8065061. It lowers the four-lane derivative's power on
the workload from 95.50 to 82.34 mW and changes nothing that the chip sees.
One ``make signoff`` with
the release bars on an empty clone of commit 94d5d17, placed beside the locked
limits, exits 0 on all five levels (run r033).

Changes since release 1.2:

- The derivative's limits gain the goal ``power_mw`` at most 85.0.
- The derivative takes a fourth patch, ``dalyan_dep4/rtl_power.patch``, which
  puts 95 clock gates in front of registers that load rarely, each enabled by
  its registers' load condition (Dalyan-DEP specification, section Power of
  the four-lane derivative). Run r031 measured release 1.2's power by gate,
  register group, SRAM and tree branch (``make dep4-power-record``) and gave
  the budget; run r032 signed off the result.
- The derivative's make holds release 1.2's core, band heights and SRAM
  places, so its outline, pins and abstract are unchanged (``make
  dep4-abstract-compare``: 0 differences). Its routed layout is finished by the
  clock fix stage, with settings of its own.
- ``make dep4-power-proofs`` proves each unit that the patch changes equal to
  the released unit at its outputs, and the mutant miter now holds a gated
  register without a reset at its paired start value.
- The derivative's other survivors, 94, 104 and 105, are proved on its own
  RTL (run r032). Mutant 14 stays unproved, as on the base.
- The clock fix stage gives a lone far sink a repeater. The base, eco1, eco2
  and grade layouts are those of release 1.2 byte for byte (routed DEF SHA-256
  beginning 5c3bd45b, 311453b1, efa9c501 and 8fc10643).

The derivative of release 1.2 is rebuilt from a checkout of commit 3e40668
with ``make dep4-layout`` (routed DEF SHA-256 beginning bdec87a4), and its
views with ``make handoff``. ``make dep4-abstract-compare
DEP4_RELEASE_BUILD=DIR`` compares the derivative's outline, pins and abstract
with such a build.

The derivative's routed DEF of release 1.3 begins f6457f21, as in its
sign-off of run r032. The commits after 94d5d17 change the documents and the
name of the power proofs' work folder.

Every level's figures against its targets are given below. Each column names
the run that made its figures, and run r033 gave every verdict again with the
release bars. No run records the eco1 revision's clock tree slew or its
keep-out.

.. list-table:: Targets and results at release 1.3
   :header-rows: 1

   * - Target
     - Base (r006)
     - eco1 revision (r007)
     - eco2 revision (r012)
     - dalyan_dep160 (r016)
     - dalyan_dep4 (r032, r033)
   * - Core clock 140 MHz (grade 160 MHz), slow corner, 5% OCV, 0.2 ns
       uncertainty
     - setup slack +0.745 ns, TNS 0
     - setup slack +0.735 ns, TNS 0
     - setup slack +0.730 ns, TNS 0
     - setup slack +0.369 ns at 6.25 ns, TNS 0
     - setup slack +0.760 ns, TNS 0
   * - Hold at every corner, 50 ps uncertainty
     - +0.056 ns (fast)
     - +0.056 ns (fast)
     - +0.057 ns (fast)
     - +0.031 ns (fast)
     - +0.061 ns (fast)
   * - AHB-Lite clock 50 MHz, asynchronous; capture and shift modes
     - met in every mode, capture and shift +4.610 ns
     - met in every mode, capture and shift +4.567 ns
     - met in every mode, capture and shift +4.540 ns
     - met in every mode, capture and shift +3.594 ns
     - met in every mode, capture and shift +4.344 ns
   * - Rate: at most 56 cycles a pixel with three lanes; grade at least
       2.9 Mpixel/s
     - 48.0 cycles a pixel on the dense workload
     - 48 cycles a pixel (sign-off record)
     - 53.81 cycles a pixel, bound by the lanes' fifth pass
     - 53.81 cycles a pixel, 2.97 Mpixel/s
     - 48.00 cycles a pixel, 2.92 Mpixel/s (limits 48.3 and 2.9)
   * - About 33,000 placed cells (estimate); corrected plan 65,334 within 5%
       (grade 68,636, derivative 80,827)
     - 65,334
     - 65,604
     - 65,718
     - 68,636
     - 79,296
   * - Late changes: at most 400 and 150 cells added or moved
     - not applicable
     - 366 added, 0 moved
     - first change 366 added, 0 moved (r007); second 150 added, 0 moved
     - not applicable (own layout)
     - not applicable (own layout)
   * - Frozen clock tree, pins, pin order, placement, outline, TopMetal1
     - not applicable
     - held; supply wiring unchanged
     - held; supply wiring unchanged
     - outline, pins, pin order, keep-out and supply plan of the base
     - outline, SRAM places, pins and abstract of release 1.2, compared
       with no difference (r032)
   * - Equivalence with the RTL
     - proved (sign-off ``equiv`` and ``rtl``)
     - proved against the patched RTL
     - proved against the patched RTL
     - proved against the patched RTL
     - proved against the patched RTL
   * - Static IR drop within 3% per rail
     - 0.07%
     - 0.07%
     - 0.07%
     - 0.16%
     - 0.11% (VSS), 0.09% (VDD)
   * - Power on the workload, typical corner
     - 78.0 mW
     - 78.1 mW
     - 78.7 mW
     - 91.4 mW at 160 MHz
     - 82.3 mW (goal at most 85.0 mW; release 1.2 95.5 mW)
   * - Register skew, clk / hclk, slow corner (targets 0.35 / 0.15 ns; grade
       0.31 / 0.15 ns)
     - 0.260 / 0.038 ns
     - 0.305 / 0.118 ns
     - 0.305 / 0.118 ns
     - 0.237 / 0.017 ns
     - 0.166 / 0.020 ns (layout figures; 0.164 / 0.025 ns on sign-off's
       extraction)
   * - Clock slew at every clock pin, each corner and mode, on sign-off's
       extraction (grade's own target, 150 ps)
     - not a target; 165.1 ps slow at 52 clock buffer inputs, 115.0 ps
       typical, 88.0 ps fast (r016)
     - not a target; not measured
     - not a target; 165.7 ps slow at 58 clock buffer inputs, 112.3 ps
       typical, 87.8 ps fast (r016)
     - 138.3 ps slow, 117.2 ps typical, 103.6 ps fast, in every mode
       (register clock pins 82.3 ps)
     - 135.8 ps slow, 90.7 ps typical, 76.1 ps fast, in every mode, after
       the clock fix stage (register clock pins 52.6 ps typical)
   * - 1.3:1 outline, die area at most 3,257,000 um2 (derivative 3,896,000
       um2, its outline as built)
     - 2,051.04 x 1,587.60 um (3,256,231 um2)
     - the same
     - the same
     - the same
     - 2,245.44 x 1,735.02 um (3,895,883 um2), derived from its release 1.2
       synthesis and held since
   * - Memories: ten SRAMs with the four planned lanes
     - eight for the three lanes chosen in run r001, six 64 x 64 in the
       lanes and two 256 x 64 in the store
     - the same
     - the same
     - the same, the east column 25.28 um from the core edge
     - ten for four lanes, eight 64 x 64 and two 256 x 64
   * - 250 x 250 um keep-out in the south-east corner
     - empty on every layer up to TopMetal1
     - not recorded
     - the same
     - the same
     - the same
   * - Scan: eight chains, clock gating
     - 1,477, 6 x 1,478 and 342 flops; shift clean
     - 1,477, 1,482, 1,482, 1,481, 1,479, 2 x 1,478 and 350; shift clean
     - 1,477, 1,495, 1,485, 1,481, 1,479, 2 x 1,478 and 351; shift clean
     - 1,481, 6 x 1,482 and 351; shift clean
     - 3 x 1,730, 4 x 1,731 and 351; shift clean; 182 clock gates, each
       on ``scan_en``
   * - DRC and LVS
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
   * - Verdict
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars

The specification explains the placed count against the estimate (section
Size) and the 2,865 cells of the second change's provision, which the base
carries unread (section Late changes).

Run r033 read the hand-off views of the base, eco2, the grade and the
derivative at a chip-level top in the func, capture and shift modes at the
slow and fast corners, 24 readings, and nothing was listed as pending.

The limits of CI, of the lock check and of the comparison with release 1.2
at this release:

- CI runs the grade's bench and mutants on eco2 only, whose RTL the grade
  shares.
- The lock check is not applicable in a clone that has no locked limits
  beside it, so CI compares the limits with the lock on every landing.
- The comparison of the derivative's outline, pins and abstract with release
  1.2 needs a build of release 1.2 and is not part of ``make signoff``. Run
  r032 found 0 differences, and run r033 did not run it. ``make
  handoff-checks`` holds the abstract's pins to the pin order on every run.

.. list-table:: Release 1.3
   :header-rows: 1

   * - Level
     - Run
     - Verdict with ``--release``
   * - base
     - r033
     - SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - eco1
     - r033
     - SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt,
       levels, faults
   * - eco2
     - r033
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults
   * - dalyan_dep160
     - r033
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - dalyan_dep4
     - r031 to r033
     - SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults

Release 1.2
-----------

Release 1.2 is commit 3e40668. Its sources of ``make
signoff`` are those of commit a5726bc, from which one ``make signoff`` with
the release bars on an empty clone, placed beside the locked limits so that
the lock check applies, exits 0 on all five levels (run r030). The commits
between them change the documents, CI and the derivative's clock tree record,
which ``make signoff`` does not run.

Changes since release 1.1.1:

- The four-lane derivative dalyan_dep4 is released (Dalyan-DEP specification,
  section Four-lane derivative dalyan_dep4). Its die area is bounded at
  3,896,000 um2, its outline as built at the RTL freeze, in place of the first
  four-lane synthesis's 4,110,000 um2. Its routed DEF begins bdec87a4, as in
  its first sign-off (run r024).
- The derivative's surviving mutants 94 and 103, the base's 93 and 101, are
  proved on its own RTL (run r026), beside 104 (run r021). Mutant 14 stays
  unproved, as on the base.
- The specification states the dispatcher's lane order, and a checker bound
  to the dispatcher holds every run of the derivative's testbench to it (run
  r027).
- The derivative's clock trees as built are recorded with their levels,
  branches, insertion delays and power (run r028). They do not follow the
  plan's structure of a branch for each band, and every clock tree target is
  met, so they were kept.
- Every level's hand-off views have timing models of the capture and shift
  modes, the derivative has hand-off views, and the chip-level reading covers
  the func, capture and shift modes at the slow and fast corners on all four
  views (run r029). ``make signoff`` runs the reading and its self-tests
  against its own sign-off runs.

The base, eco1, eco2 and grade layouts are byte for byte those of release
1.1.1 (routed DEF SHA-256 beginning 5c3bd45b, 311453b1, efa9c501 and
8fc10643).

.. list-table:: Release 1.2
   :header-rows: 1

   * - Level
     - Run
     - Verdict with ``--release``
   * - base
     - r030
     - SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - eco1
     - r030
     - SIGNOFF PASS dalyan_dep-eco1: 31 passed; not applicable: rebuilt,
       levels, faults
   * - eco2
     - r030
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults
   * - dalyan_dep160
     - r030
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults
   * - dalyan_dep4
     - r021 to r024, r026 to r030
     - SIGNOFF PASS dalyan_dep4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults

Release 1.1.1
-------------

Release 1.1.1 is commit eeabb79. Its sources of ``make signoff`` are those of
commit c7823d3, the first at which one ``make signoff`` from an empty build
folder exits 0 on all four layouts (run r020). The commits between them change
the hand-off views, the proofs and the documents, which ``make signoff`` does
not read, and empty ``tb/pending``, whose two rows were the project's own
checks, which the sign-off command does not judge.

Changes since release 1.1:

- The clock slew check reads sign-off's extraction, with every cut layer at
  its LEF resistance, and fails on an extraction without it.
- A clock fix stage finishes the grade's routed layout, whose routed DEF now
  begins 8fc10643. The table below gives the grade before and after the stage
  (run r016).
- The hand-off views take sign-off's extraction. The timing models' clock
  pins carry the load at which the hand-off driver, ``sg13g2_buf_8``, has the
  delay of the extracted wire, so a chip that checks the load on its clock
  drivers must take the whole capacitance from the SPEF (run r017,
  Dalyan-DEP integration notes). The chip-level reading passes on all three
  views at the slow and fast corners, in the func mode (runs r017 and r020).
- Base mutant 14 (bit 0 of the relink's frame-active mask set at every frame
  start) has a proof of the frame order at the input stage and a proof that
  the relink equals mutant 14 under that order and two properties of the
  store side.
  These are that a slot is claimed only by a frame in flight and that a frame
  ends at the relink before its done. They are not proved at the core, where
  the proof of the claims was undecided after 2,431 s (runs r018 and r019), so
  mutant 14 survives, unproved, and stays listed as open.

.. list-table:: The grade's clock fix stage (run r016)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst clock tree pin, slow corner, sign-off's extraction
     - 218.3 ps
     - 138.3 ps
   * - Worst setup slack
     - +0.404 ns
     - +0.369 ns
   * - Hold slack
     - +0.048 ns
     - +0.031 ns

The base, eco1 and eco2 layouts are byte for byte those of release 1.1 (routed
DEF SHA-256 beginning 5c3bd45b, 311453b1 and efa9c501), as run r020 rebuilt
them. On eco2 and the grade, 29 of 30 and 18 of 20 mutants are caught (runs
r012 and r014), and the survivors 14, 93 and 102 are the base's (run r009).

The lock check is not applicable in a clone outside the project folder, so
the verdicts of run r020 list it as not applicable. CI compares the limits
with the lock on every landing, and the grade's run with the release bars in
the project folder passed it.

.. list-table:: Release 1.1.1
   :header-rows: 1

   * - Level
     - Run
     - Verdict with ``--release``
   * - base
     - r020
     - SIGNOFF PASS dalyan_dep-base: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults
   * - eco1
     - r020
     - SIGNOFF PASS dalyan_dep-eco1: 30 passed; not applicable: lock,
       rebuilt, levels, faults
   * - eco2
     - r020
     - SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: lock,
       rebuilt, levels, faults
   * - dalyan_dep160
     - r016, r020
     - SIGNOFF PASS dalyan_dep160: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults (r020); SIGNOFF PASS dalyan_dep160: 30 passed;
       not applicable: frozen, rebuilt, levels, faults (project folder, commit
       90580eb)

Release 1.1
-----------

Release 1.1 is commit 89d4c60. It adds the speed grade dalyan_dep160 at
160 MHz (Dalyan-DEP specification, section Speed grade dalyan_dep160), built
from synthesis on with ``make grade-layout`` and checked by ``make
grade-checks``. Its plan was reviewed before its layout was committed (Design
review, cases G1 to G6). The trials of run r013 led to a routing channel east
of the east column's SRAMs and a setup margin of 0.15 ns in repair, both set
for the grade alone. The grade's routed DEF begins 7726b10d. Its hand-off views
carry the kit's cut resistance, and ``make handoff-integration`` reads them at
6.25 ns (run r015).

The base, eco1 and eco2 layouts are unchanged by this release. A rebuild after
its changes gave their routed DEFs byte for byte (SHA-256 beginning 5c3bd45b,
311453b1 and efa9c501).

.. list-table:: Release 1.1
   :header-rows: 1

   * - Level
     - Runs
     - Verdict with ``--release``
   * - dalyan_dep160
     - r013, r014, r015
     - SIGNOFF PASS dalyan_dep160: 30 passed; not applicable: frozen,
       rebuilt, levels, faults (run in the project folder at commit 9d3577c)

Release 1.0.2
-------------

Release 1.0.2 is commit 359c390. Since release 1.0.1, the second change picks
each new flop's clock net by its slow-corner arrival on the routed first
change, and a flop takes only a net whose arrival keeps the clk register
window within the specification's 0.35 ns. The register skew went from 0.373
to 0.305 ns and the worst setup slack from +0.595 to +0.730 ns (run r012).
The first change's patch and layout and the base's layout are byte for byte
those of release 1.0.

.. list-table:: Release 1.0.2
   :header-rows: 1

   * - Revision
     - Run
     - Verdict with ``--release``
   * - eco2
     - r012, run in the project folder at commit 359c390
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults

Release 1.0.1
-------------

Release 1.0.1 is commit a0e6fe3. Since release 1.0:

- The second change places its new flops by their drivers and loads and takes
  their clock net and scan neighbor from there, which took its worst path
  from +0.317 to +0.595 ns (run r011). The first change's patch is byte for
  byte that of release 1.0.
- The second change's testbench has cases in which the fifth peak depends on
  the fourth return's whole amplitude and on each tap of its window (run
  r009).
- Survivors 30, 101 and 93 of the base are proved invisible at the ports of
  their scopes by sequential proofs from reset, with the terms that run r009
  states (functional mode only).
- The timing models of the hand-off carry the derate in their checks and
  rst_n's bound, and ``make handoff-integration`` reads the views at a
  chip-level top (run r010).
- Every stage runs with eight threads by default.

The base's sources of RTL, constraints and layout stages are those of run
r006, and a clean build gives its routed DEF byte for byte at four and at eight
threads (SHA-256 beginning 5c3bd45b). The base therefore stands on r006 and
eco1 on r007. The eco2 revision was signed off again.

.. list-table:: Release 1.0.1
   :header-rows: 1

   * - Revision
     - Run
     - Verdict with ``--release``
   * - base
     - r006
     - SIGNOFF PASS dalyan_dep-base: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults
   * - eco1
     - r007
     - SIGNOFF PASS dalyan_dep-eco1: 30 passed; not applicable: lock,
       rebuilt, levels, faults
   * - eco2
     - r011
     - SIGNOFF PASS dalyan_dep-eco2: 31 passed; not applicable: rebuilt,
       levels, faults

The eco2 run with the release bars read the sources of commit 29d45e0. The
later commits add documents, the proofs of run r009 and one more fourth-slot
case of the second change's testbench, whose bench, coverage and mutants
checks were run again at commit d9f3d88 (run r011).

Release 1.0
-----------

Release 1.0 is commit 72f6bd8. Its sources are those of commit 6252d1e, from
which runs r007 and r008 built and signed off both late changes. The commits
between them add records and documents only. The base's sources are unchanged
from commit 34d7265, from which run r006 built and signed it off. Each
revision ended in SIGNOFF PASS with the release bars from an empty clone, with
``tb/pending`` empty and every project check passing.

.. list-table:: Release 1.0
   :header-rows: 1

   * - Revision
     - Run
     - Verdict with ``--release``
   * - base
     - r006
     - SIGNOFF PASS dalyan_dep-base: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults
   * - eco1
     - r007
     - SIGNOFF PASS dalyan_dep-eco1: 30 passed; not applicable: lock,
       rebuilt, levels, faults
   * - eco2
     - r008
     - SIGNOFF PASS dalyan_dep-eco2: 30 passed; not applicable: lock,
       rebuilt, levels, faults
