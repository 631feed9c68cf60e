Dalyan-DEP integration notes
============================

Dalyan-DEP is placed in the chip as one flat hard block of 2,051.04 x 1,587.60
um in IHP SG13G2. It contains three peeling lanes and eight SRAMs (six
``RM_IHPSG13_1P_64x64_c2_bm_bist`` in the lanes and two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` in the candidate store), runs on one supply
pair, ``VDD`` and ``VSS``, and uses every layer from Metal1 to TopMetal1.
TopMetal2 is left to the chip. Its ports and their behaviour are given in the
Dalyan-DEP interface, and its floorplan and clocking in the Dalyan-DEP
specification, section Floorplan.

Revisions
---------

The block has three revisions on one layout. The two late changes are applied
to the routed base layout as engineering changes, with the pins, the power
grid, the clock tree and the placement of unchanged cells frozen.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 14 26 30 30

   * - Revision
     - Stepping
     - Contents
     - State
   * - base
     - first stepping
     - the block as specified
     - signed off (run r006)
   * - eco1
     - none
     - amplitude floor of the first late change
     - a step towards eco2, signed off (run r007)
   * - eco2
     - next stepping
     - both late changes
     - signed off (run r008)

The base revision is taken for the first stepping. The eco2 revision carries
both changes and is taken for the next stepping. The eco1 revision is never
handed off for a stepping of its own. The speed grade dalyan_dep160 has the
eco2 revision's function on a layout of its own, and section Speed grade
dalyan_dep160 gives what differs for it. The four-lane derivative dalyan_dep4
has that function with four lanes on a larger outline of its own, and section
Four-lane derivative dalyan_dep4 gives it. From release 1.4 the derivative's
stepping carries spare cells, and dalyan_dep4_metal is a change of its
function made in the metal layers of that stepping alone, given in section
Metal-only change dalyan_dep4_metal.

Power
-----

The block's supply pins are the TopMetal1 straps of its grid. They run north to
south, 2.2 um wide, with ``VDD`` and ``VSS`` alternating so that each net has a
strap every 75.6 um, 27 straps of each. They span the core from about y = 11 um
to y = 1,577 um, and the seven straps east of x = 1,790.96 um start at y =
264.62 um, above the keep-out. The chip's TopMetal2 grid crosses them east to
west and connects with TopVia2 at the crossings. Below TopMetal1 the block's Metal5
straps and Metal1 rails are its own, and the SRAMs' ``VDDARRAY!`` is joined to
``VDD`` inside the block.

The specification allows a static IR drop of 3% per rail from the chip's supply
to any cell, and the drop of the block adds to that of the chip. With every
TopMetal1 strap held at the supply, the block's own drop is 0.07% at 78.0 mW
on the sustained workload at the typical corner (run r006). The chip
may therefore take up to 2.93% per rail down to the TopMetal1 straps. This
share assumes that the chip connects every strap. A chip grid that leaves
straps unconnected raises the block's own drop, and that case has not been
analysed.

The grade dalyan_dep160 has the same straps. At 160 MHz it takes 89.8 mW on
the same workload, and its own drop is 0.09% (1.13 mV, run r014), which leaves
the chip 2.91% per rail.

Keep-out and routing over the block
-----------------------------------

The keep-out for the chip's process monitor and temperature sensor lies in the
south-east corner, beside the detector bias. In block coordinates it is the box
from (1,790.96, 0) to (2,051.04, 261.34) um, the 250 x 250 um corner of the core
extended to the die edges. Obstructions on every layer from Metal1 to TopMetal1
keep the block's cells, rails, straps and wires out of it, and the abstract
leaves it open on every layer, so that the chip places its monitor and sensor
there. The block keeps its cells 20 um away from the box, but its
rails, straps and wires may end at the box edge, so the chip's shapes inside
must keep the layer's spacing to that edge.

Over the rest of the block the chip may route on TopMetal2 only. The abstract
closes Metal1 to TopMetal1 over the whole die except the keep-out.

Pins
----

Every signal pin sits on the die edge at the place that the pin order gives
(``flow/pin_order.txt``, copied with the views). Each line gives the edge, the
order along it from the low coordinate, the port, the layer and the pin center
in um. The pin order is the same for every revision. Buses run from bit 0 at
the low coordinate, in the order of the table below.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - North, over the center channel
     - Metal2
     - ``hist_data[31:0]``, ``hist_ready``, ``hist_sof``, ``hist_valid``,
       ``clk``, ``rst_n``, ``hist_data[63:32]``
   * - East, within the relink band
     - Metal3
     - ``ret_data[31:0]``, ``ret_last``, ``ret_ready``, ``ret_valid``,
       ``ret_data[63:32]``
   * - West, at lane 1's band
     - Metal3
     - ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_haddr``, ``ahb_hwdata``
   * - South, below the center channel
     - Metal2
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``

Clocks and resets
-----------------

Both clocks enter as pins of their own and are buffered inside the block. The
chip drives them as the modes below require, and never pulses them together in
the test modes.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 24 18 18 30

   * - Clock
     - Pin
     - func
     - capture, shift
     - Mean arrival at the registers, early to late (slow / typical / fast)
   * - ``clk``
     - north, Metal2, x = 1,032.00 um
     - 7.14 ns
     - 40 ns
     - 1.682 to 1.859 / 1.074 to 1.187 / 0.732 to 0.809 ns
   * - ``hclk``
     - west, Metal3, y = 367.50 um
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 0.687 to 0.760 / 0.440 to 0.487 / 0.299 to 0.331 ns

The arrivals were measured by the base's hand-off in run r017 on the routed
layout of run r006, with sign-off's extraction at each corner. They are
also in the clock tree arcs of the timing models, and the chip's clock tree
must allow for them. The SRAM clock pins are reached 0.4 to 0.8 ns before the
registers' mean at the slow corner, as the specification's floorplan section
states.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Pin
     - Required from the chip
   * - ``rst_n``
     - north, beside ``clk``
     - Asserted asynchronously. In the func mode it is released through a
       two-stage synchronizer on ``clk`` inside the block. In the test modes
       ``test_mode`` bypasses the synchronizer, so the tester must drive it in
       step with ``clk``.
   * - ``hresetn``
     - west, beside ``hclk``
     - Asserted asynchronously and released synchronously to ``hclk``, as
       AHB-Lite requires. The block has no synchronizer for it, so the chip's
       reset controller must release it within the 9 ns input budget.

Each reset must stay asserted for at least 8 ``clk`` cycles and at least 4
``hclk`` cycles, whichever is longer. That is 80 ns in the func mode and 320 ns
in the capture and shift modes. The reasons are given in the Dalyan-DEP
interface, section Resets.

Port budgets
------------

The budgets below are the time outside the block, and count from the mean
clock arrival at the block's registers, so the block absorbs its own clock
insertion delay. The hold budget is 0 ns for every port. The constraints also
set the drivers and loads that the budgets were met with.

.. list-table:: Budgets in the func mode
   :header-rows: 1
   :widths: 38 10 16 16 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``hist_valid``, ``hist_sof``, ``hist_data``
     - ``clk``
     - 2.9 ns
     -
     -
   * - ``hist_ready``
     - ``clk``
     -
     - 3.2 ns
     - 10 fF
   * - ``ret_ready``
     - ``clk``
     - 3.6 ns
     -
     -
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - ``clk``
     -
     - 3.9 ns
     - 40 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1.785 ns
     - 1.785 ns
     - 20 fF
   * - ``ahb_`` inputs, ``hresetn``
     - ``hclk``
     - 9.0 ns
     -
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 10.0 ns
     - 20 fF
   * - ``scan_en``, ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 5.0 ns
     - 5.0 ns
     - 20 fF

The budgets were met with every input driven by ``sg13g2_buf_2`` and each
clock by ``sg13g2_buf_8``. In the func mode ``rst_n`` has no budget on ``clk``.
It is bounded to 7.14 ns from the pin to the synchronizer and has no hold
check, because its release is synchronized inside the block. The bound ignores
clock latency, and the chip must time it the same way, with the maximum delay
of the hand-off constraints (``set_max_delay 7.14 -ignore_clock_latency -from
[get_ports rst_n]``) and not with an input delay on ``clk``. In the capture and
shift modes every port has 10 ns in and out, a quarter of the 40 ns period,
with a load of 20 fF. ``scan_en`` carries a
budget on each clock and must be held steady across the edges of both.

``ahb_hreadyout`` is tied high and ``ahb_hresp`` low. ``ahb_hsize[2]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:29]`` are not read.

Port timing at a chip-level top
-------------------------------

The hand-off views are read together as a chip would read them by ``make
handoff-integration``, in each of the three modes at the slow and fast
corners. A flop-free top, ``dalyan_dep_top``, instantiates the block once as
``u_block`` and wires each of its ports straight to the block pin of the same
name. The block is given by its abstract and the timing model of one mode and
corner, the port drivers by the cells' Liberty of that corner, and the
constraints are the plain hand-off constraints of that mode and corner, read
at the top unchanged except for the 14 crossing exceptions that name the
block's own registers. Those match nothing at the top, and the model has no
path that they would cut. The two hold exceptions of ``scan_en`` between the
clocks in the capture and shift modes name only clocks and the port, and are
kept. The router's timer then gives every port its worst setup and hold slack,
and the worst of each port group is compared with sign-off's port slack of the
same revision, mode and corner.

Sign-off's figure for a group is the least slack among the paths of its timing
table that start at an input of the group or end at an output of it. The table
keeps the worst path of each endpoint only, so a port path that ends at a
register whose worst path starts elsewhere is not in the figure, and the figure
can read higher than the port's own worst.

The check fails on a pin that the abstract, the model and the pin order do not
all have, on a direction that they disagree on, on a pin that its constraints
time but the model gives no arc, on a pin that the top leaves unconstrained, on
a line of any input that it cannot read, on a timer warning other than the one
for the two tied outputs, on a missing sign-off report or one of another layout
than the views', and on a group slack outside the tolerance below.
``make handoff-integration-selftest`` gives it eleven broken inputs (a model
without the arcs of ``ret_last``, a capture-mode model without the arcs of
``scan_en``, an abstract with ``hist_sof`` renamed, constraints with an
unknown command, capture-mode constraints whose ``scan_en`` exception names an
unknown clock, a model with the return output of least slack 0.5 ns late,
constraints without the port delays of ``ret_ready``, a cut timer output, a
missing and a stale sign-off report and one that names the layout under
another path), and each must fail on its own fault.

Tolerance
~~~~~~~~~

Both analyses time the same netlist with the same cells and constraints. Three
effects make them differ without a fault in the views.

* Parasitics. When the views carried the router's own extraction, the input
  slacks of the block's flat netlist on the views' parasitics lay within 27 ps
  of sign-off's in both revisions at both corners (run r010). The views now
  carry sign-off's extraction, whose typical file equals sign-off's in every
  line but the date on all three layouts (run r017), so this part is held in
  reserve.
* Table lookup. The model's arcs are tables at fixed slews and loads. Timed
  without derates, the top and the block's flat netlist on the views'
  parasitics and constraints agree within 8 ps in every port group (base, slow
  corner). With the clock pins' load of section Hand-off views, every input
  group lies within 7 ps of sign-off at both corners of all three layouts (run
  r017).
* Clock reconvergence at the outputs. Sign-off counts the output delays from a
  register near the mean clock arrival and earns back the derate on the part of
  the tree that this register shares with the output register. The model counts
  from the clock pin and earns nothing. The credit is at most the early to late
  spread of that register's arrival, which is the spread of the mean that the
  hand-off constraints state (0.178 ns on ``clk`` and 0.073 ns on ``hclk`` at
  the slow corner of the base).

The tolerance is therefore 35 ps either way for every group, the sum of the
first two, and an output group may in addition read lower than sign-off by the
spread of its clock. Both figures were measured in run r010, and no allowance
is made for an error of the model.

The parasitics part holds only while the views' wires have sign-off's
resistance and capacitance at each corner. Sign-off's corner parasitics were
compared net by net with its typical ones on all three layouts (run r015).
Every capacitance is 1.12 times the typical one at the slow corner and 0.88
times at the fast corner, and every resistance is the same at all three
corners. The views' slow and fast files therefore scale the capacitance by
those factors and keep the resistance. The typical extraction itself must match
as well. The routed database carries the via resistance of the layout flow's
wire estimates, a tenth of the technology LEF's cut resistance (2 against 20
ohm for ``Via1`` to ``Via4``), while sign-off extracts with the LEF's values,
so every cut layer is set to its LEF value before extraction. The router's own
extraction, given the same rules and cut resistance, still read 2.4% more
capacitance than sign-off's (566.9 against 553.4 pF on the base, median ratio
1.066 per net, run r017), because its extraction engine differs from
sign-off's. The views therefore take the extraction that sign-off makes
(section Hand-off views), and on base, eco2 and the grade their slow, typical
and fast files have sign-off's capacitance and resistance on every net (ratio
1.0000 in total and at the 5% and 95% points, run r017).

Results
~~~~~~~

The tables below are from run r029 (``make handoff-integration`` in every mode
at the slow and fast corners, on the released layouts). They are rewritten
from the last comparison by ``make handoff-integration-table``.
Sign-off's figures come from a slack run of the sign-off command that make
keeps in ``build/integration/signoff_<variant>`` and repeats when the
revision's layout or constraints change. ``INTEGRATION_SIGNOFF_<variant>`` can
name another folder of the sign-off command instead, and ``make signoff`` names
its own run of each level. The check fails with ``no sign-off report`` when the
folder has no report, with ``read no layout`` when the run did not read the
views' layout at its path, and with ``timed another layout`` when that layout
differs from the views'. A late change's run also reads the layout that it
changes, for its frozen checks, which is why the layout is found by its path.

.. include:: integration_slacks.inc

Every group of both revisions lies within the tolerance in every mode at both
corners. The input groups differ from sign-off by at most 3 ps and ``rst_n`` by
at most 19 ps, and the output groups read 31 to 180 ps lower, within the spread
of their clocks. The capture and shift modes read differences of the same size
as the func mode, because their paths through the ports are largely the func
mode's with a 40 ns clock. ``scan_en`` in the capture mode, the one group that
only those modes time, agrees with sign-off within 5 ps, and ``rst_n``, which
those modes time against ``clk``, within 4 ps. ``ahb_out`` setup at the slow corner, the group nearest its
bound, reads 0.074 ns (base) and 0.079 ns (eco2) lower than sign-off against
an allowance of 0.107 and 0.108 ns. With the router's own extraction it read
0.108 and 0.116 ns lower and failed (run r015), because the larger capacitance
made the slowest read data path about 30 ps slower than on sign-off's
parasitics.

The models' clock pins carry the load at which the hand-off constraints' clock
driver has its delay on the extracted wire from the clock port to the root of
the tree. That wire is long and resistive, so the driver sees less than its
whole capacitance, while a top drives the pin's capacitance as one lumped load.
With the whole capacitance on the pins, the top clocked the block later than
sign-off by 9.5 ps on ``clk`` and 18 ps on ``hclk`` at the grade's slow corner,
every input read 12 to 24 ps more setup slack and 17 to 27 ps less hold slack
than sign-off, and ``ahb_out`` setup came within 2 ps of its bound (run r017).
The load is found for each clock pin in the model's own session and corner. It
is the rising one, and the falling load keeps its share of the pin's
capacitance. The table lookup itself was exact within 0.1 ps at ``scan_in[5]``,
and the remaining difference of the arcs, which are written with an ideal input
ramp at the clock pin, lies within the 7 ps above.

The models carry the derate of the constraints in their setup and hold checks.
The chip's derates act on delay arcs, the clock tree and clock-to-output arcs
of the model included, but not on timing checks. A model written without
derates therefore lost the 5% on the block's own data path from each input and
on its capture clock, and read 0.01 to 0.17 ns more input slack than sign-off.
The model is now written with the derates, which the writer applies to the
checks alone, so the chip derates every delay arc once. Against a model of the
same layout written without derates, the setup and hold arcs of the base grow
by 0.04 to 0.17 ns at the slow corner and the smallest slews, the minimum
period of ``clk`` from 6.07 to 6.46 ns, and no clock tree or clock-to-output arc
changes (run r010).

The bound of ``rst_n`` ignores the clock latency. A model written with
propagated clocks subtracts the clock insertion delay from its setup arc, so the
top gained that delay (1.79 ns at the slow corner). The arc of ``rst_n`` is
therefore taken from a second model, written in the same session with ideal
clocks, and is the pin's path to the synchronizer with its derate plus the
flops' check time (1.84 ns at the smallest slews, slow corner). Read with the
maximum delay of the hand-off constraints, it gives sign-off's bound. Timed
instead against an input delay on ``clk``, it would be pessimistic by the
clock insertion delay.

The maximum delay bounds every path from ``rst_n``, also those that end at a
pin without a timing check, while the model only has arcs to registers and
SRAMs. The hand-off therefore times the ideal-clock session's worst path from
each bounded input to any endpoint and to a register or SRAM, and adds the
difference to every value of the input's setup and recovery arcs. In the base
and eco2 revisions the synchronizer is the worst endpoint and nothing is
added. In the grade the input of the test-mode reset multiplexer
(``_048204_/A1``) lies beyond it, and 0.225 ns is added at the slow corner.
The difference is taken at one input slew and applied to the whole table.

Not checked here: the typical corner (the check runs the slow and fast corners
only), the SPEF and netlist views, and the abstract's shapes, which the
abstract's own check covers. ``make signoff`` runs the check on every level
with its self-tests (``make handoff-checks``).

Scan and test mode
------------------

The block has full scan in eight chains of ``sg13g2_sdfrbp`` flops. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are clocked
by ``clk`` and chain 7 by ``hclk``, and no chain crosses between the clocks.
The clock gates take ``scan_en`` on their test enable.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``, ``hclk``
   * - func
     - 0
     - 0
     - 7.14 ns, 20 ns
   * - capture
     - 1
     - free
     - 40 ns each, never pulsed together
   * - shift
     - 1
     - 1
     - 40 ns each, never pulsed together

.. list-table:: Scan chain lengths in flops
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - Revision
     - Chain 0
     - Chains 1 to 6
     - Chain 7
     - Source
   * - base
     - 1,477
     - 1,478 each
     - 342
     - run r003, ``make check-scan``
   * - eco1
     - 1,477
     - 1,482, 1,482, 1,481, 1,479, 1,478, 1,478
     - 350
     - run r007, ``make eco1-checks``
   * - eco2
     - 1,479
     - 1,496, 1,482, 1,481, 1,479, 1,478, 1,478
     - 351
     - run r008, ``make eco2-checks``

New flops of the late changes join existing chains next to the flop of their
unit nearest to them, so the chains of eco1 and eco2 are longer than the
base's by the flops that each change adds (20 and 17).

SRAM test pins
--------------

No SRAM test pin reaches the block boundary. Each SRAM wrapper ties the
macro's built-in test port inactive (``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` at 0) and holds ``A_DLY`` high, as the SRAM
datasheet asks. The SRAM arrays are outside the scan chains, so a chip-level
memory test cannot reach them except through the block's functional path.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into
``build/handoff/base``, those of the eco2 revision into ``build/handoff/eco2``,
those of the speed grade into ``build/handoff/dalyan_dep160`` and those of the
four-lane derivative into ``build/handoff/dalyan_dep4``. ``make handoff-one``
writes one revision's views from its routed layout and its constraints::

   make handoff-one HANDOFF_LAYOUT=build/eco2/layout HANDOFF_DIR=build/handoff/eco2 \
     HANDOFF_CONSTRAINTS=build/eco2/constraints

