r29: clock-enable duties on the workload, the starting point of the power-recovered revision
=============================================================================================

The power-recovered revision gates the clock of each of the 17 macros and of the
register banks that idle on a large share of the workload. Before any layout,
the base RTL was measured on the testbench's ``+test=workload`` run: how often
each macro is selected, how often the state that its gate would be enabled from
is true, and how often each register group's whole next-state condition (load
enable or synchronous reset) is true. From these counts and the kit's Liberty
views follows what each gate saves at 800 MHz. The measured power of the
revision is later held to at least 90% of this prediction, so every figure
below leans low.

Method
------

``scripts/power_duty.py`` elaborates the RTL with Yosys (``read_slang``,
``proc``, ``flatten``, ``memory``, ``opt_dff``) and groups the ``$dffe``,
``$sdffe`` and ``$sdffce`` cells by clock, enable and synchronous reset net. A
group's next-state condition is its enable, ORed with its reset for
``$sdffe`` (a ``$sdffce`` resets only when enabled). Registers with neither
(``$dff``, and ``$sdff`` with a reset alone) load on every cycle and cannot be
gated by this rule. The flattened netlist that Yosys writes gets a counter for
every group's condition and every macro's select and enable, is built with
Verilator in place of the RTL, and runs the testbench unchanged (BENCH PASS,
40,352 core cycles). Counts are kept over the whole run and over the span that
the sign-off's power uses, from the release of ``core_rst_n`` at 31.6 ns to the
end at 50,439.6 ns (40,327 cycles). That is the 50,408.018 ns window which
the sign-off's activity run reports for the ECO-ready base. The bench runs
twice from different random starts (``--x-assign unique --x-initial unique``),
and the span counts must agree exactly, so that no count rests on an unknown
value. The script fails when
the run ends without BENCH PASS, when a count is missing or zero, when a macro
is selected outside its enable, or when the two starts differ.

The saving of a gate is the clock-pin energy of the cycles that it blocks, less
the gate's own power, over the span:

- macro: 2.69 pJ a cycle (``fakeram_256x128.lib``, ``fakeram_256x64.lib`` and
  ``fakeram7_128x64.lib``, pin ``clk``, ``internal_power`` rise 1.345 pJ and
  fall 1.345 pJ) times the cycles with the enable low, less one ICGx1 and one
  BUFx16f on every cycle;
- register bank: 0.9385 fJ a flop and cycle times the flops and the clock edges
  with the condition false, less one ICGx1 on every edge of its clock.

.. list-table:: Energies
   :header-rows: 1

   * - Item
     - Source
     - Figure
   * - Flop clock pin, Liberty
     - ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``, ``SDFHx1_ASAP7_75t_L`` pin
       ``CLK``, ``internal_power`` when ``(!D * !SI * QN)`` (a held flop with
       scan off), rise plus fall, VDD and VSS groups, smallest entry up to 80 ps
     - 1.0119 fJ a cycle (SDFHx2 1.0146, SDFHx3 1.0177, SDFHx4 1.4971)
   * - Flop clock pin, sign-off
     - quietest back-end ``SDFHx1_ASAP7_75t_L`` of the release 1.3 ECO-ready
       base's power run, internal 0.751 uW at 800 MHz
     - 0.9385 fJ a cycle, the lower one, which is used
   * - Gate
     - same file, ``ICGx1_ASAP7_75t_L`` pins ``CLK`` and ``GCLK``
       ``internal_power``, largest entry up to 80 ps, the worse of enabled and
       disabled, plus the 2.137 fF ``CLK`` pin at 0.63 V, and the largest
       ``leakage_power`` value
     - 2.524 fJ a cycle and 0.038 uW, so 2.06 uW at 800 MHz
   * - Macro clock buffer
     - ``asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz``,
       ``BUFx16f_ASAP7_75t_SL`` pin ``Y`` ``internal_power`` at the 25 fF
       macro pin, plus pin and load capacitance (the sign-off gives 17.20 uW
       for the largest ``sram_clkbuf``)
     - 17.63 uW

Macros
------

