r02: first placement
====================

The flow took the full netlist (86,539 cells after synthesis) through the
floorplan, the power grid, the scan swap, global placement, stitching into 16
chains and detailed placement. The outline follows from the measured area at
52% utilization as a 3:2 rectangle, so the core grew from the plan's
295.5 x 197.1 um to 324.11 x 217.08 um. That leaves a 49 um corridor and a
34 um gap between the two lane pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - WNS, SS, ideal clocks
     - +69.0 ps
     - +53.0 ps
   * - TNS
     - 0
     - 0
   * - Hold, FF, before the tree
     -
     - -5.3 ps (func), -8.8 ps (shift)
   * - Utilization (cells, taps, macros over the core)
     -
     - 52.8%
   * - SLVT share of cells
     -
     - 0.7%

Chains 0 to 14 hold 1,479 or 1,480 core registers each, and chain 15 holds
the 239 fabric registers. The ``scan_en`` tree has 976 buffers in three
levels. The early sign-off run on the stitched placement passed its tap,
``sdc``, ``constrained`` and ``exceptions`` checks in both modes, after the
port drivers, loads and shift-mode budgets were written into the sign-off
configuration.

The three recurrences of every lane, measured by ``flow/loop_slack.tcl`` as
the worst path that starts or ends at their registers, miss the quarter
period that the ECO needs:

.. list-table::
   :header-rows: 1

   * - Lane
     - Insertion select (ps)
     - Ordering window (ps)
     - Sort merge (ps)
   * - 0
     - 183.4
     - 250.8
     - 238.1
   * - 1
     - 132.6
     - 157.9
     - 112.7
   * - 2
     - 180.8
     - 170.7
     - 116.6
   * - 3
     - 166.0
     - 129.0
     - 166.0

The worst paths are about thirty levels of AND-OR chains plus rebuffered
selects with fan-outs of 20 to 40. In the sort merge, the path runs from the
run-B key register through the compare to the ``taken`` flags. In the
insertion select, it runs from the captured-head flag through the compare to
the table's address pins. Synthesis mapping, fan-out and the spread of each
lane's logic are being worked on next. The target stays open.
