r021: testbench and synthesis of the four-lane derivative
=========================================================

The four-lane derivative dalyan_dep4 takes the second change's testbench
with its RTL. Two of that testbench's expectations follow from three lanes.
The relink wait check fails when RELINK_WAIT reads 0, because three lanes
bind the rate at about 53.8 cycles a pixel and the relink then waits for
them. The first word of a dense frame is held to 9,100 cycles, counted from
lane 1's turns. With four lanes the lanes peel a dense pixel in about 40
cycles and the relink binds at 48, so the relink never waits, and the
``workload`` and ``counters`` runs stop in the wait check before the
``workload`` run prints its rate figure::

   BENCH FAIL workload: RELINK_WAIT counted 0 cycles over 64 rows, expected 1 to 34861
   BENCH FAIL counters: RELINK_WAIT counted 0 cycles over 13 rows, expected 1 to 8871

The other ten runs pass. No run showed a fault of the RTL at four lanes. The
first word left 6,993 cycles after the frame's first beat in the
``workload``, ``counters`` and ``ahb_reset`` runs, within the three-lane
bound.

Fix
---

``dalyan_dep4/bench.patch`` applies after the second change's bench patch
and changes two things. The relink wait check again requires RELINK_WAIT to
read exactly 0 over the steady-state windows of the ``workload`` and
``counters`` runs, as the base testbench does. It still requires the window
to span at least two rows of the return stream. The first-word bound is
counted for four lanes::

   19 + 384 + 20 x 320 + 300 = 7,103 cycles, checked as 7,110

The first word needs the first 160 pixels, pairs 0 to 79, as for three
lanes. The dispatcher gives each pair to the lowest lane with a free buffer,
so lanes 0 and 1 take pairs 2 and 3 into their second buffers, and lane 2
is still swapping its buffers when pair 5 arrives. Lane 3's first pair is
therefore pair 5, filled after six pairs of 64 beats (384 cycles). From
pair 12 on the lanes take pairs in turn, and lane 3 peels without a break,
so pair 79 is its 20th pair, at ten passes of 32 cycles each. The settings
load (19 cycles) and the last pass's decision, the link into the store, the
relink's last centres of row 2, the first sweep-2 centre and the output
stage (at most 300) are those of the three-lane count in Late changes,
section Latency of a frame's first word. The ``ahb_reset`` run, which holds
``hresetn`` low until the bound has passed, takes the new value too.

The order of the pairs was read from a copy of the derivative's RTL, outside
the tree, with a display of each pair's lane and of each release of a lane's
fill buffer, on the ``workload`` run. Lanes of pairs 0 to 11 are 0, 1, 0, 1,
2, 3, 2, 0, 1, 3, 2, 3. Lane 3 frees its fill buffer at cycles 388, 737 and
1,060 after the first pair is dealt and every 323 cycles after that, so it
takes pair 79 at cycle 6,551. A turn thus takes 323 cycles against the 320
of the count, and the first 349. The 300-cycle term absorbs this (not probed
on three lanes): the measured 6,993 cycles leave 117 cycles to the checked
bound.

Runs
----

Both sets were run with ``make dalyan_dep4-bench ECO_BUILD=DIR``, first
without ``dalyan_dep4/bench.patch`` and then with it. Times are those that
the make rule prints, in whole seconds.

.. list-table:: Testbench runs at LANES = 4
   :header-rows: 1

   * - Run
     - Before
     - Time (s)
     - After
     - Time (s)
   * - ``workload``
     - fail, RELINK_WAIT 0
     - 3
     - pass
     - 3
   * - ``idle_after_frame``
     - pass
     - 2
     - pass
     - 2
   * - ``gaps``
     - pass
     - 0
     - pass
     - 1
   * - ``early_sof``
     - pass
     - 1
     - pass
     - 0
   * - ``backpressure``
     - pass
     - 0
     - pass
     - 1
   * - ``settings``
     - pass
     - 4
     - pass
     - 3
   * - ``core_reset``
     - pass
     - 0
     - pass
     - 1
   * - ``ahb_reset``
     - pass
     - 1
     - pass
     - 0
   * - ``reset_min``
     - pass
     - 2
     - pass
     - 3
   * - ``peeling``
     - pass
     - 2
     - pass
     - 4
   * - ``counters``
     - fail, RELINK_WAIT 0
     - 1
     - pass
     - 1
   * - ``random``
     - pass
     - 1
     - pass
     - 0

