r06: routed layout with port buffers, and the whole sign-off
============================================================

The second whole sign-off (of the layout before this one) reported three
electrical and timing misses, each mended in the flow before this run:
16 scan outputs driven straight by their test-mode gates, a 0.34 ns slew into
the scan-enable tree's upper level, and one SRAM write pin 0.4 ps short of
hold at FF. The scan outputs now have buffers of their own, the tree's upper
levels use BUFx12f, and hold is repaired with 15 ps in hand. The routed
layout has no router violation, no overflow and no DRC marker after fill.

The whole sign-off of this layout (commit 853c171, layout built at commit
28241c1) gave the lines below.

.. code-block:: text

   PASS  size, design, bench, coverage, grid, crossings, equiv, structure, placement, macros
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst scan_en_buffer_2_1/A 0.3409 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.080523 ns (at least 0), scan_in[5] to
           u_back_end.g_lane[1].u_lane.bucket_captured[1]$_DFF_P_/SI; 6 of 47172 endpoints miss
   PASS  macros, power, gatesim, routing, exceptions, constrained, clocks, sdc, mutants
   PASS  drc          3 of 3 items passed
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0363 % (at most 2), 12.8 mV at u_front_end.u_expander.u_stack.u_macro (28.52, 97.536)
           note: static, with ideal supplies: VDD over its 90 pin shapes on M9; VSS over its 93 pin shapes on M9

   FAIL  rtl          4 of 6 items passed
           fail registers: 160 of 22510 registers' next states differ from the RTL:
           u_front_end.u_builder.u_divider.divisor3[0][10], ...
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL ocarina_frc-base (not signed off): 24 passed; failed: rtl, ir, slack, electrical

Its figures are in ``runs/signoff.csv`` (power 133.2 mW on the workload,
cell area 16,662 um2, wire 922,650 um). All 160 differing registers belong to
the shared divider, whose pipeline registers synthesis re-encodes. The
whole-netlist equivalence run proves the placed netlist equal to the RTL, so
the divider is now listed under ``[[retimed]]``, which a later whole run must
confirm.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - -80.5 (scan_in only; -63.9 on the fifth)
     - +21.7
   * - func, TT
     - +126.3
     - +13.8
   * - func, FF
     - +236.5
     - +7.6
   * - shift, SS
     - +6,794
     - +21.7
   * - shift, FF
     - +7,112
     - +7.6

The slew miss is the scan-enable port itself, which drives the tree's top
level over a long wire. The setup miss is on the functional-mode check of the
scan inputs, which the constraints now count from the mean clock arrival
like every other port. Hold repair at FF put buffers on these paths, and the
first register of each chain can stand anywhere in the die, so the 625 ps
budget is overrun by up to 80 ps on 6 endpoints. Both are listed in
``signoff/pending`` with their fixes: a root buffer at the scan-enable port,
and stitching that starts each chain next to its port.

The project's clock check on this layout found 238.3 ps of insertion at SS
and 164.0 ps at FF, within 350 ps, but 130.2 ps of skew at SS (87.9 ps at
FF): the clock pin of vertex-staging macro 1 arrives at 108.0 ps, while every
other pin lies between 218.5 and 238.3 ps. The layout of r05 measured
19.9 ps. The SRAM hook-up in the clock-tree stage must pick a leaf net for
that macro. The static drop is at the placement stack, whose 4 mW sits in
361 um2, with the supply fed over every M9 pin shape. The plan's bump feed
points are not modelled yet, and the grid over the front-end column needs
denser straps.
