r16: first layout of the 1 GHz grade
=====================================

The fixes of r15 in one layout (commit b680ed7, ``make GRADE=fast THREADS=8
gds`` into ``build/fast``): synthesis against 1.0 ns without the ECO's
recurrence margin, placement repair allowed 20% SLVT, and the outline, pins,
macro positions, grid and bump feed points of release 1.0. Synthesis took
104 s and the layout stages 2.5 minutes at 8 threads.

.. list-table:: The flow's own timing at SS (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - TNS
     - Hold at FF
   * - Global placement (ideal clocks)
     - +30.3
     - 0
     -
   * - Detailed placement, after repair
     - +65.0
     - 0
     -
   * - Clock tree
     - +26.5
     - 0
     - +14.5
   * - Global route
     - +35.6
     - 0
     - +15.0
   * - Detailed route
     - +42.7
     - 0
     - +12.6

Global route had no overflow, the router ended without violations, and the
sign-off's slack and clock checks passed on the routed layout:

.. code-block:: text

   signoff run signoff/ocarina_frc_fast.toml --only slack,electrical,clocks -j 6 --out build/signoff-probe/fast-l1
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst scan_en_buffer_1_6/A 0.3559 ns (at most 0.32), scan_en_buffer_1_5/A 0.355 ns
   figures: setup_slack_func_SS_ns=0.046085 setup_slack_func_TT_ns=0.125799 setup_slack_func_FF_ns=0.165377
            setup_slack_shift_SS_ns=7.057424 hold_slack_func_SS_ns=0.032985 hold_slack_func_FF_ns=0.012255

Every one of the 2,317 endpoints of r15 meets 1.0 ns here: setup is +46.1 ps
at SS, +125.8 ps at TT and +165.4 ps at FF, and hold +12.3 ps at FF. The
synthesized netlist has 90,555 cells, utilization after legalization is
52.6%, SLVT is 7.4% of the cells (own check) and the clock tree has 241.1 ps
of insertion and 30.9 ps of skew at SS.

The only failure is the slew at seven buffers of the scan_en tree's second
level. Each net above the first level carries up to 24 buffers, and on this
placement the nets of the level above spread far enough to reach 0.356 ns at
SS (limit 0.32). The scan_en tree is held by case analysis in both modes, so
repair does not size it. The fix is a fanout of its own for the levels above
the first (``scan_enable_trunk_fanout``), 8 in the grade and 24, as before, at
800 MHz, whose base layout rebuilt to the same DEF with the new setting. The
next layout is r17.
