r027: lane order of the dispatcher
==================================

The derivative's bound on a dense frame's first word, 7,110 cycles (run r021),
is counted from the order in which the dispatcher deals pixel pairs to the
lanes. The specification did not state that order, and no check held the
RTL to it. The bench cannot see it either. A copy of the derivative's RTL
with a round-robin dispatcher (``tests/cases/dispatch_round_robin.patch``)
passes every run of the derivative's testbench, and its first word leaves at
6,865 cycles against 6,993 with the RTL as it is::

   frame 0: first word 6865 cycles after its first beat (limit 7110)
   workload: RELINK_WAIT 0 cycles in 98348 cycles over 64 rows
   FIGURE cycles_per_pixel 48.00

Order in the RTL
----------------

``dep_dispatch`` keeps one free flag a lane, set at the core reset and set
again in the cycle after the lane's ``fill_release``. The first beat of a
pair goes to the lowest lane whose flag is set, and the pair's other beats
follow it to that lane. There is no rotation and no other priority. With no
pair open and no lane free, ``stream_ready`` is low. A cut closes a pair that
holds one pixel (``fill_close``) and leaves a pair with no whole pixel on its
lane. Every beat reaches its lane through the band entry register, one cycle
after it is taken. ``rtl/dep_dispatch.sv`` is the same file in the base, both
late changes and the derivative, and the grade's RTL is the second change's
file for file, so the order holds at every level with three or four lanes.
The specification now states it in section Dispatcher. The interface
description says only that ``hist_ready`` is low while the lanes have no free
buffer, which agrees with it.

Checker
-------

``tests/assertions/dep_dispatch_order_check.sv`` watches the dispatcher's
ports alone and is attached by ``bind`` (``dep_dispatch_order_bind.sv``
beside it). It keeps its own free flags from ``fill_release`` and the pairs
dealt, and fails the run with ``DISPATCH FAIL`` and ``$error`` when the first
beat of a pair reaches any lane but the lowest free one, a later beat of the
pair reaches another lane, a close reaches a lane other than the pair's, or
``stream_ready`` differs from the rule. It counts the pairs of each lane,
the pairs dealt with two or more lanes free, the cycles in which a beat waits
with every lane busy, and the releases that come while a lower lane stays
busy. Neither the RTL, the locked testbench nor any file of the sign-off
configuration was changed, and sign-off's bench file list (``tb/``,
``tb/models/``, ``model/``) does not read the checker.

``make dep4-dispatch-check`` runs all 12 runs of the derivative's copy with
the checker in the simulator (``tools/bench_run.sh``) and passes only if
every run passes its testbench, the checker reports each run with no
violation, every lane was dealt a pair and the runs held a choice between
free lanes and a wait with every lane busy. ``make dalyan_dep4-bench`` builds
the same bench in Verilator, which took 6 minutes 10 seconds to 6 minutes
26 seconds with four jobs in three builds with the checker bound in, while
the simulator compiles and runs each run in about a second. Both took the ``bind``. Verilator stops at the
first ``$error``, the simulator ends with exit status 1.

The first version of the checker armed itself at a falling edge of the core
reset. In Verilator the synchronized reset is low from the start, so no such
edge came, and the checker reported no pair on any lane in the ``workload``
run, which the check's rule of a pair on every lane fails. It now arms at
any clock edge or falling edge with the reset low.

Runs
----

Made on commit 52e0e16 with the files of this change. Times are those that
the script prints, summed, or the wall time of the make target.

.. list-table:: Dispatch order check, all 12 testbench runs
   :header-rows: 1

   * - Sources
     - Pairs by lane
     - Pairs with a choice
     - Cycles waiting
     - Releases out of lane order
     - Violations
     - Result
     - Time
   * - ``dalyan_dep4``
     - 3,098 3,001 2,652 2,531
     - 4,909
     - 268,821
     - 7,024
     - 0
     - pass
     - 9 s
   * - ``eco2``, three lanes
     - 3,680 3,600 3,253
     - 1,251
     - 378,048
     - 6,693
     - 0
     - pass
     - 8 s
   * - ``base``, three lanes
     - 3,200 3,093 2,959
     - 2,423
     - 255,519
     - 5,436
     - 0
     - pass
     - 7 s
   * - ``dalyan_dep4`` with the round-robin dispatcher
     -
     -
     -
     -
     - from pair 2 in every run
     - fail
     - 9 s

