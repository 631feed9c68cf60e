Dalyan-DEP specification
========================

Dalyan-DEP is the multi-return depth estimator of an airborne photon-counting
lidar's readout processor. For every pixel of a 128 x 32 detector it receives a
histogram of 256 8-bit bins, finds up to four returns in it by greedy peeling,
prunes the returns that no neighbor supports, links each kept return to its
best neighbor and streams the kept returns to the point-cloud packer. It is one
flat block in IHP SG13G2 with eight SRAMs (ten in the four-lane derivative),
clocked at 140 MHz.

This document is the plan of the block and the reference for its model, its
testbench and its RTL. The port-level and register-level behaviour is given
again, with its timing, in the interface description.

Data flow
---------

Histograms arrive row by row on a 64-bit valid/ready stream. The input stage
counts beats, columns, rows and frames. The dispatcher deals pixel pairs to the
peeling lanes. Each lane holds two pixel pairs in two 64x64 SRAMs, filling one
while it peels the other, and sends the up to four candidates of each finished
pixel to the candidate store. The store keeps eight pixel rows in two 256x64
SRAMs. The relink sweeps each 5 x 5 neighborhood twice and sends the kept
returns to the output stage, which drives the 64-bit return stream.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Input stage
     - ``dep_hist_in``
     - skid buffer on the histogram stream, frame, row, column and beat counts
     -
   * - Dispatcher
     - ``dep_dispatch``
     - deals pixel pairs to lanes
     -
   * - Lane (``LANES`` copies)
     - ``dep_lane``
     - fill and read buffers, noise sum, peeling passes, link to the store
     - two 64x64
   * - Candidate store
     - ``dep_store``
     - ring of eight pixel rows, access arbiter, survivor write-back
     - two 256x64
   * - Relink
     - ``dep_relink``
     - window, 16 compare columns, support totals, links, return words
     -
   * - Output stage
     - ``dep_ret_out``
     - skid buffer and framing of the return stream
     -
   * - Register bank
     - ``dep_regs``
     - AHB-Lite slave, settings, snapshot registers
     -
   * - Crossings
     - ``dep_cdc_settings``, ``dep_cdc_status``
     - settings into the core clock domain, counters and status out
     -
   * - Wrappers
     - ``dep_sram_64x64``, ``dep_sram_256x64``, ``dep_clock_gate``,
       ``dep_sync``, ``dep_reset_sync``
     - SRAM macros, clock gate cell, two-stage synchronizers
     -

``LANES`` is a parameter of the top, ``dalyan_dep``, and is 3 or 4.

Histogram input
---------------

Histogram format
~~~~~~~~~~~~~~~~

A histogram has 256 bins ``h[0]`` to ``h[255]`` of 8 bits. It is sent as 32
beats. Beat ``k`` holds bins ``8k`` to ``8k+7``, and bin ``8k+i`` is in bits
``8i+7`` to ``8i`` of ``hist_data``. The pixels of a frame follow in raster
order: row 0 column 0, row 0 column 1, and so on to row 127 column 31.

Frames
~~~~~~

A beat is transferred when ``hist_valid`` and ``hist_ready`` are both high.
``hist_sof`` is read with every transferred beat and marks the first beat of a
frame. A frame starts with a beat that has ``hist_sof`` set, with the first beat
after the previous frame's 4,096th pixel, or with the first beat after the core
reset. A frame ends after its 4,096th pixel, or early, at a beat with
``hist_sof`` set, which is the first beat of the next frame.

When a frame ends early, the pixel whose beats were being received is discarded,
and it and every pixel after it count as empty pixels with no candidates. The
number of pixels a frame received, ``E``, is the number of pixels whose 32
beats all arrived (0 to 4,096). Rows from ``floor(E / 32)`` on that hold no
received pixel are not swept. Every frame gives exactly one word with
``ret_last`` set, even a frame with no received pixel.

Each frame has a frame bit, which alternates from frame to frame and selects the
settings bank of the frame. At most two frames are in flight between their
start and the passing of their word with ``ret_last`` to the output stage,
where that word may still wait for ``ret_ready``. The input stage takes the
first beat of a frame, and at most one beat after it, into its buffer, since a
registered ``hist_ready`` cannot see ``hist_sof`` in time. The frame then
starts, and its beats go on to the lanes, only when the frame two before it
has left the relink (passed that word to the output stage) and when the
settings of the frame have been loaded into its bank.

Settings at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~

When the first beat of a frame has been taken, the core asks the register bank
for a set of settings and loads it into the bank of the frame's frame bit. The
frame starts once the bank is loaded. A frame uses the values that
the settings registers hold when the register bank serves that request, and
keeps them for all its pixels and both relink sweeps, however the registers are
written later. After a reset of the core alone, the next frame again asks for
its settings, so it uses the values that software has programmed.

Dispatcher
~~~~~~~~~~

The dispatcher deals the pixels of a frame to the lanes in pairs. A pair is
two consecutive pixels of one row, columns ``2k`` and ``2k+1``, and both are
written into the fill buffer of one lane. A lane is free while its fill buffer
can take a pair. Every lane is free after the core reset. A lane stops being
free when the first beat of a pair is dealt to it, and is free again in the
cycle after it releases its fill buffer, which it does once its two buffers
have swapped roles.

The first beat of every pair goes to the lowest-numbered free lane, and the
pair's other beats follow it to that lane. The lanes are not taken in
turn. A lane that is freed again is chosen ahead of every higher-numbered free
lane, whichever lane took the pair before. When no lane is free at a pair's
first beat, the beat waits until one is, and ``hist_ready`` falls once the
input stage's buffer is full. Each beat reaches its lane one cycle after the
dispatcher takes it, through the register at the entry of the lane's band.

A frame cut short closes a pair that holds one whole pixel, and the lane peels
that pixel alone. A pair whose first pixel is dropped keeps its lane, and the
first pixel of the next frame starts the pair anew in that lane.

Neither late change nor the grade changes the dispatcher, and the four-lane
derivative changes only ``LANES``, so the order is the same at every level. It
decides which lane peels a pixel and when the pixel reaches the store, but not
the return words. The testbench's bound on the first word of a dense frame is
counted from this order (section Four-lane derivative dalyan_dep4). A checker
bound to the dispatcher holds every run of the testbench to it, at four lanes
and at three (run r027).

Peeling
-------

Every lane peels each of its pixels by the same arithmetic. All quantities are
unsigned integers.

Template and noise
~~~~~~~~~~~~~~~~~~

The pulse template has eight taps ``w[0]`` to ``w[7]`` of two bits. Its sum is
``Sw = w[0] + ... + w[7]`` (0 to 24). The normalization ``R`` (13 bits, 0 to
4,096) is written by software with the template, as
``R = round(4096 / (w[0]^2 + ... + w[7]^2))``. Software may write any ``R``
from 0 to 4,096, and the amplitude formula uses it as written.

While a pixel is written into a lane, the lane sums its bins,
``n_0 = h[0] + ... + h[255]`` (16 bits). ``K`` is the noise multiple, 8 bits in
4.4 fixed point. Before pass ``k`` (``k`` = 0 to 3) the threshold is

``T_k = (K * n_k * Sw) >> 12``  (17 bits)

and after return ``k`` is recorded with amplitude ``a_k``,

``n_(k+1) = max(0, n_k - a_k * Sw)``.

The returns found are thus taken out of the noise estimate, so a strong return
does not raise the threshold for the weaker ones behind it.

Passes
~~~~~~

A pass streams the pixel's 32 words, one a cycle. Before pass ``k``, returns 0 to
``k-1`` have been found at bins ``q_i`` with amplitudes ``a_i``. The residual
of bin ``b`` is

``r[b] = max(0, h[b] - sum over i < k of s_i[b])``

where ``s_i[b] = a_i * w[b - q_i + 3]`` when ``0 <= b - q_i + 3 <= 7``, and 0
otherwise. The residual is filtered with the template,

