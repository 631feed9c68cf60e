r019: base mutant 14, the store's claims and an invariant across the copies
============================================================================

Run r018 left mutant 14 apart from the relink under the input stage's frame
order, through a store claim of a frame not in flight, and the proof that
also assumed the claim check was undecided. This run tries the claim check at
the units that drive the store, finds that the relink under the two
assumptions can still retire a frame before the frame ends, adds a check for
that, and decides the relink against the mutant under the three checks with
an invariant written for the mutant's spare frame-active bit. The two checks
on the store side are not proved, so mutant 14 stays unproved.

The claim check at the core
---------------------------

Every slot claim is written by the store, for the tag of a pixel that the
lanes send, and every release comes from the relink. The claim check
therefore depends on the input stage, the dispatcher, the three lanes, the
store and the relink, and no smaller scope states it. ``dep_core_claim_scope``
holds all units of the core clock behind the block's reset synchronizer, the
output stage included, with the claim check on the store's claim outputs and
the relink's frame ports. The settings banks, ``settings_loaded`` and
``ret_ready`` are free, as is the read data of the eight SRAM macros, which is
a wider set of behaviors than the block's. Nothing is assumed. The first
version of the scope held the claim check alone, and its proof was not
decided::

   scripts/mutant_proof.py --property --scope dep_core_claim_scope --scope-file tests/proofs/dep_core_claim_scope.sv \
     --check-module dep_slot_claim_check --check-file tests/proofs/dep_slot_claim_check.sv \
     --original build/proofs/original --work build/proofs/core_claim --seconds 2400
   UNDECIDED dep_core_claim_scope: abc dprove ended without a result (time out), 7775 latches, 103847 and gates, 2431 s

Signal correspondence took 1,817 s to reach 4-step induction and left 7,060
of 7,775 latches. The scope now also holds the frame end check below, and ``make
claim-proof`` proves both. A bounded search of both (``--engine bmc``, ABC's
``bmc3``) was run; its result is in the table of results below. A pixel needs its 32 words and the lane's passes before it
reaches the store, so the search does not reach the first claim of a frame
that is not in flight.

A retire before the frame ends
------------------------------

The frame table invariant below was first written for the relink under the
frame order and the claim check alone (``dep_relink_claimed_scope``). Its
induction was seen to fail on a frame marked ended while not active, and the
reason holds for the relink scope as a whole. The store's claims and written
flags are free inputs there, so a frame can show all 128 rows claimed and
written before its end arrives. Sweep 1 then goes past row 127, the frame
retires, and the frame order still allows the end after the done. The relink
keeps that frame ended while it is not active. When the next frame 1 starts,
the mutant marks frame 0 active again, takes it for ended with rows and
starts sweep 1 on it. Its outputs then differ, for example
``event_relink_wait`` while the sweep waits for pixels of frame 0 that the
store never shows.
The trace is about 80,000 cycles long (128 rows, two sweeps of 32 columns of
five pixel lookups each), which explains why no engine decided the proof of
run r018. It was not run as a trace here.

In the block this cannot happen. The input stage sends the frame end one
cycle after the frame's last pixel leaves it, and that pixel reaches the
store dozens of cycles later, so the end reaches the relink long before the
relink can retire the frame. ``dep_frame_end_check`` states it at the
relink's frame ports: a frame ends while it is in flight, not in the cycle of
its done and not in the cycle before (the relink retires a frame one cycle
ahead of ``frame_done``). ``dep_relink_settled_scope`` is the relink scope of
run r018 with the frame order check, the claim check and the frame end check
as assumptions.

The relink's frame table
------------------------