The eco2 constraints are the patched copy that ``make eco2`` writes.

.. list-table:: Views
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents and how it is made
   * - ``dalyan_dep.gds``
     - the routed GDS with the cells' and SRAMs' layouts, copied
   * - ``dalyan_dep.lef``
     - abstract of the block, written by the router with every used layer
       closed over the die, then opened over the keep-out. Signal pins on
       Metal2 and Metal3, ``VDD`` and ``VSS`` on TopMetal1
   * - ``dalyan_dep.v``, ``dalyan_dep.pg.v``
     - routed netlist without fill cells, without and with supply connections
   * - ``dalyan_dep_<corner>.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``dalyan_dep_<corner>.lib``
     - timing model of the block at each corner, func mode
   * - ``dalyan_dep_capture_<corner>.lib``, ``dalyan_dep_shift_<corner>.lib``
     - timing models of the capture and shift modes at each corner
   * - ``dalyan_dep_<mode>_<corner>.sdc``
     - constraints of ``func``, ``capture`` and ``shift`` at each corner, in
       plain SDC
   * - ``pin_order.txt``
     - the pin order, copied

The parasitics are the extraction that sign-off makes, and the clock slew
check reads the same files (``scripts/parasitics.mk``). The routed DEF is
extracted once, in one thread, with the kit's OpenRCX rules, which give the
typical corner, after every cut layer is set to the resistance of the
technology LEF. The slow and fast files scale every capacitance by 1.12 and
0.88 and keep the resistance, which is the corner spread of sign-off's own
parasitics, as section Tolerance derives. The files are made beside the routed
layout (``kit_parasitics/``) and copied into the views. The kit also ships
minimum and maximum rule sets, which its own set-up leaves unused, and they are
not used here.

