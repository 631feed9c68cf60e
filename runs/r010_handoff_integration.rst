r010: hand-off views read at a chip-level top
=============================================

The hand-off views had each been checked alone. This run reads the abstract,
the timing model and the plain func constraints of one corner together at a
flop-free top, times every port in the router's timer and compares each port
group's worst slack with sign-off's at the same corner, for the base and eco2
revisions at the slow and fast corners. It was run at commit 3d57c87 in a
build folder where ``make handoff`` had built both revisions' layouts and views
(base DEF SHA-256 ``5c3bd45b...``, the layout of run r006; eco2
``6c95a539...``)::

   make handoff-integration
   make handoff-integration-selftest
   make handoff-integration-table

The first command took 2 minutes 42 seconds at 8 threads, almost all of it in
the two slack runs of the sign-off command (79 seconds each), and ended in a
failure. The self-test took 3 seconds and every broken copy failed on its own
fault. The figures of every group are in the integration notes, section Port
timing at a chip-level top.

The views agree with each other. All 242 signal pins are in the abstract, the
model and the pin order with the same directions, every pin that the
constraints time has its arcs, the top's constraints read with no warning but
the expected one for the two tied outputs, and the timer reports no
unconstrained pin but the two tied outputs and ``u_block/rst_n``, whose bound
is a maximum delay. Every output group lies within the tolerance. The comparison ends::

   ret_ready      setup      1.331     1.161   +0.170  -0.035 to +0.035 outside
   ret_out        setup      1.276     1.467   -0.191  -0.206 to +0.035 ok
   rst_n          setup      7.046     5.259   +1.787  -0.035 to +0.035 outside
   integration base slow_1p08V_125C: FAIL, 23 group checks, 13 faults
   integration base fast_1p32V_m40C: FAIL, 23 group checks, 9 faults
   integration eco2 slow_1p08V_125C: FAIL, 23 group checks, 13 faults
   integration eco2 fast_1p32V_m40C: FAIL, 23 group checks, 9 faults

Every input group reads more slack at the top than in sign-off. At the top the
model's setup arc stands in for the block's data path and capture clock::

   5.3971    5.3971 ^ input external delay
   0.0165    5.4136 ^ ret_ready (in)
   0.0368    7.1768   clock network delay (propagated)
  -0.2320    6.7448   library setup time
             1.3312   slack (MET)

The model is written without the derates, and the 5% that the constraints put
on the block's own path is applied by the chip's derate to delay arcs only, not
to the setup and hold checks of the model. To confirm this, the derate lines
were taken out of copies of the top's constraints and of the hand-off
constraints, and the top and the block's flat routed netlist on the views' slow
parasitics were timed again in the router. The difference then vanishes at
every input. The columns with derates compare with the flat slacks of the
hand-off constraint check, which times the same paths.

.. list-table:: Top less flat netlist, same parasitics and constraints, base, slow corner (ns)
   :header-rows: 1

   * - Port group
     - Setup, with derates
     - Setup, without
     - Hold, with derates
     - Hold, without
   * - ``hist_in``
     - +0.181
     - +0.007
     - +0.107
     - -0.007
   * - ``ret_ready``
     - +0.164
     - +0.007
     - +0.097
     - -0.007
   * - ``scan_in_clk``
     - +0.131
     - +0.007
     - +0.092
     - -0.007
   * - ``ahb_in``
     - +0.127
     - +0.005
     - +0.040
     - -0.005
   * - ``hresetn``
     - +0.107
     - +0.004
     - +0.046
     - -0.002
   * - ``scan_in_hclk``
     - +0.057
     - +0.004
     - +0.047
     - -0.004
   * - ``rst_n``
     - +1.778
     - +1.702
     -
     -

The output groups agree within 8 ps in the same comparison without derates,
which is the table-lookup part of the tolerance. Its parasitics part (27 ps)
is the largest difference at an input group between the hand-off constraint
check's flat slacks on the views' parasitics and sign-off's, over both
revisions and both corners. ``rst_n`` keeps its difference without derates,
because its model arc has the clock insertion delay subtracted while its bound
ignores clock latency.

