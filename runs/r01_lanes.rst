r01: first synthesis and the lane count
=======================================

The first synthesis of the whole block, with all units at full size and the
17 macros behind their wrappers, gave 94,864 cells, 24,055 of them registers,
in 159 s. The synthesis estimate put the worst slack at -235 ps with ideal
clocks and fan-out wires. The block came out far above the planned 52,000
cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Registers
     - Plan (cells)
   * - One lane (separate synthesis at 1.25 ns)
     - 15,261
     - 4,011
     - 7,000
   * - Front end (receiver to edge builder)
     - 18,810
     - 4,837
     - 18,500
   * - Swath control and output merge
     - 3,728
     - 1,038
     - 5,000
   * - Whole block, four lanes
     - 94,864
     - 24,055
     - 52,000

The lane is the overrun. Its largest register groups are the sort buffers
(two runs of three 164-bit entries), the new-piece prefetch (four entries),
the restart vector (256 bits), the pending list (eight sides) and the three
128-bit read-capture registers. The plan's figure of 7,000 cells did not
allow for the state that the span emitter needs, nor for whole-entry
buffering in the sort.

The lane count is a parameter, and the block without lanes is about 33,800
cells, so three lanes would give about 79,500 cells and five about 110,000.
Three lanes would come nearest 50,000 cells, but they leave eleven 256x128
macros where the specification fixes fourteen, and a floorplan of six lane
columns that no longer fits. We keep ``LANES`` at 4. The overrun stays open,
and the first saving to try is to share storage between the sort buffers and
the new-piece prefetch, which are never busy at the same time (about 600
registers a lane).