Every run passes its testbench in all four rows, the round-robin copy too.
On the derivative every run deals pairs to all four lanes. The ``random``
run gives lane 3 three pairs and has no cycle with every lane busy, and the
``workload`` run reads::

   workload: bench pass, pairs by lane 608 608 609 608 | 1147 with a choice, 75211 cycles waiting, 1261 releases out of lane order, 0 violations, 1 s
   PASS dispatch order over 12 runs: pairs by lane 3098 3001 2652 2531, 4909 with a choice, 268821 cycles waiting, 7024 releases out of lane order

The round-robin copy fails in every run at pair 2 of the first frame (row 0,
columns 4 and 5), which it gives to lane 2 while lanes 0, 2 and 3 are free::

   DISPATCH FAIL pair of frame bit 0 row 0 column 4 went to lanes 0100 with lanes 1101 free, expected 0001

After a wrong lane the checker's flags no longer follow the dispatcher, so
it shows the first ten violations and counts the rest. Those counts (up to
107,778 in ``workload``) are not a count of wrong choices.

Checks on a bad input
---------------------

``make dep4-dispatch-check-selftest`` runs the ``workload`` run three times
and must see the check fail each time: on the round-robin copy in
``build/dalyan_dep4/dispatch_check/round_robin``, on the second change's
three-lane copy judged as four lanes (lane 3 never dealt a pair, the case of
a derivative whose RTL patch was not applied), and with the checker compiled
but not bound (no report, no pair on any lane)::

   DISPATCH FAIL pair of frame bit 0 row 0 column 4 went to lanes 0100 with lanes 1101 free, expected 0001
   ok   the round-robin dispatcher fails the dispatch order check
   FAIL no pair was dealt to lane 3
   ok   the three-lane copy fails the dispatch order check
   FAIL workload: no report from the lane order checker (see build/dalyan_dep4/dispatch_check/unbound/run_workload.log)
   ok   the unbound checker fails the dispatch order check

It took 5 s. Both targets are in the derivative's list of checks that
``make signoff`` runs.

Commands
--------

::

   make dep4-dispatch-check
   make dep4-dispatch-check-selftest
   make dep4-dispatch-check DEP4_DISPATCH_SOURCES=build/eco2 DEP4_DISPATCH_LANES=3
   make dep4-dispatch-check DEP4_DISPATCH_SOURCES=build/base DEP4_DISPATCH_LANES=3
   scripts/dispatch_order_check.sh build/dalyan_dep4/dispatch_check/round_robin DIR 4
   DISPATCH_BIND= scripts/dispatch_order_check.sh build/dalyan_dep4/dispatch_check/round_robin DIR 4

The last command runs the round-robin copy without the checker, for the
testbench's own verdicts above.

What was not run or stays open
------------------------------

- The check runs in the simulator, in four states, not in Verilator, in
  which ``make dalyan_dep4-bench`` and sign-off run the testbench. A
  Verilator build of the derivative's bench, by the command of ``make
  dalyan_dep4-bench`` with the checker and its bind added to the sources and
  a build folder outside the tree, was run outside make on ``workload``,
  ``reset_min``, ``random`` and ``early_sof``. Each passed with no
  violation, ``workload`` with the same lane counts as in the simulator.
- The checker takes ``fill_release`` as the lanes give it. That a lane
  releases its fill buffer at the right time, and the data, word and tag
  that reach a lane, are left to the testbench's comparison with the model.
- The grade and the first late change were not run with the checker. Their
  dispatcher and, for the grade, all of the RTL are the second change's.
- The order is checked in simulation only, on the runs of the testbench. No
  proof of it was attempted.
- The check is of the RTL. The gate netlists keep no ``dep_dispatch`` to bind
  to, and sign-off's gate-level runs do not read the checker.
