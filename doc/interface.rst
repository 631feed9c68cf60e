Dalyan-DEP interface
====================

Dalyan-DEP takes one 256-bin histogram for every pixel of a 128 x 32 detector
on a 64-bit valid/ready stream clocked by ``clk``, and sends the returns it keeps
on a second 64-bit valid/ready stream in the same clock domain. Its settings
and counters are reached through a 32-bit AHB-Lite slave clocked by ``hclk``,
which is asynchronous to ``clk``. The arithmetic that turns histograms into
returns is in the Dalyan-DEP specification, section Peeling and section
Relink.

Ports
-----

The top module is ``dalyan_dep``. Its one parameter, ``LANES`` (3 or 4), sets
the number of peeling lanes and changes no port.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz in the func mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hist_valid``
     - in
     - 1
     - ``clk``
     - a histogram beat is offered
   * - ``hist_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered beat
   * - ``hist_sof``
     - in
     - 1
     - ``clk``
     - the beat is the first beat of a frame
   * - ``hist_data``
     - in
     - 64
     - ``clk``
     - eight bins of the histogram
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - a return word is offered
   * - ``ret_ready``
     - in
     - 1
     - ``clk``
     - the packer takes the offered word
   * - ``ret_last``
     - out
     - 1
     - ``clk``
     - the word is the last of its frame
   * - ``ret_data``
     - out
     - 64
     - ``clk``
     - return word or frame-end word
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz in the func mode
   * - ``hresetn``
     - in
     - 1
     - async
     - register bank reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type, bit 1 set for NONSEQ and SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - byte, halfword or word
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer completes in this cycle
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - always high
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - always low (OKAY)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in the func mode
   * - ``test_mode``
     - in
     - 1
     -
     - high in the capture and shift modes
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

``hist_ready`` and every ``ret_`` output are driven straight from registers, and
no path runs from an input to an output without a register. The external
budgets at the slow corner are given below. They are set by the
neighbouring blocks and are held by the timing constraints.

.. list-table:: Port timing budgets
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``hist_valid``, ``hist_sof``, ``hist_data``
     - 2.9 ns input delay
   * - ``hist_ready``
     - 3.2 ns output delay
   * - ``ret_ready``
     - 3.6 ns input delay
   * - ``ret_valid``, ``ret_last``, ``ret_data``
     - 3.9 ns output delay
   * - ``ahb_`` inputs, ``hresetn`` release
     - 9 ns input delay
   * - ``ahb_`` outputs
     - 10 ns output delay

Histogram stream
----------------

A beat is transferred at a rising edge of ``clk`` at which ``hist_valid`` and
``hist_ready`` are both high. No other cycle transfers a beat, so the source may
change or withdraw an offered beat while ``hist_ready`` is low. ``hist_sof`` is
read with every transferred beat.

A histogram is 32 beats. Beat ``k`` carries bins ``8k`` to ``8k+7``, and bin
``8k+i`` is in ``hist_data[8i+7:8i]``. Pixels follow in raster order, row 0
column 0 first and row 127 column 31 last, 4,096 pixels to a frame.

A frame starts with a beat that has ``hist_sof`` set, with the first beat after
the 4,096th pixel of the previous frame, or with the first beat after a core
reset. A beat with ``hist_sof`` set before the 4,096th pixel cuts the running
frame short. The pixel whose beats were arriving is then dropped, the frame
counts as received up to its last complete pixel, and the cut flag in STATUS
is set. A ``hist_sof`` on the first beat after a complete frame only marks the
start that would happen anyway.

The block takes the first beat of a frame and at most one beat after it, and
then holds ``hist_ready`` low until the frame can start. A frame starts once
the frame two before it has passed its word with ``ret_last`` to the output
stage, where that word may still wait for ``ret_ready``, because at most two
frames are in flight, and once the settings of the frame are loaded (see
Settings and frames). ``hist_ready`` is also low while the core is in reset and
while the lanes have no free buffer.

Return stream
-------------

