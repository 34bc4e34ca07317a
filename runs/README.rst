Runs
====

One line for each run that reached a stage worth recording. Timing is at the
SS corner with 5% derates and 40 ps of setup uncertainty. Before the clock
tree, clocks are ideal and wires are placement estimates, and every figure
that involves the SRAMs rests on their typical-only model. Hold before the
clock tree is at FF without hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - 2026-12-19 trial RTL
     - synthesis
     - -235 (synthesis estimate)
     - -285,270
     -
     -
     -
     - 94,864
     - 35,189 (macros included)
   * - r02
     - lane, front and back end first complete
     - detailed placement
     - +53
     - 0
     - -5.3
     - not routed
     - not routed
     - 86,539 after synthesis
     - 13,219 plus 1,635 for scan

   * - r03
     - lane with ghost entries in the window
     - testbench
     -
     -
     -
     -
     -
     -
     -
   * - r04
     - recurrence margin in synthesis and placement repair
     - detailed placement
     - +53
     - 0
     -
     - not routed
     - not routed
     - 97,418 placed
     -
   * - r05
     - first routed layout
     - GDS, sign-off stopped after timing
     - +120.9 (flow's extraction)
     - 0
     - +7.8 (FF)
     - 0
     - 0 (after a row between the front-end macros)
     - 99,500 placed
     -
   * - r06
     - port buffers and scan-output buffers
     - GDS and whole sign-off
     - -80.5 (scan inputs, func SS)
     - -418
     - +7.6 (FF)
     - 0
     - 0
     - 108,296 placed
     -

   * - r07
     - RTL freeze (compare parts kept); chain heads, scan_en pins and root buffers, SRAM clock hook-up, grid for bump feed
     - GDS, sign-off stopped after the electrical check
     - +92.6 (flow's extraction)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 109,387 placed
     -
   * - r08
     - port buffers held against repair
     - GDS and whole sign-off
     - +115.3 (func SS)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 110,064 placed
     -
   * - r09
     - a test case for the surviving compare mutant
     - whole sign-off, SIGNOFF PASS
     - +115.3 (func SS)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 110,064 placed
     -
   * - r10
     - ECO revision on the r08 base
     - whole sign-off of the ECO variant, SIGNOFF PASS
     - +115.3 (func SS)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 294 cells added, 4 removed
     -
   * - r11
     - frozen RTL, both revisions
     - one make signoff from a fresh clone, both SIGNOFF PASS
     - +115.3 (func SS, both)
     - 0
     - +12.0 base, +11.7 ECO (FF)
     - 0
     - 0
     - 110,064 base, 110,354 ECO placed
     - 16,812 base, 16,859 ECO
   * - r13
     - frozen RTL, both revisions, release 1.0
     - release run from a fresh clone, both SIGNOFF PASS with the release bars
     - +115.3 (func SS, both)
     - 0
     - +12.0 base, +11.7 ECO (FF)
     - 0
     - 0
     - 110,064 base, 110,354 ECO placed
     - 16,812 base, 16,859 ECO
   * - r14
     - frozen RTL, base
     - slack check only, on r13's layout, from two commits
     - +115.3 (func SS)
     - 0
     - +12.0 (FF)
     -
     -
     - as r13
     - as r13
   * - r15
     - frozen RTL, base, timed at 1.0 ns
     - slack check only, on r13's layout
     - -134.7 (2,317 endpoints)
     - -73,846
     - +12.0 (FF)
     -
     -
     - as r13
     - as r13
   * - r16
     - frozen RTL, 1 GHz grade
     - routed; slack, clocks and electrical checks
     - +46.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 90,555 after synthesis, 106,802 placed
     - not measured
   * - r17
     - frozen RTL, 1 GHz grade
     - whole sign-off, all but the record passed
     - +38.8
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 90,538 after synthesis, 105,651 placed
     - 16,604
   * - r18
     - frozen RTL, 1 GHz grade with release 1.0's pins
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +39.6
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 90,538 after synthesis, 104,116 placed
     - 16,458
   * - r19
     - frozen RTL, three configurations, release 1.1
     - release run from a fresh clone, three SIGNOFF PASS with the release bars
     - +115.3 base and ECO, +39.6 grade
     - 0
     - +12.0 base, +11.7 ECO, +12.3 grade (FF)
     - 0
     - 0
     - 110,064 base, 110,354 ECO, 104,116 grade placed
     - 16,812 base, 16,859 ECO, 16,458 grade
   * - r20
     - frozen RTL, the grade's ECO before layout
     - compare-site slack of r18's layout and patch counts
     - 96.3 at the worst site (flow extraction)
     - 0
     -
     -
     -
     - patch of 329 as at 800 MHz, 267 compact, of 300
     -
   * - r21
     - ECO RTL on the grade's routed layout, three layouts
     - ECO route, then ``--only slack,electrical``
     - -144.3, then +33.8 (flow); +37.0 by the sign-off
     - -686.0, then 0
     - +12.8 (flow), +12.1 by the sign-off (FF)
     - 0
     - 0
     - 269 of 300 changed, 104,377 placed
     -
   * - r22
     - ECO RTL on the grade's routed layout
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +37.0
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 88,081 after synthesis, 104,377 placed
     - 16,503
   * - r23
     - frozen RTL, four configurations, release 1.2
     - release run from a fresh clone beside the lock folder, four SIGNOFF PASS with the release bars
     - +115.3 base and ECO, +39.6 grade, +37.0 grade's ECO
     - 0
     - +12.0 base, +11.7 ECO, +12.3 grade, +12.1 grade's ECO (FF)
     - 0
     - 0
     - 110,064 base, 110,354 ECO, 104,116 grade, 104,377 grade's ECO placed
     - 16,812 base, 16,859 ECO, 16,458 grade, 16,503 grade's ECO
   * - r24
     - base RTL with the key-bit registers kept, spares after global placement
     - routed ECO-ready base, spare plan checked against the change
     - +146.9 (flow's extraction, an earlier plan), +110.0 (final plan)
     - 0
     - +12.2 (FF, final plan)
     - 0
     - 0
     - 96,050 after synthesis, 113,864 placed with 2,072 spares and 407 ties
     -
   * - r25
     - ECO RTL on the ECO-ready base's spares
     - metal-only ECO routed on M2 to M5, frozen and routing checks
     - +134.7 (first), +109.8 (repair at 240 ps), +84.6 (wiring above M5 kept, flow's extraction)
     - 0
     - +12.3 (FF)
     - 0 router violations (1 and 16 on two tries)
     - 0
     - 113,864 placed, none added
     -
   * - r26
     - ECO-ready base and metal-only ECO
     - whole sign-off of each with ``--record``, SIGNOFF PASS
     - +119.8 ECO-ready base, +107.1 metal-only ECO
     - 0
     - +12.1 both (FF)
     - 0
     - 0
     - 96,033 and 117,524 after synthesis, 113,864 placed
     - 17,261 both
   * - r27
     - frozen RTL, six configurations, release 1.3
     - release run from a fresh clone beside the lock folder, six SIGNOFF PASS with the release bars
     - +115.3 base and ECO, +39.6 grade, +37.0 grade's ECO, +119.8 ECO-ready base, +107.1 metal-only ECO
     - 0
     - +12.0 base, +11.7 ECO, +12.3 grade, +12.1 grade's ECO, +12.1 ECO-ready base and metal-only ECO (FF)
     - 0
     - 0
     - 110,064 base, 110,354 ECO, 104,116 grade, 104,377 grade's ECO, 113,864 ECO-ready base and metal-only ECO placed
     - 16,812 base, 16,859 ECO, 16,458 grade, 16,503 grade's ECO, 17,261 ECO-ready base and metal-only ECO
   * - r34
     - power-recovered RTL (commit 0a2161c), base and metal-only ECO
     - routed; first record run failed the electrical check (scan_en slew 322 ps at lane 0's gates), fixed
     - +94.8 (first layout), +134.7 (final)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 112,840 (first), 112,677 (final) placed
     - 17,205 (first), 17,181 (final)
   * - r35
     - power-recovered RTL, commit 994db9b
     - record runs: power-recovered base SIGNOFF PASS, its metal-only ECO SIGNOFF PASS
     - +134.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 112,677 placed
     - 17,181
   * - r36
     - mended RTL (commit d10961c), all eight configurations
     - routed; the base's pins, the spare plans, the metal-only route and the ECO patch's sweep fixed on the way
     - +126.1 (base, flow's figure)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 98,269 after synthesis (base)
     -
   * - r37
     - mended RTL, commit c9e7714 (df03ab0 for the metal-only ECOs)
     - record runs of six, the power-recovered pair's not made; the base's first run failed on scan_en slew and the metal-only ECO's first on one new net's slew, both fixed
     - +133.6 (base)
     - 0
     - +12.0 (FF, base)
     - 0
     - 0
     - 114,922 placed (base)
     - 17,400.6 (base)
   * - r38
     - mended RTL, commit f151aba, six configurations, release 1.4
     - release run from a fresh clone beside the lock folder, six SIGNOFF PASS with the release bars
     - +133.6 base and ECO, +64.3 grade, +37.7 grade's ECO, +150.7 ECO-ready base and metal-only ECO
     - 0
     - +12.0 base and ECO, +12.4 grade, +12.3 grade's ECO, +12.7 ECO-ready base and metal-only ECO (FF)
     - 0
     - 0
     - 114,922 base, 115,209 ECO, 106,727 grade, 106,981 grade's ECO, 113,138 ECO-ready base and metal-only ECO placed
     - 17,401 base, 17,446 ECO, 16,741 grade, 16,783 grade's ECO, 17,215 ECO-ready base and metal-only ECO
   * - r39
     - mended RTL, commit f151aba, power-recovered base and metal-only ECO
     - record runs: the base SIGNOFF PASS, the metal-only ECO SIGNOFF FAIL on slew (3 pins, 379.3 ps at SS against 320)
     - +121.1 base, +121.1 metal-only ECO
     - 0
     - +9.2 (FF)
     - 0
     - 0
     -
     - 17,758 both
   * - r40
     - landing forms of commits 6d8f78d, f5423bc and efdc5b4, not kept; main went back to commit 3ddfe32's RTL
     - routed in the flow with the ECO stages, no sign-off; utilization 54.5% (6d8f78d) and 54.1% on the ECO-ready base (efdc5b4) over the floorplan check
     - +120.6 base, +48.1 grade (efdc5b4, flow's figures)
     - 0
     - +12.6 base (FF, flow's figure)
     -
     -
     - 95,865 after synthesis (base, f5423bc)
     -
   * - r41
     - commit 6aeed8a (release 1.4's netlists), six configurations
     - compare run from a fresh clone: all six final DEFs equal to release 1.4's, so its figures hold
     - as r38
     - 0
     - as r38
     - 0
     - 0
     - as r38
     - as r38
   * - r42
     - commit cf5d6cf (release 1.4's design files), power-recovered pair; six released configurations compared
     - record run of the metal-only ECO (rows renewed), then a compare run: six final DEFs equal to release 1.4's, the power-recovered base SIGNOFF PASS, its metal-only ECO SIGNOFF OPEN on its slew row (3 pins, 379.3 ps at SS against 320), SIGNOFF SUMMARY OPEN
     - +121.1 base, +121.1 metal-only ECO
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 118,702 metal-only ECO's synthesis
     - 17,758 both
   * - r43
     - commit eb58810, frc_lane_sort alone and one term of it changed
     - sort bench and lane testbench: every pass within ceil(4n/3) + 6 cycles on 45,280 buckets; the changed term passes the design's bench and fails the sort rate check
     -
     -
     -
     -
     -
     -
     -

Records
-------

- ``r01_lanes.rst``: the first synthesis and the lane count.
- ``r02_placement.rst``: the first placement and the recurrences' slack.
- ``r03_workload_passes.rst``: extra ordering passes on the workload.
- ``r04_recurrence_timing.rst``: the recurrences' slack after placement.
- ``r05_first_route.rst``: the first routed layout and the first whole sign-off.
- ``r06_second_route.rst``: port buffers, and the whole sign-off of the routed layout.
- ``r07_bump_feed.rst``: the mended layout, the grid for the bump feed, and the RTL freeze.
- ``r08_signoff.rst``: the held port buffers, and the whole sign-off of the frozen base.
- ``r09_base_signed_off.rst``: the test case for the surviving mutant, and the base revision signed off.
- ``r10_eco.rst``: the ECO revision on the routed base and its sign-off.
- ``r11_make_signoff.rst``: one ``make signoff`` that rebuilds and signs off both revisions.
- ``r12_mutants.rst``: the held-key and R5 swaths, the clamp-branch proof and the surviving mutants.
- ``r13_release.rst``: the release run of release 1.0, both revisions with the release bars and the hand-off.
- ``r14_setup_figures.rst``: why func FF and shift setup read lower after r08.
- ``r15_fast_start.rst``: the released layout timed at 1.0 ns, its failing endpoints by class, and the fixes.
- ``r16_fast_layout1.rst``: the 1 GHz grade's first layout, and the scan_en tree's slew.
- ``r17_fast_layout2.rst``: the grade's first whole sign-off, and its pins off release 1.0's.
- ``r18_fast_signed_off.rst``: the grade with release 1.0's pins, signed off, with the before-and-after table.
- ``r19_release.rst``: the release run of release 1.1, three configurations with the release bars and the hand-off.
- ``r20_fast_eco_start.rst``: slack at the compare sites of the grade, the tie term's cost at 800 MHz, and the patch on the grade's netlist.
- ``r21_fast_eco_layout.rst``: the ECO's three layouts on the grade, their worst paths and fixes.
- ``r22_fast_eco_record.rst``: the grade's ECO signed off with its record row, and the table of the grade against its ECO.
- ``r23_release.rst``: the release run of release 1.2, four configurations with the release bars and the hand-off.
- ``r24_spare_plan.rst``: what the edge-order change needs once the key-bit registers are kept, and the spare plan derived from it.
- ``r25_metal_eco_layouts.rst``: the metal-only ECO's layouts, their misses (clock-blind flops, slew after routing, lost M6 and M7 wiring) and fixes.
- ``r26_spare_records.rst``: the ECO-ready base and the metal-only ECO signed off with their record rows, and the before-and-after tables.
- ``r27_release.rst``: the release run of release 1.3, six configurations with the release bars and the hand-off.
- ``r28_tie_term_proof.rst``: three further attempts to refute the metal-only ECO's proof with one tie-term spare changed, all undecided.
- ``r29_power_start.rst``: macro select and register-bank duties on the workload before any layout, and the first prediction of the saving.
- ``r30_synthesis_excess.rst``: the ECO-ready base's 2,770 extra synthesis cells traced to the draw of synthesis's gate order.
- ``r31_repair_branches.rst``: the metal-only stage's hold branch and the 1 GHz ECO's repair branch each given a miss to repair.
- ``r32_built_prediction.rst``: the predicted saving of the clock gates as built.
- ``r33_lp_proofs.rst``: the power-recovered netlist against the released RTL, the gated wrappers, the refute cases and the undecided gate proof.
- ``r34_lp_layouts.rst``: the power-recovered base and its metal-only ECO laid out: the macro gates on the tree, spares where the change wants them, the metal-only router, slew after routing.
- ``r35_lp_records.rst``: the record runs of the power-recovered base and its metal-only ECO.
- ``r36_mends.rst``: the three RTL mends before and after, and every configuration laid out again from the mended RTL.
- ``r37_records.rst``: the record runs of six configurations on the mended RTL.
- ``r38_release.rst``: the release run of release 1.4, the six released configurations on the mended RTL with the release bars and the hand-off.
- ``r39_lp_records.rst``: the record runs of the power-recovered pair on the mended RTL; its metal-only ECO fails on slew.
- ``r40_landing.rst``: requirement 4's landing rule counted from the read; the figures on the released RTL and the three schemes tried.
- ``r41_compare.rst``: release 1.4's six layouts rebuilt from commit 6aeed8a to the released final DEFs.
- ``r42_lp_open.rst``: the power-recovered metal-only ECO's rows renewed, and one compare run that ends with its sign-off OPEN on its slew row.
- ``r43_sort_bench.rst``: the sort's read rule changed in one term, which no CI test saw, and the sort bench and rate check that catch it.