``y[b] = sum over j = 0..7 of w[j] * r[b + j - 3]``  (13 bits)

with ``r`` taken as 0 outside bins 0 to 255. The pass takes the largest ``y[b]``
over every bin ``b`` that is not one of ``q_0`` to ``q_(k-1)``, and on a tie the
lowest such bin. Call the value ``Y`` and the bin ``q``.

If ``Y > 0`` and ``Y >= T_k``, return ``k`` is recorded with ``q_k = q``,
``Y_k = Y`` and

``a_k = min(255, (Y * R + 2048) >> 12)``.

Rounding the amplitude makes an exact template pulse of amplitude ``a``
subtract to zero. Otherwise no return is recorded and the pixel is finished.
The pixel is also finished after its fourth return. Its candidates 0 to 3 are
then sent to the store; candidate ``i`` holds return ``i`` if it was recorded
and is all zero otherwise.

With every weight zero, ``Y`` is 0 and no return is found. With ``K`` = 0 the
threshold is 0, and any pass with ``Y > 0`` records a return.

Candidate word
~~~~~~~~~~~~~~

.. list-table:: Candidate (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - a return was recorded
   * - 30
     - survivor
     - written by the relink's first sweep
   * - 29:22
     - depth
     - ``q_k``
   * - 21:14
     - amplitude
     - ``a_k``
   * - 13:1
     - peak
     - ``Y_k``
   * - 0
     - spare
     - 0

Candidate store
---------------

The store holds eight pixel rows in a ring of slots. Row ``r`` of a frame
takes slot ``(B + r) mod 8``, where ``B`` is the slot of the frame's row 0. The
first frame after a core reset has ``B`` = 0, and each later frame starts in
the slot after the previous frame's last row that received a pixel
(``B_next = (B + ceil(E / 32)) mod 8``). While frames are complete the slot is
the row number modulo 8. The address is
``{slot, column}``. Store SRAM 0 holds candidates 0 and 1 of the pixel (bits
31:0 and 63:32), store SRAM 1 candidates 2 and 3. The store keeps a written flag
for every pixel of every slot, cleared when the slot is released. A lane's write
of a pixel waits until the pixel's row has a slot.

Relink
------

Neighbors
~~~~~~~~~

The neighbors of a center pixel at row ``r`` and column ``c`` are the 24 other
pixels ``(r + dy, c + dx)`` with ``dy`` and ``dx`` from -2 to 2. A neighbor
outside the array, in a row that the frame did not receive, or never written,
is empty. Neighbors of another frame are never used. The neighbor candidates
are ordered by neighbor, in raster order (``dy`` first, then ``dx``, the center
left out), and within a neighbor by candidate index. This is the scan order.

Sweeps
~~~~~~

Every pixel is swept twice. For each valid candidate ``c`` of the center, with
depth ``p_c``, a neighbor candidate ``m`` is counted when it is valid, when
``|p_c - p_m| <= G``, and in the second sweep only when it is a survivor. The
support is the sum of the amplitudes of the counted neighbor candidates
(at most 24,480).

- Sweep 1 writes ``survivor = valid and S1 >= T1`` into the candidate.
- Sweep 2 keeps a candidate that is a survivor and has ``S2 >= T2``. The kept
  return is linked to the counted neighbor candidate of largest amplitude,
  the first in scan order on a tie. With no counted neighbor it has no link.

Both sweeps of a pixel use the settings bank of its frame. Sweep 2 over a row
runs only once sweep 1 has passed every row within two of it.

Return stream
-------------

Each kept return leaves as one 64-bit word. Words leave in the order row,
column and candidate index. ``ret_last`` marks the last word of a frame. A
frame with no kept return gives one frame-end word with ``ret_last`` set.

.. list-table:: Return word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - kind
     - 1 for a return, 0 for a frame-end word (all other bits 0)
   * - 62:56
     - row
     - center row
   * - 55:51
     - column
     - center column
   * - 50:49
     - index
     - candidate index of the return
   * - 48:41
     - depth
     - ``q``
   * - 40:33
     - amplitude
     - ``a``
   * - 32:20
     - peak
     - ``Y``
   * - 19:8
     - support
     - ``S2``, saturated at 4,095
   * - 7:5
     - link dy
     - two's complement, -2 to 2
   * - 4:2
     - link dx
     - two's complement, -2 to 2
   * - 1:0
     - link index
     - candidate index within the linked neighbor

With no link, dy, dx and index are 0. A real link never has dy and dx both 0.

Settings
--------

.. list-table:: Settings registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - 0x44455001
     - block identifier, read-only (0x44455002 on the level dalyan_dep4_metal)
   * - 0x004
     - NOISE_K
     - 7:0
     - 0x40
     - ``K``, 4.4 fixed point (4.0)
   * - 0x008
     - TEMPLATE
     - 15:0, 28:16
     - 0x00D806E4
     - ``w[j]`` in bits ``2j+1:2j``; ``R`` in 28:16. Reset template 0,1,2,3,2,1,0,0
       with ``R`` = 216
   * - 0x00C
     - DEPTH_GATE
     - 7:0
     - 0x04
     - ``G``, bins
   * - 0x010
     - SUPPORT_T1
     - 15:0
     - 0x0020
     - ``T1``
   * - 0x014
     - SUPPORT_T2
     - 15:0
     - 0x0020
     - ``T2``
   * - 0x018
     - AMP_FLOOR
     - 3:0
     - 0
     - ``F``, amplitude floor of the first late change; reads 0 and ignores
       writes in the base revision

Status and counters
-------------------

The core counts events in 32-bit counters that wrap. Software reads them as a
snapshot: a write of 1 to bit 0 of SNAP_CTRL asks the core to copy every
counter and the status word at once; the copies appear in the snapshot
registers when SNAP_CTRL bit 31 (busy) reads 0 again. The same write gives a
clear mask in bits 16 and up. Each counter or flag named in the mask is
cleared in the core in the same cycle in which the snapshot is taken, so the
snapshot holds its value up to that cycle and no event is lost between
snapshot and clear. An event in the cycle of the snapshot is counted after the
clear. A sticky flag that is set and cleared in one cycle ends set, and the
snapshot shows its value from before that cycle.

.. list-table:: Snapshot registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x020
     - SNAP_CTRL
     - 0, 31, 21:16
     - bit 0 write 1: take a snapshot; 31 read: busy; 21:16 write: clear mask
       (16 FRAMES, 17 PIXELS, 18 RETURNS, 19 RELINK_WAIT, 20 cut flag,
       21 fifth-peak flag, ignored in the base revision and the first late
       change), read 0
   * - 0x024
     - FRAMES
     - 31:0
     - frames whose first beat has gone on to a lane
   * - 0x028
     - PIXELS
     - 31:0
     - pixels whose 32 beats were received
   * - 0x02C
     - RETURNS
     - 31:0
     - return words sent with kind 1
   * - 0x030
     - RELINK_WAIT
     - 31:0
     - cycles in which the relink waited for a pixel not yet written
   * - 0x034
     - STATUS
     - 31:0
     - bit 0: a frame was cut short (sticky); bit 1: fifth peak seen (sticky);
       14:8: row of the pixel of the latest fifth peak; other bits 0. Bits 1
       and 14:8 read 0 in the base revision and the first late change

A write of 1 to bit 0 of SNAP_CTRL while busy reads 1 is ignored. Reads of any
other address return 0, and writes to them are ignored.

Clocks, resets and modes
------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 7.14 ns
     - 20 ns, asynchronous to ``clk``
     - 0
     - 0
   * - capture
     - 40 ns
     - 40 ns
     - free
     - 1
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1

The tester never pulses ``clk`` and ``hclk`` together, so the two clocks are
asynchronous in every mode.

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-stage synchronizer, which ``test_mode`` bypasses. ``hresetn``
resets the register bank. It is asserted asynchronously and, as AHB-Lite
requires, released synchronously to ``hclk``, so it has no synchronizer.

Settings cross into the core through a four-phase request and acknowledge
handshake. The register bank copies the settings into holding registers that
have no reset before it raises the acknowledge, and leaves them unchanged
until the request falls, so the core always captures one consistent set. The
status crossing works the same way in the other direction. No other signal
crosses between the clocks.

A reset of one domain alone leaves the other working. While ``rst_n`` is low,
``hist_ready`` and ``ret_valid`` are low, AHB-Lite transfers complete normally,
and a snapshot request waits until the core leaves reset. While ``hresetn`` is
low, the core goes on with the frames it has started, and a new frame waits
until the register bank serves its settings request after the reset. Each reset must stay asserted for at least 8 ``clk`` cycles and also
for at least 4 ``hclk`` cycles, whichever is longer (80 ns in func mode), so
that both handshakes return to idle.

Full scan has eight chains of ``sg13g2_sdfrbp`` flops, none crossing between
``clk`` and ``hclk``. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on
their test enable. The scan ports stand in the RTL, with ``scan_out`` tied low,
until the scan step stitches the chains.

Clock trees are judged at the slow corner on extracted parasitics, by the
clock arrival at each clock pin midway between its early and late values. The
register skew of a clock is its latest arrival at a register clock pin less
its earliest, with the SRAM clock pins left out. The SRAM clock pins hang on
branches of their own that arrive early, and how early is measured against
the mean arrival at the registers of the same clock.

.. list-table:: Clock tree targets at the slow corner
   :header-rows: 1

   * - Clock
     - Register skew
     - SRAM clock branches
   * - ``clk``
     - at most 0.35 ns
     - 0.4 to 0.8 ns before the registers' mean
   * - ``hclk``
     - at most 0.15 ns
     - none

The ``clk`` target is 5% of its period, rounded down. The tree builder is given a bound of
0.15 ns on its own estimate, and the routed base of run r004 measures 0.260 ns
on extracted parasitics, so the target leaves about 0.09 ns for the load that
the late changes' registers add to existing leaves. ``hclk`` drives no SRAM, and
its tree of 342 registers meets the builder's bound after routing (0.038 ns in
run r004).

