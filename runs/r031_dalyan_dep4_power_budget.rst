r031: power of the released derivative on the workload, and the budget
========================================================================

Release 1.2's derivative (routed DEF SHA-256 beginning bdec87a4, sign-off run
r030) draws 95.50 mW on the testbench's workload run at the typical corner.
Before any change to the RTL, ``make dep4-power-record`` took that layout apart
by clock gate, register group, SRAM and tree branch. It reads the sign-off
run's own activity (the gate-level simulation of the workload), its typical
extraction and power table, and the clock tree record of run r028, and computes
power in OpenROAD with no clock defined, as sign-off's power run does. Its kinds
add up to 95.498 mW against sign-off's 95.498 mW. The run takes 1 min 50 s on
four threads.

.. list-table:: Power by kind and band, release 1.2 (mW)
   :header-rows: 1

   * - Kind
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Store and relink
     - Channel
     - All
   * - Clock tree
     - 1.652
     - 3.050
     - 1.578
     - 1.926
     - 3.384
     - 9.780
     - 21.370
   * - Register clock pins
     - 3.069
     - 4.528
     - 2.796
     - 2.801
     - 4.451
     - 19.245
     - 36.889
   * - Register data
     - 0.653
     - 1.006
     - 0.514
     - 0.624
     - 1.405
     - 2.272
     - 6.474
   * - Logic
     - 0.714
     - 0.874
     - 0.405
     - 0.586
     - 1.460
     - 2.281
     - 6.320
   * - SRAM
     - 5.267
     - 5.266
     - 5.266
     - 5.267
     - 3.379
     -
     - 24.445
   * - All
     - 11.354
     - 14.725
     - 10.560
     - 11.203
     - 14.079
     - 33.578
     - 95.498

A register's clock pin power is its internal power with every other pin held
still, so its clock pin keeps the rate that the simulation gave it, gated or
not. The record checks this on six registers under six gates: the rate that the
power calculation used equals the annotated one. Run r028's 36.88 mW is this
same figure, because r028 also removed the clocks before it read the activity.
With every register at a full edge the clock pins would draw 64.77 mW.

.. list-table:: Register clock pins, release 1.2 (mW)
   :header-rows: 1

   * - Registers
     - Count
     - Clock pins as gated
     - Leaf tree share
   * - On the free clock
     - 6,115
     - 32.359
     - 10.247
   * - Behind one of the 87 clock gates
     - 6,350
     - 4.530
     - 1.684

An ungated scan flop's clock pin draws 4.57 to 6.0 uW at 140 MHz and its leaf
buffers another 1.7 uW. Of the tree, 18.57 mW lies above the gates, 2.58 mW
below them and 0.22 mW in the gates themselves.

Clock gates and duty
--------------------

Duty is the share of clock edges that a gate passes.

.. list-table:: The 87 clock gates of release 1.2
   :header-rows: 1

   * - Gates
     - Duty
   * - Settings banks and hold, status hold, counter 0, register snapshot (6)
     - 0%
   * - Lane return slots (32)
     - 0.25%
   * - Store beat receivers and others (16)
     - 0.50%
   * - Relink queue entries, counters 1 and 3 (6)
     - 1.9 to 2.0%
   * - Relink load rows and window columns, store data (11)
     - 4.03%
   * - Counter 2 (1)
     - 8.07%
   * - Dispatcher bands (4)
     - 16.13%
   * - Store capture (1)
     - 19.85%
   * - Lane SRAM capture (8)
     - 40.33%
   * - Relink operand and compare stages (2)
     - 96.79%

Register groups
---------------

The share of clock edges at which D equals Q is taken from the Q pins'
toggles, since Q changes exactly at the edges where D differs. For a group the
record gives bounds on the share of edges at which no bit changes.