Each timing model is written in a session of its own with only that corner's
cell and SRAM libraries loaded, from its mode's hand-off constraints without
the driving cells, because a driving cell on the clock pins would be counted into
every arc. The derates stay, and the writer applies them to the setup, hold,
period and pulse width checks only. The clock tree and clock-to-output arcs are
written without them, so the chip derates those as it does its own cells.
``rst_n``, whose bound ignores clock latency, takes its arc from a second model
written with ideal clocks, and the arc is raised to the bound's worst
endpoint, as section Port timing at a chip-level top explains.

The capacitance of each clock pin is not the whole capacitance of the clock
port's net but the load at which the clock's driving cell of the hand-off
constraints (``sg13g2_buf_8``) has the delay that it has on the extracted net.
The model's session times that driver on the routed layout without derates,
and a second session finds the lumped load that gives the same delay. The
rising load is measured and the falling one keeps its share of the pin's
capacitance. The loads of the base are below.

.. list-table:: Clock pin loads of the base's timing models (run r017)
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 0.0519 of 0.0618 pF
     - 0.0435 of 0.0580 pF
     - 0.0348 of 0.0545 pF
   * - ``hclk``
     - 0.0477 of 0.0556 pF
     - 0.0413 of 0.0534 pF
     - 0.0342 of 0.0514 pF