At commit 3d57c87 nothing was changed in the views. The input figures of the
models were optimistic by 5% of the block's internal input path and clock
insertion, and the bound of ``rst_n`` could not be timed from the model at all.

``make handoff`` itself stopped on the first call in the new build folder,
with no rule for the first change's routed netlist, which the second change's
patch reads. The routed netlist and parasitics are now named as outputs of the
routing and late-change stages, and the next call built both revisions' views
in 2 minutes 11 seconds after the 39 seconds that synthesis and the base
layout had taken.

Fix
---

Each timing model is now written with the derates of the constraints. The
writer applies them to the setup, hold, period and pulse width checks only, and
leaves the clock tree and clock-to-output arcs as before, which the chip
derates. Against a model of the same base layout written without derates, the
setup and hold arcs grow by 0.04 to 0.17 ns at the slow corner and the smallest
slews, and no delay arc changes. The arc of ``rst_n`` comes from a second model
written in the same session with ideal clocks, so that it holds the path to
the synchronizer and the flops' check time without the clock insertion delay
(1.83 ns at the smallest slews, slow corner, against 0.23 ns with it). Read
with the top's ``set_max_delay 7.14 -ignore_clock_latency``, it gives
sign-off's bound. The tolerance and the sign-off constraints are unchanged.

The check was run again at commit aced262, which also carries the patch
script's new placement of the second change's flops (commit d32c43c), in the
same build folder. ``make handoff`` rebuilt the eco2 layout and both revisions' views in 2 minutes 33
seconds (base DEF SHA-256 ``5c3bd45b...`` as before, eco2 ``0318fbb6...``).
``make handoff-integration`` then took 3 minutes 26 seconds at 8 threads, of
which 89 and 88 seconds were the two slack runs of the sign-off command, and a
second call at commit aced262, after a change of one comment in the model
script, rewrote the six models and gave the same figures in 26 seconds::

   integration base slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration base fast_1p32V_m40C: PASS, 23 group checks, 0 faults
   integration eco2 slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration eco2 fast_1p32V_m40C: PASS, 23 group checks, 0 faults

.. list-table:: Largest difference, top less sign-off, over both revisions and both corners (ns)
   :header-rows: 1

   * - Port group
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - ``hist_in``
     - +0.169
     - -0.006
     - +0.114
     - +0.005
   * - ``ret_ready``
     - +0.170
     - +0.021
     - +0.100
     - -0.005
   * - ``scan_in_clk``
     - +0.159
     - +0.034
     - +0.085
     - -0.015
   * - ``ahb_in``
     - +0.115
     - -0.021
     - +0.057
     - +0.012
   * - ``hresetn``
     - +0.104
     - -0.013
     - +0.048
     - -0.003
   * - ``scan_in_hclk``
     - +0.068
     - +0.015
     - +0.039
     - -0.013
   * - ``rst_n``
     - +1.789
     - -0.009
     -
     -

The before columns are those of the first run, whose eco2 layout preceded the
new flop placement. The output groups did not change (up to 191 ps lower than
sign-off, within the clock spread). A base model written the old way, without
derates, from the same layout and timed at the top against the new sign-off
report still fails with the same 13 faults, so the check tells the two models
apart. ``scan_in_clk`` setup lies 1 ps inside the
tolerance, so the check leaves little room for error at the scan inputs.
``make handoff-selftest`` passes on both revisions with a sixth case, an ideal
model without the setup arc of ``rst_n``, which the merge rejects, and ``make
handoff-integration-selftest`` passes all eight cases.

Not checked: the capture and shift modes, the typical corner, the SPEF and
netlist views and a chip floorplan with the abstract. The sign-off figure of a
group leaves out port paths that end at a register whose worst path starts
elsewhere, so it can read higher than the port's own worst. The check is not
part of ``make signoff``.
