r015: hand-off views of the speed grade and their chip-level reading
====================================================================

The speed grade dalyan_dep160 had a routed layout and a sign-off of its own but
no hand-off views. This run wrote its views with the rules of the other
revisions and read them at the chip-level top of the integration notes at
6.25 ns. The grade's routed layout (DEF SHA-256 ``7726b10d...``) and its
constraints were taken from its build as they stood and were not rebuilt. At
commit 7010b75::

   make handoff-one HANDOFF_LAYOUT=build/dalyan_dep160/layout \
     HANDOFF_DIR=build/handoff/dalyan_dep160 HANDOFF_CONSTRAINTS=build/dalyan_dep160/constraints
   make handoff-selftest (with the same three variables)
   make handoff-integration-signoff INTEGRATION_VARIANTS=dalyan_dep160
   make handoff-integration-one INTEGRATION_VARIANT=dalyan_dep160 INTEGRATION_CORNER=slow_1p08V_125C
   make handoff-integration-one INTEGRATION_VARIANT=dalyan_dep160 INTEGRATION_CORNER=fast_1p32V_m40C
   make handoff-integration-selftest INTEGRATION_VARIANT=dalyan_dep160
   make handoff-integration-table INTEGRATION_VARIANTS=dalyan_dep160

The views took 15 seconds with three jobs of four threads, and the slack run of the sign-off
command on ``signoff/dalyan_dep160.toml`` took 87 seconds::

   PASS  slack        63 of 63 items passed, 86 s
   figures: period_ns=6.25 setup_slack_ns=0.40361 hold_slack_ns=0.048115

Views
-----

Every check of the views passed. The hand-off constraints read cleanly in each
mode and corner, with inputs within 0.4 ps of the project's constraints and
outputs up to 121, 57 and 29 ps lower (slow, typical, fast). The 436 delay arcs
of the models are faster at each faster corner, and the abstract has the 242
pins of the pin order with the keep-out open. Every period and bound in the
views comes from the grade's constraints. The hand-off constraints carry the
6.25 ns clock, the 6.25 ns bounds on ``rst_n`` and the crossings and the
1.5625 ns scan budgets, the model's minimum period of ``clk`` is 5.874 ns at
the slow corner, and ``rst_n`` takes its arc from the ideal-clock model::

   handoff lib: rst_n setup_rising to clk without clock latency, 0.4930 ns at the smallest slews (with it -0.9275 ns)

No rule or script of the hand-off holds a period or bound of its own.

Chip-level reading
------------------

The check fails on two port groups at each corner. The abstract, the model and
the pin order agree on all 242 pins, and every timed pin has its arcs::

   scan_in_clk    setup      2.900     2.833   +0.067  -0.035 to +0.035 outside
   scan_in_clk    hold       0.395     0.442   -0.047  -0.035 to +0.035 outside
   rst_n          setup      5.642     5.408   +0.233  -0.035 to +0.035 outside
   integration dalyan_dep160 slow_1p08V_125C: FAIL, 23 group checks, 3 faults
   integration dalyan_dep160 fast_1p32V_m40C: FAIL, 23 group checks, 2 faults

.. list-table:: Top less sign-off by port group (ns)
   :header-rows: 1

   * - Port group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Tolerance, slow / fast
   * - ``hist_in``
     - -0.015
     - -0.034
     - -0.003
     - -0.002
     - +-0.035
   * - ``hist_ready``
     - -0.188
     - -0.136
     - -0.077
     - -0.054
     - -0.195 / -0.100 to +0.035
   * - ``ret_ready``
     - +0.010
     - -0.006
     - +0.006
     - +0.009
     - +-0.035
   * - ``ret_out``
     - -0.179
     - -0.148
     - -0.061
     - -0.068
     - -0.195 / -0.100 to +0.035
   * - ``scan_in_clk``
     - +0.067 (outside)
     - -0.047 (outside)
     - +0.045 (outside)
     - -0.012
     - +-0.035
   * - ``scan_out_clk``
     - -0.095
     - -0.156
     - -0.013
     - -0.070
     - -0.195 / -0.100 to +0.035
   * - ``ahb_in``
     - +0.014
     - -0.011
     - +0.017
     - -0.007
     - +-0.035
   * - ``hresetn``
     - +0.001
     - -0.011
     - +0.014
     - -0.009
     - +-0.035
   * - ``ahb_out``
     - -0.060
     - -0.054
     - -0.029
     - -0.021
     - -0.107 / -0.064 to +0.035
   * - ``scan_in_hclk``
     - +0.017
     - -0.016
     - +0.013
     - -0.011
     - +-0.035
   * - ``scan_out_hclk``
     - -0.066
     - -0.077
     - -0.027
     - -0.031
     - -0.107 / -0.064 to +0.035
   * - ``rst_n``
     - +0.233 (outside)
     -
     - +0.096 (outside)
     -
     - +-0.035