A word is transferred at a rising edge of ``clk`` at which ``ret_valid`` and
``ret_ready`` are both high. Once ``ret_valid`` is high it stays high, and
``ret_data`` and ``ret_last`` stay unchanged, until the word is transferred.
``ret_ready`` may be low for any number of cycles.

Every frame ends with exactly one word that has ``ret_last`` set. It is the
frame's last return word, or a frame-end word when the frame kept no return.
Return words leave in the order row, column and candidate index. A frame that
received no pixel also gives its frame-end word.

.. list-table:: Return word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - kind
     - 1 for a return word, 0 for a frame-end word, whose other bits are 0
   * - 62:56
     - row
     - row of the pixel
   * - 55:51
     - column
     - column of the pixel
   * - 50:49
     - index
     - candidate index of the return, 0 to 3
   * - 48:41
     - depth
     - bin of the return
   * - 40:33
     - amplitude
     - amplitude of the return
   * - 32:20
     - peak
     - filtered peak value
   * - 19:8
     - support
     - second-sweep support, saturated at 4,095
   * - 7:5
     - link dy
     - row offset of the linked neighbor, two's complement, -2 to 2
   * - 4:2
     - link dx
     - column offset of the linked neighbor, two's complement, -2 to 2
   * - 1:0
     - link index
     - candidate index within the linked neighbor

A return with no link has dy, dx and index 0. A real link never has dy and dx
both 0.

AHB-Lite slave
--------------

The slave follows the AMBA 3 AHB-Lite protocol specification. A transfer is
taken in its address phase, at a rising edge of ``hclk`` with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. IDLE and BUSY transfers, and cycles
with ``ahb_hsel`` low, are ignored. The slave has no wait states and always
answers OKAY, so ``ahb_hreadyout`` is high and ``ahb_hresp`` low at all times,
in reset too.

Address, direction and size are registered in the address phase. A write is
applied at the end of its data phase with ``ahb_hwdata`` of that cycle. Read
data is driven during the data phase from the registered address and is valid
at the edge that ends it. A read in the cycle right after a write to the same
address returns the written value. ``ahb_hrdata`` carries no meaning outside a
read data phase.

A write changes only the bytes of its active lanes. ``ahb_hsize[2]`` is not
used, because transfers wider than the 32-bit bus are not allowed.

.. list-table:: Active byte lanes
   :header-rows: 1

   * - ``ahb_hsize``
     - ``ahb_haddr[1:0]``
     - Bits written
   * - byte (0)
     - 0, 1, 2, 3
     - 7:0, 15:8, 23:16, 31:24
   * - halfword (1)
     - 0, 2
     - 15:0, 31:16
   * - word (2)
     - 0
     - 31:0

Registers
---------

All registers are 32 bits at word addresses. Addresses not in the table read 0
and ignore writes, over the whole 4 KB space. Bits not named read 0 and ignore
writes. The reset values are those after ``hresetn``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - R
     - 0x44455001
     - block identifier, by level (see Levels)
   * - 0x004
     - NOISE_K
     - RW
     - 0x00000040
     - 7:0 ``K``, noise multiple in 4.4 fixed point (4.0)
   * - 0x008
     - TEMPLATE
     - RW
     - 0x00D806E4
     - 15:0 weights, tap ``j`` in bits ``2j+1:2j``, and 28:16 ``R``, the
       normalization
   * - 0x00C
     - DEPTH_GATE
     - RW
     - 0x00000004
     - 7:0 ``G``, depth gate in bins
   * - 0x010
     - SUPPORT_T1
     - RW
     - 0x00000020
     - 15:0 ``T1``, first-sweep support threshold
   * - 0x014
     - SUPPORT_T2
     - RW
     - 0x00000020
     - 15:0 ``T2``, second-sweep support threshold
   * - 0x018
     - AMP_FLOOR
     - RW
     - 0x00000000
     - 3:0 ``F``, amplitude floor; reads 0 and ignores writes in the base
       revision
   * - 0x020
     - SNAP_CTRL
     - RW
     - 0x00000000
     - snapshot control, below
   * - 0x024
     - FRAMES
     - R
     - 0x00000000
     - frames whose first beat has gone on to a lane
   * - 0x028
     - PIXELS
     - R
     - 0x00000000
     - pixels whose 32 beats were received
   * - 0x02C
     - RETURNS
     - R
     - 0x00000000
     - return words transferred with kind 1
   * - 0x030
     - RELINK_WAIT
     - R
     - 0x00000000
     - clk cycles in which the relink waited for a pixel not yet written
   * - 0x034
     - STATUS
     - R
     - 0x00000000
     - status word, below