With the patch::

   frame 0: first word 6993 cycles after its first beat (limit 7110)
   workload: RELINK_WAIT 0 cycles in 98349 cycles over 64 rows
   workload: rows 80 to 144 in 98304 cycles
   FIGURE cycles_per_pixel 48.00
   counters: RELINK_WAIT 0 cycles in 20135 cycles over 13 rows

The first-word line is the same in the ``workload``, ``counters`` and
``ahb_reset`` runs. The rate is 48.00 cycles a pixel, the relink's own
bound, within the derivative's limit of 48.3.

Checks on a bad input
---------------------

The patch was applied to the second change's three-lane sources, where the
relink waits and the first word leaves at 8,999 cycles::

   make dalyan_dep4-bench ECO_BUILD=DIR ECO_RUNS="workload counters ahb_reset" \
     eco_patches_dalyan_dep4="eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch \
     eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch eco/eco2/constraints.patch dalyan_dep4/bench.patch"

::

   workload:  BENCH FAIL frame 0 sent its first word 8999 cycles after its first beat, over 7110
   counters:  BENCH FAIL frame 0 sent its first word 8999 cycles after its first beat, over 7110
   ahb_reset: BENCH FAIL core stopped during hresetn: 109 pixels and 0 words

A run stops at its first failure, so the relink wait check was reached with
a further one-line patch on the same copy that sets ``FIRST_WORD_LIMIT``
back to 9100, appended to the same list of patches and kept outside the
tree::

   workload:  BENCH FAIL workload: RELINK_WAIT counted 14992 cycles over 64 rows in steady state, expected 0 over 2 rows or more
   counters:  BENCH FAIL counters: RELINK_WAIT counted 2482 cycles over 13 rows in steady state, expected 0 over 2 rows or more

These are the counts that the second change's testbench reads on three
lanes.

Sign-off
--------

The derivative's design description was written by ``make
build/dalyan_dep4/design.json`` from its copy with both patches, and the
sign-off command ran on it with four cores (30 minutes)::

   signoff run signoff/dalyan_dep4.toml --only design,bench,coverage,mutants -j 4 --out DIR

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1525 s
   PASS  mutants      2 of 2 items passed, 1817 s
     lines: 100 % (at least 90), 1482 of 1482 covered
     branches: 99.647 % (at least 90), 565 of 567 covered
     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
     survivor 0 (all), survivor 14 (all), survivor 94 (control), survivor 103 (control), survivor 104 (control)
   figures: bench_cycles_per_pixel=48
   SIGNOFF PARTIAL dalyan_dep4 (not signed off): 4 passed

The draw differs from the second change's, because the fourth lane adds
instances. Of the 52 mutants drawn, 45 are the same changes as in the
second change's draw of run r011 (29 of 30 and 18 of 20 caught there, on the
same sources file for file), and 44 of them have the same verdict or a
better one. Mutant 107 of that draw, which hung there, is caught here (110,
``gaps``).

.. list-table:: Mutants against the second change's draw
   :header-rows: 1

   * - Change
     - eco2
     - dalyan_dep4
   * - top bit of the fourth return's amplitude, ``found_amplitude``
       multiplexer of lane 0's ``slot_term``
     - 0, caught by ``peeling``
     - 0, survived
   * - bit 0 of the relink's frame-active mask set at every frame start
     - 14, survived
     - 14, survived
   * - input stage's frame-start bit loaded outside frame starts
     - 93, survived
     - 94, survived
   * - ``operand_first`` without reset
     - 102, survived
     - 103, survived
   * - ``sum_close`` of lane 3 without reset
     - not drawn
     - 104, survived
   * - seven others (2, 27, 28, 30, 108, 109, 110)
     - caught
     - not drawn

