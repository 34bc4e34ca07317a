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

Records
-------

- ``r01_lanes.rst``: the first synthesis and the lane count.
- ``r02_placement.rst``: the first placement and the recurrences' slack.
- ``r03_workload_passes.rst``: extra ordering passes on the workload.