The reset template is 0, 1, 2, 3, 2, 1, 0, 0 from tap 0 to tap 7, with
``R`` = 216. Software writes ``R`` with every template, rounded from 4096
divided by the sum of the squared weights. Software may write any ``R`` from 0
to 4,096, and the amplitude formula uses it as written.

FRAMES to STATUS are snapshot registers. They hold the counters and the status
word of the core as copied by the last snapshot, and read 0 after ``hresetn``
until the first snapshot. The counters are 32 bits and wrap.

.. list-table:: SNAP_CTRL
   :header-rows: 1

   * - Bits
     - Access
     - Function
   * - 0
     - W
     - 1 starts a snapshot, ignored while bit 31 reads 1, and reads 0
   * - 16
     - W
     - clear FRAMES with the snapshot
   * - 17
     - W
     - clear PIXELS with the snapshot
   * - 18
     - W
     - clear RETURNS with the snapshot
   * - 19
     - W
     - clear RELINK_WAIT with the snapshot
   * - 20
     - W
     - clear the cut flag with the snapshot
   * - 21
     - W
     - clear the fifth-peak flag with the snapshot; ignored in the base
       revision and eco1
   * - 31
     - R
     - busy, a snapshot is running

Bits 21:16 read 0. The clear bits act only in a write that starts a snapshot,
and only when byte lane 2 is written. A byte write of 0x01 to address 0x020
takes a snapshot without a clear.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Function
   * - 0
     - cut flag, set when ``hist_sof`` cuts a frame short and held until
       cleared
   * - 1
     - fifth-peak flag, sticky; reads 0 in the base revision and eco1
   * - 14:8
     - row of the pixel of the latest fifth peak; reads 0 in the base
       revision and eco1

The amplitude floor and the fifth-peak flag are the two late changes. Every
level but the base revision has the floor, and every level but the base
revision and eco1 has the flag (see Levels). A neighbor candidate counts
toward support in both relink sweeps, and can be linked to, only when its
8-bit amplitude ``a >= F``, so ``F`` = 0 counts every candidate. The flag is
set when a pixel that gave four returns has a fifth peak with ``Y > 0`` and
``Y >= T_4`` (Dalyan-DEP specification, section Late changes). When lanes
find fifth peaks in one ``clk`` cycle, the row of the lowest-numbered lane is
taken. A clear leaves the row as it was until the next fifth peak, and the row
reads 0 after a core reset until the first one.

Settings and frames
-------------------

The core holds two banks of settings. Every frame uses one bank, chosen by a
frame bit that alternates from frame to frame, for all its pixels and both of
its relink sweeps. Once the first beat of a frame has been taken and the frame
two before it has passed its word with ``ret_last`` to the output stage, the
core asks the register bank for a copy of NOISE_K, TEMPLATE, DEPTH_GATE,
SUPPORT_T1, SUPPORT_T2 and, where it is read-write, AMP_FLOOR and loads it
into the bank of the new frame. The other bank still serves the frame before,
whose sweeps may not be finished. The frame starts once its bank is loaded.

The copy is taken at one rising edge of ``hclk``, the third after the core's
request. A write whose data phase ends before that edge is in the copy,
and a later write is not. The registers are copied at the same edge, but
software that changes several of them while frames are arriving can see a
frame start between two of its writes. A write during a frame never changes the
settings of that frame.