``rst_n``. Sign-off's worst path from ``rst_n`` ends at the input of the
test-mode reset multiplexer, which ``test_mode`` leaves unselected in the func
mode, while the model's arc is the path to the synchronizer::

   slack  max  setup     0  5.408317  _048204_/A1                              rst_n
   slack  max  recovery  0  5.644115  u_reset_sync.stage2$_DFF_PN0_/RESET_B  rst_n

The top's 5.642 ns agrees with the recovery check at the synchronizer within
3 ps (6.017 against 6.012 ns at the fast corner). On the grade's layout five
repair buffers lie between the pin and the multiplexer, 0.842 ns in all, and
the multiplexer input has 0.236 ns less slack than the synchronizer. In run
r010 the top agreed with sign-off's ``rst_n`` figure of the base and the eco2
revision within 9 ps.

``scan_in_clk``. The first flops of chains 4 to 6 lie far from the south
pins. On the flat netlist with the grade's constraints, in the router's timer,
the views' slow parasitics give ``scan_in[5]`` 54 ps more setup slack than
sign-off and ``scan_in[6]`` 32 ps less hold slack. Timed again on the
parasitics that the sign-off run wrote, the same session came within 1 ps of
sign-off's figures (2.833 and 0.442 ns), so the difference lies in the
parasitics. On the
0.19 pF wire from the last input buffer of ``scan_in[5]`` to its flop::

   views      0.1907    0.6088    0.6138    4.1396 ^ rebuffer16102/X (sg13g2_buf_2)
                        0.6191    0.0665    4.2061 ^ u_relink.best1_key[3][6]$_DFFE_PP0P_/SCD
   sign-off   0.1955    0.6253    0.6088    4.1909 ^ rebuffer16102/X (sg13g2_buf_2)
                        0.6477    0.0980    4.2889 ^ u_relink.best1_key[3][6]$_DFFE_PP0P_/SCD

The capacitance differs by 2.5% and the wire delay by 47%, because the views
keep the typical resistance at every corner. The tolerance allows 27 ps for
parasitics, measured in run r010 on the base and eco2 layouts. The model adds a
further 13 ps of setup slack and takes 15 ps of hold slack at every scan input
against the flat netlist on the same parasitics, over the 8 ps allowed for
table lookup.

Neither miss is fixed here. The tolerance is not widened, and the views'
parasitics and model arcs are those of the other revisions. Scaling the
resistance of the views' parasitics to each corner would change the views of
every revision. ``hist_in`` hold lies 1 ps inside the tolerance at the slow
corner.

Self-tests
----------

``make handoff-selftest`` passed its six cases on the grade's views. ``make
handoff-integration-selftest`` first missed one of its eight cases on the
grade::

   MISS output_late did not fail on: FAIL ret_out setup slack

The case delays the arcs of ``ret_valid`` by 0.5 ns. On the grade
``ret_valid`` has 1.254 ns of setup slack at the top and ``ret_data[60]``
0.721 ns, so ``ret_valid`` became 0.729 ns and the group's figure did not move.
The case now delays the return output of least setup slack at the top, which
on the grade took ``ret_data[60]`` to 0.196 ns, and all eight cases fail on
their own faults.

.. list-table:: Self-tests on the grade
   :header-rows: 1

   * - Self-test
     - Before
     - After
   * - ``make handoff-selftest``
     - 6 of 6
     - 6 of 6
   * - ``make handoff-integration-selftest``
     - 7 of 8 (``output_late`` missed)
     - 8 of 8

Not run or not checked
----------------------

``make handoff`` and ``make handoff-integration`` were not run as a whole. The
build folder was a copy of the grade's build under a newer checkout, so make
would have applied the grade's patches and synthesized it again. The grade's
views were written by the ``handoff-one`` call that ``make handoff`` makes for
it. The capture and shift modes and the typical corner are not read at the
top, and the SPEF, the netlists and the GDS were not read by a chip-level run.
