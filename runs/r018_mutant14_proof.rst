r018: base mutant 14 at the input stage and the relink
=======================================================

Base mutant 14 (eco2 mutant 14) sets bit 0 of the relink's frame-active mask
at every frame start, beside the bit of the frame that starts. It survives
every testbench run. Run r009 compared it with the RTL at the ports of the
reset synchronizer and the relink alone and found the outputs apart through
frame starts that the input stage never sends, and the whole core clock
domain was not decided. This run splits the proof as for mutant 93: a
property of the input stage, proved from reset, and the relink compared with
the mutant under that property as an assumption. The split does not close the
mutant, which stays unproved.

Frame order at the input stage
------------------------------

The relink-alone proof, run again with this commit, finds the outputs apart
in cycle 13 in 13 s (run r009 read cycle 11)::

   scripts/mutant_proof.py --scope dep_relink_scope --scope-file tests/proofs/dep_relink_scope.sv \
     --original build/proofs/original --mutant build/proofs/base_14 --work build/proofs/base_14/dep_relink_scope

Its trace starts frames with frame bit 1 in cycles 3 and 4, the first being
the first start after reset, and each comes with a frame end of bit 1 in the
same cycle. The mutant's extra bit then marks frame 0 active although it
never started.

``dep_frame_order_check`` states the order in which the input stage sends the
frame bounds. It is checked in every cycle from reset:

.. list-table:: Frame order
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Statement
   * - 1
     - While the core reset is asserted, ``frame_start`` and ``frame_end``
       are 0.
   * - 2
     - ``frame_start`` and ``frame_end`` are never 1 in the same cycle.
   * - 3
     - No frame starts while a frame is open (started and not yet ended).
   * - 4
     - The first start after reset has ``frame_start_bit`` 0, and every
       later start has the other bit than the start before it.
   * - 5
     - A frame ends only while a frame is open, with ``frame_end_bit`` equal
       to that frame's bit.
   * - 6
     - A frame with bit b does not start while the last frame with bit b is
       in flight, that is from its start until ``frame_done`` with
       ``frame_done_bit`` b (a done in the start cycle counts).

The relink-alone trace breaks rules 2, 3 and 4. Rule 6 is the input stage's
bank handshake: a bank stays busy from the start until ``frame_done`` of its
bit frees it.

The check is bound to the frame outputs of the input stage behind the block's
reset synchronizer (``dep_hist_in_order_scope``), with every input free,
``frame_done`` and ``frame_done_bit`` included. The engine is the one of run
r009: Yosys reads the RTL without its own assertions and the check with its
assertions, the scope is flattened and prepared as for the miters (functional
mode, reset asserted in the first cycle, registers without reset starting
free), and ABC's ``dprove`` proves the assertions over every reachable state.

::

   make frame-order-proof
   frame order at the input stage: PROVED dep_hist_in_order_scope: abc dprove, signal correspondence down to 39 latches, then interpolation, unbounded, 40 latches, 294 and gates, 1 s

The relink under the frame order
--------------------------------

``dep_relink_ordered_scope`` is the relink scope of run r009 with the same
check bound to the relink's frame ports. In the miter its assertions become
assumptions on the inputs, so only input sequences that keep the order are
compared. Each copy's check reads that copy's own ``frame_done``, which is
the same in both until the first difference. Every other input of the relink
is free.

The first version of the check had rules 1 to 5. Under it the relink and the
mutant were found apart in cycle 19, in a trace that started frame bit 0
again while the first frame 0 was still in flight, which the input stage's
bank handshake forbids. Rule 6 was then added. With all six rules the proof
finds the outputs apart again::

   make mutant-proofs
   mutant 14: DIFFERENCE dep_relink_ordered_scope: abc dprove finds the outputs apart in cycle 23, 7469 latches, 74468 and gates, 739 s

The shortest trace (ABC's ``bmc3``, 20 cycles, listed by
``scripts/mutant_proof.py --trace``) keeps the frame order. These are its
frame bounds and the store's claims, with slot 7 leftmost::

    3 frame_start=1 frame_start_bit=0 frame_start_slot=001 frame_end=0
    4 frame_start=0 frame_end=1 frame_end_bit=0
    9 frame_start=1 frame_start_bit=1 word_ready=1
   10 frame_start=0 frame_end=1 frame_end_bit=1
   13 frame_start=1 frame_start_bit=0 slot_owned=10001011 slot_owner_frame=00001000
   14 frame_start=0 frame_end=1 frame_end_bit=0 word_ready=1
   17 frame_start=1 frame_start_bit=1
   18 frame_start=0 frame_end=1 frame_end_bit=1

Frame 0 is empty and its word leaves in cycle 9, the cycle in which frame 1
starts. The original clears bit 0 of the mask there, and the mutant sets it
again, so from cycle 10 the mutant holds a frame 0 that is not in flight.
After frame 1 ends, sweep 1 turns to frame 0. In cycle 13, the cycle in which
the next frame 0 starts, the store shows slot 1 claimed by frame 0 for row 0,
which is slot 1 of the old frame 0's ring. The mutant takes that row into
sweep 1 in cycle 14, and the original, whose frame 0 becomes active only in
cycle 14, does not. The return words differ in cycle 20.