The copy is held in registers that stay unchanged until the core has loaded
it, so the bank receives one consistent set. The load is complete between
3 ``hclk`` periods plus 4 ``clk`` periods and 4 ``hclk`` periods plus 5 ``clk``
periods after the request, which is 13 to 17 ``clk`` cycles in the func mode
with ``clk`` at 7.14 ns and 14 to 18 with the grade dalyan_dep160's 6.25 ns.
A synchronizer that samples its input as it changes can add one period of its
clock to this and to every other crossing time in this manual. A frame that
starts less than about 100 ns after the previous frame's load waits in addition
for that handshake to return to idle.

Snapshots
---------

Software reads the counters by a snapshot:

1. Write SNAP_CTRL with bit 0 set and the clear bits wanted.
2. Read SNAP_CTRL until bit 31 reads 0.
3. Read FRAMES, PIXELS, RETURNS, RELINK_WAIT and STATUS.

The four counters and the status word are copied in the same ``clk`` cycle, the
snapshot cycle, so the five values belong together. The snapshot cycle comes 2
to 3 ``clk`` periods after the end of the write's data phase. A snapshot shows
the events up to the cycle before the snapshot cycle. Each counter or flag
named in the clear bits is cleared in the snapshot cycle, and an event in the
snapshot cycle is counted after the clear, so no event is lost or counted twice
between two snapshots. A transferred beat or word reaches PIXELS or RETURNS one
or two ``clk`` cycles after its transfer, so a snapshot taken while the streams
move leaves the last few events to the next snapshot. FRAMES counts a frame
when its first beat goes on to a lane, and a cut sets the cut flag when the
``hist_sof`` beat reaches the head of the input buffer, so both can lag the
port for as long as the lanes stay full. In the func mode with ``clk`` at
7.14 ns the snapshot registers are loaded at one edge 4 ``hclk`` cycles after
the end of the write's data phase, and busy reads 0 from 8 or 9 cycles after
it. With the grade dalyan_dep160's 6.25 ns they are loaded 3 or 4 ``hclk``
cycles after, and busy reads 0 from 7 or 8.

While busy reads 1, a read of a snapshot register returns the previous snapshot
or the new one. Once busy reads 0, all five hold the new snapshot. A snapshot
asked for while the core is in reset waits until the core leaves reset, and
then shows the counts since that reset.

Requests that meet
------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A settings write at a frame start
     - The frame gets the value if the write's data phase ends before the copy
       edge, and the value before the write otherwise. A write cannot reach a
       frame that has started.
   * - A clear while a counter counts
     - The snapshot holds the count up to the cycle before the snapshot
       cycle. An event in the snapshot cycle leaves the counter at 1 after the
       clear. An event one cycle later leaves it at 1 as well.
   * - A snapshot while counters move
     - All counters and the status word are copied in the snapshot cycle, so
       they describe the same instant.
   * - Set and clear of a sticky bit in one cycle
     - The bit ends set. The snapshot of that cycle shows its value from
       before that cycle.
   * - A snapshot request while one is busy
     - The write is ignored with its clear bits. The running snapshot finishes
       unchanged.
   * - Two lanes and a relink load on one store SRAM
     - The store arbiter serves lane writes and relink loads in an order that
       the design chooses. The return words and the counters do not depend on
       that order.
   * - A settings load and a running frame
     - The load goes into the bank of the new frame. The bank of a frame in
       flight is never loaded.
   * - An AHB write and a read of one address in consecutive transfers
     - The read returns the written value.

Resets
------

``rst_n`` resets the core, ``hresetn`` the register bank. Each is asserted
asynchronously. ``rst_n`` is released inside the block through a two-stage
synchronizer on ``clk``, bypassed when ``test_mode`` is high, so the core leaves
reset at the second rising edge of ``clk`` after ``rst_n`` rises. ``hresetn``
must be released synchronously to ``hclk``, as AHB-Lite requires, and has no
synchronizer, so an address phase in the first ``hclk`` cycle after the release
is taken. Every register that has a reset takes it asynchronously, so the
pipelines are cleared without clock edges and the minimum lengths below are set
by the two crossings.