A lane table's enable is its lane's ``state`` in ``ST_SORT``, ``ST_SWEEP`` or
``ST_EXTRA``. A bucket's is ``ST_LOAD`` or ``ST_SORT``, or reads still pending
in its queue (``u_new.next_read != bucket_count``), which covers a drain in a
pass. An output buffer bank's is a record staged while the write pointer
selects the bank, or a queue that is not empty while the read pointer does. A
staging macro's is its slot's ``slot_busy`` bit, and the stack's is a place or
pop record at the expander's input (``item_valid``, not ``stopped``,
``item_kind`` 0 or 1). All of these are registers or decodes of registers, and
no macro was selected in a cycle outside its enable.

.. list-table:: Macros (whole run / span)
   :header-rows: 1

   * - Macro
     - Select cycles
     - Enable cycles
     - Select duty
     - Enable duty
     - Idle cycles (span)
     - Gate and buffer (uW)
     - Saving (uW)
   * - ``g_lane[0].u_lane.u_bucket``
     - 2432 / 2432
     - 38877 / 38852
     - 0.060 / 0.060
     - 0.963 / 0.963
     - 1475
     - 19.68
     - 59
   * - ``g_lane[0].u_lane.u_table_a``
     - 11108 / 11108
     - 14279 / 14279
     - 0.275 / 0.275
     - 0.354 / 0.354
     - 26048
     - 19.68
     - 1370
   * - ``g_lane[0].u_lane.u_table_b``
     - 9958 / 9958
     - 14279 / 14279
     - 0.247 / 0.247
     - 0.354 / 0.354
     - 26048
     - 19.68
     - 1370
   * - ``g_lane[1].u_lane.u_bucket``
     - 2701 / 2700
     - 28351 / 28326
     - 0.067 / 0.067
     - 0.703 / 0.702
     - 12001
     - 19.68
     - 621
   * - ``g_lane[1].u_lane.u_table_a``
     - 25497 / 25497
     - 28844 / 28844
     - 0.632 / 0.632
     - 0.715 / 0.715
     - 11483
     - 19.68
     - 593
   * - ``g_lane[1].u_lane.u_table_b``
     - 24276 / 24276
     - 28844 / 28844
     - 0.602 / 0.602
     - 0.715 / 0.715
     - 11483
     - 19.68
     - 593
   * - ``g_lane[2].u_lane.u_bucket``
     - 2460 / 2460
     - 39508 / 39483
     - 0.061 / 0.061
     - 0.979 / 0.979
     - 844
     - 19.68
     - 25
   * - ``g_lane[2].u_lane.u_table_a``
     - 10867 / 10866
     - 14153 / 14152
     - 0.269 / 0.269
     - 0.351 / 0.351
     - 26175
     - 19.68
     - 1377
   * - ``g_lane[2].u_lane.u_table_b``
     - 9723 / 9722
     - 14153 / 14152
     - 0.241 / 0.241
     - 0.351 / 0.351
     - 26175
     - 19.68
     - 1377
   * - ``g_lane[3].u_lane.u_bucket``
     - 1676 / 1676
     - 39176 / 39151
     - 0.042 / 0.042
     - 0.971 / 0.971
     - 1176
     - 19.68
     - 43
   * - ``g_lane[3].u_lane.u_table_a``
     - 7151 / 7151
     - 10071 / 10071
     - 0.177 / 0.177
     - 0.250 / 0.250
     - 30256
     - 19.68
     - 1595
   * - ``g_lane[3].u_lane.u_table_b``
     - 6532 / 6532
     - 10071 / 10071
     - 0.162 / 0.162
     - 0.250 / 0.250
     - 30256
     - 19.68
     - 1595
   * - ``u_trap_merge.g_bank[0].u_buffer``
     - 1625 / 1624
     - 1625 / 1624
     - 0.040 / 0.040
     - 0.040 / 0.040
     - 38703
     - 19.68
     - 2046
   * - ``u_trap_merge.g_bank[1].u_buffer``
     - 1622 / 1622
     - 1622 / 1622
     - 0.040 / 0.040
     - 0.040 / 0.040
     - 38705
     - 19.68
     - 2046
   * - ``u_expander.u_stack``
     - 918 / 918
     - 1836 / 1836
     - 0.023 / 0.023
     - 0.045 / 0.045
     - 38491
     - 19.68
     - 2034
   * - ``u_xform.g_stage[0].u_stage``
     - 3415 / 3414
     - 8133 / 8132
     - 0.085 / 0.085
     - 0.202 / 0.202
     - 32195
     - 19.68
     - 1698
   * - ``u_xform.g_stage[1].u_stage``
     - 3150 / 3150
     - 7970 / 7970
     - 0.078 / 0.078
     - 0.198 / 0.198
     - 32357
     - 19.68
     - 1707
   * - Total
     -
     -
     -
     -
     -
     -
     - 20150

