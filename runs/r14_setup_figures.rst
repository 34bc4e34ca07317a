r14: why func FF and shift setup read lower after r08
====================================================

On the same base layout (final DEF sha256 c518b2d3...), r08's table gave func
setup at FF of +366.6 ps and shift setup at SS of +7.26 ns, while r11 and r13
gave +353.3 ps and +7.06 ns. Func setup at SS and every hold figure were the
same. The timing did not change: the two records read two different numbers.

For each mode and corner the sign-off's slack check has two setup items:
``setup/MODE/CORNER`` for paths that end at a register (input ports included)
and ``output_setup/MODE/CORNER`` for paths that end at an output port. The
report's figure ``setup_slack_MODE_CORNER_ns`` is the smaller of the two.
r08's table matches the ``setup`` items to the last digit, so it left the
output ports out, and r11 and r13 quoted the figures. Where the worst path
ends at an output, the two disagree: at func FF and TT that path is
``u_reset_sync.u_sync.stable`` to ``shape_tready`` under its 625 ps budget,
and in shift mode at every corner it is ``u_status_cdc.snapshot[62]`` to
``scan_out[15]`` under 2.5 ns. At func SS the worst path is internal, so both
readings agree there.

Runs
----

Two slack-only runs on a copy of r13's layout, one from a worktree at 4ed94b4
(r09's commit) and one at 9f644a0 (r13's commit), with the sign-off command of
this machine (1.6d):

.. code-block:: text

   signoff run signoff/ocarina_frc.toml --only slack -j 4 --out .../out-old   # 4ed94b4: 36 of 36, 12 min 42 s
   signoff run signoff/ocarina_frc.toml --only slack -j 4 --out .../out-new   # 9f644a0: 36 of 36, 12 min 21 s

Every slack item and figure is the same in both, the ``setup.rpt`` of all six
mode and corner folders is identical byte for byte, and the effective SDC
differs only in the worktree path. Both equal the r11 and r13 base reports.

.. list-table:: Setup (ps), both runs
   :header-rows: 1

   * - Mode, corner
     - r08 table
     - ``setup`` item
     - ``output_setup`` item
     - figure (r11, r13, both runs)
   * - func SS
     - +115.3
     - +115.3
     - +198.3
     - +115.3
   * - func TT
     - +307.8
     - +307.8
     - +298.8
     - +298.8
   * - func FF
     - +366.6
     - +366.6
     - +353.3
     - +353.3
   * - shift SS
     - +7,261.6
     - +7,261.6
     - +7,062.7
     - +7,062.7
   * - shift FF
     - +7,352.1
     - +7,352.1
     - +7,225.7
     - +7,225.7

Hold is unchanged because every ``output_hold`` item is larger than its
``hold`` item (FF +43.3 against +12.0 ps).

.. code-block:: text

   output_setup/func/FF   u_reset_sync.u_sync.stable$_DFF_P_ -> shape_tready
     0.1638 ^ .../stable$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     0.3970   data arrival time
     1.4153 ^ u_back_end.g_lane[1].u_lane.u_new.data[0][3]$_DFFE_PP_/CLK (reference pin)
    -0.6250   output external delay
     0.3533   slack (MET)
   setup/shift/SS         scan_in[13] -> ...g_lane[3].u_lane.table_b_captured[27]$_DFF_P_/SI   7.2616 slack
   output_setup/shift/SS  u_status_cdc.snapshot[62] -> scan_out[15]                            7.0627 slack

From here on, the README and the run records quote the figures, which count
every endpoint. For the 1 GHz grade the ``shape_tready`` output matters: it
keeps the 625 ps budget and loses the whole 250 ps of period, so it fails
first among the ports (r15).

Not checked
-----------

- The sign-off version that ran r08 is no longer on the machine and its
  record names none, so it is open whether r08's table was read from the item
  lines or whether that version's figure left output ports out. The paths are
  the same either way.
- r08's layout was not rerun; that it is r13's layout rests on r11's record.
- Only the slack check was run, and the ECO revision not at all. Its r11
  report shows the same split (``output_setup/func/FF`` +336.9 ps against
  ``setup/func/FF`` +366.4 ps).