No port takes a transfer while the logic behind it is in reset. While ``rst_n``
is low, ``hist_ready`` and ``ret_valid`` are low and ``ret_ready`` is ignored.
While ``hresetn`` is low, no AHB transfer is taken and ``ahb_hreadyout`` stays
high.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Frames in flight are dropped, and a frame whose words were leaving is
       not completed, so no ``ret_last`` is sent for it. The counters, the cut
       flag, the fifth-peak flag and its row clear. The banks take the reset
       values of the settings registers, and the first frame after the reset
       asks for its settings again, so it uses the values software has
       programmed. The register bank
       keeps working. AHB transfers complete, the settings registers keep
       their values, and a snapshot asked for waits and then shows the counts
       since the reset. A snapshot running when the reset is asserted shows
       either the values copied before the reset or the counts since it,
       never a mix.
   * - ``hresetn``
     - The settings registers return to their reset values, the snapshot
       registers read 0 and busy reads 0. The core goes on with the frames it
       has taken and their banks. The first beat of a new frame waits until
       the register bank, out of reset, serves its settings request, so that
       frame gets the reset values unless software writes the registers first.
       A settings load running when the reset is asserted gives the bank either
       the complete set from before the reset or the complete reset set, never
       a mix. A snapshot running when the reset is asserted is lost, and its
       clear bits may already have acted in the core.

Each reset must stay low for at least 8 ``clk`` cycles and at least 4 ``hclk``
cycles, whichever is longer. That is 80 ns in the func mode and 320 ns in the
capture and shift modes. Both resets may be asserted together or in any order.

The length lets each crossing see the handshake return to idle before the side
that was reset starts it again. The settings crossing needs ``rst_n`` low for
longer than 3 ``hclk`` periods less 2 ``clk`` periods (45.7 ns in the func
mode), so that the register bank has dropped its acknowledge before the core
samples it out of reset. The snapshot crossing needs longer than 2 ``hclk``
periods less 2 ``clk`` periods (25.7 ns). Both crossings need ``hresetn`` low
for longer than 3 ``clk`` periods (21.4 ns), so that the core has dropped its
request or acknowledge before the register bank samples it out of reset. With
``test_mode`` high the synchronizer is bypassed and ``rst_n`` needs longer than
3 ``hclk`` periods (120 ns). The 4 ``hclk`` cycles cover the settings crossing
at any clock ratio, and the 8 ``clk`` cycles cover both crossings under
``hresetn``.

Levels
------

The first late change (eco1) adds the amplitude floor to the base revision,
and the second (eco2) adds the fifth-peak flag to eco1. The speed grade
dalyan_dep160, the four-lane derivative dalyan_dep4 and dalyan_dep4_metal carry
both. Crossing times follow ``clk``, as given in Settings and frames and in
Snapshots.

The level dalyan_dep4_metal is the four-lane derivative with one change of
function. It records return ``k`` only if ``Y > 0``, ``Y >= T_k`` and
``a_k > 0``. A pass whose rounded amplitude ``a_k`` is 0 records no return and
ends the peeling of its pixel, as a peak below the threshold does, so no
return word of this level has amplitude 0 and RETURNS counts no word for such
a pass. The fifth-peak flag in STATUS keeps the rule of the second late change
and is set by a fifth pass with ``Y > 0`` and ``Y >= T_4``, whatever its
amplitude. The arithmetic is in the Dalyan-DEP specification, section Metal-only
change dalyan_dep4_metal. Ports, registers and timing are otherwise those of
the four-lane derivative.

Software tells the stepping with the change from the stepping without it by
ID.

.. list-table:: ID by level
   :header-rows: 1

   * - Level
     - ID
   * - base revision, both late changes, the speed grade dalyan_dep160 and the
       four-lane derivative dalyan_dep4 (the stepping without the change)
     - 0x44455001
   * - dalyan_dep4_metal (the stepping with the change)
     - 0x44455002

Test ports
----------

``test_mode`` is high in the capture and shift modes, where the tester drives
``clk`` and ``hclk`` at 40 ns and never pulses them together. ``scan_en`` is high
while the eight chains shift. Each chain lies in one clock domain. The RTL ties
``scan_out`` low, and the chains are stitched in the layout.
