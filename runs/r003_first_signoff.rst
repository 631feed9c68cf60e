r003: first routed layout and whole sign-off
============================================

The base revision, as commit 349606d builds it, was laid out to GDS
with ``make layout`` in 75 s on eight threads and signed off with
``signoff run signoff/dalyan_dep.toml``, every group and every mode, in 39
minutes on eight cores.

.. image:: r003_final.png
   :width: 600

.. list-table:: Flow's own figures by stage (slow / fast corner)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router faults
     - Cells
     - Cell area (um2)
   * - Clock tree
     - 0.708 / 2.320
     - 0.183 / 0.100
     -
     -
     - 64,796
     - 1,191,299
   * - Global route
     - 0.892 / 2.396
     - 0.249 / 0.100
     - 0
     -
     - 65,334
     - 1,195,964
   * - Detailed route, extracted
     - 0.833 / 2.382
     - 0.186 / 0.072
     -
     - 0
     - 65,334
     - 1,195,964

Every check but four passed, and those four failed only on rows of the open
list that no longer failed. The real misses were these lines of the report::

   fail constant_output: 2 constant outputs not listed under [[allow]]: ahb_hreadyout, ahb_hresp
   fail unread_input: 5 unread inputs not listed under [[allow]]: ahb_hsize[2], ahb_htrans[0], ahb_hwdata[29], ...
   fail crossings/capture: clk to hclk: no bound on the paths to u_cdc_settings.acknowledge$_DFF_PN0_/SCE ...
   fail all: 80 % (at least 85), 24 of 30 caught

The constant outputs and unread inputs are those of a zero-wait AHB-Lite slave
with no register bits 31 to 29, and are now listed with that reason. The
capture-mode crossing came from a fix of the run before: a full false path
kept each of ``scan_en``'s two budgets to its own clock's registers and so
left the crossing unbounded. Only the cross-clock hold check is now cut, which
still clears the -0.18 ns hold miss of that run at 320 scan enables, and setup
stays timed at the 40 ns test clocks. The testbench caught two more mutants
after directed peeling cases were added (26 of 30).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - 0.745 / 1.996 / 2.454 ns
   * - Setup slack, capture and shift, slow
     - 4.610 ns
   * - Hold slack, worst (func, fast)
     - 0.056 ns
   * - Clock-pin slew at typical, clock skew, port skew
     - 62 ps, 0.257 ns, 0.159 ns
   * - DRC (main and extra rules), router faults, antennas, LVS
     - 0, 0, 0, clean
   * - Power on the sustained workload, typical corner
     - 78.0 mW (clock 16.0, macros 20.7)
   * - Static IR drop
     - 0.07% (0.87 mV), fed over all TopMetal1 supply pins
   * - Die, core
     - 2,051.04 x 1,587.60 um, 2,030.88 x 1,564.92 um
   * - Placed cells, synthesized logic cells
     - 65,334, 53,061

The IR figure feeds the grid over every TopMetal1 strap, as the chip's
TopMetal2 grid will. It shows the block's own share of the 3% and nothing of
the chip's.

The layout figures check (``make check-layout-figures``) failed on the placed
cell count, 65,334 against the planned 33,000, which stays open.