The base and the late changes have no clock slew limit of their own beyond
sign-off's, which holds at the register clock pins. Their trees were built
before the speed grade's limit of 150 ps at every clock tree pin was set, and
the late changes keep the base's tree, so their figures on that measure are
recorded and not held to it. On sign-off's extraction, with every cut layer at
its LEF resistance, the worst clock tree pin reads 165.1 ps at the slow corner
in the base and 165.7 ps in the second late change, and 52 and 58 clock
buffer inputs read more than 150 ps there. At the typical and fast corners
every pin is within 150 ps (worst 115.0 and 88.0 ps in the base, 112.3 and
87.8 ps in the second late change), and the register clock pins read at most
96.6 and 97.7 ps at the slow corner (run r016).

Throughput
----------

.. list-table:: Cycles a pixel at the worst case
   :header-rows: 1

   * - Unit
     - Work a pixel
     - Cycles
   * - Input
     - 32 beats
     - 32
   * - Lanes, ``LANES`` = 3
     - 4 passes of 32, pixels in pairs
     - 42.7
   * - Lanes, ``LANES`` = 3, second late change
     - 5 passes of 32
     - 53.3
   * - Lanes, ``LANES`` = 4
     - 4 passes of 32
     - 32
   * - Relink
     - 2 sweeps of 24 cycles
     - 48
   * - Store port
     - about 12 accesses
     - 12

The relink binds the base revision at 48 cycles a pixel, 2.92 Mpixel/s at
140 MHz. The relink judges readiness for each column load, so that lanes run
ahead of the store ring. ``LANES`` is 3, chosen by the first synthesis (the
cell count nearest the planned size), so with the second late change's fifth
pass the lanes bind at about 55 cycles a pixel, within the requirements' bound
of 56 cycles for three lanes.

Size
----

The routed base revision holds 65,334 placed cells besides its eight SRAMs
and the fill and decap cells. The requirements estimated about 33,000. The
count follows from the function with ``LANES`` at 3, the value nearest the
estimate, and the design is neither padded nor cut to reach a number, so the
measured count is taken as the planned size.

The planned size is 65,334 placed cells, within 5%.

The tolerance holds the two late changes, which may add 550 cells together,
and leaves about 2,700 cells for the buffers that a later placement and repair
may add or remove.

.. list-table:: Synthesized units
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - SRAMs
   * - Lane 0
     - 12,655
     - 1,466
     - 177,733
     - 2
   * - Lane 1
     - 12,666
     - 1,466
     - 177,832
     - 2
   * - Lane 2
     - 12,783
     - 1,466
     - 178,896
     - 2
   * - Relink
     - 10,567
     - 3,730
     - 245,572
     -
   * - Candidate store
     - 3,004
     - 1,203
     - 74,865
     - 2
   * - Input stage and dispatcher
     - 1,054
     - 457
     - 27,599
     -
   * - Register bank and crossings
     - 1,627
     - 764
     - 45,707
     -
   * - Output stage
     - 693
     - 133
     - 11,727
     -
   * - Core reset synchronizer and top level
     - 48
     - 2
     - 521
     -
   * - Total
     - 55,097
     - 10,687
     - 940,452
     - 8

The figures are those of the synthesis of the RTL of commit 643ec72 and of
the routed layout of run r004, printed by ``make unit-sizes``. Cells leave out
the SRAMs and count the 72 clock gates, and areas are those of the kit's
slow-corner Liberty. A register belongs to the unit in its instance name. A
logic cell belongs to the unit of the first register that it feeds.

A lane is large because of its arithmetic. The kit has no full-adder or
half-adder cell, so every adder, subtractor and compare bit is built from
XOR, XNOR and AND-OR-invert gates, and lane 0 holds 1,330 XOR and XNOR cells.
Of its 11,179 logic cells, 2,631 feed the registers of the residual stage's
subtraction (four return slots taken from eight bins a cycle) and 4,307 feed the two
halves of the 8-tap filter, which gives eight outputs a cycle. The relink is
large because of its window. The 5 x 5 window of four 18-bit candidates is
1,800 registers, and the load column adds 360, together 106,000 um2 at
synthesis. The select multiplexers in front of the 256 compare operand
registers take another 1,424 logic cells.

.. list-table:: Cells added by layout
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Placed cells after it
   * - Synthesis
     -
     -
     - 55,097
   * - Timing-driven global placement, rebuffering
     - 5,767 buffers, 3,009 inverters
     - 2,879 buffers and inverters
     - 60,994
   * - Placement, port buffers and design repair
     - 230 port buffers, 1,512 tie cells, 947 buffers
     - 339
     - 63,344
   * - Clock tree
     - 1,841 clock buffers, 28 buffers
     -
     - 65,213
   * - Repair after the clock tree
     - 366 buffers, 492 inverters, 231 hold cells
     - 1,506
     - 64,796
   * - Repair after global routing
     - 350 buffers, 188 hold cells
     -
     - 65,334

Placement gives every SRAM input that is held constant a tie cell of its
own. These are the bit masks of the lane SRAMs, the test port and the delay
select of every SRAM, 1,512 pins in all. The scan step replaces each of the 10,687 registers by a scan
flop with the multiplexer inside the cell, so it adds no cell but raises the
cell area by 155,313 um2. The layout's cell area is 1,196,700 um2 by the same
Liberty.

Floorplan
---------

The block is a rectangle of 1.3:1, east-west, sized from the synthesized
netlist. The core area is the standard-cell area plus the SRAM area over the
starting utilization of 46%, plus the 250 x 250 um keep-out::

   core area = (940,746 + 489,296) / 0.46 + 250 x 250 = 3,171,289 um2
   width     = sqrt(1.3 x core area), rounded up to whole sites  = 2,030.88 um
   height    = sqrt(core area / 1.3), rounded up to whole rows   = 1,564.92 um