Mutant 0 survives on the derivative although the second change's testbench
catches the mutant of the same name on three lanes. In the ``peeling`` run
of the mutant the frame under the peaked template reads STATUS 0x00000101,
no fifth peak, as the model expects. A copy of the derivative's RTL with the
top bit of the fourth amplitude inverted in lane 0's weight-2 term, as
``scripts/mutant_patch.py`` writes eco2 mutant 0 but in lane 0 alone, fails
that frame (STATUS 0x00000203), with a fifth peak in each of lane 0's 24
pixels. That copy thus changes more than sign-off's mutant does. Three
further copies invert the same bit of lane 0 in the weight-1, weight-2 and
weight-3 terms of the subtraction. The first two fail the ``peeling`` run,
and the weight-3 one passes it. No fourth-slot frame uses a template with a
tap of weight 3, so the fifth pass's subtraction of the fourth return under
such a tap is not checked. These copies change every bin of a histogram
word, however, while sign-off's mutant 0 changes one, so the weight-3 term is
not its cause (section Survivors 0 and 104). The second change's testbench
sends the same fourth-slot frames, so it has the same gap in the weight-3
term on three lanes, where the draw did not land in it (not run there).

The seven mutants of the second change's draw that the derivative's draw
does not hold were not run on the derivative.

Survivors 0 and 104
-------------------

Mutant 0 of the draw inverts the top bit of the fourth amplitude in one copy
of the ``found_amplitude`` multiplexer that feeds lane 0's ``slot_term``. The
copies are made one for each bin of a histogram word, so the mutant changes
the fourth return's weight-2 term at one bin of the word alone. Such a term
is only checked by the peaked fourth-slot frame, whose weight-2 tap (tap 3)
sits on bin 200 + column, so a lane checks the bins of the word that the
columns of its own pixels give. Lanes take pixel pairs in turn, and with four
lanes each lane sees only some columns modulo 8. A copy of the derivative's
RTL outside the tree inverts the bit at one bin of the word in one lane,
both chosen at run time, and displays each fifth pass with its lane and
column. In the peaked frame the lanes' pixels fall on these bins:

.. list-table:: Bins of a word under the weight-2 tap, peaked frame
   :header-rows: 1

   * - Lane
     - Bins reached
     - Inversions that pass the ``peeling`` run
   * - 0
     - 0, 1, 4, 5, 6, 7
     - 2, 3
   * - 1
     - 0, 1, 2, 3, 6, 7
     - 4, 5
   * - 2
     - 0, 1, 4, 5
     - 2, 3, 6, 7
   * - 3
     - 2, 3, 6, 7
     - 0, 1, 4, 5

On three lanes the turn of the pairs does not repeat every four pairs, which
is why the second change's draw of the same mutant was caught. The earlier
probe of this run, which inverted the bit at every bin of lane 0's weight-1,
weight-2 and weight-3 terms, could not see this. Its finding that no
fourth-slot frame has a weight-3 tap holds, but it is not mutant 0.

``dalyan_dep4/bench_fourth_slot.patch`` applies after ``dalyan_dep4/bench.patch``
and adds two sets of fourth-slot frames to the ``peeling`` run, after the
peaked one. The first sends the peaked frame with weight 2 at each of the
other seven taps, so that every lane subtracts a weight-2 term at every bin of
the word. The second sends the four pulses of 128 with weight 3 at each tap in
turn (weight 1 elsewhere). Under the template's own R (256) such a pulse
cannot reach a fourth amplitude of 128 and subtract to zero, because its
weight-3 bin saturates at 255 once the amplitude is above 85. A pulse of 128
filters to 7 x 128 + 3 x 255 = 1,661 and rounds to 104. These frames are
therefore sent with R written as 316, so that each pulse rounds to 128 and
its weight-3 tap takes 384 from 255. With the top bit inverted, that tap takes
0 and leaves 255 for the fifth pass. The specification gives the amplitude
for any R from 0 to 4,096, and the ``random`` run already writes values other
than the template's own. The model is first held to the fourth return of
each pixel (bin 200 + column, amplitude 128, no fifth peak), as for the other
fourth-slot frames, and gives no fifth peak for any of the 15 new frames. The
list of the derivative's patches in ``scripts/eco.mk`` takes the new patch
last.

