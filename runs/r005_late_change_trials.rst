r005: trial synthesis of the two late changes
=============================================

Both late changes were written as patches on the sources of commit acdcf29
(``eco/``) and synthesized as patched copies (``make eco1-synth eco2-synth``,
``make eco-cells``).

.. list-table:: Trial synthesis
   :header-rows: 1

   * - Revision
     - Cells
     - Registers
     - Registers added
   * - base
     - 55,105
     - 10,687
     -
   * - first change
     - 55,248
     - 10,707
     - 20 (register bank 4, holding register 4, banks 8, relink 4)
   * - second change, on the first
     - 55,288
     - 10,724
     - 17, all in the status crossing

A fresh synthesis redraws unchanged logic too, so whole-netlist deltas move by
about 100 cells in modules that the change does not touch. The added logic was
therefore also synthesized alone, with the base nets it joins as ports: about
184 cells for the first change (limit 400), most of them the sixteen 4-bit
floor compares, and about 134 for the second (limit 150). The second change
thus fits by an estimate with 16 cells to spare; the figure that counts is the
frozen-layout count of its layout script, which is not written yet. No clock
gate is added, and every new register sits on an existing gate leaf.

.. list-table:: Testbench on each revision
   :header-rows: 1

   * - Revision
     - Runs passed
     - Misses
   * - base
     - 12 of 12
     -
   * - first change
     - 12 of 12
     -
   * - second change
     - 9 of 12
     - ``workload`` and ``counters`` read relink wait cycles in steady state;
       ``ahb_reset`` waits 6,000 cycles for a word

With three lanes and a fifth pass the lanes take 53.8 cycles a pixel, above
the 48.3 of the sign-off goal and within the requirements' 56 for three lanes,
so the relink waits for them. The misses stay in the second change's
testbench patch as listed misses. The status crossing's constraints name its
holding registers one by one, so the second change also patches the
constraints for its two new holding registers.
