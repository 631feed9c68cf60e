r026: the four-lane derivative's surviving mutants 94 and 103
==============================================================

Sign-off's mutants check on dalyan_dep4 leaves four survivors, 14, 94, 103
and 104 (run r021). Run r021 proved 104 at the ports of lane 3 and named 14,
94 and 103 as the base's 14, 93 and 101, whose proofs (run r009) had been
made on the base's RTL alone. This run proves 94 and 103 on the derivative's
own copy in the base's scopes, as part of ``make dep4-mutant-proofs``. Mutant
14 stays unproved, as on the base.

The same changes
----------------

The derivative's mutants report of run r025 (commit b8c55dd, whose copy of
the derivative's RTL is the one proved here, file for file) names the
changes::

   94,control,survived,,"build/dalyan_dep4/rtl/dep_hist_in.sv:163: u_hist_in.start_now inverted as the condition of 'if (start_now) begin', in the logic of u_hist_in.frame_start_bit"
   103,control,survived,,build/dalyan_dep4/rtl/dep_relink.sv:792: u_relink.operand_first is never reset

An earlier report of the derivative's draw, with mutant 0 also surviving as in
run r024, reads the same for both. The base's report reads the same for 93
(``dep_hist_in.sv:163``) and 101 (``dep_relink.sv:791``). The line of 103 is
one lower because the first change's amplitude floor adds the declaration of
``operand_floor`` above it. ``scripts/mutant_patch.py`` now holds the
derivative's numbers 94 and 103, with the base's edits and the derivative's
report lines, and checks them against the report when it is given
(``DEP4_MUTANT_REPORT``). With either report both pass the check, as do 92,
104 and 109, and the patches that it writes on the derivative's copy are those
of base 93 and 101 on the base's RTL, byte for byte for 93 and but for the
hunk's line number for 101.

The scopes read these modules of the derivative's copy:

.. list-table:: Modules against the base's RTL
   :header-rows: 1

   * - Module
     - Against the base
     - Read by
   * - ``dep_reset_sync``, ``dep_hist_in``
     - byte for byte the same
     - the proof of 94
   * - ``dep_pkg``
     - adds ``amp_floor`` to the settings record, which the input stage
       does not use
     - every scope
   * - ``dep_relink``
     - adds the amplitude floor (``operand_floor`` and its compare term)
     - the proof of 103 and the start-bit proof

The proof of 94 therefore reads the base's input stage again, and was run on
the derivative's copy all the same. The relink proofs are new ones on changed
RTL. Neither unit has a lane count parameter. In the derivative's top level
(``dalyan_dep.sv`` of its copy), ``frame_start_bit`` has one driver, the
input stage, and one load, the relink, both on the core reset of the one
reset synchronizer, as in the base. The argument of run r009 for 93 thus
holds on four lanes: the input stage with the mutant shows its frame-start
bit changed only outside frame-start cycles, and the relink reads that bit
only in those cycles.

Proofs
------

The engine and terms are those of run r009 (Yosys with read_slang, ABC's
``dprove``, functional mode, reset in the first cycle, SRAM read data free).
The derivative's targets run each proof with ``--original build/dalyan_dep4``
and a time limit of 600 s (``DEP4_PROOF_SECONDS``)::

   make build/dalyan_dep4/applied
   make dep4-mutant-proofs          (3 min 33 s)

::

   frame-start bit read only with frame_start: PROVED dep_relink_scope: abc dprove, signal correspondence by 1-step induction, unbounded, 7467 latches, 74941 and gates, 68 s
   mutant 104: PROVED dep_lane3_scope: abc dprove, signal correspondence by 1-step induction, unbounded, 3630 latches, 50818 and gates, 74 s
   mutant 103: miter: 32 clock gates as enables of 1118 flops, 0 unreset register bits paired (0 without a name start free in each copy), 0 macros cut, free at start in the mutant alone: u_relink.operand_first
   mutant 103: PROVED dep_relink_scope: abc dprove, signal correspondence by 1-step induction, unbounded, 7467 latches, 75013 and gates, 68 s
   mutant 94: PROVED dep_hist_in_masked_scope: abc dprove, signal correspondence down to 59 latches, then interpolation, unbounded, 369 latches, 3000 and gates, 2 s

