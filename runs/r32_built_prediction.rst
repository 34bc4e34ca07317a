r32: predicted saving of the clock gates as built
=================================================

The power-recovered RTL (the base RTL with ``eco/low_power.patch``) gates the
clock of all 17 macros and of 42 register banks. Its enables differ from the
state enables that r29 assumed, so the r29 prediction (21.41 mW) is not the
figure that the revision's measured power is held to. Here each gate as built
is measured on the same ``+test=workload`` run, and its saving is predicted with
the r29 energies and rules. The revision must then show at least 90% of the
total below as a drop in measured power.

The patch measured is the one of commit ``0a2161c`` (sha256 of
``eco/low_power.patch`` ``bf9edacdc7e26fa7...``), applied to a copy by
``scripts/eco_design.py --revision ''``.

Method
------

``scripts/power_duty.py --built`` elaborates the patched RTL and the base RTL as
in r29 and takes every ``ICGx1_ASAP7_75t_L`` of the patched design whose
instance is not in the base. The front end's ``u_data_gate`` is in both and is
left out. For each new gate the elaborated netlist gives what its ``GCLK``
drives, which must be exactly one macro clock pin or only flop clock pins. Any
other load stops the script.

The testbench run counts, over the sign-off's span (40,327 core cycles from the
release of ``core_rst_n`` at 31.6 ns), the edges of each gate's input clock and
the edges on which ``ENA || SE`` is high. It also counts the edges that come out
of ``GCLK``, and the script fails unless the two agree for every gate. For a
macro it counts the edges on which ``ce_in`` is high and the gate is closed,
which must be zero. The failure rules of r29 stand: no ``BENCH PASS``, a
missing or zero count, or two random starts that disagree on a span count.

The saving of a gate over the span is:

- macro: 2.69 pJ times the edges it blocks, less one ICGx1 (2.524 fJ an edge,
  0.038 uW leakage) and one BUFx16f (17.63 uW) on every edge;
- register bank: 0.9385 fJ a flop times its flops and the edges it blocks, less
  one ICGx1 on every edge of its clock.

The flop and buffer calibration is read from the release 1.3 ECO-ready base's
power run (``ocarina_frc-spare``), as in r29, and gives the same 0.9385 fJ and
17.20 uW.

Macros
------

Every macro gate sits on ``core_clk``. The buckets now open only on a load, a
sort access or a bucket read, instead of for the whole of a pass with reads
pending. That alone adds about 7.25 mW to the lane buckets' saving. The staging
macros' gates open exactly on their select (3,414 and 3,150 edges, the select
counts of r29), and the stack's opens on half of r29's enable edges.

.. list-table:: Macro gates (open duty and saving, as built / r29)
   :header-rows: 1

   * - Macro
     - Open edges
     - Open duty
     - Blocked edges
     - Saving (uW)
   * - ``g_lane[0].u_lane.u_bucket``
     - 2606
     - 0.065 / 0.963
     - 37721
     - 1993 / 59
   * - ``g_lane[0].u_lane.u_table_a``
     - 12929
     - 0.321 / 0.354
     - 27398
     - 1442 / 1370
   * - ``g_lane[0].u_lane.u_table_b``
     - 11591
     - 0.287 / 0.354
     - 28736
     - 1514 / 1370
   * - ``g_lane[1].u_lane.u_bucket``
     - 2910
     - 0.072 / 0.702
     - 37417
     - 1977 / 621
   * - ``g_lane[1].u_lane.u_table_a``
     - 27462
     - 0.681 / 0.715
     - 12865
     - 667 / 593
   * - ``g_lane[1].u_lane.u_table_b``
     - 25970
     - 0.644 / 0.715
     - 14357
     - 746 / 593
   * - ``g_lane[2].u_lane.u_bucket``
     - 2638
     - 0.065 / 0.979
     - 37689
     - 1992 / 25
   * - ``g_lane[2].u_lane.u_table_a``
     - 12753
     - 0.316 / 0.351
     - 27574
     - 1452 / 1377
   * - ``g_lane[2].u_lane.u_table_b``
     - 11405
     - 0.283 / 0.351
     - 28922
     - 1524 / 1377
   * - ``g_lane[3].u_lane.u_bucket``
     - 1824
     - 0.045 / 0.971
     - 38503
     - 2035 / 43
   * - ``g_lane[3].u_lane.u_table_a``
     - 8569
     - 0.212 / 0.250
     - 31758
     - 1675 / 1595
   * - ``g_lane[3].u_lane.u_table_b``
     - 7863
     - 0.195 / 0.250
     - 32464
     - 1713 / 1595
   * - ``u_trap_merge.g_bank[0].u_buffer``
     - 1624
     - 0.040 / 0.040
     - 38703
     - 2046 / 2046
   * - ``u_trap_merge.g_bank[1].u_buffer``
     - 1622
     - 0.040 / 0.040
     - 38705
     - 2046 / 2046
   * - ``u_expander.u_stack``
     - 918
     - 0.023 / 0.045
     - 39409
     - 2083 / 2034
   * - ``u_xform.g_stage[0].u_stage``
     - 3414
     - 0.085 / 0.202
     - 36913
     - 1950 / 1698
   * - ``u_xform.g_stage[1].u_stage``
     - 3150
     - 0.078 / 0.198
     - 37177
     - 1964 / 1707
   * - Total
     -
     -
     -
     - 28819 / 20150

