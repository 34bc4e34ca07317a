r15: the released base layout timed at 1.0 ns
==============================================

The 1 GHz grade starts from release 1.0's base layout (r13, final DEF
c518b2d3...), timed by the sign-off's slack check with the grade's
constraints (``constraints/fast/func.sdc``: the core clock at 1000 ps, the
core reset and crossing bounds at one period, every port budget in ps as at
800 MHz):

.. code-block:: text

   signoff run signoff/ocarina_frc_fast.toml --only slack -D grade=build/flow -j 6 --out build/signoff-probe/fast-start
   fail setup/func/SS: -0.1347 ns, u_front_end.u_builder.u_queue.read_pointer[0]$_DFFE_PP_/QN to
        u_front_end.u_builder.u_queue.p_lanes[1]$_DFFE_PP_/D; 2317 of 47172 endpoints miss, by 73.85 ns in all
   fail output_setup/func/SS: -0.051651 ns, u_reset_sync.u_sync.stable$_DFF_P_/QN to shape_tready
   figures: setup_slack_func_TT_ns=0.048752 setup_slack_func_FF_ns=0.103337 setup_slack_shift_SS_ns=7.062673
            hold_slack_ns=0.011956

Only the SS corner fails. TT (+48.8 ps), FF (+103.3 ps), shift mode and
hold pass as they are. ``scripts/path_classes.py`` sorts the failing SS
endpoints by their start and end points:

.. list-table:: Failing setup endpoints at func SS, released layout at 1.0 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ns)
     - Worst path
   * - Adder and multiplier chains
     - 381
     - -134.7
     - -24.1
     - ``u_queue.read_pointer[0]`` to ``u_queue.p_lanes[1]`` (13 full adders), area multiplier
       ``operand_b[10]`` to ``part2[28]`` (-133.2)
   * - SRAM reads and their captured data
     - 1,725
     - -121.4
     - -45.3
     - lane 0 ``table_a_captured[33]`` to ``stage_entry[112]``; most start at ``table_b_captured``
       and end in the new-piece logic (``u_new``)
   * - Wires across the lane array
     - 13
     - -106.8
     - -1.3
     - lane 1 ``u_new.fill[1]`` to ``u_swath_ctrl.row_y[6]``
   * - Port paths
     - 198
     - -53.2
     - -3.1
     - ``shape_tvalid`` to 198 of the 262 registers it reaches, most of them bits of ``u_rx``'s skid buffer, and ``shape_tready`` (-51.7)
   * - Ordering recurrences
     - 0
     -
     -
     - their 312 ps margin at 800 MHz covers the 250 ps

The chains and SRAM paths are logic that synthesis built for 1.25 ns. Its
adders are ripple chains where 1.25 ns allowed them, and placement repair
left most of the block in LVT (1.7% SLVT). The port paths are short but lose
the whole 250 ps, since their budgets stay in ps.

Fixes in the grade's first layout
---------------------------------

- Synthesis against the 1.0 ns clock, which rebuilds the late sums and
  products as carry networks and radix-4 products for speed. With the
  recurrences' quarter-period margin of the 800 MHz flow it could not reach
  the clock (an estimated miss of 178 ps at a lane table's ``ce_in``), which
  makes it relax the whole clock. That margin only holds room for the ECO's
  tie-break level, and the grade takes no ECO, so ``RECURRENCE_SHARE`` is 0
  for it. The estimate then missed by 46 ps, at ``shape_tready``, with
  90,555 cells (93,071 at 800 MHz).
- Placement repair may take up to 20% of the cells into SLVT (14% at
  800 MHz), leaving 8 points of the 28% for the clock tree and later repair.
- The port and cross-lane paths are left to repair against the new
  constraints: their registers and buffers are placed by timing-driven
  placement, and the outline, pins and macro positions stay those of 1.0.

No other setting changed. The macro placement stays, since no class ends at a
macro that placement could move closer. The result is r16.
