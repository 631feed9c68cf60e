Late changes
============

The two late changes are kept as patches on the frozen sources. The base RTL,
model, testbench and constraints stay as they are, so that make rebuilds the
base database, and each change is applied to a copy.

.. list-table:: Patches, applied in this order
   :header-rows: 1

   * - Change
     - Patch
     - Content
   * - first
     - ``eco1/rtl.patch``
     - AMP_FLOOR register, the floor in both settings banks, one amplitude
       compare in each relink compare column
   * - first
     - ``eco1/model.patch``
     - floor in both sweeps of the reference model
   * - first
     - ``eco1/bench.patch``
     - floor written with every settings set, register checks, two floor frames
       in the settings run (one with links to candidates at the floor itself),
       the amplitude census of the workload and settings runs
   * - second
     - ``eco2/rtl.patch``
     - fifth pass after four returns, fifth-peak flag and row in STATUS,
       clear-mask bit 21
   * - second
     - ``eco2/model.patch``
     - rows with a fifth peak, from the same peeling pass
   * - second
     - ``eco2/bench.patch``
     - STATUS flag and row in every quiet snapshot, a directed flag, row and
       clear case in the peeling run, frames in the peeling run whose fifth
       pass reads the fourth residual slot, the relink wait counter and the
       first word's latency checked against the bounds below
   * - second
     - ``eco2/constraints.patch``
     - the new status holding registers in the snapshot exception of each mode

``make -f scripts/eco.mk eco1`` (or ``eco2``) makes the copy in
``build/eco1``. A hunk that does not apply exactly fails the copy. The targets
``eco1-synth``, ``eco1-bench`` and ``eco-cells`` run the synthesis rule, the
testbench runs (``ECO_RUNS`` picks some) and the count of cells and registers
by module against the netlist that each change applies to.

A patch is changed by editing the copy and writing the difference from the
copy of the change before it, for the second change's testbench::

   diff -u --label a/tb/dalyan_dep_tb.sv --label b/tb/dalyan_dep_tb.sv \
     build/eco1/tb/dalyan_dep_tb.sv build/eco2/tb/dalyan_dep_tb.sv > eco/eco2/bench.patch

Amplitude floor
---------------

``F`` is held in AMP_FLOOR bits 3:0 (reset 0) and reaches the core with the
other settings, in the bank of each frame. The field stands at the top of
``dep_settings_t``, so every register of the base banks keeps its bit number
and its name. The compare stage takes ``F`` of the centre's bank into its own
register beside the depth window and counts a neighbor candidate only when its
amplitude reaches the floor, ``a >= F``, with the whole 8-bit amplitude
compared and ``F`` extended with zeros. A candidate whose amplitude equals
``F`` is counted. Support and the largest-neighbor search both read the
counted flags of that stage, so a link never goes to a candidate under the
floor.

The floor is compared with the whole amplitude because the candidates that it
is meant to drop lie under 16. The first change's testbench counts the
amplitudes of every return that the model records for the frames of its
``workload`` and ``settings`` runs, and splits them into returns within two
bins of a pulse that the scene placed and noise candidates elsewhere. The runs
print these lines (``make -f scripts/eco.mk eco1-bench``)::

   census workload: placed returns 19456, amplitude 48 to 90, by band 0-3:0 4-7:0 8-15:0 16-31:0 32-63:7141 64-255:12315
   census workload: noise candidates 0
   census settings: placed returns 16571, amplitude 0 to 118, by band 0-3:699 4-7:1395 8-15:1742 16-31:3201 32-63:4268 64-255:5266
   census settings: noise candidates 236, amplitude 0 to 10, by band 0-3:125 4-7:91 8-15:20 16-31:0 32-63:0 64-255:0

The dense workload records only its placed returns, all at 48 or more. In the
surface scenes of the settings run every noise candidate lies at 10 or below,
within the reach of a 4-bit floor on the whole amplitude. A floor on the upper
four bits (``a[7:4] >= F``, 16 x ``F`` counts) would take its smallest step at
16, above every noise candidate, and would drop every placed return under 16
with them, 3,836 of 16,571 (23%). No figure favours the coarse scale.

The settings run checks the floor on two frames against the model: surfaces at
``F`` = 4 with both support thresholds at 120, and a strong surface with weak
returns behind it at ``F`` = 10 with every return kept, where 83 of 384 links
change and 30 go to a candidate exactly at the floor. The compare on the upper
four bits, and a compare that leaves out a candidate equal to ``F``, each fail
this run.
Fifth peak
----------

A lane that records its fourth return runs a fifth pass. The pass writes no
return slot and leaves the found flags as they are. When its peak reaches
``T_4`` the lane raises an event with the row tag of that pixel, in the cycle
in which the pass is decided. The status unit keeps a sticky flag and the row
of the latest event. Where lanes raise the event in the same cycle, the row of
the lowest-numbered lane is taken. The clear-mask bit 21 clears the flag in the
snapshot cycle, and an event in that cycle leaves it set. The row field keeps
its value after a clear until the next event, and reads 0 after a core reset
until the first one.

