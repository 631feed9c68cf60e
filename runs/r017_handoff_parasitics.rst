r017: hand-off parasitics and the clock pins of the timing models
=================================================================

The chip-level reading of the hand-off views failed in run r015 on one group,
``ahb_out`` setup at the slow corner, by 0.3 ps on the base and 8 ps on the
eco2 revision. This run gave the views sign-off's own parasitics, found that
the timing models still read every input 12 to 27 ps off at the grade's slow
corner, traced that to the load of the models' clock pins and fixed it. The
routed layouts were copies of those of runs r006 (base, DEF SHA-256
``5c3bd45b...``), r012 (eco2, ``efa9c501...``) and r014 (grade,
``7726b10d...``) with their constraints, placed in ``build/snap/<variant>``,
and nothing was laid out again for the figures below. Sign-off's port slacks
come from one slack run of the sign-off command on each layout (180, 179 and
182 s at four jobs)::

   signoff run signoff/dalyan_dep.toml -D variant=base -j 4 --only slack --out build/so/base
   PASS  slack        63 of 63 items passed, 180 s

The fixes are commits 40cb32a (parasitics) and 9606d29 (clock pin loads), and
every figure after them was taken at commit 9606d29 with these steps for each
layout, at four threads::

   make handoff-one HANDOFF_LAYOUT=build/snap/base/layout HANDOFF_DIR=build/handoff/base \
     HANDOFF_CONSTRAINTS=build/snap/base/constraints
   make handoff-selftest (the same three variables)
   make handoff-integration-one (the same three variables) INTEGRATION_VARIANT=base \
     INTEGRATION_CORNER=slow_1p08V_125C INTEGRATION_SIGNOFF_base=build/so/base
   make handoff-integration-one ... INTEGRATION_CORNER=fast_1p32V_m40C
   make handoff-integration-selftest ... at each corner
   make handoff-integration-table

Each layout's views took 18 to 36 seconds, and the extraction 19 seconds for
all three at one thread each.

Parasitics
----------

Run r015 had left the views' extraction with the technology LEF's cut
resistance, and the views then read 2.4% more capacitance than sign-off. With
the same rules and cut resistance the difference lies in the router's
extraction engine. The views now take the extraction that the clock slew check
already takes (``scripts/parasitics.mk``), whose typical file is sign-off's.
Against the typical SPEF of the slack runs it differs only in the date line on
all three layouts, and ``scripts/spef_ratios.py`` reads the same capacitance
and resistance on every net at every corner::

   base typical, before   capacitance  total 1.0243  median 1.0657  5% 0.9885  95% 1.2686  nets 65962
   base typical, after    capacitance  total 1.0000  median 1.0000  5% 1.0000  95% 1.0000  nets 65962
                          resistance   total 1.0000  median 1.0000  5% 1.0000  95% 1.0000  nets 41573

The total is 553.4 pF on the base, against 566.9 pF in the views before. The
eco2 and grade files at slow, typical and fast gave the same ratios of 1.0000.
The views written before the change, at commit f75cccd on the same layouts and
slack runs, failed as in run r015::

   ahb_out        setup      6.066     6.174   -0.108  -0.108 to +0.035 outside
   integration base slow_1p08V_125C: FAIL, 23 group checks, 1 faults
   ahb_out        setup      5.199     5.315   -0.116  -0.108 to +0.035 outside
   integration eco2 slow_1p08V_125C: FAIL, 23 group checks, 1 faults

With sign-off's parasitics alone all six readings passed. ``ahb_out`` setup
read -0.083 ns (base) and -0.087 ns (eco2) against sign-off. The grade's
``scan_in_clk`` setup read +0.015 ns, inside the tolerance. The input groups
still differed from sign-off by up to 24 ps in setup and 27 ps in hold at the
grade's slow corner, and ``ahb_out`` setup came within 2 ps of its bound there.
Against the flat netlist the top's difference was nearly the same at every
input of one clock (``ahb_in`` +23.6 to +24.8 ps setup, ``scan_in[0]`` to
``scan_in[6]`` +14.2 to +14.5 ps), which points at the clock rather than at the
data.

Clock pins of the timing models
-------------------------------