Every run passes with both patches (``make dalyan_dep4-bench ECO_BUILD=DIR``,
19 s in all, ``peeling`` 3 s)::

   fourth slot, template 5595, count under tap -1: STATUS 0x00000101, model flag 0 row 0
   fourth slot, template 5556, count under tap -1: STATUS 0x00000101, model flag 0 row 0
   ...
   fourth slot, template d555, count under tap -1: STATUS 0x00000101, model flag 0 row 0
   workload: RELINK_WAIT 0 cycles in 98349 cycles over 64 rows
   FIGURE cycles_per_pixel 48.00

On the copy with the inversion, all 32 cases of the weight-2 term (four lanes,
eight bins) and the weight-3 term of each lane fail the ``peeling`` run,
while the copy without an inversion passes it. The 12 weight-2 cases of the
table fail at a new frame, for example lane 0 at bin 2::

   BENCH FAIL fourth slot, template 5556, count under tap -1: STATUS reads 0x00000003, the model gives the fifth-peak flag 0

and the weight-3 cases at the first new weight-3 frame, where the fifth pass
finds a peak in the 24 pixels of the changed lane and in no other::

   BENCH FAIL fourth slot, template 5557, count under tap -1: STATUS reads 0x00000203, the model gives the fifth-peak flag 0

Some weight-2 cases are reached by one or two pixels of a frame only. The
``peeling`` run takes 3 s instead of 2 s.

Mutant 104 removes the reset of lane 3's ``sum_close``, which then loads
``fill_close`` in every cycle, the reset cycles too. ``fill_close`` is a
register of the dispatcher that the core reset holds at 0, and the reset
synchronizer keeps the core reset asserted at the first clock edge after
``rst_n`` rises. At that edge the mutant's register loads 0, and it holds 0
when the core reset ends, as the original does. Its only reader,
``fill_full``, is held in reset until then. The mutant is equivalent in
functional mode, so no test at the ports can catch it.