A chip that checks the load on its clock drivers must take the whole
capacitance, which the SPEF gives, because the model's pins state only the
effective part. With a driver other than ``sg13g2_buf_8`` the effective load
differs, and the chip's clock arrival at the block differs from sign-off's by
the driver's error on the resistive net.
The model leaves out the exceptions that name an endpoint. All of them start at
registers of the clock crossings, so no arc of the model is changed by them.
The func model carries no scan or capture timing. The capture and shift
models carry their modes' paths, with ``test_mode`` held at 1 and, in the shift
mode, ``scan_en`` as well, and the chip times its test modes with them and the
test-mode constraints. Those modes bound no input without clock latency, so
their models take no arc from an ideal-clock model. At the fast corner the SRAMs' views are
those characterized at -55 C, the nearest that the kit provides to the cells'
-40 C, as in the layout flow.

The project's constraints count port delays from the mean clock arrival
through a helper of the sign-off command. The hand-off constraints write them
as numbers from the clock pin instead. An input adds the late mean arrival to
its maximum budget and the early one to its minimum, and an output subtracts
the early arrival from its maximum and the late one from its minimum. Every
exception keeps its written reason as a comment above it, and the clocks are
propagated.

Checks
------

``make handoff`` fails unless each check below passes, and
``make handoff-selftest`` feeds each one a broken copy that it must reject.
The figures are from the base's hand-off in run r017, at commit 9606d29 on
the routed layout of run r006.