``scan_in[5]`` of the grade at the slow corner, timed flat in the router on
sign-off's parasitics with the hand-off constraints and at the top with the
model, reads as follows (setup, capture clock)::

   flat    0.1003    0.0954    0.0483    6.2983 ^ clk (in)
                     0.1047    0.0217    6.3200 ^ clkbuf_0_clk/A (sg13g2_buf_16)
                     ...
                     0.0708    0.0012    7.8224 ^ u_relink.best1_key[3][6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                              -0.5005    7.1220   library setup time
                                         2.8331   slack (MET)
   top     0.1003    0.0963    0.0578    6.3078 ^ clk (in)
                     0.0963    0.0000    6.3078 ^ u_block/clk (dalyan_dep)
                               0.0465    6.1543   library setup time
                                         2.8476   slack (MET)

The data side agrees within 0.2 ps (4.2889 ns flat, 3.3067 ns at the pin plus
0.9824 ns inside the model). The terms of the capture clock differ:

* Driving cell and load. Both apply ``sg13g2_buf_8`` with no input transition
  and the same 5% derates, but at the top it drives the pin's 0.1003 pF as one
  lumped load and takes 0.0578 ns, while on the extracted wire to the tree's
  root, which is resistive, it takes 0.0483 ns. The clock reaches the block
  9.5 ps later at the top (18 ps on ``hclk``).
* Clock latency in the arc. The model was written with an ideal ramp at the
  pin. With that ramp the wire to ``clkbuf_0_clk/A`` takes 0.0158 ns but
  leaves a slew of 0.1296 ns there instead of 0.1047 ns, and the register's
  clock arrives 1.5293 ns after the pin against 1.5241 ns flat, 5.2 ps later.
* Table points and slews. The setup arc read at the top's slews (0.0963 ns on
  ``clk``, 0.0300 ns on ``scan_in[5]``) is -0.0465 ns. The flat netlist timed
  with the same ramps at its pins gives -0.0464 ns, so the lookup is exact
  within 0.1 ps.
* Derates. The same in both (early 0.95 and late 1.05, applied by the writer
  to the checks and by the top to the driver).

In all, the top clocked the register 14.7 ps late and read 14.5 ps more setup
slack and 16 ps less hold slack than the flat netlist, which itself lies
within 1.1 ps of sign-off's 2.833 and 0.973 ns. The model's own tables are
not at fault.

Each timing model's clock pin now carries the lumped load at which the
hand-off constraints' clock driver has the delay that the model's session
times on the extracted wire, without derates (``flow/handoff_lib.tcl``). A
small session finds that load by bisection in the corner's cell library
(``flow/handoff_pin_load.tcl``), and ``scripts/handoff_lib_loads.py`` writes
it into the model, the falling load keeping its share of the pin's
capacitance::

   handoff lib: clock pin clk loads its driver with 0.0837 of 0.1003 pF (0.835) rising, 0.0832 of 0.0996 pF falling
   handoff lib: clock pin hclk loads its driver with 0.0717 of 0.1029 pF (0.696) rising, 0.0714 of 0.1025 pF falling

With it the top's driver takes sign-off's 0.0483 ns, the lower slew at the pin
(0.0838 ns) takes back most of the 5.2 ps of the ideal ramp, and the top reads
``scan_in[5]`` at 2.832 ns setup and 0.973 ns hold. The tolerance is unchanged.

Results
-------

.. list-table:: Worst group difference, top less sign-off, over base, eco2 and the grade at the slow and fast corners (ns)
   :header-rows: 1

   * - Port group
     - Check
     - Views of run r015
     - Sign-off's parasitics
     - With the clock pin loads
   * - ``hist_in``
     - setup
     - -0.012, base slow
     - +0.012, grade slow
     - -0.003, grade slow
   * - ``hist_in``
     - hold
     - -0.027, grade slow
     - -0.024, grade slow
     - -0.007, grade slow
   * - ``hist_ready``
     - setup
     - -0.183 of -0.201, grade slow
     - -0.185 of -0.200, grade slow
     - -0.179 of -0.212, base slow
   * - ``hist_ready``
     - hold
     - -0.073 of -0.112, base fast
     - -0.071 of -0.112, base fast
     - -0.078 of -0.112, base fast
   * - ``ret_ready``
     - setup
     - +0.007, grade fast
     - +0.015, grade slow
     - -0.001, base fast
   * - ``ret_ready``
     - hold
     - -0.017, grade slow
     - -0.017, grade slow
     - -0.001, base slow
   * - ``ret_out``
     - setup
     - -0.196 of -0.201, grade slow
     - -0.184 of -0.200, grade slow
     - -0.179 of -0.212, base slow
   * - ``ret_out``
     - hold
     - -0.069 of -0.112, base fast
     - -0.071 of -0.112, base fast
     - -0.078 of -0.112, base fast
   * - ``scan_in_clk``
     - setup
     - +0.028, grade slow
     - +0.015, grade slow
     - +0.001, base slow
   * - ``scan_in_clk``
     - hold
     - -0.030, grade slow
     - -0.017, grade slow
     - +0.002, grade fast
   * - ``scan_out_clk``
     - setup
     - -0.074 of -0.112, base fast
     - -0.184 of -0.200, grade slow
     - -0.179 of -0.212, base slow
   * - ``scan_out_clk``
     - hold
     - -0.070 of -0.112, base fast
     - -0.071 of -0.112, base fast
     - -0.078 of -0.112, base fast
   * - ``ahb_in``
     - setup
     - -0.016, eco2 slow
     - +0.024, grade slow
     - -0.006, grade slow
   * - ``ahb_in``
     - hold
     - -0.025, grade slow
     - -0.027, grade slow
     - +0.006, grade slow
   * - ``hresetn``
     - setup
     - -0.019, eco2 slow
     - +0.023, grade slow
     - -0.007, grade slow
   * - ``hresetn``
     - hold
     - -0.020, grade slow
     - -0.023, grade slow
     - +0.007, grade slow
   * - ``ahb_out``
     - setup
     - -0.116 of -0.108, eco2 slow (outside)
     - -0.106 of -0.108, grade slow
     - -0.079 of -0.108, eco2 slow
   * - ``ahb_out``
     - hold
     - -0.025 of -0.067, base fast
     - -0.027 of -0.066, base fast
     - -0.079 of -0.108, grade slow
   * - ``scan_in_hclk``
     - setup
     - +0.019, grade slow
     - +0.021, grade slow
     - -0.005, grade slow
   * - ``scan_in_hclk``
     - hold
     - -0.023, grade slow
     - -0.023, grade slow
     - +0.007, grade slow
   * - ``scan_out_hclk``
     - setup
     - -0.087 of -0.109, grade slow
     - -0.099 of -0.108, grade slow
     - -0.075 of -0.107, base slow
   * - ``scan_out_hclk``
     - hold
     - -0.070 of -0.108, base slow
     - -0.026 of -0.066, base fast
     - -0.079 of -0.108, grade slow
   * - ``rst_n``
     - setup
     - -0.018, base slow
     - -0.019, base slow
     - -0.019, base slow