Fourth residual slot
~~~~~~~~~~~~~~~~~~~~

The fifth pass is the only pass that subtracts the fourth return, so the
second change's testbench checks that subtraction through the flag. The
``peeling`` run sends frames of three rows in which every pixel holds four
pulses that subtract to zero, with the fourth at bin 200 + column, so that its
window starts at every position of a histogram word. The flag and row expected
after each frame come from the model, which is first held to the pixels as
built (four returns, the fourth at its depth and amplitude).

.. list-table:: Fourth-slot frames of the ``peeling`` run
   :header-rows: 1

   * - Template
     - Fourth return
     - Pixels
     - Expected
   * - flat (all weights 1)
     - 128 to 254, the others 255
     - all alike
     - no flag
   * - flat
     - as above
     - one pixel in row 0 or 1 with one count added under tap 0 to 7 of its
       fourth pulse, one frame for each tap
     - flag and that row
   * - peaked (weight 2 at tap 3)
     - 128, with 255 in the bin of weight 2
     - all alike
     - no flag

Any part of the fourth return's subtraction that goes missing, at any tap and
in any amplitude bit that is set, leaves a residual and sets the flag where
the model gives none. A subtraction that takes more than it should removes the
added count and clears the flag where the model sets it. In the peaked frame
the amplitude rounds to 128 and the tap of weight 2 takes 256, so that frame
checks the top amplitude bit in the subtraction of weight 2. Later rows hold
pixels without a fifth peak, so a false event in them moves the row.

Rate and relink waits
~~~~~~~~~~~~~~~~~~~~~

A pixel with a fifth peak takes five passes of 32 cycles in its lane, so three
lanes deliver a dense pixel every 160 / 3 = 53.3 cycles at best, against the
relink's 48. The lanes then bind the rate (53.81 cycles a pixel on the dense
workload, within the limit of 56), and in steady state the relink idles
``L - 48`` cycles a pixel, ``L`` being the lanes' cycles a pixel. At the lanes'
bound that is 5.3 cycles a pixel, 171 a row and about 21,800 a dense frame.

RELINK_WAIT therefore no longer reads 0 in steady state. It counts the cycles
in which the relink's loader waits for a pixel not yet written, which is close
to the idle time but not equal to it, for two reasons. The six cycles in which
a waited column is read and loaded into the window are idle but not counted.
The loader also works one column ahead of the compare stages, so a wait can
overlap the compute of the centre before, by at most 16 of its 24 cycles,
since the loader spends the first 8 on the column's other four pixels. Over a
window of time in which the return stream starts ``n`` rows, the relink
computes at least ``n - 1`` whole steps of 1,536 cycles and touches at most
``n + 1`` steps of sweep 1, so

``0 < RELINK_WAIT <= window - 1,536 x (n - 1) + 512 x (n + 1)``

where the lower bound holds because a relink that never waits would run at 48
cycles a pixel, faster than the lanes. The ``workload`` run of the second
change's testbench reads 14,992 cycles over 64 rows at 53.81 cycles a pixel
(7.32 a pixel, against a bound of 46,764), and the ``counters`` run 2,482
over 13 rows (5.97 a pixel, bound 10,722).

Latency of a frame's first word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's first word leaves after sweep 2 of row 0, which waits until sweep 1
has passed rows 0 to 2, and sweep 1 of row 2 reads rows 0 to 4. The first
160 pixels must thus be peeled and written. Each pair goes to the
lowest-numbered free lane (Dalyan-DEP specification, section Dispatcher), and
with every pair taking ten passes of 32 cycles the lanes free in the order in
which they were filled, so they take the pairs in turn. Pair 79 (pixels 158
and 159) is then the 27th pair of lane 1. A dense frame that starts with the lanes and the
relink idle, with no stall at either stream, sends its first word at most

``19 + 128 + 27 x 320 + 300 = 9,087``

cycles after its first beat: 19 cycles to load its settings bank (as measured
by the ``reset_min`` run), 128 until
lane 1 holds its first pair, and up to 300 for the last pass's decision, the
link into the store, the last sweep-1 centres of row 2, the first sweep-2
centre and the output stage (212 measured). The testbench checks 9,100 cycles.
The same count with four passes gives 7,359 cycles for the base revision.
The ``workload``, ``counters`` and ``ahb_reset`` runs measure 8,999 cycles.

Trial synthesis
---------------

``make -f scripts/eco.mk eco-cells`` at commit acdcf29 gave the figures
below. A new synthesis maps much of the unchanged
logic anew, so modules that a change does not touch move by up to a hundred
cells either way. The register counts are exact. The cells that an ECO adds
or moves are measured by the frozen check on its own layout.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Registers added
   * - base
     - 55,105
     - 10,687
     - 1,429,748
     -
   * - first change
     - 55,248
     - 10,707
     - 1,432,132
     - 20 (AMP_FLOOR 4, holding 4, banks 8, compare stage 4)
   * - second change
     - 55,288
     - 10,724
     - 1,433,198
     - 17 (status unit: flag, row, their holding registers, clear bit)