``dep_relink_table_invariant`` states 45 assertions about the original
relink in ``dep_relink_settled_scope``. The frames in flight at the checks
agree with the frame table, the oldest frame is the active one when one frame
is active, a frame marked ended is active, and a frame retires only while it
is active. The last word of the oldest frame is followed from the pick of its
last sweep 2 through the loader, the window, the issue and compare stages and
the framing to the return queue. There is at most one such word, it is held
only while sweep 1 is in the newer frame, nothing of sweep 2 follows it, and
``words_in_flight`` counts the sweep 2 words in the pipeline exactly. The
assertions are proved by 14-step induction with an SMT solver (yices, through
``yosys-smtbmc``), after a 14-cycle run from reset::

   make relink-table-proof
   relink frame table: PROVED dep_relink_settled_scope: 14-step induction (SMT, yices), every assertion, 14 s

ABC's ``dprove`` on the first version of these assertions was undecided
after 281 s. The induction depth covers the fixed latency from the issue of
a center to its result word, so only the stages where a word can wait need
an assertion of their own.

Mutant 14 under the three checks
--------------------------------

The miter of the relink and the mutant in ``dep_relink_settled_scope`` is
strengthened in three ways (``scripts/mutant_miter.py``). Every register bit
of the original is asserted equal to the mutant's bit of the same name, but
for the frame-active mask. ``dep_mutant14_invariant`` states when the mask
may differ: bit 1 is equal, and where the mutant alone holds frame 0 active
(the spare frame) frame 0 has not ended, frame 1 started last, frame 0 is not
in flight at the checks unless its done is on the way while sweep 1 works on
frame 1, sweep 1 on the spare frame has not moved and holds no pick, and once
frame 1 has retired sweep 2 has nothing of it and no release is due. The frame
table invariant of the original is assumed, since it is proved on its own.
The whole is then proved by 1-step induction::

   make mutant14-invariant-proof
   mutant 14, conditional on the claim and frame end checks: PROVED dep_relink_settled_scope: 1-step induction (SMT, yices), every assertion, 1097 s

The same proof within ``make mutant-proofs`` took 1,204 s, beside another
proof run.

Under the claim check the store shows no claim of the spare frame, which the
mutant alone could take into sweep 1. The mutant's extra bit is then read
only where the invariant keeps it harmless, and it clears when the next frame
0 starts or a retire clears it.

.. list-table:: Methods tried on the relink against mutant 14
   :header-rows: 1
   :widths: 42 28 30

   * - Method
     - Scope and assumptions
     - Result
   * - ABC ``dprove``, ``pdr`` and ``bmc3`` (run r018)
     - frame order, claim check
     - undecided after 666 s and 1,500 s; no difference in 32 cycles
   * - ABC ``pdr`` on the miter with the register compare and a first
       invariant as properties
     - frame order, claim check
     - stopped after about 5 min in frame 1, undecided
   * - 1-step induction (SMT) of the same
     - frame order, claim check
     - fails in 1 s on the original's frame table (a done of a frame not
       in flight), which led to the frame table invariant
   * - frame table invariant, 14-step induction
     - frame order, claim check
     - fails on a frame ended while not active (the retire before the end
       above)
   * - frame table invariant, 14-step induction
     - frame order, claim check, frame end check
     - proved, 14 s
   * - register compare and mutant 14 invariant, 1-step induction, with the
       frame table invariant assumed
     - frame order, claim check, frame end check
     - proved, 1,097 s

How the proofs compose
----------------------

In the block (``rtl/dalyan_dep.sv``) the relink's frame inputs have one
driver, the input stage, whose frame order is proved for every value of
``frame_done`` (run r018). The claims, row tags and written flags reach the
relink from the store alone, and the store's claims change only by its own
writes and by the relink's releases. The claim check and the frame end check
hold in the block if they hold at ``dep_core_claim_scope``, which contains
every unit that drives those nets, with the original relink. Where the relink
is the mutant, the first cycle in which the two blocks differ is the first in
which the relinks' outputs differ, since every other unit sees the same
inputs until then. Up to that cycle the mutant's block shows the checks as
the original block does, and the proof above says that the relinks' outputs
cannot differ under them. Each copy's checks read that copy's ``frame_done``,
which is the same in both until the first difference. The proof of mutant 14
is therefore complete once the claim check and the frame end check are proved
at the core, and not before.