.. list-table:: Checks of the views
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Rule
     - Result (base)
   * - Constraints, each mode and corner
     - read by the router on the routed layout with no warning. Every
       input's setup and hold slack within 2 ps of that under the project's
       constraints, and every output's the same or lower by at most the early
       to late spread of the clock arrivals
     - inputs within 0.2 ps, outputs up to 72 ps lower (slow), 59 ps
       (typical) and 43 ps (fast)
   * - Timing models, each mode
     - every clock-to-output and clock tree arc faster at each faster corner
     - 436 arcs. Clock-to-output at the smallest slew and load has a median
       of 2.548 / 1.593 / 1.066 ns (slow / typical / fast)
   * - Bounded inputs of the timing models
     - every check arc of an input bounded without clock latency is found in
       the model written with ideal clocks, which gives that arc, and the
       input's worst bounded endpoint is known
     - ``rst_n`` setup 1.84 ns at the smallest slews, slow corner, with the
       synchronizer as the worst endpoint
   * - Clock pins of the timing models
     - every clock pin has a load from its driver's delay on the extracted
       net, above zero and within the pin's capacitance, and that delay lies
       within the driver's delays into 0 to 1 pF
     - ``clk`` 0.0519 of 0.0618 pF, ``hclk`` 0.0477 of 0.0556 pF, slow
       corner
   * - Abstract
     - outline of the die, every pin of the pin order on its layer at its
       center, ``VDD`` and ``VSS`` on TopMetal1 only, Metal1 to TopMetal1
       closed and nothing over the keep-out
     - 242 signal pins, 6 layers closed

The eco2 revision's views passed every check in the same run. Their inputs
were within 0.6 ps and their outputs up to 72 ps (slow), 59 ps (typical) and
64 ps (fast) lower, and the median clock-to-output was 2.558 / 1.598 / 1.069
ns. Each model was written in a session with one corner loaded, and the fast
models' clock-to-output is 0.41 times the slow one (``ret_valid`` of the base
1.235 against 3.019 ns at the smallest slew and load), so no fast model
carries the slow corner's delays.

The outputs read lower under the hand-off constraints because the project's
clock reference shares the clock tree with each output register and earns
back part of the derate on it, which a number from the clock pin cannot. The
hand-off constraints are therefore the more pessimistic at the outputs. The
inputs differ by up to 0.6 ps, the distance between the project's clock
reference and the mean arrival itself.

Not checked: the SPEF has not been read by a chip-level run, the abstract has
not been placed in a chip floorplan, and no flat timing of the block inside a
chip has been done. The abstract and the timing models have been read by the
chip-level timing of section Port timing at a chip-level top. The GDS is not checked again here. Its DRC and LVS are
those of run r006 for the base, whose layout is byte for byte that of run
r004, and of run r008 for the eco2 revision.

Speed grade dalyan_dep160
-------------------------