The make exits 0. The relink scope has 7,467 latches against the base's
7,459, the eight bits of the two copies' ``operand_floor``.

.. list-table:: Survivors of the derivative's draw
   :header-rows: 1
   :widths: 12 30 24 34

   * - Mutant
     - Scope
     - Base (runs r009 and r019)
     - dalyan_dep4 (this run)
   * - 103 (base 101)
     - ``dep_relink_scope``
     - proved, 81 s
     - proved, 68 s
   * - 94 (base 93)
     - ``dep_hist_in_masked_scope``
     - proved, 2 s
     - proved, 2 s
   * - 94, start-bit proof
     - ``dep_relink_scope`` against ``dep_relink_masked_scope``
     - proved, 95 s
     - proved, 68 s
   * - 104
     - ``dep_lane3_scope``
     - not drawn
     - proved, 74 s (86 s in run r021)
   * - 14 (base 14)
     -
     - unproved
     - not run, unproved

Self-tests
----------

Each scope that these proofs use was seen to find a bad input apart. In the
input stage's scope that is mutant 92 (the settings bank's loaded flag held
at 0, caught by ``early_sof``), and in the relink's scope mutant 109, the
base's 105 (the relink's wait event raised in idle cycles, caught by
``counters``). Both are the base's self-test mutants, with the derivative's
numbers and report lines. The start-bit proof compares the relink with
itself behind a mask, so a mutant in one copy would show only that the miter
compares outputs. Its self-test runs probe 5 in both copies instead, an edit
of the project's own in which the relink takes ``frame_done_bit`` from the
frame-start bit at a retire, outside a frame start. The masked copy then
sends 0 where the other sends the free input bit::

   make dep4-mutant-proofs-selftest (39 s)

::

   probe 5: DIFFERENCE dep_relink_scope: abc dprove finds the outputs apart in cycle 9, 7467 latches, 74889 and gates, 12 s
   ok   probe 5 is found apart with the frame-start bit masked
   probe 4: DIFFERENCE dep_lane3_scope: abc dprove finds the outputs apart in cycle 5, 3630 latches, 50751 and gates, 14 s
   ok   probe 4 is found apart from the original
   mutant 109: DIFFERENCE dep_relink_scope: abc dprove finds the outputs apart in cycle 4, 7467 latches, 74835 and gates, 11 s
   ok   mutant 109 is found apart from the original
   mutant 92: DIFFERENCE dep_hist_in_masked_scope: abc dprove finds the outputs apart in cycle 7, 365 latches, 2965 and gates, 1 s
   ok   mutant 92 is found apart from the original

Three further runs were seen to fail. With ``DEP4_PROOF_SECONDS=5`` the
start-bit proof and the proof of 103 end in ``UNDECIDED ... (time out)`` and
``make dep4-mutant-proofs`` exits 2. The self-test given mutant 94, which is
proved, prints ``MISS mutant 94 was not found apart from the original`` and
exits 2. ``scripts/mutant_patch.py`` with the second change's report stops on
103, whose line there is another change.

What was not run or stays open
------------------------------

- Mutant 14 stays unproved on the derivative, as on the base. The base's
  frame order, frame table and mutant 14 invariant proofs (runs r018 and
  r019) were not run on the derivative's copy, and the claim and frame end
  checks that they rest on are not proved at the core of either.
- Sign-off's mutants check does not read these proofs, so its report still
  lists 94, 103 and 104 as survivors. The mutants check was not run again.
- Whether the testbench catches probe 5 was not run.
- Scan mode is not covered and a reset pulse between two clock edges is not
  modelled, as in run r009.
- The second change's copy holds the same input stage, relink and package
  file for file, so these scopes read the same modules there. The proofs
  were not run on that copy.
- A first timing run started the start-bit proof twice into one work folder.
  One copy failed with ``ERROR the and-inverter graph was not written`` and
  was discarded; the figures above are from the runs made one at a time.
- Other work ran on the machine during these runs, so the times are rough.
