r004: recorded sign-off of the base revision
============================================

The routed layout of r003, as commit 0b503b3 builds it (its flow differs from
that of 349606d only in comments of the flow constraints, and run r006 rebuilt
the same DEF byte for byte from a later commit), with the sign-off constraint
and configuration fixes that r003 called for,
was signed off with ``signoff run signoff/dalyan_dep.toml --record`` in 34
minutes on ten cores. Every check passed::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed

The verdict line still read FAIL, because the open row for the record no
longer had anything to fail under. The row was dropped with the recorded
figures (``runs/signoff.csv``). A whole run without ``--record`` on the same
layout (commit 76711fe, 36 minutes) then ended::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS dalyan_dep-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Before and after the fixes of r003
   :header-rows: 1

   * - Item
     - r003
     - r004
   * - Structure (tied and unread AHB-Lite pins)
     - 2 items open
     - pass, listed with reasons
   * - Capture-mode crossing through ``scan_en``
     - unbounded
     - bounded by setup at 40 ns
   * - Mutants over all modules
     - 24 of 30
     - 26 of 30
   * - Hold slack, capture, fast corner
     - 0.056 ns
     - 0.056 ns

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - capture
     - shift
   * - Setup slack, slow corner (ns)
     - 0.745
     - 4.610
     - 4.610
   * - Hold slack, fast corner (ns)
     - 0.056
     - 0.056
     - 0.056

Coverage reached 100% of lines and 99.6% of branches, mutants 26 of 30 over
all modules and 18 of 20 in control logic. The twelve testbench runs took
11.9 s of simulation together.

The four survivors are the fourth residual slot (two mutants), which the base
revision never fills because a pixel ends after its fourth return and which
is the second late change's provision, and two registers without reset whose
inputs are all reset, so that they load 0 within the specified reset length.
None of them was proved unreachable by a formal tool; the reasoning is in the
testbench's commit messages.

Not checked by sign-off and still open: the placed cell count, 65,334 against
the planned 33,000, which the layout figures check fails.