The three lane buckets other than lane 1's save almost nothing, because their
queue has reads pending for 96% to 98% of the run: a pass takes pieces from the
bucket only on its rows, so ``next_read`` stays behind ``bucket_count`` until
the last row. A tighter enable would need the queue's fill level, which is a
cycle-by-cycle term, and is left open.

Register banks
--------------

Yosys finds 355 groups with an enable (9,363 flops), and 13,578 flops that load
on every cycle. Of the 104 groups of 16 flops or more, 52 have their condition
false on at least a quarter of the cycles and a positive saving. None fails
only on the saving. For ``fabric_clk`` the share is over fabric cycles. Groups
on the front end's gated ``data_clk`` count only the edges that the existing
gate lets through, since the cycles it already stops save nothing new, so none
of them reaches a quarter. ``build/duty/groups.tsv`` lists all 104 groups with
their registers, condition and figures.

.. list-table:: Register banks that pass the rule
   :header-rows: 1

   * - Group
     - Instance
     - Registers
     - Flops
     - Clock
     - Next-state duty
     - Idle share
     - Saving (uW)
   * - G000
     - ``g_lane[0].u_lane``
     - read_row[13], row[13]
     - 26
     - core_clk
     - 0.007
     - 0.993
     - 17.3
   * - G001
     - ``g_lane[0].u_lane``
     - previous_key[24]
     - 24
     - core_clk
     - 0.145
     - 0.855
     - 13.3
   * - G012
     - ``g_lane[0].u_lane.u_emitter``
     - event_arrival[8], event_bottom_x[13], event_continues[1], event_left[1], event_link[12], event_top_x[13]
     - 48
     - core_clk
     - 0.145
     - 0.855
     - 28.8
   * - G013
     - ``g_lane[0].u_lane.u_emitter``
     - partner_bottom_x[13], partner_top_row[12], partner_top_x[13]
     - 38
     - core_clk
     - 0.002
     - 0.998
     - 26.4
   * - G036
     - ``g_lane[0].u_lane.u_insert``
     - held_discard[1], held_key[24]
     - 25
     - core_clk
     - 0.156
     - 0.844
     - 13.8
   * - G054
     - ``g_lane[0].u_lane.u_sort.u_merge``
     - out_entry[128]
     - 128
     - core_clk
     - 0.121
     - 0.879
     - 82.5
   * - G056
     - ``g_lane[1].u_lane``
     - read_row[13], row[13], winding[12]
     - 38
     - core_clk
     - 0.007
     - 0.993
     - 26.3
   * - G057
     - ``g_lane[1].u_lane``
     - previous_key[24]
     - 24
     - core_clk
     - 0.489
     - 0.511
     - 7.2
   * - G068
     - ``g_lane[1].u_lane.u_emitter``
     - event_arrival[8], event_bottom_x[13], event_continues[1], event_left[1], event_link[12], event_top_x[13]
     - 48
     - core_clk
     - 0.489
     - 0.511
     - 16.4
   * - G069
     - ``g_lane[1].u_lane.u_emitter``
     - partner_bottom_x[13], partner_top_row[12], partner_top_x[13]
     - 38
     - core_clk
     - 0.000
     - 1.000
     - 26.5
   * - G092
     - ``g_lane[1].u_lane.u_insert``
     - held_discard[1], held_key[24]
     - 25
     - core_clk
     - 0.500
     - 0.500
     - 7.3
   * - G110
     - ``g_lane[1].u_lane.u_sort.u_merge``
     - out_entry[128]
     - 128
     - core_clk
     - 0.134
     - 0.866
     - 81.2
   * - G112
     - ``g_lane[2].u_lane``
     - read_row[13], row[13], winding[12]
     - 38
     - core_clk
     - 0.007
     - 0.993
     - 26.3
   * - G113
     - ``g_lane[2].u_lane``
     - previous_key[24]
     - 24
     - core_clk
     - 0.137
     - 0.863
     - 13.5
   * - G124
     - ``g_lane[2].u_lane.u_emitter``
     - event_arrival[8], event_bottom_x[13], event_continues[1], event_left[1], event_link[12], event_top_x[13]
     - 48
     - core_clk
     - 0.137
     - 0.863
     - 29.1
   * - G125
     - ``g_lane[2].u_lane.u_emitter``
     - partner_bottom_x[13], partner_top_row[12], partner_top_x[13]
     - 38
     - core_clk
     - 0.000
     - 1.000
     - 26.5
   * - G148
     - ``g_lane[2].u_lane.u_insert``
     - held_discard[1], held_key[24]
     - 25
     - core_clk
     - 0.149
     - 0.851
     - 13.9
   * - G166
     - ``g_lane[2].u_lane.u_sort.u_merge``
     - out_entry[128]
     - 128
     - core_clk
     - 0.122
     - 0.878
     - 82.3
   * - G168
     - ``g_lane[3].u_lane``
     - read_row[13], row[13], winding[12]
     - 38
     - core_clk
     - 0.007
     - 0.993
     - 26.3
   * - G169
     - ``g_lane[3].u_lane``
     - previous_key[24]
     - 24
     - core_clk
     - 0.092
     - 0.908
     - 14.3
   * - G179
     - ``g_lane[3].u_lane.u_emitter``
     - event_arrival[8], event_bottom_x[13], event_continues[1], event_left[1], event_link[12], event_top_x[13]
     - 48
     - core_clk
     - 0.092
     - 0.908
     - 30.7
   * - G180
     - ``g_lane[3].u_lane.u_emitter``
     - partner_bottom_x[13], partner_top_row[12], partner_top_x[13]
     - 38
     - core_clk
     - 0.000
     - 1.000
     - 26.5
   * - G203
     - ``g_lane[3].u_lane.u_insert``
     - held_discard[1], held_key[24]
     - 25
     - core_clk
     - 0.099
     - 0.901
     - 14.8
   * - G221
     - ``g_lane[3].u_lane.u_sort.u_merge``
     - out_entry[128]
     - 128
     - core_clk
     - 0.081
     - 0.919
     - 86.2
   * - G223
     - ``u_swath_ctrl``
     - row_y[13], winding_q[36]
     - 49
     - core_clk
     - 0.007
     - 0.993
     - 34.5
   * - G224
     - ``u_swath_ctrl``
     - scanline_cycles[32]
     - 32
     - core_clk
     - 0.602
     - 0.398
     - 7.5
   * - G225
     - ``u_swath_ctrl``
     - stat_longest_scanline[32]
     - 32
     - core_clk
     - 0.001
     - 0.999
     - 21.9
   * - G227
     - ``u_swath_ctrl``
     - stat_trapezoids[32]
     - 32
     - core_clk
     - 0.040
     - 0.960
     - 21.0
   * - G228
     - ``u_swath_ctrl``
     - stat_swaths[32]
     - 32
     - core_clk
     - 0.000
     - 1.000
     - 22.0
   * - G229
     - ``u_swath_ctrl``
     - end_where[16]
     - 16
     - core_clk
     - 0.000
     - 1.000
     - 10.0
   * - G230
     - ``u_swath_ctrl``
     - end_number[16]
     - 16
     - core_clk
     - 0.000
     - 1.000
     - 10.0
   * - G235
     - ``u_trap_merge``
     - stage_data[128]
     - 128
     - core_clk
     - 0.040
     - 0.960
     - 90.2
   * - G237
     - ``u_trap_merge``
     - capture_data[128]
     - 128
     - core_clk
     - 0.040
     - 0.960
     - 90.2
   * - G238
     - ``u_trap_merge``
     - sent_code[4], sent_where[16]
     - 20
     - core_clk
     - 0.000
     - 1.000
     - 13.0
   * - G239
     - ``u_trap_merge``
     - swath_records[16]
     - 16
     - core_clk
     - 0.040
     - 0.960
     - 9.5
   * - G298
     - ``u_expander``
     - offset_x[30]
     - 30
     - core_clk
     - 0.023
     - 0.977
     - 19.9
   * - G299
     - ``u_expander``
     - offset_y[30]
     - 30
     - core_clk
     - 0.023
     - 0.977
     - 19.9
   * - G307
     - ``u_rx``
     - beat_index[16]
     - 16
     - core_clk
     - 0.075
     - 0.924
     - 9.1
   * - G331
     - ``u_regs``
     - hrdata[32]
     - 32
     - fabric_clk
     - 0.001
     - 0.999
     - 5.5
   * - G332
     - ``u_regs``
     - error_where[16]
     - 16
     - fabric_clk
     - 0.000
     - 1.000
     - 2.5
   * - G334
     - ``u_status_cdc``
     - hold[32]
     - 32
     - core_clk
     - 0.083
     - 0.917
     - 20.0
   * - G335
     - ``u_status_cdc``
     - hold[32]
     - 32
     - core_clk
     - 0.083
     - 0.917
     - 20.0
   * - G336
     - ``u_status_cdc``
     - hold[32]
     - 32
     - core_clk
     - 0.083
     - 0.917
     - 20.0
   * - G337
     - ``u_status_cdc``
     - hold[32]
     - 32
     - core_clk
     - 0.083
     - 0.917
     - 20.0
   * - G338
     - ``u_status_cdc``
     - hold[32]
     - 32
     - core_clk
     - 0.083
     - 0.917
     - 20.0
   * - G339
     - ``u_status_cdc``
     - snapshot[32]
     - 32
     - fabric_clk
     - 0.333
     - 0.667
     - 3.5
   * - G340
     - ``u_status_cdc``
     - snapshot[32]
     - 32
     - fabric_clk
     - 0.333
     - 0.667
     - 3.5
   * - G341
     - ``u_status_cdc``
     - snapshot[32]
     - 32
     - fabric_clk
     - 0.333
     - 0.667
     - 3.5
   * - G342
     - ``u_status_cdc``
     - snapshot[32]
     - 32
     - fabric_clk
     - 0.333
     - 0.667
     - 3.5
   * - G343
     - ``u_status_cdc``
     - snapshot[32]
     - 32
     - fabric_clk
     - 0.333
     - 0.667
     - 3.5
   * - G344
     - ``u_status_cdc``
     - hold_code[4], hold_where[16]
     - 20
     - core_clk
     - 0.083
     - 0.917
     - 11.7
   * - G345
     - ``u_status_cdc``
     - pending_where[16]
     - 16
     - core_clk
     - 0.000
     - 1.000
     - 10.0
   * - Total
     -
     -
     - 2173
     -
     -
     -
     - 1262