This was proved with ``scripts/mutant_proof.py`` on the terms of run r009, at
the ports of a scope of the reset synchronizer, the dispatcher with four
lanes and lane 3 (``tests/proofs/dep_lane3_scope.sv``: lane 3's outputs and
every output of the dispatcher compared, the other lanes' releases free).
``make dep4-mutant-proofs`` writes the mutant from ``scripts/mutant_patch.py``
and runs the proof on the derivative's copy::

   mutant 104: miter: 28 clock gates as enables of 108 flops, 1665 unreset register bits paired (0 without a name start free in each copy), 2 macros cut, free at start in the mutant alone: u_lane.sum_close
   mutant 104: PROVED dep_lane3_scope: abc dprove, signal correspondence by 1-step induction, unbounded, 3630 latches, 50818 and gates, 86 s

``make dep4-mutant-proofs-selftest`` runs the same scope on a probe, an edit
of the project's own in which ``sum_close`` keeps its value through the reset
instead of loading in every cycle, so that a value from before the reset
reaches ``fill_full``. The proof must find it apart, and does::

   probe 4: DIFFERENCE dep_lane3_scope: abc dprove finds the outputs apart in cycle 5, 3630 latches, 50751 and gates, 18 s
   ok   probe 4 is found apart from the original

Sign-off's mutants check does not read the proof, so 104 stays listed as a
survivor in its report.

The mutants check was run again with the new patch in place, after ``make
build/dalyan_dep4/design.json``::

   signoff run signoff/dalyan_dep4.toml --only design,bench,coverage,mutants -j 6 --out DIR

::

   PASS  bench        16 of 16 items passed, 664 s
   PASS  coverage     3 of 3 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 1477 s
     all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
     survivor 14 (all), survivor 94 (control), survivor 103 (control), survivor 104 (control)

.. list-table:: Mutants of the derivative's draw
   :header-rows: 1

   * - Bench patches
     - all
     - control
     - Survivors
   * - ``bench.patch``
     - 28 of 30
     - 17 of 20
     - 0, 14, 94, 103, 104
   * - and one weight-3 frame (first version)
     - 28 of 30
     - 17 of 20
     - 0, 14, 94, 103, 104
   * - and ``bench_fourth_slot.patch``
     - 29 of 30
     - 17 of 20
     - 14, 94, 103, 104

The first version of the new patch sent one frame, with weight 3 at tap 3,
and left mutant 0 surviving, which led to the probe by bin above. Mutant 0 is
now caught by ``peeling``. The draw is the same 52 mutants in all three runs.
Mutant 110 is counted as caught in each, by ``gaps`` in the first and as a
hang of ``random`` in the other two. Lines (100%) and branches (99.647%) are
unchanged. 14, 94 and 103 are the base's 14, 93 and 101 (run r009).

Synthesis
---------

The derivative was synthesized at 7.14 ns with the second change's settings
(``make dalyan_dep4-synth``, commit f964aac). The synthesis log reads::

   67868 cells, 12465 of them registers, area 1722738.3; the clock of 7.14 ns is met with
   0.02 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   the latest path runs from g_lane[3].u_lane.stage1_pixel$_DFF_P_/Q to g_lane[3].u_lane.stage2_sub[70]$_DFF_P_/D

Its counts include the ten SRAMs and its area their 590,274 um2. By unit
(``make dep4-unit-sizes``) the derivative has 67,858 cells, 12,465 registers
and 1,132,464 um2 of cells besides its ten SRAMs, against the second change's
55,285 cells, 10,724 registers and 943,678 um2. The specification's section
Four-lane derivative dalyan_dep4 gives the table by unit and derives the
outline from it: a core of 2,225.28 x 1,712.34 um and a die of 2,245.44 x
1,735.02 um (3,895,883 um2), within the die-area bound of 4,110,000 um2 that
the first four-lane synthesis of run r001 set.

.. list-table:: Synthesis of the derivative against the second change's
   :header-rows: 1

   * - Unit
     - eco2 cells
     - dalyan_dep4 cells
     - dalyan_dep4 registers
   * - Lanes
     - 37,988 (three)
     - 50,074 (four)
     - 5,864
   * - Relink
     - 10,749
     - 10,761
     - 3,734
   * - Candidate store
     - 3,010
     - 3,344
     - 1,388
   * - Input stage and dispatcher
     - 1,046
     - 1,152
     - 547
   * - Register bank, crossings, output stage, reset and top level
     - 2,492
     - 2,527
     - 932
   * - Total
     - 55,285
     - 67,858
     - 12,465

The first four-lane synthesis of run r001 (commit 063b1c2, before RTL
freeze) gave 75,165 cells and 1,228,181 um2 of cells, on which the die-area
bound rests. The RTL and the synthesis script have changed since, and the
derivative's own synthesis gives 7.8% less cell area.

What was not run or stays open
------------------------------

- The gate-level runs of the testbench (gatesim) were not part of these
  runs.
- The first-word count takes 320 cycles a pair from ten passes of 32 cycles,
  while the lanes take 323. The bound holds by the margin of its last term,
  not by a count of every cycle.
- The order in which the dispatcher deals the first pairs is not stated in
  the specification. The count rests on the order read from the RTL.
- Mutant 104 (``sum_close`` of lane 3 without reset) is proved equivalent
  in functional mode (``make dep4-mutant-proofs``), in a scope of lane 3
  alone. Scan mode and a reset pulse between two clock edges are not
  modelled, as in run r009. Sign-off's report still lists it as a survivor.
- Survivors 14, 94 and 103 are the base's 14, 93 and 101, whose proofs (run
  r009) were made on the base's RTL and were not run again on the
  derivative's four-lane copy; 14 is unproved on the base too.
- Some weight-2 cases of the new frames are reached by one or two pixels of a
  lane only. The lane of a pixel follows from the dispatcher's turns, which
  the testbench does not choose.
- The weight-3 frames write R as 316, not the template's own value.
- The second change's mutants were not run again. The comparison takes the
  draw of run r011, whose inputs are those of the current second change
  file for file.
