r029: hand-off views of the derivative and the chip-level reading in every mode
================================================================================

This run adds the four-lane derivative's hand-off views, gives every level
timing models of the capture and shift modes and reads all four views at the
chip-level top of the integration notes in the three modes at the slow and
fast corners. Until now the reading covered the func mode only, because the
timing models were written from the func-mode constraints. Nothing was laid
out again: the routed DEFs are those of the released layouts and of the
derivative's first sign-off (base ``5c3bd45b``, eco2 ``efa9c501``, grade
``8fc10643``, dalyan_dep4 ``bdec87a4``), checked by SHA-256 after the run.

The steps ran at commit 74a62b9 in the project's build folder, at eight
threads::

   make handoff-integration THREADS=8        (11 min 45 s, with the slack runs)
   make handoff-checks THREADS=8             (70 s once the views were made)
   make handoff-integration-table

``make handoff-checks`` makes the views, runs the reading and then the
self-tests of the views' checks and of the reading on each view. ``make
signoff`` now runs it after the project's checks, against its own sign-off
runs of each level in place of the slack runs.

Timing models of the test modes
-------------------------------

Each mode now has its own timing model at each corner, written in a session
of its own with one corner loaded from that mode's hand-off constraints. The
func model keeps its name (``dalyan_dep_<corner>.lib``), and the others are
``dalyan_dep_capture_<corner>.lib`` and ``dalyan_dep_shift_<corner>.lib``. The
capture model has setup and hold arcs on ``scan_en``, which the func and shift
models hold constant, and ``rst_n`` is timed against ``clk`` in both test
modes, since the synchronizer is bypassed there. The corner check passes for
each mode (436 arcs, each faster at each faster corner).

Two lines of the test-mode constraints were new to the reading's parser: the
load on ``[all_outputs]`` and the hold exceptions of ``scan_en`` between the
two clocks. The first is read like the other loads. The second names only the
clocks and the port, so it is kept at the top, and the parser checks that both
clocks exist. Each has a self-test case (a capture model without the arcs of
``scan_en``, and capture constraints whose exception names a clock
``hclk2``).

The whole run of a late change also reads the layout that it changes, for its
frozen checks, so a sign-off report of eco2 names two DEFs. The reading now
finds the views' layout by its path among the run's inputs and fails when the
run did not read it there (new self-test case) or read other content under
it.

Results
-------

.. list-table:: Chip-level reading, 2 corners in each mode
   :header-rows: 1

   * - View
     - func
     - capture
     - shift
     - Inputs against sign-off
     - Outputs, least margin to their bound
   * - base
     - pass, 23 groups
     - pass, 26 groups
     - pass, 24 groups
     - within 3 ps, ``rst_n`` 19 ps
     - 32 ps (``scan_out_hclk`` setup, slow)
   * - eco2
     - pass
     - pass
     - pass
     - within 3 ps, ``rst_n`` 19 ps
     - 29 ps (``ahb_out`` setup, slow)
   * - dalyan_dep160
     - pass
     - pass
     - pass
     - within 7 ps, ``rst_n`` 6 ps
     - 29 ps (``scan_out_hclk`` hold, slow)
   * - dalyan_dep4
     - pass
     - pass
     - pass
     - within 9 ps, ``rst_n`` 13 ps
     - 31 ps (``hist_ready`` setup, slow)

::

   integration dalyan_dep4 func slow_1p08V_125C: PASS, 23 group checks, 0 faults
   integration dalyan_dep4 capture slow_1p08V_125C: PASS, 26 group checks, 0 faults
   integration dalyan_dep4 shift fast_1p32V_m40C: PASS, 24 group checks, 0 faults

All 24 readings pass. The capture and shift modes read differences of the
same size as the func mode, and ``scan_en`` in the capture mode agrees with
sign-off within 5 ps. The derivative's ``hist_in`` hold at the slow corner,
9 ps below sign-off, is the largest input difference of the four views and
lies inside the 35 ps tolerance, beyond the 7 ps that the table lookup gave on
the other views in run r017. Its cause was not traced.

.. list-table:: The derivative's views
   :header-rows: 1

   * - Check
     - Result
   * - Constraints, each mode and corner
     - inputs within 0.1 ps, outputs up to 108 / 68 / 42 ps lower (slow /
       typical / fast), spread 200 / 127 / 87 ps
   * - Timing models
     - 436 arcs in each mode, clock-to-output median 3.028 / 1.877 / 1.250
       ns in the func mode
   * - ``rst_n`` bound
     - setup 1.731 ns at the smallest slews, slow, synchronizer worst
   * - Clock pin loads, slow
     - ``clk`` 0.0346 of 0.0369 pF, ``hclk`` 0.0383 of 0.0414 pF
   * - Abstract
     - 242 signal pins as in ``dalyan_dep4/pin_order.txt``, 6 layers
       closed, keep-out open
   * - Mean clock arrival, slow
     - ``clk`` 1.902 to 2.102 ns, ``hclk`` 1.031 to 1.140 ns

The derivative's views took 77 s from an empty folder. Its clock arrivals are
0.22 to 0.38 ns later than the base's at the slow corner, as its trees span a
larger core.

Self-tests
----------

Each view's ``make handoff-selftest`` (10 cases) and ``make
handoff-integration-selftest`` (11 cases) failed every broken copy on its own
fault: 84 ``ok`` lines, no ``MISS``. Before the reading took the layout by
its path, ``make handoff-checks`` against the whole sign-off runs failed on
eco2 (``the run names 2 layouts, not one``), and on the base, whose folder in
the project's build had no report, with ``no sign-off report``. Both are the
faults that the reading should name, and the first led to the change above.

Not run
-------

The typical corner is not read at the top. The SPEF and netlist views have not
been read by a chip-level run, and no abstract has been placed in a chip
floorplan. The test-mode models were not compared with the block's flat
timing beyond the reading against sign-off.