Predicted total
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
     - Predicted saving
   * - Macros
     - 17
     - 20.15 mW
   * - Register banks
     - 52 (2,173 flops)
     - 1.26 mW
   * - Total
     - 69
     - 21.41 mW

Against 133.7 mW of the ECO-ready base this would bring the workload to about
112.3 mW.

What was not measured
---------------------

- The groups are those of the elaborated RTL (22,941 flops), not of the final
  netlist (22,650 after synthesis and the scan swap), and follow the enables
  that ``opt_dff`` recognises. A register whose hold is coded another way counts
  as loading on every cycle. The lanes' read-data capture registers
  (``bucket_captured``, ``table_a_captured``, ``table_b_captured``, 1,536
  flops in the four lanes) load on every cycle by design and have no reset, so
  they are not candidates by this rule. A gate on them would need an enable
  that the RTL does not have, such as the macro's select a cycle late.
- Only the workload run was measured. Duties on other traffic were not.
- The flop figure is SDFHx1's. The larger scan flops (744 in the final
  netlist) draw more, which the prediction leaves out.
- Savings in the clock tree itself (buffers that would sit behind a bank gate,
  and the wire of the gated net) are not counted. The macro's BUFx16f is
  charged on every cycle, although behind the gate it would switch only on
  enabled cycles.
- The enable of each gate was checked against the macro's select in
  simulation only. Its timing and whether it arrives a cycle ahead of the
  clock edge at the gate were not judged.
- A four-state run was not used. Two random starts stand in for it, so whole-run
  counts may differ by the 25 cycles before the reset release, and only the
  span counts are held equal.

Commands
--------

::

  python3 scripts/power_duty.py --calibration <sign-off power folder>/instances.tsv
  python3 scripts/power_duty.py --test nosuch --build build/duty/bad_test

The first took about 100 s (Verilator's build 75 s, each run 1.5 s). The second
stops with ``run of +test=nosuch did not reach its end with BENCH PASS`` and
exit 1.