Self-tests
----------

Each new scope was seen to fail on a bad input (``make
mutant-proofs-selftest``, 4 min 16 s in all, every case ok). The frame table invariant is false on mutant 14
itself, whose spare bit marks a frame active that is no longer in flight.
The strengthened miter fails on mutant 100, which the testbench catches
(``early_sof``). The claim scope at the core finds probe 3, an edit of the
store that shows slot 0 claimed by frame 0 out of reset. ::

   mutant 14: FALSE dep_relink_settled_scope: invariant assertion tests/proofs/dep_relink_table_invariant.sv:132.7-132.91 fails from reset in cycle 10, 14-step run, 10 s
   mutant 100: FALSE dep_relink_settled_scope: the register compare fails from reset in cycle 6, 10-step run, 37 s
   probe 3: FALSE dep_core_claim_scope: abc bmc3 finds a check false in cycle 3, 36 s

The failing assertion on mutant 14 is that an active frame has no done on its
way. The self-tests of runs r009 and r018 pass as before.

Probe 2, an edit of the store that records the other frame as a slot's
owner, was tried first at the core. The bounded search found no failure
through cycle 49 in 75 s of search and was stopped, since the first claim
needs a whole pixel through a lane. Probe 3 replaced it. It shows that the check is
bound and can fail at the core, and says nothing of the depth that a claim
needs.

Results
-------

.. list-table:: Base mutant 14, before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Proof
     - Run r018
     - This run
   * - Input stage, frame order
     - proved, 1 s
     - proved
   * - Relink under the frame order
     - outputs apart, cycle 23
     - outputs apart (kept in ``make mutant-proofs``)
   * - Relink under the frame order and the claim check
     - undecided
     - not provable in that scope (retire before the end), by reasoning
   * - Relink's frame table under the three checks
     -
     - proved, 14 s
   * - Relink against mutant 14 under the three checks
     -
     - proved, 1,097 s
   * - Claim check at the core, ABC ``dprove``
     -
     - undecided, 2,431 s
   * - Claim check and frame end check at the core, ABC ``bmc3``
     -
     - no failure through cycle 84, 1,256 s (bounded search, not a proof)

``make mutant-proofs`` now runs the frame table proof and the invariant
proof of mutant 14 beside the earlier ones. It took 35 min 35 s and fails on
mutant 14 alone, whose proof under the frame order is kept and finds the
outputs apart in cycle 23 (639 s). The other proofs give the results of runs
r009 and r018 (frame-start bit 95 s, frame order 1 s, mutants 30 in 98 s, 101
in 81 s and 93 in 2 s). ``make claim-proof`` is not part of it, since it runs
into its time limit.

What failed or stayed open
--------------------------

- Mutant 14 stays unproved. The relink is proved equal to it under the frame
  order (proved), the claim check and the frame end check (neither proved),
  so what is open is exactly those two checks at the core.
- The claim check at the core was undecided after 2,431 s (ABC ``dprove``).
  The frame end check was not tried there by an unbounded engine. The bounded
  search of both found no failure through cycle 84, which is not deep enough
  to see a frame retire, so it says little about either check.
- Run r018's conditional proof (``make claim-conditional-proof``) is kept as
  it was. By the reasoning above its scope admits the difference, so it
  cannot pass; the trace was not run.
- The invariants were written against induction counterexamples, not derived
  from the design documents. Their assertions are proved, but they say
  nothing beyond what they state.
- The SMT solver's induction is a new engine in these scripts. Its runs from
  reset were seen to fail on mutants 14 and 100 and on probe 3, which is the
  only check of it made here.
- Scan mode is not covered and a reset pulse between two clock edges is not
  modelled, as in run r009.
