Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan added cases
S1 to S5. Each finding below is shown by a failing case, and each has the test
or run that covers it. Bench runs are named by their ``+test`` plusarg. The
plan of the 160 MHz grade (specification, section Speed grade dalyan_dep160)
was reviewed the same way against the requirements and the specification
alone, before its layout was committed, and gave cases G1 to G6. The plan of
the four-lane derivative (specification, section Four-lane derivative
dalyan_dep4) was reviewed against the requirements, the plan and the built
project's figures before its synthesis, and gave cases D1 to D5. Case D6 was
found by the sign-off command's mutant check on the derivative, case D7 by the
count of its first-word bound, case D8 by the chip-level reading of its
views and case D9 by the record of its clock tree as built. The plan of the
derivative's power recovery (specification, section Power of the four-lane
derivative) was reviewed against the requirements, the plan, the released
project and the sign-off command's rules before its RTL work, and gave cases
P1 to P9. The plan of the spare cells and the metal-only change
dalyan_dep4_metal (specification, sections Spare cells and Metal-only change
dalyan_dep4_metal) was reviewed against the requirements, the plan, the
released project and the sign-off command's notes before any script was
written, and gave cases M1 to M10.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Step 128 of a frame needs rows 0 to 2 of the next frame, so a single
       frame followed by idle input never sends rows 126 and 127 or
       ``ret_last``, and a gap between frames stalls the same way.
     - serious
     - Readiness is judged per sweep and per frame. Rows past a frame's end
       are empty, a sweep over no rows is skipped, and a frame with no
       successor ends with steps of sweep 2 alone.
     - ``idle_after_frame``, ``gaps``, ``workload`` (back to back)
   * - R2
     - With whole-row admission, row t+3 must pass input, lanes and link
       within one 1,536-cycle step. The second late change then needs about
       1,580 cycles (49.4 cycles a pixel), and three lanes about 52 in the
       base.
     - serious
     - The dispatcher fills free lane buffers at once, only the store write
       waits for the row's slot, and each column load waits only for the
       written flags of its five pixels.
     - ``workload`` prints cycles a pixel against the bar of 56 for three
       lanes (48.0 on the base in run r006, 53.81 on the second change in run
       r008); ``counters`` reads RELINK_WAIT as 0 in steady state on the base
       and within the bound of the second change's specification on that
       revision
   * - R3
     - The fifth pass of the second late change must subtract four returns,
       but the residual stage had three slots. A fourth slot costs 640 to
       2,000 cells against a limit of 150, and without it the fifth pass finds
       return 4 again and flags every four-return pixel.
     - serious
     - The base revision has four residual slots enabled by their found flags
       and a pass counter that reaches five.
     - trial synthesis of the second late change with its cell count (run
       r005), then the frozen-layout counts (150 cells added, limit 150) and
       the equivalence proofs of that revision (run r008)
   * - R4
     - The relink's window, load column and operand registers alone are
       about 2,450 scan flops, 65% of a 330 um band, before the store pin
       registers, output stage, muxes and logic.
     - serious
     - The relink band is about 500 um, lane 3 sits just above the keep-out,
       the link merge and arbiter stand in the center channel, and every
       region is sized for at most 60% density from the first synthesis.
     - floorplan density per region at the first placement; global route
       overflow at the band mouths
   * - R5
     - One settings set cannot serve two frames in flight: a step can hold
       sweep 1 of frame f+1 and sweep 2 of frame f. After a core reset alone
       the core also kept its defaults while the registers held programmed
       values.
     - serious
     - Two settings banks selected by the frame bit; the crossing loads the
       idle bank; the core asks for a set at every frame start, including the
       first after its own reset.
     - ``settings`` (every setting written during row 126), ``core_reset``
   * - R6
     - With an off-centre template or a tie, the peak can sit where the
       residual is 0, so the amplitude is 0, nothing is subtracted and passes
       2 to 4 record the same return.
     - serious
     - The amplitude is derived from the filtered peak with the programmed
       normalization, the subtraction is centered on the filtered peak, and
       found bins are left out of later searches.
     - ``peeling`` (one-bin and two-bin returns, symmetric and off-centre
       templates, zero weights, K = 0, all bins 255)
   * - R7
     - AHB-Lite releases HRESETn synchronously and the master may start a
       transfer at once. A two-stage synchronizer drops the address phases of
       two cycles while HREADYOUT reads OKAY.
     - serious
     - ``hresetn`` has no synchronizer. It is asserted asynchronously, released
       synchronously to ``hclk`` and timed as an input. ``rst_n`` keeps its
       synchronizer.
     - ``ahb_reset`` (write and read back in the first ``hclk`` cycle after
       ``hresetn``, with ``rst_n`` high and low)
   * - R8
     - Clearing the fifth-peak flag would wait for a frame start, since only
       the settings path entered the core. An event after the clear and
       before the next frame start would be lost.
     - serious
     - The snapshot request carries a clear mask that takes effect with the
       snapshot. The interface description states the outcome when set and
       clear meet in one cycle.
     - ``counters`` (clear with an event one cycle after and in the same
       cycle) on the base, and the same for the flag with the second change's
       testbench (``peeling``, run r008)
   * - R9
     - A 16-way largest-term search has four compare-and-select levels of
       about 1.75 ns each, against about 5.8 ns in the cycle that also holds
       the sum.
     - serious
     - The search has its own pipeline stages beside the sum, and the support
       path stays at three cycles.
     - relink setup at the slow corner with OCV at placement and after routing;
       the worst setup paths of run r006 and the compare stage before and
       after the first change (run r007)
   * - R10
     - Per-pixel state held for two pixels misses the fill pair: between
       cycles 256 and 330 of a lane, two read and two fill pixels are live,
       and the fill tags would overwrite the read pair's.
     - minor
     - State for four pixels, the read pair and the fill pair.
     - RTL assertions that a store slot holds only the row that its frame's
       base and row give, and that no pixel is written twice; every return
       word's row and column compared with the model in all runs
   * - R11
     - The planned ceiling of 66,000 synthesized cells lets a netlist three
       times the 33,000 placed cells pass the size check.
     - minor
     - No change to the ceiling, which only catches a runaway netlist. The
       first synthesis set ``LANES`` by the placed cell count nearest 33,000;
       the specification then corrected the planned size by unit to 65,334
       placed cells within 5%.
     - the layout figures check against the specification's planned size
       (run r006), with a self-test that fails on a smaller plan
   * - R12
     - The sign-off utilization counts the keep-out in the core and reads
       about 45%, not the planned 46%.
     - minor
     - The project measures utilization with the keep-out left out and
       derives the outline that way.
     - the floorplan check in CI
   * - S1
     - Template 1,2,3,3,2,1,0,0 (R = 146) and one exact pulse of amplitude 10
       with K = 4.0: the truncated amplitude is 9, the residual keeps a whole
       template, and the bins beside the peak are found as two more returns
       of amplitude 0.
     - serious
     - The amplitude is rounded, ``(Y * R + 2048) >> 12``, and software
       writes ``R`` rounded to nearest.
     - ``peeling`` (exact template pulses of low amplitude give one return)
   * - S2
     - The noise sum counts the returns, so a strong return (80) raises the
       threshold from 59 to 239 and hides a weak one (5) that stands twelve
       times above the filtered noise floor.
     - serious
     - After each return the noise sum is reduced by ``a * Sw``, saturating at
       zero, and the threshold is computed again for the next pass.
     - ``peeling`` (strong and weak return over a background)
   * - S3
     - ``hresetn`` alone during a settings transfer clears the data while the
       core's synchronizer still shows the acknowledge, so the core can
       capture a mix of old and reset values. The status snapshot has the
       same fault under ``rst_n``.
     - serious
     - Both crossings send data from holding registers without reset, loaded
       before the acknowledge and unchanged until the request falls. The
       minimum reset lengths let the other side see the handshake return to
       idle.
     - ``ahb_reset``, ``reset_min``; RTL assertions on the holding registers
   * - S4
     - A frame cut short after two rows lets a third frame start while the
       first still needs its second sweep. The third frame takes the first
       frame's bank and frame bit.
     - serious
     - At most two frames are in flight: the first beat of a frame waits
       until the frame two before it has left the relink.
     - ``early_sof`` (a burst of short frames)
   * - S5
     - Metal5 and TopMetal1 straps cross the 250 x 250 um keep-out. The block's
       own checks pass on an empty corner, but the chip's process monitor and
       temperature sensor would then meet the block's supply wiring.
     - serious
     - Every layer from Metal1 to TopMetal1 is blocked over the keep-out;
       rails, straps and routes end at its edge.
     - the floorplan check in CI fails on any block shape inside the
       keep-out
   * - E1
     - The first late change compared the upper four amplitude bits with the
       floor, a floor of 16 x ``F`` counts. Its smallest step drops every
       placed return under 16, 3,836 of 16,571 in the surface scenes of the
       settings run, while every noise candidate there lies at 10 or below
       and the requirement asks for the amplitude to reach a 4-bit floor.
     - serious
     - The compare stage counts a neighbor candidate when its whole amplitude
       reaches the floor, ``a >= F``.
     - ``settings`` of the first change's testbench (floors of 4 and 10, links
       to candidates exactly at the floor), which fails on the upper-bit
       compare and on ``a > F``
   * - E2
     - The second change's testbench did not see the fourth residual slot,
       which only its fifth pass subtracts. Two mutants of the draw survived
       there on that revision (run r008): the top amplitude bit of the fourth
       return in the term of a tap of weight 2, and the first tap of its
       window when the window starts at bin 5 of a histogram word.
     - serious
     - The ``peeling`` run adds frames in which every pixel's four returns
       subtract to zero, the fourth at 128 or more and at every position of
       a histogram word, under a flat template and under one with a tap of
       weight 2, and frames with one count left under each tap of the fourth
       return. The flag and row expected come from the model.
     - ``peeling`` of the second change's testbench; both mutants caught in
       run r009 (29 of 30 and 18 of 20 on that revision)
   * - E3
     - Four mutants of the base survive every testbench run and were argued
       invisible at the block's ports without proof: a phantom bit in the
       relink's frame-active mask, the input stage's frame-start bit loaded
       outside frame starts, and two relink registers without reset.
     - minor
     - No design change. Sequential proofs from reset compare each mutated
       RTL with the RTL at the ports of the units that read the change
       (``make mutant-proofs``).
     - run r009: the two registers without reset and the frame-start bit
       proved invisible; the phantom frame-active bit unproved. Run r018:
       the input stage's frame order proved, and the phantom bit still
       unproved, since the relink under that order is found apart from it
       through a slot claim that the candidate store never shows. Run r026:
       the four-lane derivative's 94 and 103, the same changes as 93 and
       101, proved on its own RTL

   * - G1
     - The grade's plan left the relink's compare stage about 0.11 ns at 6.25
       ns, from the 1 ns that section Late changes gives it at 7.14 ns, before
       the amplitude floor's compare that the second stepping carries on the
       same stage, so the stage was expected to miss by 0.2 to 0.5 ns.
     - serious
     - No change. The 1 ns was the base's figure without the floor. The
       grade's routed layout gives the stage +1.298 ns at 6.25 ns (the eco2
       revision +1.457 ns at 7.14 ns), with the floor's compare in it.
     - run r014 (``flow/eco_paths.tcl`` on the grade's extraction; worst setup
       of the sign-off command in every mode and corner)
   * - G2
     - The requirements name 140 MHz as the front end's readout clock. A
       160 MHz core fed by a 140 MHz front end would take the histogram
       stream across clocks without a synchronizer.
     - serious
     - No FIFO. The grade is defined with the front end reading out at
       160 MHz: its limits set ``clk`` to 6.25 ns and keep the front end's
       port delays in ns. The specification's grade section and the
       integration notes state this as a condition of using the grade.
     - specification, section Speed grade dalyan_dep160; integration notes,
       grade section
   * - G3
     - Port delays count from the registers' mean clock arrival. Taken from
       the slow corner alone, the fast corner's hold at the ports would be
       misjudged by the difference in insertion delay (0.8 ns in a worked
       example).
     - moderate
     - No change. The constraints take the reference from the sign-off
       command's helper, which references the registers' mean arrival at
       each corner once the tree is built.
     - run r014: port hold at the fast corner in the sign-off command's
       slack check
   * - G4
     - The bound of 56 cycles a pixel gives 2.857 Mpixel/s at 6.25 ns, below
       the 2.9 Mpixel/s goal, which needs 55.17 cycles or fewer.
     - moderate
     - The grade has no pipeline change, so its cycles a pixel are the
       second stepping's. Both the bound and the goal of 2.9 Mpixel/s are
       limits of the grade, and sign-off judges both on the workload run.
     - run r014, goals ``bench_cycles_per_pixel`` and
       ``pixel_rate_mpixel_s``
   * - G5
     - The plan gave the SRAM write path 5.45 ns at the early end of the
       branch window, leaving out the 0.2 ns uncertainty.
     - minor
     - Corrected to 5.25 ns in the grade's section.
     - run r014, setup into the SRAM pins at the slow corner
   * - G6
     - The plan stated no starting utilization for the grade, whose outline
       is fixed at the base's while its cells grow.
     - minor
     - The grade's section states 46.35% without the keep-out, from its own
       synthesis, against the base's 46%.
     - run r013 (floorplan log), layout figures of run r014
   * - D1
     - The second change's bench fails on four lanes. Its relink wait check
       fails when the count is 0, because with three lanes the lanes bind the
       rate; with four lanes they peel five passes in about 40 cycles a
       pixel, the relink never waits, the workload and counters runs stop in
       their check and ``FIGURE cycles_per_pixel`` is never printed. Its
       first-word bound also counts turns of three lanes.
     - serious
     - The derivative's own bench patch, on top of the second change's,
       expects zero relink waits in steady state, as the base's check does,
       and counts the first-word bound for four lanes (7,110 cycles). It
       changes nothing else.
     - run r021: every bench run at four lanes before and after the patch,
       both changed checks failing on the three-lane RTL, and the sign-off
       command's bench and mutants on the derivative
   * - D2
     - A die-area bound of 3,950,000 um2 lay inside the range of the plan's
       own estimate: the second change's cell area plus a lane gives a die of
       3,958,397 um2, and the first four-lane synthesis one of 4,104,559 um2,
       with the 46% start and the 1.3:1 shape fixed.
     - serious
     - The bound is 4,110,000 um2 until the derivative's first full pass,
       after which its outline as built replaces it. The outline is derived
       from the derivative's own synthesis with site and row rounding.
     - specification, section Four-lane derivative dalyan_dep4 (die
       3,895,883 um2); floorplan check at 45.97% without the keep-out; run
       r024, goal ``die_area_um2``; the limit is now 3,896,000 um2, the
       outline as built (run r030)
   * - D3
     - At scan-flop size, 60% density and the 10 um halos, the west bands
       need about 1,450 um of height against 1,280 um left by the SRAMs and
       gaps, and the relink band about 860 um, not 740 um.
     - minor
     - The band heights are sized by the macro script from the synthesis,
       and the expected spill into the center channel is stated.
     - run r022: density by region at the floorplan and after placement,
       zero overflow in global routing
   * - D4
     - A register every 700 um of channel cannot hold with the second
       change's RTL at four lanes: the spine and the lane-to-store links have
       one hop each, up to about 2,000 um for lane 2.
     - minor
     - The rule is dropped. The RTL's hops stay, and a stage would go into
       the derivative's patch only if a placed path at the slow corner needed
       it. None does.
     - run r022: placed slack of the spine, link, credit and release paths
       of each lane at the slow corner (lane 2's link +5.64 ns)
   * - D5
     - A rate bound of 48.0 cycles a pixel sits at the relink's exact floor,
       and eleven extra cycles in the 98,304-cycle window read 48.01.
     - minor
     - The bound is 48.3 cycles a pixel, the first plan's for four lanes, and
       the goal of 2.9 Mpixel/s stays.
     - run r021, ``workload`` run's ``FIGURE cycles_per_pixel``; run r024,
       goals ``bench_cycles_per_pixel`` and ``pixel_rate_mpixel_s``
   * - D6
     - The second change's fourth-slot frames check the fourth return's
       weight-2 term only at the bins of a word that each lane's columns
       reach, and never under a weight-3 tap. With four lanes a lane's pixels
       fall on some columns modulo 8 only, so mutant 0 of the derivative's
       draw (the top bit of the fourth amplitude at one bin of lane 0's
       weight-2 term) passed every run.
     - minor
     - A second bench patch of the derivative sends the fourth-slot frame
       with weight 2 at every other tap and with weight 3 at each tap in turn
       (R written as 316, so that each pulse rounds to 128), and changes
       nothing else.
     - run r021: mutant 0 caught by ``peeling``, all 32 lane and bin cases of
       the weight-2 term and the weight-3 term of each lane failing on
       copies of the RTL
   * - D7
     - The derivative's bound on a dense frame's first word (7,110 cycles)
       is counted from the order in which the dispatcher deals pairs to
       lanes, which the specification did not state. A dispatcher that deals
       pairs in turn meets the specification as it was and passes every run
       of the testbench (first word at 6,865 cycles), so a change of the
       order would go unseen and the count would lose its basis.
     - minor
     - The specification states the order (section Dispatcher): each pair
       to the lowest-numbered free lane with its beats following, a wait
       when no lane is free, and the rules at a cut. A checker bound to the
       dispatcher holds every testbench run to it.
     - run r027: ``make dep4-dispatch-check`` (12 runs, no violation, pairs
       on every lane) and its self-test (round-robin dispatcher, three-lane
       copy and unbound checker each fail); base and second change at three
       lanes pass
   * - D8
     - The hand-off timing models were written from the func-mode
       constraints alone, so a chip could not time the block's capture and
       shift modes from the views, and the chip-level reading of the views
       covered the func mode only.
     - minor
     - Each mode has its own timing model at each corner, written in a
       session of its own from that mode's hand-off constraints, and the
       reading runs in every mode at the slow and fast corners on every
       level's views.
     - run r029: 24 readings pass; ``make handoff-checks`` in ``make
       signoff`` (run r030)
   * - D9
     - The plan's ``clk`` structure for the derivative, a trunk down the
       channel with a branch for each band and buffers on both sides of
       each SRAM row, was neither built nor checked. As built, the tree
       splits into east and west halves at level 3, lanes 1 and 2 share
       branches down to level 10, three sinks share a leaf net across the
       row between lane 1's SRAM B and lane 2's SRAM A, and 9 clock nets run
       round an SRAM row's end, two of them SRAM branches laid straight
       across that row.
     - minor
     - None for this layout, because every clock tree target is met (skew
       0.275 ns, SRAM branches 0.52 to 0.69 ns early, clock slew within
       150 ps). The specification describes the tree as built. A later tree
       could lay the SRAM branches along the channel.
     - run r028, ``make dep4-clock-tree-record``; run r023, clock slew check
   * - P1
     - A new synthesis moves the derivative's outline. Its make derived the
       core from each synthesis, and 342 um2 more cell area adds a site
       column, a die of 3,896,716 um2 over the bound, and pins off the pin
       order's places.
     - serious
     - The derivative's make holds release 1.2's core, band heights and SRAM
       places, as the grade's make holds the base's core. The floorplan
       check then holds the cells to at most the starting 46%.
     - run r032: the routed DEF's outline, SRAM places and 244 pins and the
       abstract's size and 244 pins equal release 1.2's (``make
       dep4-abstract-compare``, 0 differences); sign-off goal
       ``die_area_um2`` 3,895,883 um2 (run r033)
   * - P2
     - A missed goal listed in a second pending list beside ``tb/pending``
       makes two lists, and sign-off stops before any check on every level.
     - serious
     - Open items stay in ``tb/pending``, the project's one list. Only the
       derivative's power goal could be listed, with its best figure.
     - run r033: the goal was met, and nothing is listed
   * - P3
     - The plan's means aimed at power that cannot be recovered, and run
       r028's figure for the register clock pins was taken for a full edge
       on every register.
     - serious
     - Power was measured by gate, register group, SRAM and tree branch
       before any RTL work, and the gates were chosen from a budget by group
       that counts the tree below each group.
     - run r031: measurement and budget (20.18 mW proposed, 14.2 mW with
       the gates kept); run r032: power by kind, band and group before and
       after
   * - P4
     - A gating setting in the one synthesis script would change the base's
       netlist and routed DEF, and the late changes' and grade's rebuilds.
     - serious
     - No synthesis setting was changed: the gates are instances in the
       derivative's RTL patch. The clock fix stage's new settings are set
       by the derivative's make alone.
     - run r033: base, eco1, eco2 and grade DEFs equal release 1.2's byte
       for byte
   * - P5
     - Sizing leaf buffers for load instead of spacing drops the 300 um
       bound, and a gate driving its registers' leaves directly cannot
       hold 150 ps.
     - serious
     - The 300 um bound stays, each gate drives one buffer beside it of at
       most ``sg13g2_buf_8``, and the clock slew check runs at every corner
       and mode after each tree build.
     - run r032: clock slew 135.8 / 90.7 / 76.1 ps slow / typical / fast in
       every mode, after the clock fix stage had mended 197.9 ps on a lone
       far leaf and gate outputs behind ``sg13g2_buf_16``
   * - P6
     - The locked pending row ``*`` lets the project list any item of any
       level.
     - minor
     - The job lists at most the derivative's power goal.
     - run r033: ``tb/pending`` lists nothing
   * - P7
     - Enable paths cannot be read with propagated clocks before the tree
       exists, and a gate three levels above its registers is about 0.4 ns
       early.
     - minor
     - Placed enable paths are read with a margin of 0.52 ns, and gating
       slack is judged after the tree and after routing.
     - run r032, ``make dep4-report-gate-enables``: worst enable slack
       +1.056 ns placed after the margin, +0.998 ns after the tree, +1.124
       ns routed, at the slow corner; sign-off timing
   * - P8
     - Equivalence of the netlist to the patched RTL passes any change that
       the patch makes to the function.
     - minor
     - Each patched unit's outputs are proved equal to the released unit's
       from reset, clock gates read as enables; the top may only gain
       ``scan_en`` connections.
     - run r032, ``make dep4-power-proofs``: five units PROVED, the top
       CHECKED; its self-test finds a probe apart at every file
   * - P9
     - A stuck-at-1 on a new enable may change no output, and with the bench
       locked the mutant margins are 2 of 30 and 3 of 20.
     - minor
     - The mutant check runs on the patched RTL before layout. Each gate's
       enable replaces its registers' ``if``, so a stuck enable changes the
       function.
     - run r032: mutants on the patched RTL before layout and in sign-off
   * - M1
     - ANDing the zero test into the found bit also gates the fifth-peak
       flag's event. Four exact pulses of 90, 76, 62 and 48 and one photon
       leave n_4 = 1, T_4 = 0, Y_4 = 3 and a_4 = 0, which must set the flag,
       and the zero test would lengthen the flag's cross-die path.
     - serious
     - The flag keeps its own rule (Y > 0 and Y >= T_4, whatever the
       amplitude). The zero test goes into the slot writes, the found bits
       and the finish of the pixel only.
     - ``peeling``, case c in every lane (n_4 = 1, T_4 = 0, Y_4 = 3,
       a_4 = 0), passing on the stepping and the change and failing on a copy
       with the zero test in the flag's event; run r035: sign-off timing of
       the change
   * - M2
     - A frozen table that counts only added and moved cells passes an
       in-place swap of a spare NAND2 for a NOR2 of the same size, which
       changes the base layers.
     - serious
     - The frozen table keeps ``base_layers``, and the goal counts added,
       removed, resized and moved cells, at most 0. The project writes no
       comparison of its own.
     - run r035: sign-off's frozen check (eight items) and goal eco_cells 0
   * - M3
     - A dont_touch spare flop stops the tree builder.
     - serious
     - Spare gates and ties are dont_touch. Spare flops are left free and
       held in place after legalization, and a check after routing compares
       every spare's place and master with the spare stage's.
     - run r034: the tree takes all 83 spare flops as sinks; ``make
       dep4-checks`` spare check, with its self-test cases
   * - M4
     - A 75 um reach in straight line needs about 264 groups, far over a
       budget near 1% of the cell area.
     - serious
     - Groups on a grid of about 150 um, so that every row place is within
       75 um of a group in x and in y, with shared tie cells, and the change
       timed at the reach as built.
     - run r034: 158 groups, 21,339 um2, every sampled row place within
       74.2 um in x and y; run r035: worst new path at the slow corner
   * - M5
     - The four-state reset run expects the first stepping's ID on every
       level, so the changed level would fail it.
     - serious
     - Every project check that expects the ID reads it from the level's
       own RTL copy.
     - run r035: ``make metal-checks``, four-state reset run on
       dalyan_dep4_metal
   * - M6
     - Eight chains within one flop cannot hold, since the hclk chain has
       351 flops against 1,730.
     - minor
     - The seven clk chains are kept within one flop and the hclk chain
       apart.
     - run r034: chains of 1,741 and 1,742 flops and an hclk chain of 355,
       scan shift clean
   * - M7
     - An isolated one-photon pixel is pruned by the relink at the reset
       support thresholds, so a directed case alone gives the same return
       words on the stepping and the change.
     - minor
     - The cases sit among supporting neighbors, and the bench checks the
       return words, RETURNS and STATUS.
     - run r035: ``peeling`` with the change's cases fails on the stepping
       (cases a and b) and passes on the change
   * - M8
     - The ECO script's antenna repair inserts diode cells, which adds cells
       and changes the base layers.
     - minor
     - Antennas are cured by the router's layer changes and metal bridges
       alone, and the stage fails if the cell count changes.
     - run r035: sign-off antenna check and frozen ``base_layers``
   * - M9
     - The router also rewires neighbors and clock trunks, which the frozen
       check does not see, with clock slew at 135.8 of 150 ps.
     - minor
     - The project's clock slew check at every tree pin, corner and mode and
       the register skew run again on the changed layout.
     - run r035: ``make metal-checks``, clock slew and layout figures on
       dalyan_dep4_metal
   * - M10
     - Spare flop power was taken as 5 uW, where release 1.3's figures give
       about 7.1 uW with the leaf share.
     - minor
     - The specification's estimate uses about 7.1 uW a flop.
     - run r034: sign-off power of the stepping, 82.21 mW; the 83 spare
       flops draw 0.50 mW at their own pins
