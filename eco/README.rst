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
       clear case in the peeling run
   * - second
     - ``eco2/constraints.patch``
     - the new status holding registers in the snapshot exception of each mode

``make -f scripts/eco.mk eco1`` (or ``eco2``) makes the copy in
``build/eco1``. A hunk that does not apply exactly fails the copy. The targets
``eco1-synth``, ``eco1-bench`` and ``eco-cells`` run the synthesis rule, the
testbench runs (``ECO_RUNS`` picks some) and the count of cells and registers
by module against the netlist that each change applies to.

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

No clock gate is added. Every added register is clocked by a clock gate or
clock net of the base.

Testbench
---------

At the same commit the base and the first change pass all twelve runs
(``make -f scripts/eco.mk base-bench eco1-bench eco2-bench``). The second
change passes nine. Its lanes take five passes of 32 cycles, so three lanes bind the rate at
53.81 cycles a pixel on the dense workload, and the relink waits for them.
These runs fail for that reason:

- ``workload`` and ``counters``, whose relink wait counter reads 14,992 and
  2,482 cycles in steady state where 0 is required
- ``ahb_reset``, whose dense frame sends no word within the 6,000 cycles of
  register bank reset in which the run expects one