The figures are those of the synthesis of the base revision with three lanes.
The die adds 10.08 um east and west and 11.34 um north and south, 2,051.04 x
1,587.60 um. The utilization is measured with the keep-out left out of the
core, 45.9% at the floorplan.

Each SRAM is 784.48 um wide, has its pins on one long edge and blocks Metal1 to
Metal4, so the SRAMs stand in two columns flush with the west and east core
edges and every north-south connection runs in the center channel (about 460
um) or in the logic bands between facing SRAMs.

.. list-table:: SRAM columns, north to south
   :header-rows: 1

   * - Column
     - Band
     - SRAMs
   * - West
     - lane 0, then lane 1 with the register bank at its west end
     - lane SRAM A (R0, pins south), the lane's logic, lane SRAM B (MX, pins
       north)
   * - East
     - the store and relink band, then lane 2 just above the keep-out
     - store SRAM 0 (R0), the relink, store SRAM 1 (MX); lane 2 as in the west

Band heights are sized from the synthesized area of each unit at scan-flop size
for at most 60% cell density. The west bands need 1,003 um and have 1,288 um;
the relink and lane 2 need 1,103 um and have 909 um, so about 91,000 um2 of
their cells spill into the center channel, which stays at 28% density at the
floorplan. The input stage and dispatcher sit in the channel under the
histogram pins, with the link merge and the store arbiter beside the relink
band. Each SRAM's read capture flops are fixed in the two rows in front of its
pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - North, over the center channel
     - ``clk``, ``rst_n`` and the ``hist_`` ports
   * - East, within the relink band
     - the ``ret_`` ports
   * - West, at lane 1's band
     - ``hclk``, ``hresetn`` and the ``ahb_`` ports
   * - South, below the center channel
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The keep-out lies in the south-east corner. Every layer from Metal1 to
TopMetal1 is blocked over it, rails, straps and routes end at its edge, and no
cell is placed within 20 um of it. Signals are routed on Metal1 to Metal5. The
power grid is Metal1 rails, Metal5 east-west straps across the core and over
the SRAMs, where they meet the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, and TopMetal1 north-south straps, which are the block's supply
pins. ``VDDARRAY!`` joins ``VDD``. TopMetal2 is left to the chip.

The clock trees keep leaves of at most eight sinks, as the cells' fanout limit
requires. The SRAM clock pins hang on branches that arrive 0.4 to 0.8 ns before
the registers' mean at the slow corner, which adds to the 1.3 ns left for an
SRAM read after its 5.2 ns clock-to-output and gives the write data and
address their hold margin.

Unit interfaces
---------------

All core units run on ``clk`` with the synchronized active-low reset
``core_rst_n``. Pulses last one cycle.

.. list-table:: Signals between units
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``settings_request``, ``settings_request_bank``
     - ``dep_hist_in``
     - ``dep_cdc_settings``
     - pulse at a frame's first beat, with the frame bit
   * - ``settings_loaded``
     - ``dep_cdc_settings``
     - ``dep_hist_in``
     - pulse when the bank is loaded
   * - ``settings_bank0``, ``settings_bank1``
     - ``dep_cdc_settings``
     - lanes, relink
     - ``dep_settings_t`` of each bank
   * - ``frame_start``, ``frame_start_bit``, ``frame_start_slot``
     - ``dep_hist_in``
     - ``dep_relink``
     - pulse when a frame's first beat is accepted, its frame bit and the
       slot of its row 0
   * - ``frame_end``, ``frame_end_bit``, ``frame_end_pixels``
     - ``dep_hist_in``
     - ``dep_relink``
     - pulse when a frame ends, with ``E`` (13 bits)
   * - ``frame_done``, ``frame_done_bit``
     - ``dep_relink``
     - ``dep_hist_in``
     - pulse when the frame's word with ``ret_last`` has gone to the output stage
   * - ``link[l]`` (``dep_link_t``)
     - lane ``l``
     - ``dep_store``
     - four beats, 0 to 3, on consecutive cycles, one a candidate; beat ``b``
       carries bits ``4b+3:4b`` of the pixel's ``dep_tag_t``
   * - ``link_credit[l]``
     - ``dep_store``
     - lane ``l``
     - pulse when the store has taken a pixel from lane ``l``'s receive buffer;
       a lane holds one credit after reset
   * - ``event_*``
     - units
     - ``dep_cdc_status``
     - counter and flag events: ``event_frame``, ``event_pixel``,
       ``event_return``, ``event_relink_wait``, ``event_cut``

The types ``dep_settings_t``, ``dep_candidate_t``, ``dep_tag_t`` and
``dep_link_t`` are in ``dep_pkg``.

Late changes
------------

The first late change adds an amplitude floor ``F`` (AMP_FLOOR, 4 bits): in
both sweeps a neighbor candidate counts only if its whole amplitude reaches
the floor (``a_m >= F``). It adds one compare to each of the 16 compare columns,
which keep about 1 ns of slack for it in the base revision. The scale of the
floor and its reason are given with the change in ``eco/README.rst``.

The second late change lets a lane that found four returns run a fifth pass,
which writes no candidate. If its peak reaches ``T_4`` (``Y > 0`` and
``Y >= T_4``) it sets the sticky fifth-peak flag and captures the pixel's row
in STATUS. The base revision carries the provisions for it: the full row tag of
every pixel, four residual slots enabled by their found flags, a pass counter
that reaches five, the STATUS bits, the clear-mask bit and the 32-bit status
word.

The fourth residual slot and the fifth count of the pass counter serve only
the second late change, and the base revision never reads them. Its fourth
return ends the pixel, so no pass of the base subtracts the fourth slot or
leaves out its bin, and the counter goes past four only after the pixel's last
pass. A fault in either is invisible at the ports of the base revision. The
provision costs 2,865 cells and 29,521 um2 in the three lanes (5.2% of the
synthesized cells and 3.1% of the standard-cell area), measured by synthesizing
the lanes with three slots and a two-bit pass counter against the base
revision (run r006). The second late change's trial count of about 134 cells
rests on this provision, since its fifth pass must subtract the fourth return.

Speed grade dalyan_dep160
-------------------------

The grade dalyan_dep160 runs the second stepping's function (the revision with
both late changes) with ``clk`` at 6.25 ns (160 MHz), for 2.97 Mpixel/s with
three lanes. Its RTL is that of the second late change, and at the ports it
behaves exactly as that revision does, with its crossing times following its
clock (Dalyan-DEP interface, sections Settings and frames and Snapshots).
Unlike the late changes it is a full implementation: synthesis, scan,
floorplan, grid, placement, clock tree and routing are its own. It keeps the
base's outline (2,051.04 x 1,587.60 um), pins with their sides, order and
shapes, keep-out and supply plan, so that it takes the same place on the
chip.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
   * - func
     - 6.25 ns
     - 20 ns, asynchronous to ``clk``
   * - capture, shift
     - 40 ns
     - 40 ns

The front end's histogram readout clock runs at 160 MHz with the grade. The
front end's and the packer's port delays are physical and keep their values in
ns, so the block's own share of each falls by the 0.89 ns by which the period
falls. The share below is the period less the outside budget and the 0.2 ns
setup uncertainty, counted from the registers' mean clock arrival.

.. list-table:: Port budgets of the grade in the func mode
   :header-rows: 1

   * - Ports
     - Outside the block
     - Block's share at 6.25 ns
     - Block's share at 7.14 ns
   * - ``hist_valid``, ``hist_sof``, ``hist_data``
     - 2.9 ns input delay
     - 3.15 ns
     - 4.04 ns
   * - ``hist_ready``
     - 3.2 ns output delay
     - 2.85 ns
     - 3.74 ns
   * - ``ret_ready``
     - 3.6 ns input delay
     - 2.45 ns
     - 3.34 ns
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - 3.9 ns output delay
     - 2.15 ns
     - 3.04 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 1.5625 ns in and out, a quarter of the period
     - 4.4875 ns
     - 5.155 ns
   * - ``ahb_`` ports, ``hresetn``, ``scan_in[7]``, ``scan_out[7]``
     - as the base, on ``hclk``
     - as the base
     - as the base