Inputs show the largest difference, outputs the one nearest their lower bound
as difference of bound. The middle column was read with the models before the
clock pin loads (``model_<corner>_bounded.lib`` of the same sessions) against
the same top constraints. The output groups' lower bound is the tolerance and
the spread of their clock. Every reading passes at commit 9606d29::

   integration base slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration base fast_1p32V_m40C: PASS, 23 group checks, 0 faults
   integration eco2 slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration eco2 fast_1p32V_m40C: PASS, 23 group checks, 0 faults
   integration dalyan_dep160 slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration dalyan_dep160 fast_1p32V_m40C: PASS, 23 group checks, 0 faults

The input groups lie within 3 ps of sign-off on base and eco2 and within 7 ps
on the grade, the output groups at least 29 ps inside their bounds, and
``rst_n`` within 19 ps (base and eco2, slow corner, as before). The integration
notes carry every group's figures.

Each model is written in a session with one corner loaded, and the fast views'
clock-to-output is that of the fast corner. At the smallest slew and load
``ret_valid`` of the base reads 3.019 / 1.877 / 1.235 ns (slow / typical /
fast) and ``ahb_hrdata[0]`` 1.610 / 1.004 / 0.659 ns, and the medians of all
436 arcs are 2.548 / 1.593 / 1.066 ns. A fast view with the slow corner's
delays would read the slow figures. The fast corner's output groups also agree
with sign-off's fast timing within the spread of their clocks.

Self-tests
----------

``make handoff-selftest`` gained three cases: a clock load file without
``hclk``, a ``clk`` load of 1 pF, above the pin's capacitance, and a ``clk``
driver delay of 5 ns, which no load gives. Each fails on its own fault::

   ok   clock_load_missing fails: clock pin hclk has no effective load
   ok   clock_load_above_pin fails: clock pin clk: effective load 1.000000 pF is not within
   ok   clock_driver_out_of_range fails: clk driver delay 5.0 ns lies outside

All ten cases failed as expected on base, eco2 and the grade, and the eight
cases of ``make handoff-integration-selftest`` did so on all three at both
corners.

Not run, not checked and hazards
--------------------------------

``make handoff``, ``make handoff-integration`` and ``make
handoff-integration-signoff`` were not run, because they build the layouts.
The first ``handoff-integration-one`` call for the base was made without the
``HANDOFF_*`` variables. Its view rules then pointed at ``build/layout``, and
make synthesized the base and laid it out again in that build folder. The DEF,
database and netlist that it wrote were byte for byte those of run r006 (DEF
``5c3bd45b...``), and the rebuilt files were removed, the base's views written
again from the copy of run r006 and every base figure above taken afterwards.
The base needs those variables on every call unless its routed layout lies in
``build/layout``.

The clock pin loads hold for the hand-off constraints' driver,
``sg13g2_buf_8``. A chip that drives the clock pins otherwise meets the
resistive wire with an error of its own, which was not measured. The model's
clock pins state the effective load only, so a chip's check of the load on its
clock drivers must take the whole capacitance from the SPEF. The falling load
is scaled, not measured. The rest of the ideal-ramp error in the model's clock
arcs is not corrected but lies within the 7 ps above. The capture and shift
modes and the typical corner were not read at the top, and the SPEF, netlists
and GDS not in a chip-level run.