.. list-table:: Largest ungated groups, summed over the four lanes where the lanes repeat them (uW)
   :header-rows: 1

   * - Group
     - Bits
     - D = Q
     - Clock pins
     - Leaf tree
   * - ``u_store.pixel_written``
     - 256
     - 99.98%
     - 1,443
     - 392
   * - lanes' ``stage2_sub``
     - 384
     - 98.06%
     - 2,291
     - 746
   * - lanes' ``filter_high``, ``filter_low``
     - 768
     - 86 to 90%
     - 4,306
     - 1,385
   * - lanes' ``stage3_residual``, ``middle_residual``
     - 512
     - 90.78%
     - 2,926
     - 938
   * - lanes' ``search_value``
     - 208
     - 84.78%
     - 1,143
     - 375
   * - ``u_store.link_entry``
     - 156
     - 98.76%
     - 844
     - 260
   * - lanes' ``link``
     - 156
     - 98.76%
     - 843
     - 254
   * - lanes' ``read_threshold``
     - 136
     - 99.67%
     - 716
     - 219
   * - lanes' ``fill_noise``, ``read_noise``
     - 256
     - 99.45 to 99.95%
     - 1,336
     - 405
   * - lanes' ``fill_pixel_tag``, ``read_tag``
     - 256
     - 99.96%
     - 1,239
     - 400
   * - lanes' ``bank_noise_sum``, ``bank_sum``
     - 144
     - 100.00%
     - 868
     - 226
   * - ``u_hist_in.skid_data``, ``head_data``
     - 128
     - 99.98%, 90.35%
     - 735
     - 195
   * - ``u_relink.info_select``, ``info_result``
     - 132
     - 96.31%
     - 668
     - 236
   * - ``u_relink.held_word``, ``result_word``, ``u_ret_out.ret_data``,
       ``skid_data``
     - 256
     - 96.83%
     - 1,236
     - 408

The lanes' pass pipeline (``stage*``, ``filter_*``, ``search_*``) loads on
every cycle while its valid bit is set, 80.7% of the run, so a gate on its
valid bit stops it for only the rest. The once-a-pass and once-a-pixel
registers (tags, noise sums, thresholds, decisions) and the store's slot state
load on 0.25 to 3% of the cycles. The settings copies ``bank_sum`` and
``bank_noise_sum`` reload every other cycle with a value that never changes on
the workload, and have no load condition to gate them on.

SRAMs
-----

Each lane SRAM is enabled on 48.40% of the cycles (40.33% reads, 8.07% writes)
and draws 2.55 or 2.72 mW. Each store SRAM is enabled on 23.88% (19.85% reads,
4.03% writes) and draws 1.69 mW. Every lane read feeds a pass, every store load
is captured, and every write is a fill, a candidate or a survivor's writeback,
so the RTL issues no access that the function does not use. The SRAMs are left
as they are. Whether every written slot is later loaded was not counted.

Budget
------

From the measurement alone, every ungated group of 8 bits or more whose mean
change share is under 10% would recover 12.0 to 23.4 mW with a gate that
opened exactly when its data changes (142 groups, at 6.52 uW a new gate). That
range is optimistic, because a gate opens on its group's load condition, which
is true more often than the data changes.

The proposed gates (``dalyan_dep4/power_proposal.tsv``) take each group's load
condition from the RTL, with its duty counted on the workload in the RTL
simulation. Their recovery counts the clock pins and leaf tree of the group
below the new gate, less the gate's cost.

.. list-table:: Budget of the proposed gates (mW)
   :header-rows: 1

   * - Groups
     - New gates
     - Duty
     - Recovered
   * - Lanes' once-a-pass and once-a-pixel registers: tags, noise, thresholds,
       factor, best, decisions, offsets, products, link
     - 80
     - 0.25 to 43%
     - 8.55
   * - Lanes' pass pipeline behind its valid bits, noise sum and accumulator
     - 36
     - 16 to 81%
     - 4.12
   * - Store: slot state, link payload, pick, writeback, commands
     - 16
     - 0.26 to 24%
     - 3.67
   * - Relink: info, support, result and held words, writeback, buffer tag,
       frame pixels, sweep, and the column tags on the window's gates
     - 10
     - 0.01 to 16%
     - 2.42
   * - Input and output stages
     - 5
     - 0.01 to 8.1%
     - 1.41
   * - All
     - 147
     -
     - 20.18

The budget counts one gate's cost for each line of the proposal, and 32 of the
new gates share a line with another (the two halves or pixels of a lane group,
the store's eight slots, four links and two commands, the relink's two frame
counts), so it leaves out about 0.21 mW of their cost.

The budget clears the 10.5 mW needed (95.50 to 85.0 mW) with 9.7 mW to spare,
so the goal was not recorded as a miss. The store's slot gates (2.31 mW), the
lanes' tag, noise and threshold gates and the filter gates carry most of it.

The record's self-test (``make dep4-power-record-selftest``) fails it on an
activity file without one register's clock pin, a power table with a line cut
short, a power table 1 mW over the record's and a missing clock tree record.