The speed grade dalyan_dep160 runs the eco2 revision's function with ``clk`` at
6.25 ns (160 MHz). Its synthesis, placement, clock tree and routing are its
own, while the outline, the pins with their order and shapes, the keep-out and
the supply straps are the base's. It therefore takes the same place on the
chip, and the sections on the keep-out and the pins and the supply straps of
section Power hold for it unchanged. Its power and IR drop at 160 MHz are not
given here, and its timing views are its own. The Dalyan-DEP specification,
section Speed grade dalyan_dep160, derives its budgets.

``clk`` is the front end's histogram readout clock, so the front end must run
its readout at 160 MHz when the chip carries the grade. Nothing else in the
chip's clocking changes.

.. list-table:: Clocks of the grade
   :header-rows: 1
   :widths: 10 22 16 52

   * - Clock
     - func
     - capture, shift
     - Mean arrival at the registers, early to late (slow / typical / fast)
   * - ``clk``
     - 6.25 ns
     - 40 ns
     - 1.570 to 1.736 / 1.002 to 1.108 / 0.682 to 0.754 ns
   * - ``hclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 0.696 to 0.769 / 0.442 to 0.489 / 0.297 to 0.328 ns

The arrivals were measured by the grade's hand-off in run r017, on its routed
layout with sign-off's extraction at each corner.

The front end and the packer keep their port delays in ns, so the block's own
share of each path is 0.89 ns smaller than in the base. The scan ports on
``clk`` keep a quarter of the period outside the block. Drivers, loads and the
hold budget of 0 ns are those of the base.

.. list-table:: Budgets of the grade in the func mode
   :header-rows: 1
   :widths: 38 10 14 14 12 12

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Block's share
   * - ``hist_valid``, ``hist_sof``, ``hist_data``
     - ``clk``
     - 2.9 ns
     -
     -
     - 3.15 ns
   * - ``hist_ready``
     - ``clk``
     -
     - 3.2 ns
     - 10 fF
     - 2.85 ns
   * - ``ret_ready``
     - ``clk``
     - 3.6 ns
     -
     -
     - 2.45 ns
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - ``clk``
     -
     - 3.9 ns
     - 40 fF
     - 2.15 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1.5625 ns
     - 1.5625 ns
     - 20 fF
     - 4.4875 ns
   * - ``ahb_`` ports, ``hresetn``, ``scan_en``, ``scan_in[7]``,
       ``scan_out[7]``
     - ``hclk``
     - as the base
     - as the base
     - as the base
     - as the base

The block's share is the period less the outside budget and the 0.2 ns setup
uncertainty, counted from the registers' mean clock arrival.

``rst_n`` is bounded to one core cycle of the grade, 6.25 ns from the pin to
the synchronizer, ignoring clock latency and with no hold check. The chip must
time it with ``set_max_delay 6.25 -ignore_clock_latency -from [get_ports
rst_n]`` from the grade's hand-off constraints. The minimum reset length stays
80 ns in the func mode (8 ``clk`` cycles are 50 ns, 4 ``hclk`` cycles 80 ns) and
320 ns in the capture and shift modes.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make handoff`` writes the grade's views into ``build/handoff/dalyan_dep160``
with the same file names as the base's, because the cell is ``dalyan_dep`` in
every revision and the chip takes one of them. The rule is that of the other
revisions::

   make handoff-one HANDOFF_LAYOUT=build/dalyan_dep160/layout \
     HANDOFF_DIR=build/handoff/dalyan_dep160 HANDOFF_CONSTRAINTS=build/dalyan_dep160/constraints

The constraints are the grade's own, the eco2 revision's copy with the grade's
patch, so every period, port delay and bound in the views and their checks is
taken from them. The hand-off constraints carry the 6.25 ns clock, the
1.5625 ns scan budgets and the bounds of 6.25 ns on ``rst_n`` and on the clock
crossings, and the timing models carry the same 5% derate in their checks as
the base's. The checks of section Checks passed on the grade's views in run
r017:

.. list-table:: Checks of the grade's views
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Constraints, each mode and corner
     - inputs within 0.1 ps, outputs up to 61 ps (slow), 46 ps (typical)
       and 50 ps (fast) lower, within the spread of 165, 106 and 72 ps
   * - Timing models
     - 436 arcs. Clock-to-output at the smallest slew and load has a median
       of 2.047 / 1.312 / 0.899 ns (slow / typical / fast). The minimum
       period of ``clk`` is 5.847 ns at the slow corner
   * - Bounded inputs of the timing models
     - ``rst_n`` setup 0.730 ns at the smallest slews, slow corner, of
       which 0.227 ns is the lead of the test-mode reset multiplexer over the
       synchronizer
   * - Clock pins of the timing models
     - ``clk`` 0.0837 of 0.1003 pF, ``hclk`` 0.0717 of 0.1029 pF, slow
       corner
   * - Abstract
     - 242 signal pins, 6 layers closed, the keep-out open

Port timing of the grade at a chip-level top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-integration`` reads the grade's views at the top of section
Port timing at a chip-level top at 6.25 ns, with the same tolerance, and
compares them with a slack run of the sign-off command on
``signoff/dalyan_dep160.toml``. The tables below are from run r029, in every
mode, on the layout that the clock fix stage finishes (DEF 8fc10643). The checks of the
views above and the terms of ``scan_in[5]`` and ``rst_n`` below are from run
r017, on the layout before that stage (DEF 7726b10d).

.. include:: integration_slacks_dalyan_dep160.inc