The hold budget stays 0 ns at every port. ``rst_n`` is bounded to one core
cycle, 6.25 ns from the pin to the synchronizer, ignoring clock latency, with
no hold check.

Every path of the settings and status crossings is bounded to one core cycle,
6.25 ns. This stays below the two destination cycles of a synchronizer, 12.5
ns into ``clk`` and 40 ns into ``hclk``, so held data has settled before the
synchronized control uses it.

The minimum reset length keeps its rule: 8 ``clk`` cycles (50 ns) and 4
``hclk`` cycles (80 ns), whichever is longer, so 80 ns in the func mode, as in
the base. No pipeline depth changes, so the 8 cycles still clear every core
pipeline and handshake.

The clock tree targets follow the rule of section Clocks, resets and modes,
so the ``clk`` register skew target is 5% of 6.25 ns rounded down. ``hclk`` and
the SRAM clock branches keep the base's targets.

.. list-table:: Clock tree targets of the grade at the slow corner
   :header-rows: 1

   * - Clock
     - Register skew
     - SRAM clock branches
   * - ``clk``
     - at most 0.31 ns
     - 0.4 to 0.8 ns before the registers' mean
   * - ``hclk``
     - at most 0.15 ns
     - none

At the early end of the SRAM window the write path into an SRAM keeps 6.25
less 0.8 ns and the 0.2 ns uncertainty, 5.25 ns, for the launching register's
clock-to-output, the wires and the SRAM's setup.

The clock slew limit is 150 ps. It holds at every pin of the grade's clock
trees, which take in the clock buffers and inverters, the clock gates, and the
register and SRAM clock pins. It is judged on the routed layout's extraction
at the slow, typical and fast corners, each with its own wire spread, and in
every mode with that mode's constraints. The greater of the rising and falling
slew counts.

On the tree builder's tree, 54 pins of 14 nets read more than 150 ps at the
slow corner, up to 218.3 ps, and two and one of them at the typical and fast
corners (run r016). Their causes are the root net, which drives seven buffers
over 1,700 um of wire, tree buffers of the two smaller sizes that drive five to
seven buffers, nets whose sinks lie on both sides of an SRAM row, so that the
wire runs round the row's end, and two clock gates whose output drives a large
buffer 50 um away. A clock fix stage on the routed database therefore
finishes the grade's layout. It gives the root a level of two buffers, makes
weak tree buffers stronger, moves a clock gate's buffer beside the gate, and
splits a long net by a copy of its driver on the same net, or behind a clock
gate by a repeater halfway along the wire's way round the SRAM row. Since
these fixes speed some branches up and slow others, it then holds back each
early branch by a buffer ahead of it until the ``clk`` registers lie within
0.27 ns. It aims at 140 ps and 0.27 ns on its own extraction, 10 ps and
40 ps inside the limit and the skew target.

The RTL has no change of its own, so latency and cycles a pixel are those of
the second late change: 53.81 cycles a pixel on the dense workload (run r011),
which gives 1000 / (6.25 x 53.81) = 2.97 Mpixel/s against the 2.9 Mpixel/s
that the requirements planned.

The pins, keep-out and supply plan are the base's, and the SRAMs and bands are
placed by the base's scripts with one change. The relink and lane 2 share the
east column, which holds more logic than its bands take at the placement
density (1,112 um of band height needed against 909 um), so both spill into
the center channel. At 6.25 ns the timing-driven placer also drew about 730 of
the relink's window and load registers into the lane 2 band, below the row of
the second store SRAM and the first lane 2 SRAM, which spans the whole column.
The nets between them could then cross that row only in the 10 um die margin,
and global routing was one track short there. The grade therefore places the
east column's SRAMs 25.28 um west of the core's east edge, which leaves a
routing channel beside them and puts their west edge on the 7.2 um grid of the
global router's cells. Fencing either band instead, or placing again with the
relink kept out of the lane 2 band, overflowed the bands (run r013).

The grade starts at 46.35% utilization without the keep-out, against the
base's 46%, because the outline is the base's and the grade's synthesis at
6.25 ns gives 954,944 um2 of cells against the base's 940,746 um2 (run r013).
Timing repair after the clock tree and after global routing keeps a setup
margin of 0.15 ns, by which the base's worst slack fell from global routing to
sign-off's extraction (0.892 to 0.745 ns in run r006).

The grade's synthesis at 6.25 ns gives 56,380 cells besides the eight SRAMs
(56,388 in the synthesis log, which counts them), 1,283 more than the base's
55,097. Layout adds 11,976 cells against the base's 10,237. Most of the
difference comes from the repair after global routing, which adds 1,864 cells
against the base's 538 to keep the 0.15 ns setup margin at the shorter period.
The stages are counted as in section Size, from the grade's build of run r013.

.. list-table:: Cells added by the grade's layout
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Placed cells after it
   * - Synthesis
     -
     -
     - 56,380
   * - Timing-driven global placement, rebuffering
     - 5,623 buffers, 3,219 inverters
     - 2,867 buffers and inverters
     - 62,355
   * - Placement, port buffers and design repair
     - 230 port buffers, 1,512 tie cells, 906 buffers
     - 334
     - 64,669
   * - Clock tree
     - 2,069 clock buffers, 28 buffers
     -
     - 66,766
   * - Repair after the clock tree
     - 329 buffers, 737 inverters, 520 hold cells, 291 other logic cells
     - 2,151
     - 66,492
   * - Repair after global routing
     - 1,352 buffers, 512 hold cells
     -
     - 68,356
   * - Clock fix
     - 280 clock buffers
     -
     - 68,636

As for the base, the routed count is taken as the planned size, and the
tolerance leaves room for the buffers that a later placement and repair may
add or remove.

The planned size of the grade is 68,636 placed cells, within 5%.

Four-lane derivative dalyan_dep4
--------------------------------

The derivative dalyan_dep4 runs the second stepping's function (the revision
with both late changes) with four lanes and ten SRAMs at 140 MHz, the front
end's own readout clock. With four lanes the lanes peel five passes in about
40 cycles a pixel, so the relink binds the rate at 48 cycles a pixel, which
gives 1000 / (7.14 x 48) = 2.92 Mpixel/s. Clocks, modes, resets, ports, port
budgets and clock tree targets are the base's, and at the ports it behaves
exactly as the second late change does. It is a full implementation from
synthesis on, with an outline, floorplan, pin placement and clock tree of its
own.

Its sources are a copy of the second late change's with four patches of its
own. ``dalyan_dep4/rtl.patch`` sets ``LANES`` to 4 in the top level and
changes nothing else. ``dalyan_dep4/rtl_power.patch``, applied after it from
release 1.3 on, puts clock gates in front of registers that load rarely
(section Power of the four-lane derivative). ``dalyan_dep4/bench.patch`` changes two expectations of
the second change's testbench that follow from three lanes: the relink wait
counter must read zero in steady state, as in the base, because the relink
binds the rate again, and the bound on a dense frame's first word is counted
for four lanes' turns. ``dalyan_dep4/bench_fourth_slot.patch`` adds
fourth-slot frames with a weight-2 or weight-3 tap at each position, because
with four lanes a lane's pixels reach only some bins of a word under the
second change's frames (design review, case D6). The spine and the lane-to-store links keep the RTL's one
register hop each. No placed path at the slow corner needs another.