No macro was selected on an edge that its gate blocked.

Register banks
--------------

The 42 bank gates clock 2,169 flops of the elaborated RTL. They cover the r29
candidates with a few changes. The five ``u_status_cdc`` hold groups and the
five snapshot groups each share one gate (164 flops each, with 4 more flops
than r29 counted), the expander's two offset registers share one, and the
pending end record gained its 4-bit code. The fabric side's ``error_where`` (16
flops, 2.5 uW in r29) has no gate.

.. list-table:: Register bank gates
   :header-rows: 1

   * - Gate
     - Flops
     - Clock
     - Open duty
     - Saving (uW)
   * - ``u_back_end.g_lane[0].u_lane.u_emitter.u_event_gate``
     - 48
     - core_clk
     - 0.145
     - 28.7
   * - ``u_back_end.g_lane[0].u_lane.u_emitter.u_partner_gate``
     - 38
     - core_clk
     - 0.002
     - 26.4
   * - ``u_back_end.g_lane[0].u_lane.u_insert.u_held_gate``
     - 25
     - core_clk
     - 0.156
     - 13.8
   * - ``u_back_end.g_lane[0].u_lane.u_previous_key_gate``
     - 24
     - core_clk
     - 0.145
     - 13.3
   * - ``u_back_end.g_lane[0].u_lane.u_row_gate``
     - 26
     - core_clk
     - 0.007
     - 17.3
   * - ``u_back_end.g_lane[0].u_lane.u_sort.u_merge.u_out_entry_gate``
     - 128
     - core_clk
     - 0.121
     - 82.5
   * - ``u_back_end.g_lane[1].u_lane.u_emitter.u_event_gate``
     - 48
     - core_clk
     - 0.489
     - 16.3
   * - ``u_back_end.g_lane[1].u_lane.u_emitter.u_partner_gate``
     - 38
     - core_clk
     - 0.000
     - 26.5
   * - ``u_back_end.g_lane[1].u_lane.u_insert.u_held_gate``
     - 25
     - core_clk
     - 0.500
     - 7.3
   * - ``u_back_end.g_lane[1].u_lane.u_previous_key_gate``
     - 24
     - core_clk
     - 0.489
     - 7.1
   * - ``u_back_end.g_lane[1].u_lane.u_row_gate``
     - 38
     - core_clk
     - 0.007
     - 26.3
   * - ``u_back_end.g_lane[1].u_lane.u_sort.u_merge.u_out_entry_gate``
     - 128
     - core_clk
     - 0.134
     - 81.2
   * - ``u_back_end.g_lane[2].u_lane.u_emitter.u_event_gate``
     - 48
     - core_clk
     - 0.137
     - 29.1
   * - ``u_back_end.g_lane[2].u_lane.u_emitter.u_partner_gate``
     - 38
     - core_clk
     - 0.000
     - 26.5
   * - ``u_back_end.g_lane[2].u_lane.u_insert.u_held_gate``
     - 25
     - core_clk
     - 0.149
     - 13.9
   * - ``u_back_end.g_lane[2].u_lane.u_previous_key_gate``
     - 24
     - core_clk
     - 0.137
     - 13.5
   * - ``u_back_end.g_lane[2].u_lane.u_row_gate``
     - 38
     - core_clk
     - 0.007
     - 26.3
   * - ``u_back_end.g_lane[2].u_lane.u_sort.u_merge.u_out_entry_gate``
     - 128
     - core_clk
     - 0.122
     - 82.3
   * - ``u_back_end.g_lane[3].u_lane.u_emitter.u_event_gate``
     - 48
     - core_clk
     - 0.092
     - 30.7
   * - ``u_back_end.g_lane[3].u_lane.u_emitter.u_partner_gate``
     - 38
     - core_clk
     - 0.000
     - 26.5
   * - ``u_back_end.g_lane[3].u_lane.u_insert.u_held_gate``
     - 25
     - core_clk
     - 0.099
     - 14.9
   * - ``u_back_end.g_lane[3].u_lane.u_previous_key_gate``
     - 24
     - core_clk
     - 0.092
     - 14.3
   * - ``u_back_end.g_lane[3].u_lane.u_row_gate``
     - 38
     - core_clk
     - 0.007
     - 26.3
   * - ``u_back_end.g_lane[3].u_lane.u_sort.u_merge.u_out_entry_gate``
     - 128
     - core_clk
     - 0.081
     - 86.3
   * - ``u_back_end.u_swath_ctrl.u_end_number_gate``
     - 16
     - core_clk
     - 0.000
     - 10.0
   * - ``u_back_end.u_swath_ctrl.u_end_where_gate``
     - 16
     - core_clk
     - 0.000
     - 10.0
   * - ``u_back_end.u_swath_ctrl.u_longest_gate``
     - 32
     - core_clk
     - 0.001
     - 21.9
   * - ``u_back_end.u_swath_ctrl.u_row_gate``
     - 49
     - core_clk
     - 0.007
     - 34.5
   * - ``u_back_end.u_swath_ctrl.u_scanline_gate``
     - 32
     - core_clk
     - 0.602
     - 7.5
   * - ``u_back_end.u_swath_ctrl.u_swaths_gate``
     - 32
     - core_clk
     - 0.000
     - 22.0
   * - ``u_back_end.u_swath_ctrl.u_trapezoids_gate``
     - 32
     - core_clk
     - 0.040
     - 21.0
   * - ``u_back_end.u_trap_merge.u_capture_gate``
     - 128
     - core_clk
     - 0.040
     - 90.2
   * - ``u_back_end.u_trap_merge.u_records_gate``
     - 16
     - core_clk
     - 0.040
     - 9.5
   * - ``u_back_end.u_trap_merge.u_sent_gate``
     - 20
     - core_clk
     - 0.000
     - 13.0
   * - ``u_back_end.u_trap_merge.u_stage_gate``
     - 128
     - core_clk
     - 0.040
     - 90.2
   * - ``u_front_end.u_expander.u_offset_gate``
     - 60
     - core_clk
     - 0.023
     - 42.0
   * - ``u_front_end.u_rx.u_beat_gate``
     - 16
     - core_clk
     - 0.075
     - 9.0
   * - ``u_regs.u_read_gate``
     - 32
     - fabric_clk
     - 0.001
     - 5.5
   * - ``u_status_cdc.u_end_hold_gate``
     - 20
     - core_clk
     - 0.083
     - 11.7
   * - ``u_status_cdc.u_end_pending_gate``
     - 20
     - core_clk
     - 0.000
     - 13.0
   * - ``u_status_cdc.u_hold_gate``
     - 164
     - core_clk
     - 0.083
     - 110.8
   * - ``u_status_cdc.u_snapshot_gate``
     - 164
     - fabric_clk
     - 0.333
     - 20.0
   * - Total
     - 2169
     -
     -
     - 1279.1

