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

The tolerance is not widened for either miss. ``hist_in`` hold lay 1 ps inside
the tolerance at the slow corner. Both misses were then fixed in the views, as
below.

Fixes
-----

The fixes were made at commits ea36366 (parasitics), f170f41 (the SPEF
comparison script) and 249b827 (bounded inputs), and every figure below was
taken at commit 249b827 unless named otherwise, with the same ``handoff-one``,
``handoff-integration-one`` and self-test calls for each revision, and one
call of ``make handoff-integration-signoff INTEGRATION_VARIANTS="base eco2"``
for the slack runs of base and eco2.

**Parasitics.** The resistance of sign-off's corner parasitics was measured
against its typical file net by net, with ``scripts/spef_ratios.py`` on the
files of the slack runs (grade, base and eco2)::

   slow / typical   capacitance  total 1.1200  median 1.1200  5% 1.1200  95% 1.1200  nets 68984
                    resistance   total 1.0000  median 1.0000  5% 1.0000  95% 1.0000  nets 43041
   fast / typical   capacitance  total 0.8800  median 0.8800  5% 0.8800  95% 0.8800  nets 68984
                    resistance   total 1.0000  median 1.0000  5% 1.0000  95% 1.0000  nets 43041

Sign-off's three files differ only in their capacitance unit, so its corners
share one resistance and the views' 1.12 and 0.88 on the capacitance alone are
right. The difference lies in the typical extraction. Against sign-off's
typical file the grade's views had a median resistance ratio of 0.18::

   views before   resistance   total 0.2255  median 0.1837  5% 0.1246  95% 0.4111
   views after    resistance   total 0.9963  median 0.9955  5% 0.9926  95% 1.0011
                  capacitance  total 1.0243  median 1.0665  5% 0.9888  95% 1.2725

The layout flow sets the via resistance for its wire estimates in kilo-ohms
per cut, which leaves 2 ohm on ``Via1`` to ``Via4`` in the routed database,
while the technology LEF gives 20 ohm and sign-off extracts with the LEF's
values. The hand-off extraction now sets every cut layer to its LEF resistance
first (commit ea36366). On the grade's slow views the wire to the first flop of
chain 5 then takes 0.0988 ns against sign-off's 0.0980 ns, and the flat input
slacks on the views' parasitics lie within 25 ps of sign-off's in all three
revisions at both corners (54 ps before, at ``scan_in[5]``). The 2.4% of
extra capacitance is the difference between the router's extraction engine
and sign-off's.

**rst_n.** The hand-off session with ideal clocks now times each bounded
input's worst path to any endpoint and to a register or SRAM, and the bounds
script adds the difference to the input's setup and recovery arcs (commit
249b827)::

   handoff lib: rst_n bounded, worst endpoint _048204_/A1 at 5.5235 ns, worst register u_reset_sync.stage2$_DFF_PN0_/RESET_B at 5.7482 ns, late checks +0.2248 ns
   handoff lib: rst_n setup_rising to clk without clock latency, 0.7265 ns at the smallest slews (with it -0.9991 ns)

In base and eco2 the synchronizer is the worst endpoint, and their arcs are
unchanged (1.836 ns at the slow corner). A new self-test case,
``bound_endpoint_missing``, gives the bounds script an endpoint file without
``rst_n`` and must fail.

Each fix was seen to matter on the grade. With the parasitics fix alone the
check still failed on ``rst_n`` alone (+0.225 ns slow, +0.088 ns fast), and
``scan_in_clk`` came within the tolerance (+0.028 and -0.030 ns slow). With
both fixes the grade passes at both corners::

   scan_in_clk    setup      2.860     2.833   +0.028  -0.035 to +0.035 ok
   scan_in_clk    hold       0.413     0.442   -0.030  -0.035 to +0.035 ok
   rst_n          setup      5.408     5.408   -0.000  -0.035 to +0.035 ok
   integration dalyan_dep160 slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration dalyan_dep160 fast_1p32V_m40C: PASS, 23 group checks, 0 faults

The base and eco2 views were written again at the same commit, with fresh
slack runs of the sign-off command (139 and 157 s). Both now fail at the slow
corner on ``ahb_out`` setup::

   ahb_out        setup      6.066     6.174   -0.108  -0.108 to +0.035 outside
   integration base slow_1p08V_125C: FAIL, 23 group checks, 1 faults
   ahb_out        setup      5.199     5.315   -0.116  -0.108 to +0.035 outside
   integration eco2 slow_1p08V_125C: FAIL, 23 group checks, 1 faults

