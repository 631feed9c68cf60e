r024: the four-lane derivative's first sign-off
===============================================

The derivative's layout of runs r022 and r023 (commit cd892f8, routed DEF
SHA-256 beginning bdec87a4, GDS fdafa744) was signed off once as a whole with
its bench patch of run r021 (commit 4bea91b, the specification's section
added), eight cores, with the figures written to ``runs/signoff.csv``::

   signoff run signoff/dalyan_dep4.toml -j 8 --record
   SIGNOFF PASS dalyan_dep4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 53 minutes. No check failed, so no row went into the pending
list. It was not a release run: the derivative's views and release follow in
a later pass.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.440
     - +1.938
     - +2.424
     - +0.171
     - +0.100
     - +0.055
   * - capture
     - +4.709
     - +5.699
     - +6.245
     - +0.171
     - +0.100
     - +0.055
   * - shift
     - +4.709
     - +5.699
     - +6.245
     - +0.171
     - +0.100
     - +0.055

TNS is 0 in every mode and corner. The worst setup path lies inside lane 3's
filter (``middle_residual[50]`` to ``filter_high[46]``), and the worst hold
path is the histogram spine's data into lane 0's first SRAM
(``u_dispatch.g_band[0].band_data[34]`` to ``A_DIN[34]``) at the fast corner.

.. list-table:: Other figures of the run
   :header-rows: 1

   * - Figure
     - dalyan_dep4
     - Limit or target
   * - Die
     - 2,245.44 x 1,735.02 um, 3,895,883 um2
     - at most 4,110,000 um2
   * - Synthesized cells, buffers and ties aside
     - 65,727
     - at most 99,000
   * - Placed cells, cell area
     - 80,827, 1,443,593 um2
     - planned 80,827 within 5%
   * - SRAMs
     - ten, 590,274 um2
     -
   * - Utilization (sign-off's figure, keep-out counted)
     - 53.4%
     -
   * - Cycles a pixel on the dense workload, pixel rate
     - 48.00, 2.918 Mpixel/s
     - at most 48.3, at least 2.9
   * - ``clk`` register skew (sign-off), clock latency
     - 0.275 ns, 2.002 ns
     - 0.35 ns (specification)
   * - Port register skew, worst
     - 0.156 ns (capture)
     - 0.5 ns func, 1.2 ns capture and shift
   * - Clock slew at the register pins, typical
     - 61.9 ps
     - 150 ps
   * - Static IR drop
     - VDD 0.080%, VSS 0.134%
     - 3% per rail
   * - Power on the workload, typical corner
     - 95.50 mW (clock 21.37, registers 43.36, logic 6.32, SRAMs 24.44)
     -
   * - Wire, vias
     - 4,841,049 um, 638,887
     -
   * - DRC, router violations, antennas, LVS
     - 0, 0, 0, clean
     - 0
   * - Coverage, lines and branches
     - 100%, 99.65%
     - at least 90%
   * - Mutants, all and control
     - 28 of 30 (93.3%), 17 of 20 (85%)
     - at least 85% and 70%

Power is 95.50 mW against the base's 77.97 mW at the same clock (the base's
groups as run r014 read them: clock tree 15.99, registers 35.84, logic 5.39,
SRAMs 20.74 mW). Registers, logic and SRAMs grow by 21%, 17% and 18%, about
as the fourth lane and the second change's fifth pass add to them, and the
clock tree by 34%, with the larger core and the tree's 300 um spacing.

The mutant check's survivors are 0 and 14 (all) and 94, 103 and 104
(control). Run r021 compares them with the second change's and takes up
survivors 0 and 104.

The project's own checks on the same layout (``make dep4-checks``, run r023)
pass, and ``make dep4-selftests`` sees each fail on its bad input. Not run
here: the derivative's hand-off views and their chip-level reading, and a
run with the release bars.

.. image:: r024_dalyan_dep4_final.png
   :width: 640
