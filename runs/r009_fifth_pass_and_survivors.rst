r009: the second change's testbench at the fifth pass, and the base's surviving mutants
=======================================================================================

Run r008 left two mutants of the second change's draw surviving in the fourth
residual slot, which only the fifth pass subtracts: mutant 0 inverts the top
bit of the fourth return's amplitude in the term of a tap of weight 2, and
mutant 30 (lane 1 only) drops the first tap of the fourth return's window when
the window starts at bin 5 of a histogram word. No case of the ``peeling`` run
left the fifth pass a residual that depends on that subtraction. The run now
sends the fourth-slot frames described in Late changes, section Fourth
residual slot: four returns that subtract to zero, the fourth at 128 or more
and at every position of a word, then one count left under each tap in turn.
The flag and row expected after each frame come from the model.

The first version used the flat template alone. It caught mutant 30 but not
mutant 0, whose change sits in the term of weight 2 that a flat template never
selects. A frame under a template with weight 2 at tap 3 was added, in which
the fourth return's amplitude rounds to 128 and that tap subtracts 256. The
``peeling`` run now takes about 1.8 s instead of 0.7 s, and all twelve runs
take 14 s in Verilator. All twelve pass in the simulator too (``tools/sim.sh``
on the change's copy).

Runs, from a build folder of the testbench as committed here, with the draw that sign-off makes from
the RTL when no seed is given, as in run r008 (the same 52 mutants with the
same changes, compared line by line with the report of run r008)::

   signoff run signoff/dalyan_dep.toml -D variant=eco2 --only design,bench --out build/so_eco2_bench -j 4    (454 s)
   signoff run signoff/dalyan_dep.toml -D variant=eco2 --only mutants --out build/so_eco2_mutants -j 5      (683 s)
   signoff run signoff/dalyan_dep.toml --only design,bench --out build/so_base_bench -j 4                  (99 s)

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 683 s
     all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
     survivor 14 (all), survivor 93 (control), survivor 102 (control)

Mutants 0 and 30 are caught by ``test=peeling``. The base testbench was not
changed and passes as before.

To see the new cases fail on a bad input, ``scripts/mutant_patch.py`` wrote
copies of the change's RTL with each mutant in every lane, and the ``peeling``
run was built on each outside the committed tree. Both fail at the first
frame whose model gives no flag::

   mutant 0:  BENCH FAIL fourth slot, template 5595, count under tap -1: STATUS reads 0x00000203, the model gives the fifth-peak flag 0
   mutant 30: BENCH FAIL fourth slot, template 5555, count under tap -1: STATUS reads 0x00000203, the model gives the fifth-peak flag 0

Surviving mutants of the base
-----------------------------

Four base mutants survive every testbench run: 14 (bit 0 of the relink's
frame-active mask set at every frame start), 93 (the input stage's
frame-start bit loaded in every cycle but the start cycle), 30
(``second_ready_held`` without reset) and 101 (``operand_first`` without
reset). Mutants 14, 93 and 102 of the second change's draw are the same
changes. Each was taken to a sequential proof of the mutated RTL against the
RTL from reset, at the ports of a scope of the units that read the change.

The team's equivalence tool was tried first and gave no usable answer. It
refuses RTL as the candidate, runs out of its budget with the mutated RTL as
gate cells, and at the relink alone finds a difference only through a reset
pulse that the relink never receives behind the reset synchronizer. Its
answers are kept with the tools. The proofs use Yosys (read_slang) and ABC
instead: ``make mutant-proofs``, by ``scripts/mutant_patch.py``,
``scripts/mutant_miter.py`` and ``scripts/mutant_proof.py``. The patch script
writes each mutant as an edit of a copy of the RTL and checks that sign-off's
report still names that change (``MUTANT_REPORT``). Both copies are read and
joined in a miter that compares every output in every cycle, and ABC's
``dprove`` proves the miter over all reachable states or finds a trace.

The proofs rest on these terms, each stated in the miter script:

- functional mode, ``scan_en`` and ``test_mode`` at 0;
- the block's ``rst_n`` is asserted in the first cycle and free afterwards,
  and resets act at clock edges, which holds for the core units behind the
  block's reset synchronizer, since each scope includes it;
- registers without reset start at any value, one shared value in both copies
  where both have the register, and free in the mutant where it alone has
  none;
- clock gates act as enables; SRAM read data is a free input shared by both
  copies, and the SRAM inputs are compared with the outputs; every other input
  of the scope is free;
- an x in the RTL reads 0 in both copies.

.. list-table:: Base survivors and the second change's mutants at the fifth pass
   :header-rows: 1
   :widths: 10 28 14 48

   * - Mutant
     - Change
     - Result
     - By, engine and depth
   * - eco2 0
     - top bit of the fourth amplitude in a weight-2 term
     - caught
     - ``peeling``, sign-off mutants run of this record
   * - eco2 30
     - first tap of the fourth window dropped at bin 5 (lane 1)
     - caught
     - ``peeling``, sign-off mutants run of this record
   * - base 30 (eco2 none)
     - ``second_ready_held`` without reset
     - proved
     - at the ports of the reset synchronizer and the relink
       (``dep_relink_scope``): ABC ``dprove``, signal correspondence by
       1-step induction, unbounded, 7,459 latches, 87 s
   * - base 101 (eco2 102)
     - ``operand_first`` without reset
     - proved
     - the same scope and engine, 82 s
   * - base 93 (eco2 93)
     - frame-start bit loaded outside frame starts
     - proved
     - in two proofs: the input stage behind the synchronizer, with its
       frame-start bit shown only with ``frame_start``
       (``dep_hist_in_masked_scope``), ABC ``dprove``, signal correspondence
       down to 59 latches then interpolation, unbounded, 2 s; and the relink
       with that bit forced to 0 outside frame starts equal to the relink as
       it is (``dep_relink_masked_scope``), 1-step induction, 94 s. The relink
       is the bit's only reader in the block.
   * - base 14 (eco2 14)
     - bit 0 of the frame-active mask set at every frame start
     - unproved
     - the relink alone with the reset synchronizer (``dep_relink_scope``)
       finds the outputs apart, through frame starts that the input stage
       never sends; a wider scope was not decided in this run, so the
       mutant stays listed as unproved

Each proof script was seen to find a difference on a mutant that the
testbench catches, in each scope that the proofs use (``make
mutant-proofs-selftest``, 128 s)::

   mutant 92: DIFFERENCE dep_hist_in_masked_scope: abc dprove finds the outputs apart in cycle 7, 365 latches, 2965 and gates, 2 s
   mutant 92: DIFFERENCE dep_core_scope: abc dprove finds the outputs apart in cycle 8, 19670 latches, 241213 and gates, 112 s
   mutant 105: DIFFERENCE dep_relink_scope: abc dprove finds the outputs apart in cycle 4, 7459 latches, 74393 and gates, 13 s

Mutant 92 holds the settings bank's loaded flag at 0, so no frame starts;
mutant 105 raises the relink's wait event in idle cycles. Both are caught by
the testbench (``early_sof`` and ``counters``).

What failed or stayed open
--------------------------

- The first proofs passed vacuously. The miter ignored bits that were x in
  the original, and the later step that reads every x as 0 turned that test
  into "the original reads 0", so a bit that differed only where the original
  read 0 was never compared. Mutant 105, which the testbench catches, then
  came out as proved. The miter now compares every bit and x is read as 0 in
  each copy before it is built; every result above is from that script.
- The relink alone is not a sound scope for mutant 14: its proof found the
  outputs apart in cycle 11 with two frame starts in a row, the first with
  frame bit 1, which the input stage never sends.
- For mutant 93 the input stage alone shows the changed bit at its port (a
  difference in cycle 8), and the input stage and relink taken together, with
  the synchronizer, were undecided after 746 s. The two proofs above replace
  that scope.
- The first bad-input case tried, mutant 1 (caught by ``core_reset``), was
  undecided at the relink's ports after 613 s (time out). Its difference
  needs a whole column load and compare, deeper than the search reached, so
  the self-test uses mutants 92 and 105.
- Scan mode is not covered (``scan_en`` and ``test_mode`` held at 0). A reset
  pulse that starts and ends between two clock edges, which the synchronizer
  never passes to the core units, is not modelled.
- Mutant 14 stays unproved; the README lists it.