Every group lies within the tolerance at both corners, the outputs by their
clock's spread, so the check passes for the grade. The input groups differ
from sign-off by at most 7 ps (``hresetn`` and ``scan_in_hclk`` hold, slow
corner) and ``rst_n`` by 6 ps. The outputs lie at least 29 ps inside their
bounds.

The grade's clock ports have the longest wires to their trees, and the clock
pin loads matter most here. For ``scan_in[5]`` at the slow corner the data side
of the top and of the block's flat timing on sign-off's parasitics agree within
0.2 ps, and the model's setup arc, read at the top's slews, equals the flat
path from the pin with those slews within 0.1 ps. The difference lay in the
clock pin. With the whole 0.1003 pF on ``clk``, the top's ``sg13g2_buf_8`` took
0.0578 ns (early derate) against 0.0483 ns on the extracted net, and the
model's clock path, written with an ideal ramp at the pin, took 5.2 ps longer
than sign-off's from the pin to the register. The top then read 14.5 ps more
setup slack and 16 ps less hold slack than sign-off (run r017). With the load
of 0.0837 pF the driver takes sign-off's 0.0483 ns, and the top reads 2.832 and
0.973 ns against sign-off's 2.833 and 0.973 ns.

In the first reading of the grade's views (run r015), ``rst_n`` read 0.233 ns
(slow) and 0.096 ns (fast) more slack at the top than in sign-off. Sign-off's
worst path from ``rst_n`` ends at the input of the test-mode reset multiplexer
that bypasses the synchronizer. In the func mode ``test_mode`` holds that
multiplexer on the synchronizer, but the maximum delay still bounds the path.
On the grade's layout that input lies 0.225 ns further from the pin than the
synchronizer (slow corner, views' parasitics), and the model's arc ended at the
synchronizer. The arc now includes that lead, and the top reads 5.405 against
sign-off's 5.408 ns at the slow corner and 5.915 against 5.921 ns at the fast
corner (run r017).

Not checked for the grade: the typical corner at the top, the SPEF and
netlist views in a chip-level run and a chip floorplan with the abstract. The GDS is not checked again here. Its DRC and
LVS are those of the grade's own sign-off.

Four-lane derivative dalyan_dep4
--------------------------------

The derivative dalyan_dep4 runs the eco2 revision's function with four lanes
and ten SRAMs at 140 MHz. It is a hard block of its own, 2,245.44 x 1,735.02
um, with eight ``RM_IHPSG13_1P_64x64_c2_bm_bist`` in the lanes and the two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` of the candidate store. Its synthesis,
floorplan, pins, clock tree and routing are its own. Its ports, their
behaviour, the modes, the resets, the port budgets, the drivers and loads and
the tolerance of the chip-level reading are the base's, and the Dalyan-DEP
specification, section Four-lane derivative dalyan_dep4, gives its floorplan.
The cell is ``dalyan_dep``, as in every revision, and the chip takes one of
them.

The derivative runs at 48 cycles a pixel on the dense workload, 2.92
Mpixel/s, against the base's three lanes, which the relink binds at the same
48 cycles. Its gain is the margin over the eco2 revision's 53.81 cycles, whose
lanes bind the rate.

Power and keep-out
~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 straps north to south, 2.2 um wide, ``VDD`` and
``VSS`` alternating with a strap of each net every 75.6 um, 29 of ``VDD`` and
30 of ``VSS``. They span the core from about y = 11 um to y = 1,724 um, and
the seven straps east of x = 1,985.36 um start at y = 264.62 um, above the
keep-out. The block takes 82.2 mW on the sustained workload at the typical
corner, and its own static IR drop is 0.066% on ``VDD`` and 0.068% on ``VSS``
with every strap held at the supply (runs r034 and r036), which leaves the chip
2.93% per rail. Release 1.2's derivative took 95.5 mW and release 1.3's 82.3
mW.

The keep-out is the box from (1,985.36, 0) to (2,245.44, 261.34) um in block
coordinates, the 250 x 250 um corner of the core extended to the die edges,
with the rules of section Keep-out and routing over the block.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins keep the base's edges, layers and order, placed anew on the larger
edges. The pin order is ``dalyan_dep4/pin_order.txt``, copied with the views.

.. list-table:: Pin edges of the derivative
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from the low coordinate
     - Span
   * - North, over the center channel
     - Metal2
     - ``hist_data[31:0]``, ``hist_ready``, ``hist_sof``, ``hist_valid``,
       ``clk``, ``rst_n``, ``hist_data[63:32]``
     - x = 809.28 to 1,436.16 um, ``clk`` at x = 1,131.84 um
   * - East, within the relink band
     - Metal3
     - ``ret_data[31:0]``, ``ret_last``, ``ret_ready``, ``ret_valid``,
       ``ret_data[63:32]``
     - y = 985.32 to 1,590.12 um
   * - West, at lane 1's band
     - Metal3
     - ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_haddr``, ``ahb_hwdata``
     - y = 628.74 to 1,105.86 um, ``hclk`` at y = 820.68 um
   * - South, below the center channel
     - Metal2
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - x = 822.24 to 1,423.20 um

Clocks and scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock arrivals of the derivative
   :header-rows: 1
   :widths: 10 90

   * - Clock
     - Mean arrival at the registers, early to late (slow / typical / fast)
   * - ``clk``
     - 2.437 to 2.693 / 1.547 to 1.710 / 1.064 to 1.175 ns
   * - ``hclk``
     - 1.283 to 1.418 / 0.800 to 0.884 / 0.531 to 0.587 ns

The arrivals are those of the derivative's hand-off in release 1.4 (run
r036), with sign-off's extraction at each corner. The tree of release 1.4 is
built anew around the spare cells, and ``clk`` arrives 0.37 to 0.41 ns later at
the slow corner than in release 1.3 (2.062 to 2.280 ns) and 0.54 to 0.59 ns
later than in release 1.2 (1.902 to 2.102 ns, run r029), so the chip's clock
tree must take the latency from the views of the release it integrates. The
SRAM clock pins are reached 0.54 to 0.69 ns before the registers' mean at the
slow corner (run r034).

The eight scan chains hold 1,741 flops in chain 0, 1,742 in chains 1 to 6 and
355 in chain 7 (runs r034 and r036), in the modes of section Scan and test
mode. The spare flops are links of the chains with their data input tied low.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views into ``build/handoff/dalyan_dep4``
with the base's file names. The rule is that of the other revisions, with the
derivative's pin order::

   make handoff-one HANDOFF_LAYOUT=build/dalyan_dep4/layout \
     HANDOFF_DIR=build/handoff/dalyan_dep4 HANDOFF_CONSTRAINTS=build/dalyan_dep4/constraints \
     PIN_ORDER=dalyan_dep4/pin_order.txt

The checks of section Checks passed on the derivative's views in run r029.

.. list-table:: Checks of the derivative's views
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - Constraints, each mode and corner
     - inputs within 0.1 ps, outputs up to 115 ps (slow), 99 ps (typical)
       and 42 ps (fast) lower, within the spread of 217, 137 and 94 ps
   * - Timing models, each mode
     - 436 arcs in each. Clock-to-output at the smallest slew and load has a
       median of 2.623 / 1.653 / 1.124 ns (slow / typical / fast) in the func
       mode
   * - Bounded inputs of the timing models
     - ``rst_n`` setup 2.557 ns at the smallest slews, slow corner, with the
       synchronizer's second stage as the worst register
   * - Clock pins of the timing models
     - ``clk`` 0.0379 pF, ``hclk`` 0.0349 pF, slow corner
   * - Abstract
     - 242 signal pins as in the derivative's pin order, ``VDD`` and ``VSS``
       on TopMetal1, 6 layers closed, the keep-out open

The figures are those of release 1.3's views (run r032). Release 1.4's views
passed the same checks and self-tests in run r036, and their figures were not
tabled again. Release 1.2's views
(run r029) had outputs up to 108 ps lower at the slow corner, a median
clock-to-output of 3.028 ns at the slow corner, and ``clk`` and ``hclk`` pins
of 0.0346 and 0.0383 pF.

``make handoff-selftest`` and ``make handoff-integration-selftest`` ran on the
derivative's views, and each broken copy failed on its own fault (run r029).

Port timing of the derivative at a chip-level top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-integration`` reads the derivative's views at the top of
section Port timing at a chip-level top in every mode at the slow and fast
corners, with the same tolerance, and compares them with a slack run of the
sign-off command on ``signoff/dalyan_dep4.toml``. The tables are from run
r036, on the routed layout of release 1.4 whose DEF begins 86363a66.

.. include:: integration_slacks_dalyan_dep4.inc

Every group lies within the tolerance in every mode at both corners. The
input groups and ``rst_n`` differ from sign-off by at most 3 ps. The outputs
read up to 263 ps lower, by the wider spread of the new tree, and lie at least
28 ps inside their bounds, ``ret_out`` setup at the slow corner being the
nearest. In release 1.3 (run r033) the inputs differed by at most 2 ps,
``rst_n`` by 16 ps and the outputs by up to 221 ps, and in release 1.2 (run
r029) ``hist_in`` hold read 9 ps below sign-off at the slow corner.

Not checked for the derivative: the typical corner at the top, the SPEF and
netlist views in a chip-level run and a chip floorplan with the abstract. The
GDS is not checked again here. Its DRC and LVS are those of the derivative's
own sign-off.

Metal-only change dalyan_dep4_metal
-----------------------------------

dalyan_dep4_metal is the derivative's stepping of release 1.4 with a change of
its function made in the metal layers alone: a pass whose rounded amplitude is
0 records no return and finishes the pixel, and ID reads 0x44455002 (Dalyan-DEP
interface, section Levels). Its cells, their places, the clock tree, the power
grid, the pins, the outline and the abstract are the stepping's, as
sign-off's frozen check shows with the base layers kept (run r035), so section
Four-lane derivative dalyan_dep4 holds for it in full. Software tells the two
apart by ID.

The block takes 82.2 mW on the workload, within 0.04 mW of the stepping, and
its static IR drop is that of the stepping. Its clocks arrive within 1 ps of
the stepping's at every corner, and its scan chains are the stepping's.

``make handoff`` writes its views into ``build/handoff/dalyan_dep4_metal``
with the base's file names and the derivative's pin order. They passed the
checks of section Checks and their self-tests in run r036, and ``make
handoff-integration`` reads them at the top in every mode at the slow and fast
corners against a sign-off run on ``signoff/dalyan_dep4_metal.toml``. The
tables are from run r036, on the routed layout whose DEF begins 66804a39.

.. include:: integration_slacks_dalyan_dep4_metal.inc

Every group lies within the tolerance in every mode at both corners, with the
same differences as the stepping: inputs and ``rst_n`` within 3 ps, outputs up
to 263 ps lower and at least 29 ps inside their bounds.

Not checked for dalyan_dep4_metal: as for the derivative, the typical corner
at the top, the SPEF and netlist views in a chip-level run and a chip
floorplan with the abstract.