.. list-table:: Synthesized units of the derivative
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - SRAMs
   * - Lane 0
     - 12,439
     - 1,466
     - 176,068
     - 2
   * - Lane 1
     - 12,648
     - 1,466
     - 177,397
     - 2
   * - Lane 2
     - 12,476
     - 1,466
     - 176,292
     - 2
   * - Lane 3
     - 12,511
     - 1,466
     - 176,598
     - 2
   * - Relink
     - 10,761
     - 3,734
     - 247,688
     -
   * - Candidate store
     - 3,344
     - 1,388
     - 85,854
     - 2
   * - Input stage and dispatcher
     - 1,152
     - 547
     - 32,084
     -
   * - Register bank and crossings
     - 1,747
     - 797
     - 48,335
     -
   * - Output stage
     - 732
     - 133
     - 11,645
     -
   * - Core reset synchronizer and top level
     - 48
     - 2
     - 503
     -
   * - Total
     - 67,858
     - 12,465
     - 1,132,464
     - 10

The figures are those of the derivative's synthesis at 7.14 ns with the second
late change's settings, counted by ``make dep4-unit-sizes`` as in section
Size (run r021). Against the second late change's synthesis (55,285 cells,
943,678 um2) the derivative adds 12,573 cells and 188,786 um2: the fourth lane,
334 cells and 185 registers for the store's fourth link, and 106 cells for the
dispatcher's fourth fill port.

The outline follows the base's rule on the derivative's own synthesis, with the
standard-cell area of the floorplan's LEF count::

   core area = (1,132,835 + 590,274) / 0.46 + 250 x 250 = 3,808,389 um2
   width     = sqrt(1.3 x core area), rounded up to whole sites  = 2,225.28 um
   height    = sqrt(core area / 1.3), rounded up to whole rows   = 1,712.34 um

With the base's margins the die is 2,245.44 x 1,735.02 um, 3,895,883 um2. The
utilization without the keep-out is 45.97% at the floorplan. From release 1.3
on, the derivative's make holds this core, the band heights below and the SRAM
places, as the grade's make holds the base's core. A new synthesis would
otherwise derive a new outline (342 um2 more cell area adds a site column and a
die over the bound) and move the pins off the pin order's places. With the
power patch the cells take 45.42% of the held core at the floorplan, and the
floorplan check then holds them to at most the starting 46%. The derivative's
die area is bounded at 3,896,000 um2, its outline as built at the RTL freeze.
The first four-lane synthesis's bound of 4,110,000 um2 held until the first
full pass.

.. list-table:: SRAM columns of the derivative, north to south
   :header-rows: 1

   * - Column
     - Band
     - SRAMs
   * - West
     - lanes 0, 1 and 2, with the register bank at the west end of lane 1's
       band
     - for each lane SRAM A (R0, pins south), the lane's logic, SRAM B (MX,
       pins north)
   * - East
     - the store and relink band, then lane 3 just above the keep-out
     - store SRAM 0 (R0), the relink, store SRAM 1 (MX); lane 3 as in the west

The macro script finds the lanes and their SRAMs by instance name, so the same
script places three or four lanes. Band heights are sized as in section
Floorplan. The three west bands need 1,445 um at 60% density and have 1,286
um, and the relink and lane 3 need 1,102 um and have 1,056 um.

.. list-table:: Bands of the derivative at the floorplan (run r022)
   :header-rows: 1

   * - Band
     - Height
     - Cells at scan-flop size
     - To the center channel
   * - Lane 0
     - 391.87 um
     - 197,795 um2
     - 22,761 um2
   * - Lane 1 with the register bank
     - 502.68 um
     - 256,387 um2
     - 29,197 um2
   * - Lane 2
     - 391.63 um
     - 197,672 um2
     - 22,748 um2
   * - Relink
     - 634.18 um
     - 302,103 um2
     - 13,014 um2
   * - Lane 3
     - 421.88 um
     - 197,815 um2
     - 8,657 um2

Each band is filled to 60%, and 96,377 um2 spill into the center channel,
656.32 um wide, which is then at 21.1% density. The input stage and dispatcher
sit under the histogram pins, and the link merge and the store arbiter beside
the relink band. Lane 2's link to the store runs from the south-west band to
the north-east, about 2,000 um, the longest of the block.

The pins keep the base's sides and order and are placed anew on the larger
edges by the base's pin script from the derivative's floorplan regions: the
histogram pins north over the center channel, the return pins at the north end
of the east edge within the relink band, the AHB-Lite pins west at lane 1's
band and the test pins south under the channel. The derivative's pin order is
``dalyan_dep4/pin_order.txt``, written by ``make dep4-pin-order``. The supply
plan is the base's, with the same strap pitches across the larger core.

.. list-table:: Clock tree targets of the four-lane derivative at the slow corner
   :header-rows: 1

   * - Clock
     - Register skew
     - SRAM clock branches
   * - ``clk``
     - at most 0.35 ns
     - 0.4 to 0.8 ns before the registers' mean
   * - ``hclk``
     - at most 0.15 ns
     - none

The base's clock slew limit of 150 ps holds at every pin of the derivative's
clock trees at every corner and in every mode, judged as for the grade. The
tree builder keeps its cells at most 300 um apart. With no such bound the
first tree had 31 pins over the limit at the slow corner, up to 180.7 ps, all
on tree buffers whose wire ran past the length that their size drives within
150 ps (about 1,450 um for the largest buffer, 750 um for the middle one and
400 um for the smallest), most of it round the end of an SRAM row. Half an SRAM
row, 400 um, left two nets of the middle buffer with 833 and 977 um of wire, up
to 164.6 ps. At 300 um the tree meets the limit with no fix stage (run r023).