The store never shows such a claim. Every slot of a frame is released before
the relink retires it (the relink's own assertion on retire), and no pixel
of a frame reaches the store in its start cycle. That is a property of the
store, the lanes and the dispatcher, which the relink's proof leaves free.

A conditional proof
-------------------

``dep_slot_claim_check`` states that a slot shown as claimed belongs to a
frame in flight (started in an earlier cycle and not yet done).
``dep_relink_claimed_scope`` takes it as a further assumption
(``make claim-conditional-proof``). Nothing proves it at the store, so a pass
there would not prove the mutant either. It was not decided:

.. list-table:: Mutant 14 under both assumptions
   :header-rows: 1
   :widths: 40 20 40

   * - Engine
     - Time
     - Result
   * - ABC ``dprove`` (signal correspondence to 4-step induction,
       interpolation, 60 s of PDR)
     - 666 s
     - undecided; signal correspondence took the miter from 7,474 latches to 7,418 only
   * - ABC ``pdr`` on the miter that ``dprove`` left
     - 1,500 s (limit)
     - undecided, frame 44
   * - ABC ``bmc3``, run beside them
     - 844 s (stopped)
     - no difference in cycles 0 to 32

The two runs beside ``make claim-conditional-proof`` were made in its work
folder (``build/proofs/base_14/dep_relink_claimed_scope``)::

   yosys-abc -c "read_aiger sm01.aig; pdr -v -T 1500"
   yosys-abc -c "read_aiger miter.aig; fold; strash; bmc3 -v -F 80 -T 1100"

The mutant's state differs from the original's for many cycles (the extra
bit stays until the next frame 0 starts), so signal correspondence cannot
pair the two copies' registers. An induction that holds the extra bit
harmless needs an invariant on the frame table and the step machine that
these engines did not find.

How the two proofs cover the block
----------------------------------

In the block (``rtl/dalyan_dep.sv``) the nets ``frame_start``,
``frame_start_bit``, ``frame_start_slot``, ``frame_end``, ``frame_end_bit``
and ``frame_end_pixels`` have one driver, the input stage, and one load, the
relink. ``frame_done`` and ``frame_done_bit`` run back from the relink to the
input stage alone. Both units take the core reset from the one reset
synchronizer that each scope contains. The frame order is proved for every
value of ``frame_done``, so it holds in the block whatever the relink, as it
is or mutated, sends back, and a proof of the relink under that order would
have covered the frame ports in the block.

Other inputs reach the relink: the settings banks from the settings crossing,
the candidate loads, claims, row tags and written flags from the candidate
store, ``word_ready`` from the output stage, ``scan_en`` and the clock. The
relink's proof leaves them all free, and the difference above rests on one of
them, the store's claims. The split proves the input stage's part and finds
that the rest needs a property of the store that is not proved.

Self-tests
----------

Each new scope was seen to fail on a bad input (``make
mutant-proofs-selftest``, 3 min 3 s in all). The check finds probe 1, an edit
of the input stage that keeps the frame bit at an early frame start, false,
and the relink scopes under the assumptions find mutants 105 and 100 apart.
Both are caught by the testbench (``counters`` and ``early_sof``). Mutant 100
swaps rows inside and past a frame's end in sweep 1, so its difference needs
a frame start that the assumptions allow. Mutant 14's own difference under
the frame order shows four frame starts of alternating bits allowed. ::

   probe 1: FALSE dep_hist_in_order_scope: abc dprove finds a check false in cycle 12, 40 latches, 294 and gates, 0 s
   mutant 105: DIFFERENCE dep_relink_ordered_scope: abc dprove finds the outputs apart in cycle 4, 7469 latches, 74543 and gates, 19 s
   mutant 100: DIFFERENCE dep_relink_ordered_scope: abc dprove finds the outputs apart in cycle 9, 7469 latches, 74566 and gates, 18 s
   mutant 100: DIFFERENCE dep_relink_claimed_scope: abc dprove finds the outputs apart in cycle 9, 7473 latches, 74420 and gates, 19 s

The self-tests of run r009 pass as before (mutant 92 in cycles 7 and 8,
mutant 105 at the relink alone in cycle 4).

Results
-------

.. list-table:: Base mutant 14, before and after
   :header-rows: 1
   :widths: 30 35 35

   * - Scope
     - Run r009
     - This run
   * - Relink alone
     - outputs apart, cycle 11
     - outputs apart, cycle 13 (frame starts the input stage never sends)
   * - Core clock domain
     - not decided
     - not run; ``make mutant-proofs`` now uses the split below
   * - Input stage, frame order
     -
     - proved, 1 s
   * - Relink under the frame order
     -
     - outputs apart, cycle 23, 739 s (a store claim the store never shows)
   * - Relink under the frame order and the claim assumption
     -
     - undecided after 666 s and 1,500 s

``make mutant-proofs`` took 17 min 54 s and fails on mutant 14 alone. The
other proofs give the results of run r009: the frame-start bit read only with
``frame_start`` (111 s), mutants 30 (107 s), 101 (111 s) and 93 (3 s).

What failed or stayed open
--------------------------

- Mutant 14 stays unproved. The split proves the input stage's frame order,
  and the relink under it is still found apart from the mutant, through a
  store claim that the store cannot make. The store property is not proved,
  and the proof that assumes it was undecided after 36 minutes.
- The first frame order check (rules 1 to 5) was too weak, as described
  above.
- The store, lanes, dispatcher, settings crossing and output stage are not in
  any of these scopes. Their outputs into the relink are free inputs.
- Scan mode is not covered (``scan_en`` and ``test_mode`` held at 0), and a
  reset pulse between two clock edges is not modelled, as in run r009.
- Probe 1 is the project's own edit. Whether the testbench catches it was not
  run.
