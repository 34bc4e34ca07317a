r04: the recurrences' slack after placement
===========================================

After r02 the three ordering recurrences kept 110 to 263 ps after placement,
against the quarter period of 312.5 ps that the ECO needs. The path reports
showed three causes.

- Synthesis mapping. The recurrences met the clock as written, so synthesis
  saved area and built compares and increments as ripple chains. The sort
  merge's 36-bit head compare was 11 chained AND-OR cells (about 450 ps), and
  the window's compare 11 more (about 470 ps).
- Fan-out of the selects. The sort's ``read_select`` drove a 128-bit mux
  through four buffers, and ``take_a`` and ``take_b`` load about 1,000
  enables.
- Placement spread. Wire was 80 to 130 ps on the worst paths. Lanes 1 and 2
  put their insertion select on the far side of their table column from the
  macro pins.

Synthesis now gets a quarter-period setup margin on paths from and to the
recurrence registers and into the tables' address, enable and write pins. At
detailed placement, a temporary delay limit of 0.75 of the period holds the
same paths during ``repair_timing`` and is removed before the reports. The
stage fails if SLVT passes half of the 28% allowance. Lane regions were tried
and dropped: they raised wire length by 22% and the worst slack fell to
207 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst recurrence slack (ps)
     - 110.2
     - 383.5
   * - WNS / TNS (ps)
     - +75 / 0
     - +53 / 0
   * - Cells after synthesis
     - 86,457
     - 92,733
   * - SLVT share
     - 2.6%
     - 4.7%
   * - Utilization
     - 52.9%
     - 52.8%

Every figure is after detailed placement with ideal clocks. Whether the margin
survives the tree and routing is shown by ``flow/loop_slack.tcl`` in later
runs (r06: 387 ps worst after placement).