The tree as built does not follow the plan's structure of a trunk down the
channel with a branch for each band (run r028). The ``clk`` tree has 16 levels
of cells and splits into an east and a west half at level 3. The relink band,
lane 3 and lane 0 have branches of their own from levels 6 and 7, while lanes
1 and 2 share branches down to level 10, and 9 clock nets run round the end
of an SRAM row, eight of them at the row between lane 1's SRAM B and lane 2's
SRAM A. The channel holds 44% of the ``clk`` registers. Every clock tree
target is met (register skew 0.275 ns, SRAM branches 0.52 to 0.69 ns early at
the slow corner on sign-off's extraction), so the tree was kept.

.. list-table:: Cells added by the derivative's layout (run r023)
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - Placed cells after it
   * - Synthesis
     -
     -
     - 67,858
   * - Timing-driven global placement, rebuffering
     - 6,608 buffers, 3,743 inverters
     - 3,259 buffers and inverters
     - 74,950
   * - Placement, port buffers and design repair
     - 230 port buffers, 1,920 tie cells, 1,046 buffers
     - 493
     - 77,653
   * - Clock tree
     - 2,406 clock buffers, 40 buffers
     -
     - 80,099
   * - Repair after the clock tree
     - 624 buffers, 639 inverters, 211 hold cells, 581 other logic cells
     - 1,922
     - 80,232
   * - Repair after global routing
     - 444 buffers, 151 hold cells
     -
     - 80,827

As for the base, the routed count is taken as the planned size.

The planned size of the four-lane derivative is 80,827 placed cells, within 5%.

The dense workload measures 48.00 cycles a pixel on the derivative with no
relink wait in steady state (run r021), 1000 / (7.14 x 48.00) = 2.92
Mpixel/s. Its first sign-off passed on the layout described here (run r024),
and release 1.2 signed it off with the release bars (run r030).

The derivative's RTL froze at commit f964aac, which added
``dalyan_dep4/rtl.patch``. Its testbench patch for design review case D1 came
with commit 48adecb. A later change to the derivative's RTL patch needs a
reason from a report of this level and a row in the design review.

Spare cells
~~~~~~~~~~~

The derivative's stepping carries spare gates and spare flops, so that a late
fix can be made by rewiring them in the metal layers alone. They are placed by
the derivative's own spares stage, which follows global placement in the same
make target and comes before the scan stitch, from the plan in
``dalyan_dep4/spare_plan.txt``. The plan and the stepping's layout are fixed
before the metal-only change is mapped onto them. A later change to the plan
is recorded in a run record with its reason.

The mix follows the cells that the two late changes added, counted by
instance names that are new in the later routed netlist: 366 cells from the
base to the first change and 150 from the first to the second. ``make
dep4-spare-plan`` counts them with ``scripts/spare_mix.py`` and writes the
plan, which is kept as generated. Each cell type is counted to a family of
drive-1 cells (``nand3``, ``nand4`` and ``nand2b`` to NAND2, ``nor4`` and
``nor2b`` to NOR2, ``and4`` to AND2, ``or3`` to OR2, ``a22oi`` and ``a221oi``
to AOI21). An ``a21o`` counts as AOI21, since the inverters of the group give
its output polarity. Two neighboring groups hold 20 gates, at least one of each
family and the rest in proportion to the counts, so that OR2, XOR2, MUX2,
OAI21 and the buffer sit in every second group. XOR2 is kept although neither
change used it.

.. list-table:: Spare mix from the late changes
   :header-rows: 1

   * - Family
     - Spare cell
     - First change
     - Second change
     - In two groups
   * - Inverter
     - ``sg13g2_inv_1``
     - 78
     - 32
     - 4
   * - NAND2
     - ``sg13g2_nand2_1``
     - 14
     - 31
     - 2
   * - NOR2
     - ``sg13g2_nor2_1``
     - 48
     - 22
     - 2
   * - AND2
     - ``sg13g2_and2_1``
     - 68
     - 2
     - 3
   * - OR2
     - ``sg13g2_or2_1``
     - 8
     - 2
     - 1
   * - XOR2
     - ``sg13g2_xnor2_1``
     - 0
     - 0
     - 1
   * - MUX2
     - ``sg13g2_mux2_1``
     - 4
     - 0
     - 1
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 77
     - 39
     - 4
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 32
     - 2
     - 1
   * - Buffer
     - ``sg13g2_buf_2``
     - 17
     - 3
     - 1
   * - Flop
     - ``sg13g2_sdfrbpq_1``
     - 20
     - 17
     - 1

The groups alternate between two kinds as on a checkerboard. Each holds ten
gates, an ``sg13g2_tiehi`` and an ``sg13g2_tielo``. Kind a holds two
inverters, a NAND2, a NOR2, two AND2, a MUX2, two AOI21 and an OAI21 (88.9
um2 of gates). Kind b holds two inverters, a NAND2, a NOR2, an AND2, an OR2,
an XNOR2, two AOI21, a buffer and the flop (148.8 um2). With the tie cells a
group takes 133.4 um2 on average.

The groups stand on a grid. The core width is divided into 15 columns of
148.35 um, and in each column every run of rows (a band between SRAM halos, the
center channel and the strip west of the keep-out) is divided evenly into parts
of at most 150 um, with a group at the middle of each part. A run that ends
inside a column, as the strip west of the keep-out does, has its groups 15 um
inside its end. Every place in the rows is then within 75 um of a group in x
and in y. This takes 158 groups where the plan estimated about 130, because
each band is divided on its own. No group stands in a halo, the keep-out or the
20 um gaps between bands, which have no rows, nor within 40 um of an SRAM's pin
edge, where the read capture flops and the pin wires lie. A group is placed as
a cluster of three rows at its point, legalized with the logic and then held
in place (FIRM), so that no later legalization moves it.

Every gate input is on one of its group's two tie nets, in turn, and every
gate output is open. The gates, the tie cells and the tie nets are dont_touch.
A tie net drives up to 11 inputs, over the library's fanout limit of 8. The
limit does not bind a constant output, and sign-off's electrical check passes
the tie nets (run r034).

The spare flops are not dont_touch, because the clock tree builder stops at a
dont_touch register. One flop in every group of kind b is on the free ``clk``,
and four flops sit at the median place of the ``hclk`` registers, beside the
register bank in lane 1's band. Each flop's clock pin is joined to the clock's
root net, so that the tree builder makes it a sink of its nearest leaf. D is on
the tie-low net and RESET_B on the tie-high net of the flop's group, and SCE is
on ``scan_en``. The scan stitch takes the flops into the chains, which then
hold 1,741 or 1,742 flops on each of the seven ``clk`` chains and 355 on the
``hclk`` chain.

.. list-table:: Spare cells of the stepping
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Gates
     - 1,580
     - 13,760
   * - Tie cells
     - 318
     - 2,308
   * - Flops on ``clk``
     - 79
     - 5,017
   * - Flops on ``hclk``
     - 4
     - 254
   * - All
     - 1,981
     - 21,339

The spares take 1.9% of the synthesized cell area. They are placed cells, so
the layout figures count them. A spare flop on the free clock draws about 7.1
uW on the workload at the typical corner: 5.4 uW at its clock pin and 1.75 uW
in its share of the leaf buffers, from the 20.36 mW at the clock pins and 6.63
mW in the leaf tree of the 3,783 registers on the free clock (run r032). The 79
flops on ``clk`` draw about 0.56 mW, the four on ``hclk`` at 50 MHz about 0.01
mW, and the leakage of all spares is about 0.3 uW. The data inputs are
constant, so the spares add no switching beyond their clocks. Sign-off of the stepping
(run r034) measured 0.497 mW at the 83 spare flops' own pins, 6.0 uW each, and
82.21 mW in all against 82.34 mW before the spares (run r032), since the new
clock tree came out 0.66 mW lighter.

``make dep4-checks`` compares the spares of the routed DEF with those that the
spares stage wrote (``spares.def``): every spare must stand at the same place,
in the same orientation and with the same master, every spare gate must keep
its inputs on its group's tie nets and its output open, and every spare flop
must keep D and RESET_B on its group's tie nets. The same check holds the seven
``clk`` chains within one flop of each other and chain 7 on ``hclk``.

Power of the four-lane derivative
---------------------------------

Release 1.2's derivative draws 95.50 mW on the workload at the typical corner
(run r024). Its 12,465 registers draw 36.89 mW at their clock pins, of which
32.36 mW are the 6,115 registers on the free clock, and the clock tree 21.37
mW, 10.25 mW of it in the leaf buffers of those registers (run r031). The SRAMs
draw 24.44 mW on accesses that the function uses, and the relink's issue,
operand and compare stages load every cycle. Release 1.3 puts clock gates in
front of the registers that load rarely and leaves the rest, so that the
derivative draws at most 85.0 mW, the specification's power goal, with its
function, rate, ports, abstract and timing unchanged.

Power is sign-off's own figure: the testbench's workload run simulated on the
routed netlist, whole, in func mode at the typical corner. ``make
dep4-power-record`` splits it by gate, register group, SRAM and tree branch on
the same activity, and its kinds add up to sign-off's total within 0.1%.

Gates
~~~~~

Each gate is an instance of the project's wrapper ``dep_clock_gate`` whose
enable is the load condition of the registers behind it, with their ``if``
taken out. The gated unit is therefore cycle for cycle the released unit when
the gate is read as an enable, and a gate stuck open changes the function. The
gate takes ``scan_en`` on its test pin, so shift clocks every register, and a
gate in front of registers with an asynchronous reset is also open while the
reset is asserted, so that a reset already low at power-on still reaches them
in simulation. The input and output stages take ``scan_en`` for their first
gates. No port changes in any cycle.

.. list-table:: Gates added in release 1.3
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
   * - Each lane
     - 16
     - fill and read tags and noise sums (two pixels each), read thresholds,
       threshold factor and shift register, best peak, third decision,
       products, noise accumulator
   * - Candidate store
     - 16
     - slot state of each of the eight slots, link payloads, pick, writeback,
       SRAM commands
   * - Relink
     - 10
     - operand information, result information, support, result and held
       words, writeback, load buffer tag, frame pixel counts (two), sweep
   * - Input stage
     - 3
     - skid register, position, frame end
   * - Output stage
     - 2
     - skid register, output register

The 95 new gates and the 87 of release 1.2 make 182. The lanes' pass pipeline
(``stage*``, ``filter_*``, ``search_*``, ``peak_*``), the link and the
decisions behind valid bits would have saved about 5.9 mW more, but their
registers differ from the released lane's between valid cycles, so no proof of
the patched lane closed on them, and they were left out. The settings copies
``bank_sum`` and ``bank_noise_sum`` reload every other cycle with values that
do not change on the workload, and have no load condition to gate.

Clock tree
~~~~~~~~~~

The tree builder keeps its cells at most 300 um apart. Each gate drives one
buffer beside it, at most an ``sg13g2_buf_8``, whose input the gate's output
drives within the clock slew limit. The routed layout is finished by the clock
fix stage, as the grade's is. On the derivative it also makes a larger buffer
behind a gate an ``sg13g2_buf_8``, gives a lone far sink a repeater halfway
along its way, and, after its skew passes have moved the registers' mean later,
holds back an SRAM branch clocked more than 0.75 ns before that mean. The
gates' enables leave the earliness of their clocks as margin at placement
(0.52 ns, four levels of about 0.13 ns) and are judged after the tree and after
routing.

Budget and result
~~~~~~~~~~~~~~~~~

A register stopped by a gate saves its clock pin, 4.6 to 6.0 uW at 140 MHz,
and its share of the leaf buffers, about 1.7 uW, less the gate's own 2 to 4
uW and its buffer. The budget counted each group's clock pins and leaf tree at
the duty of its load condition in the RTL simulation of the workload (run
r031).

.. list-table:: Budget and result (mW)
   :header-rows: 1

   * - Groups
     - Budget
     - Kept in release 1.3
   * - Lanes' once-a-pass and once-a-pixel registers
     - 8.55
     - yes, but for the offsets and the decisions behind valid bits
   * - Lanes' pass pipeline, link and noise sums behind valid bits
     - 4.12
     - the accumulator only
   * - Candidate store
     - 3.67
     - yes
   * - Relink
     - 2.42
     - yes
   * - Input and output stages
     - 1.41
     - yes
   * - All
     - 20.18
     - about 14.2

.. list-table:: Power of the derivative on the workload, typical corner (mW)
   :header-rows: 1

   * - Kind
     - Release 1.2 (run r031)
     - Release 1.3 (run r032)
   * - Clock tree
     - 21.37
     - 19.36
   * - Register clock pins
     - 36.89
     - 25.76
   * - Register data
     - 6.47
     - 6.75
   * - Logic
     - 6.32
     - 6.02
   * - SRAMs
     - 24.44
     - 24.44
   * - All
     - 95.50
     - 82.34

The registers on the free clock fell from 6,115 to 3,783. The tree saves less
than the registers, because a gate stops only its own leaves, and the clock fix
stage added repeaters and 90 hold-back buffers. Setup slack at the slow corner
rose from +0.440 to +0.760 ns and hold slack at the fast corner from +0.055 to
+0.061 ns, since the gated registers lost their enable multiplexers.

Metal-only change dalyan_dep4_metal
-----------------------------------

Flight data showed returns recorded with amplitude 0. Where few photons arrive
the threshold is 0, and one photon in one bin gives ``Y`` = 3 and, with the
reset normalization, ``a_k = (3 x 216 + 2048) >> 12 = 0``, so the packer
received points with no intensity. The level dalyan_dep4_metal is the four-lane
derivative with two changes, made in the metal layers of the derivative's
stepping by rewiring its spare cells (section Spare cells):

1. A pass records return ``k`` only if ``Y > 0``, ``Y >= T_k`` and ``a_k > 0``.
   A pass whose rounded amplitude is 0 records no return and finishes the
   pixel, exactly as a peak below the threshold does. The fifth pass of the
   second late change keeps its own rule and sets the fifth-peak flag when
   ``Y > 0`` and ``Y >= T_4``, whatever its amplitude, because the flag's
   requirement names a peak above the threshold.
2. ID reads 0x44455002, so that software can tell the changed stepping from
   the stepping without the change, whose ID reads 0x44455001.

In each lane the product ``Y x R`` is built bit by bit in the registers
``product_high`` and ``product_low``, and ``a_k`` is 0 exactly when the
product's bits 25:11 are 0 (``product_high[12:0]`` and
``product_low[12:11]``). Both factors have 13 bits, so the product stays below
``2^26 - 2^11`` and the rounding never carries out of bit 25. An OR of these
15 register bits, ANDed with the found bit, gives ``record``, which takes the
found bit's place in the slot writes, the found bits and the finish of the
pixel (``!record || last_pass``). The fifth-peak event keeps the found bit, so
the test adds nothing to the flag's path across the die. The noise update
keeps it as well, since a return of amplitude 0 would subtract nothing. The
change is the same in all four lanes and adds no register.

