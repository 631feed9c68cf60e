r016: the grade's clock slew on sign-off's extraction, and the clock fix stage
==============================================================================

Run r014 left the grade's own clock slew check at 175.7 ps at the slow corner,
on the router's extraction, whose vias have a tenth of the technology LEF's
cut resistance. The check now reads the extraction that sign-off makes:
OpenROAD's extractor with the kit's rules on the routed DEF, every cut layer
at its LEF resistance, and the slow and fast corners as the typical
extraction with 1.12 and 0.88 times its capacitance. That extraction of the
grade equals sign-off's typical SPEF line for line; the router's own, with the
same rules and cut resistance, read 579.1 pF of net capacitance against
565.4 pF. The check also fails unless the extraction's record of its cut
resistance equals the LEF's, and its self-test gained that case (an
extraction of the router's database with its 2 ohm vias), which fails as
expected along with the three earlier cases.

Measured again on that extraction (commit 04c5d43, routed DEFs of release
1.1), the worst clock tree pin reads:

.. list-table:: Worst clock tree pin, every mode (ps)
   :header-rows: 1

   * - Layout
     - Slow
     - Typical
     - Fast
     - Pins over 150 ps, slow
     - Register clock pins, slow
   * - Base (DEF 5c3bd45b)
     - 165.1
     - 115.0
     - 88.0
     - 52
     - 96.6
   * - eco2 (DEF efa9c501)
     - 165.7
     - 112.3
     - 87.8
     - 58
     - 97.7
   * - Grade as routed (DEF 7726b10d)
     - 218.3
     - 175.7
     - 150.6
     - 54 (2 typical, 1 fast)
     - 82.4

The base and eco2 trees are frozen under the late changes and were built
before the limit was set, so their figures are recorded in the
specification's clocking section and not held to 150 ps.

Cause
-----

The grade's 54 pins sit on 14 nets, read one by one on the slow extraction
(driver, sinks, routed length, bounding box of the pins):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Wire
     - Cause
   * - ``clknet_0_clk``
     - root ``buf_16``, 142 ps out
     - 7 buffers over 800 x 623 um
     - 1,699 um
     - the root drives 0.31 pF; worst sink 218 ps
   * - ``clknet_1_0__f_clk``, ``clknet_leaf_2_clk``
     - ``buf_16``
     - 5 and 6 buffers
     - 1,663 and 1,658 um
     - long top nets
   * - ``clknet_1_1_0_clk``, ``clknet_4_1_0_clk``, ``clknet_7_52__f_clk``
     - ``buf_8``, 144 to 163 ps out
     - 3 to 7 buffers
     - 924 to 1,078 um
     - weak driver; the last runs 1,017 um in a 56 x 159 um box, round the
       west end of the second lane 2 SRAM
   * - ``clknet_0__000626_`` and three like it
     - ``buf_4`` behind a lane 2 slot gate, 154 to 165 ps out
     - 4 or 5 ``buf_8``
     - 358 to 419 um
     - weak driver
   * - ``clknet_0__000584_``, ``clknet_0__000591_``,
       ``clknet_5_8__f__000587_``
     - ``buf_16`` behind a relink gate
     - 3 to 6 buffers on both sides of the store and lane 2 SRAM row
     - 1,197 to 1,528 um
     - the wire runs round the SRAM row's west end; worst sink 206 ps
   * - ``_000588_``, ``_000591_``
     - relink row gate ``slgcp_1``
     - one ``buf_16`` 46 and 56 um away
     - 47 and 56 um
     - the gate's weak output, 157 and 161 ps

Fix
---

A clock fix stage (``flow/clock_fix.tcl``) now finishes the grade's layout on
its routed database, which is saved first as a stage of its own
(``routed.odb``). It measures every clock pin at the slow corner on the
router's extraction with the LEF's cut resistance, fixes each net over 140 ps
by its cause, legalizes only the new and changed cells, routes their nets
again and measures again, for up to three rounds. A clock gate's buffer moves
beside the gate. A weak tree buffer is made one size stronger (a buffer behind
a gate stops at ``buf_8``). A long net is split: the sinks farther from the
driver, counted along the wire's way round any SRAM block, get a copy of the
driver on the same net where that net belongs to the tree and has room below
the fanout limit, or a repeater halfway along the way where the net is behind
a gate. The root gets a level of two buffers, which every sink shares. The
fixes speed some branches up and slow others, so the stage then holds back
every branch whose registers all come more than 0.27 ns before the latest
register by a ``buf_4`` ahead of its highest such cell, and times again, in
passes; slew rounds and skew passes go in turn up to three times.

The stage was developed on a copy of the routed database, a run of about 75 s
each. The forms that failed:

.. list-table::
   :header-rows: 1

   * - Form of the split
     - Result (the stage's own measure)
   * - A copy of the driver on its input net everywhere
     - copies behind gates and the port loaded them: 1,613 ps at a gate
       output, hold -0.898 ns
   * - A new level under every long net
     - slew met, clk register skew 0.815 ns, hold -0.335 ns
   * - Copies at half size behind gates
     - the copies' wires loaded the gates' outputs: 1,206 ps
   * - A repeater for the far sinks, placed on the straight line
     - slew met, skew 0.598 ns: the far group was chosen without the SRAM
       rows, and a repeater landed on the wrong side
   * - The way round SRAM blocks, copies where the net has room
     - slew met, skew 0.483 ns
   * - A copy of the relink gate for the far sinks
     - 435 ps on the long clock wires to the gate copies
   * - Wide wires (twice the width and spacing) before any split
     - 288 ps on the SRAM row crossing, which the wider wire took no shorter
   * - The last form with one early branch held back a pass
     - skew 0.309 ns after 60 passes, 3 pins over 140 ps

The final form (skew passes that hold back every early branch at once, in
turn with slew rounds) met both in three turns: 0 pins over 140 ps, skew
0.269 ns on the stage's measure. It added 280 clock buffers: 18 for splits and
the root's level, 262 to hold back early branches, and moved two buffers
beside their gates; no wire but those of the changed nets was touched.

Result
------

``make grade-layout THREADS=8`` at commit 60e1030 rebuilt the grade's routed
database byte for byte (DEF 7726b10d) and gave the final DEF 8fc10643. ``make
grade-checks`` then passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r014)
     - After
   * - Worst clock tree pin on sign-off's extraction, slow / typical / fast
     - 218.3 / 175.7 / 150.6 ps
     - 138.3 / 117.2 / 103.6 ps
   * - Pins over 150 ps
     - 54
     - 0
   * - clk register skew, slow (layout figures check)
     - 0.234 ns
     - 0.237 ns
   * - hclk register skew, slow
     - 0.016 ns
     - 0.017 ns
   * - SRAM clock branches before the clk registers' mean
     - 0.544 to 0.739 ns
     - 0.583 to 0.744 ns
   * - clk mean insertion delay, slow
     - 1.545 ns
     - 1.578 ns
   * - Placed cells
     - 68,356
     - 68,636
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The register clock pins read at most 82.3 ps (82.4 ps before). The worst pin
of ``hclk`` reads 129.0 ps, at the settings hold gate's output.
The scan shift (10,724 flops in eight chains), the four-state reset run, the
floorplan check and the layout figures check passed, and the self-tests of
the clock slew check (four cases) and the layout figures check (five cases)
failed as expected.

Sign-off
--------

The layout was signed off in the project folder with ``signoff run
signoff/dalyan_dep160.toml -j 4 --record`` at commit c7823d3 (SIGNOFF PASS
dalyan_dep160: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record), whose figures are the grade's rows of ``runs/signoff.csv``, and with
the release bars in the whole build of run r020 (SIGNOFF PASS dalyan_dep160: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults). Both read the
same routed DEF (8fc10643) and give the same slack.

.. image:: r016_grade_final.png
   :width: 420

.. list-table:: Slack by mode and corner (ns), sign-off command, before (r014) and after
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, before
     - +0.404
     - +1.402
     - +1.684
     - +0.223
     - +0.132
     - +0.048
   * - func, after
     - +0.369
     - +1.379
     - +1.666
     - +0.146
     - +0.077
     - +0.031
   * - capture and shift, after
     - +3.594
     - +4.708
     - +5.327
     - +0.146
     - +0.077
     - +0.031

TNS is 0 in every mode and corner. The worst setup path now runs inside lane 0,
from ``read_tag[15]`` to the filter (+0.368 ns), 35 ps below the settings bank
path that bound before (+0.391 ns now): the skew passes held back the branch
of the launching register (``clock_fix_delay_64``) and not that of the
capturing filter registers.
The worst hold paths run from the dispatcher's band 0 data to the data pins of
lane 0's second SRAM (+0.031 to +0.040 ns at the fast corner), the SRAM's
hold time against a launching branch that the stage made earlier.

Sign-off's own clock figures: clock skew at the port registers 0.268 ns
(0.226 ns before), clock slew at the register pins 53.4 ps (53.4 ps), mean clk
latency 1.686 ns at the slow corner. Power on the workload is 91.35 mW against
89.82 mW, of which the clock tree takes 19.48 mW against 17.96 mW, and the
static drop 0.16% (1.89 mV) against 0.09%.

What was not done
-----------------

- The stage decides on the router's extraction with the LEF's cut resistance,
  which reads about 2.4% more capacitance than sign-off's, and judges the
  slow corner only, which is the worst at every pin here. Its 140 ps aim
  leaves 10 ps to the limit; the check on sign-off's extraction is what
  judges.
- The clk register skew is judged by the layout figures check on the router's
  extraction (0.237 ns), as before; the stage's own measure read 0.269 ns.