Predicted total
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - r29 prediction
     - As built
   * - Macros
     - 17 gates, 20.15 mW
     - 17 gates, 28.82 mW
   * - Register banks
     - 52 groups (2,173 flops), 1.26 mW
     - 42 gates (2,169 flops), 1.28 mW
   * - Total
     - 21.41 mW
     - 30.10 mW
   * - 90% of the total
     - 19.27 mW
     - 27.09 mW

Against the 133.7 mW of the ECO-ready base, the revision should therefore draw
at most 106.6 mW on the workload.

What was not measured
---------------------

- As in r29, the flops are those of the elaborated RTL, not of the synthesized
  netlist, and the flop figure is SDFHx1's.
- Only the workload run was measured.
- Tree buffers behind a gate are not counted, and the BUFx16f is charged on
  every edge although it switches only on open ones, so the figure leans low.
- The timing of the enables was not judged. The staging gates open on the
  select itself (a decode of registers, per the RTL's comment), not on state a
  cycle ahead.
- The counts come from two-state runs with random starts, not a four-state run.

Commands
--------

::

  python3 scripts/eco_design.py --patch eco/low_power.patch --revision '' --out build/predict/lp
  python3 scripts/power_duty.py --built --design build/predict/lp/design.json --build build/predict/built \
      --calibration <ocarina_frc-spare power folder>/instances.tsv
  python3 scripts/power_duty.py --built --design design.json --build build/predict/bad_no_gate
  python3 scripts/power_duty.py --built --design build/predict/lp/design.json --test nosuch \
      --build build/predict/bad_test

The second took 2 minutes. The third stops with ``no clock gate that the base
design does not have`` and the fourth with ``run of +test=nosuch did not reach
its end with BENCH PASS``, both with exit 1.