The sources are the derivative's copy, after its LANES, power and bench
patches, with three patches of the level's own in ``dalyan_dep4/metal/``.
``rtl.patch`` adds the zero test to the lane and sets the ID in the register
bank. ``model.patch`` puts the rule above into the reference model and changes
nothing else. ``bench.patch`` expects the new ID and adds frames to the
testbench's peeling run in which ``Y > 0`` and ``Y >= T_k`` but ``a_k`` = 0:
one photon at pass 0, one photon at pass 1 after an exact pulse of 85, and one
photon at the fifth pass after four exact pulses of 85, 76, 62 and 48, which
sets the fifth-peak flag on the stepping and on the change alike. A pulse
above 85 is not exact under the reset template, since its weight-3 bin
saturates at 255 and the next pass finds what it leaves. Each frame is a
checkerboard of the case pixels and pixels with four returns at the cases'
depths, so that every return of a case has the support to pass both relink
sweeps at the reset thresholds, and the dispatcher deals cases to every lane
in both pixels of a pair. The bench checks the return words, RETURNS and
STATUS against the model. It fails on the stepping's RTL and passes on the
change.

The make builds the copy in ``build/dalyan_dep4_metal`` (``make
dalyan_dep4_metal-bench`` and ``make dalyan_dep4_metal-synth``), and the
level's sign-off configuration is ``signoff/dalyan_dep4_metal.toml``, named
dalyan_dep4_metal, with the derivative's locked limits. The four-state reset
run expects the ID that the level's own register bank holds.

The change is made on the stepping's routed database by a stage of its own
(``make metal-layout``), and no cell is added, removed, moved or resized.
``scripts/metal_eco.py`` simulates the stepping's routed netlist and the
synthesis of the changed RTL on the same random register, SRAM and port
values, with each lane's product bits cleared together in half the words, and
takes every register input, clock gate enable and port whose value differs as
changed. For each lane it builds the zero test as a tree of 14 two-input
functions of either polarity and the gated found bit as one more, each on the
nearest free spare that gives the function, with unused inputs on its group's
tie cells. Every load of ``decide3_found`` that reaches only changed inputs
moves to the gated found bit. A gate that reaches both changed and kept
inputs, such as the NAND2 of ``decide3_valid`` and ``decide3_found`` that also
feeds the flag, is copied on a spare of the same function, and its loads are
split in the same way. The ID changes two read data bits: the pin that brings
the ID select into ``ahb_hrdata[0]`` is moved to a tie cell, and one spare ORs
the select into ``ahb_hrdata[1]``. The patched netlist must equal the changed
RTL's synthesis at every register, gate and port input in three random runs,
or the script stops. ``flow/metal_eco.tcl`` then rewires the pins on the
stepping's routed database, releasing and restoring dont_touch around the
edits, removes the wires of the touched nets and routes them again. Antenna
violations are cured by the router's layer changes and, if needed, metal
bridges, never by diodes, and the stage stops if the cell count changes.
Sign-off's frozen check, from the stepping's routed DEF with the base layers
kept, judges that the change is in the metal layers alone.