The first change's figures above compare the upper four amplitude bits. With
the whole amplitude compared, the same rule gives 55,134 cells, 10,707
registers and 1,431,239 um2 for the first change, with 138 cells more than
the base in the relink, and 55,293 cells, 10,724 registers and 1,432,973 um2
for the second. The added logic has not been synthesized alone again for the
whole-amplitude compare.

No clock gate is added. Every added register is clocked by a clock gate or
clock net of the base.

Layout stages
-------------

Each change is a stage on the routed database of the revision before it: the
first on the base (``build/layout``), the second on the first
(``build/eco1/layout``). ``make eco1-layout`` and ``make eco2-layout`` run it,
and each writes its database, DEF, GDS, netlist and SPEF into
``build/eco1/layout`` or ``build/eco2/layout``.

``scripts/eco_patch.py`` works out the patch from the routed netlist and a
synthesis of the changed RTL by the project's synthesis rule. It simulates both
netlists on the same random words at every register, SRAM output and port, and
compares each register input, clock-gate enable, SRAM input and output port.
An input whose words differ, or whose cone reaches a new register, has
changed. Its cone is copied from the new netlist down to the nets whose words
an existing net already carries, where the existing net reaches no register or
port that the new one does not. New registers keep the names of the
synthesis. The patched netlist is then simulated against the new one on three
further sets of words that the build did not use; a reused net that differs
there is banned for that net and the patch is built again. The first change
needed three rounds (18, then 1, then no difference). The gates of the
replaced cones that drive nothing afterwards are removed with their antenna
diodes.

Every new flop is a scan flop (``sg13g2_sdfrbpq_1``). It takes a leaf of the
clock tree of its own clock source, the leaf of the nearest flop of its unit
that has room under the fanout limit of 8. Where every leaf of that source is
full, it takes the net one level up the tree, which drives only leaf buffers
(two flops of the first change, on the settings banks' and holding gates). No
clock gate and no clock buffer is added. Each new flop is inserted in the scan
chain just ahead of that nearest flop, and its scan enable comes from a net of
the scan-enable tree with room. A net that the patch leaves over the fanout
limit gets buffers over groups of nearby loads.

The second change places its new flops at the mean of their drivers and loads
and picks the clock net by its arrival. Its layout stage first times the
routed first change on its own extraction and writes the slow-corner arrival
of every clock leaf and of every net one level up the tree
(``build/eco2/layout/clock_nets.rpt``), with each clock's register window. A
flop takes only a net with room whose arrival keeps the window of its clock
within the register skew target of the specification, less 20 ps for the
flop's own wire and load. Among those it takes the net nearest to it, with a
later net preferred at 5 um for every 10 ps, since a later capture clock gives
its input cone more time. The flop then moves to within 60 um of that net, so
that the clock slew stays within its limit.

New cells go on free sites near the mean of the pins that they connect, found
among the filler cells and the sites of removed gates; the fillers under them
go, and what is left of a gap is filled again. No other cell moves.
``flow/eco.tcl`` then reads the start database, applies the patch, removes
the wires of every net whose pins changed, routes those nets globally and in
detail with the rest in place, repairs antennas, and extracts.

.. list-table:: Patches (``build/ecoN/layout/patch.json``)
   :header-rows: 1

   * - Change
     - Cells added
     - of them flops
     - of them fanout buffers
     - Gates removed
     - Limit (added + moved)
   * - first
     - 366
     - 20
     - 17
     - 96
     - 400
   * - second
     - 150
     - 17
     - 3
     - 36
     - 150

The sign-off variants ``eco1`` and ``eco2`` hold each layout to its start with
a ``[frozen]`` table. Its except list names the new flops, which the clock
tree check counts, and the removed gates, which the placement check counts;
``make eco-except`` writes it from the patch summary, and the project's checks
of each change fail when the committed list differs. The Metal5 straps share
their layer with rerouted signal wires, so ``[frozen]`` holds TopMetal1 alone,
and ``scripts/check_supply_shapes.py`` compares every supply wire of the DEF
with the start instead (``make eco1-checks``, ``make eco2-checks``; its self-test
``make check-supply-shapes-selftest`` moves one Metal5 strap).

Testbench
---------

The base, the first change and the second change each pass all twelve runs
(``make -f scripts/eco.mk base-bench eco1-bench eco2-bench``). The second
change's ``workload`` run prints ``FIGURE cycles_per_pixel 53.81``.

In the second change's testbench the ``workload`` and ``counters`` runs check
RELINK_WAIT against the bounds above where the base requires 0, and check the
first word of their first frame against 9,100 cycles. The ``ahb_reset`` run
holds ``hresetn`` low for 6,000 cycles and then until 9,100 cycles have passed
since its dense frame's first beat, so that the frame's first word falls
within the register bank reset, and it checks that word's latency too. With a
limit of 8,990 cycles, or with the counter read as 0, these checks fail.