Sign-off's clock reference for the ``hclk`` outputs (``u_regs.returns[9]``)
arrives at 0.760 ns (base), 69 ps after the early mean of 0.691 ns that the
hand-off constraints count from, and the allowance is the spread of 73 ps.
Timed flat in the router, the read data path to ``ahb_hrdata[1]`` arrives 28 ps
later on the views' parasitics than on sign-off's (4.014 against 3.986 ns),
because of the larger capacitance, and the model adds about 10 ps. Before the
fix the low via resistance hid the capacitance, and the group passed by 25 ps
(base) and 19 ps (eco2). An older engine of the router's extraction, which the
router can be set to, comes within 0.1% of sign-off's capacitance in total and
was tried on all three revisions: base and eco2 then pass (``ahb_out`` setup
-0.091 and -0.057 ns), but the grade's ``scan_in_clk`` setup reads +0.039 ns,
outside. The default engine is kept, and the ``ahb_out`` miss of base and eco2
stands.

.. list-table:: Worst group differences, top less sign-off (ns)
   :header-rows: 1

   * - Revision, corner
     - Input, before
     - Input, after
     - Output to its allowance, before
     - Output to its allowance, after
     - ``rst_n``, before
     - ``rst_n``, after
   * - base, slow
     - +0.034 ``scan_in_clk``
     - +0.021 ``scan_in_clk``
     - -0.191 of -0.206 ``ret_out``
     - -0.108 of -0.108 ``ahb_out`` (outside)
     - -0.009
     - -0.018
   * - base, fast
     - +0.022 ``scan_in_clk``
     - +0.010 ``scan_in_clk``
     - -0.079 of -0.105 ``hist_ready``
     - -0.046 of -0.067 ``ahb_out``
     - +0.004
     - -0.004
   * - eco2, slow
     - +0.033 ``scan_in_clk``
     - -0.021 ``scan_in_clk``
     - -0.191 of -0.207 ``ret_out``
     - -0.116 of -0.108 ``ahb_out`` (outside)
     - -0.009
     - -0.018
   * - eco2, fast
     - +0.021 ``ret_ready``
     - +0.010 ``scan_in_clk``
     - -0.079 of -0.105 ``hist_ready``
     - -0.048 of -0.067 ``ahb_out``
     - +0.004
     - -0.004
   * - dalyan_dep160, slow
     - +0.067 ``scan_in_clk`` (outside)
     - -0.030 ``scan_in_clk``
     - -0.188 of -0.195 ``hist_ready``
     - -0.196 of -0.201 ``ret_out``
     - +0.233 (outside)
     - -0.000
   * - dalyan_dep160, fast
     - +0.045 ``scan_in_clk`` (outside)
     - -0.015 ``hist_in``
     - -0.077 of -0.100 ``hist_ready``
     - -0.050 of -0.066 ``ahb_out``
     - +0.096 (outside)
     - -0.005

The figures before are those of the first reading above for the grade. For
base and eco2 the views were written once more with the scripts before the
fixes (commit 9d3577c) and read against the same slack runs, then written
again at commit 249b827, so both columns time the same layouts (base
``5c3bd45b...``, the layout of run r006, and eco2 ``efa9c501...``, that of
run r012). Both passed before, with the worst groups of run r010. The views' own checks passed on all three
revisions after the fixes. The clock arrivals of the hand-off constraints rose
with the via resistance, by 62 ps on ``clk`` and 19 ps on ``hclk`` at the slow
corner of the base, and the integration notes give the new figures.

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
their own faults. After the fixes, both self-tests were run again on each of
the three revisions and every case failed on its own fault.

.. list-table:: Self-tests on the grade
   :header-rows: 1

   * - Self-test
     - Before
     - After
   * - ``make handoff-selftest``
     - 6 of 6
     - 7 of 7, with ``bound_endpoint_missing`` (base, eco2 and grade)
   * - ``make handoff-integration-selftest``
     - 7 of 8 (``output_late`` missed)
     - 8 of 8 (base, eco2 and grade)

Not run or not checked
----------------------

``make handoff`` and ``make handoff-integration`` were not run as a whole. The
build folder held copies of the routed builds under a newer checkout, so make
would have synthesized and placed every revision again. The views were written
by the three ``handoff-one`` calls that ``make handoff`` makes, with the routed
layouts and the eco2 patches marked as up to date (``make -o``), and the
comparisons by ``handoff-integration-one`` for each revision and corner. The
``ahb_out`` setup miss of base and eco2 at the slow corner is open. The
``rst_n`` arc takes the endpoint's lead at one input slew and adds it to the
whole table, which is not checked at other slews. The model's error at the
grade's scan inputs (16 ps setup, 18 ps hold against the flat netlist) is
larger than the 8 ps of table lookup that the tolerance was derived with. The capture and shift modes and the typical corner are not read at the
top, and the SPEF, the netlists and the GDS were not read by a chip-level run.
