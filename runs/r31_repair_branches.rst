r31: the ECO stages' repair branches, each given a miss to repair
=================================================================

Two repair branches of the ECO stages had never placed a cell. The metal-only
stage (``flow/metal_patch.tcl``) gives a hold miss at a new flop or a moved pin
a spare hold buffer (HB1xp67), and the patch of release 1.3 met hold
everywhere. The 1 GHz grade's ECO stage (``flow/eco_place.tcl``) runs
``repair_timing`` only on a setup or hold miss, and its patch had none on
placement estimates. Each stage now reads one margin from the settings, off by
default, and a test runs it on the released patch with that margin raised. Both
ran on the layouts of r27 (commit 8e3295c, ECO-ready base final DEF 4de9ff45,
1 GHz grade final DEF 62dd09ad) at 4 threads.

With both margins off, the two stages wrote the same databases, DEF and reports
as release 1.3, byte for byte. Their logs differ only in run times and folder
names.

Hold repair on a spare
----------------------

The patch has five new register D pins. The tightest at FF is the edge-order
synchronizer's second stage (``spare_sync_SDFHx1_18/D``, net ``eco_cone_176``),
at 27.9 ps. ``tests/cases/metal_hold/hold_margin.tcl`` gives that net a 35 ps
hold margin (``metal_hold_margins``), and ``make GRADE=spare
metal-hold-repair-test`` runs the stage with it:

.. code-block:: text

   Spare spare_sync_HB1xp67_10 for hold repair of spare_sync_SDFHx1_18/D (HB1xp67), 3.0 um from its place
   Repair buffers: 7
   HB1xp67                1 cells, tightest spare_sync_HB1xp67_10: 1 needed within reach, 16 free
   Spares used HB1xp67                1, 127 left
   PLACED spare_sync_HB1xp67_10 HB1xp67_ASAP7_75t_L PLACED ( 246996 191160 ) N, as in the base
   CONNECTED spare_sync_HB1xp67_10/A on eco_cone_176 with spare_sync_NOR2x1_4/Y
   CONNECTED spare_sync_HB1xp67_10/Y on eco_repair_7 with spare_sync_SDFHx1_18/D

The spare came from the synchronizer's own island, stayed where the base placed
it, and was counted with the six slew buffers of the release and in the spare
plan. Its net and the tie net that it left made 300 nets to route, against 298.

.. list-table::
   :header-rows: 1

   * - ``spare_sync_SDFHx1_18/D``, placement estimates
     - Release 1.3
     - With the hold buffer
   * - Hold slack, FF and SS
     - +27.9 ps, +64.8 ps
     - +40.8 ps, +90.0 ps
   * - Setup slack, SS
     - +959.9 ps
     - +932.9 ps
   * - Stage time
     - 13.8 s
     - 12.4 to 21.5 s

A 35 ps margin is more than twice the 15 ps that the clock tree and global
route keep for hold, and no real layout of this patch has missed hold there. It
only makes the branch run. The branch gets one pass and does not time the pin
again after the buffer. Here one buffer cleared the margin. Only the five D
pins are timing endpoints, because the other 34 moved pins are gate inputs, so
a hold miss through a moved pin would show at a register that the branch does
not look at.

Setup repair within the cell limit
----------------------------------

``tests/cases/eco_repair/setup_margin.tcl`` gives the grade's ECO repair a
10 ps setup margin (``eco_setup_margin``), the margin that the clock tree and
global route keep. The worst setup slack on placement estimates was +2.2 ps at
SS, so the stage ran ``repair_timing``. ``make GRADE=fast
eco-setup-repair-test`` runs the stage with and without the margin:

.. code-block:: text

   Repair: SS max 2.2 ps, 33 cells of the limit left
   Repair added rebuffer18100 (INVx1_ASAP7_75t_SL) before rebuffer18101/A
   Repair added rebuffer18101 (INVx1_ASAP7_75t_L) before eco_key_411/C1, eco_key_407/A1
   Repair added rebuffer18102 (BUFx3_ASAP7_75t_SL) before eco_edge_order_lane0_69/A
   Repair added rebuffer18103 (BUFx3_ASAP7_75t_SL) before eco_tie_first_175/B
   Repair added 6 cells

.. list-table::
   :header-rows: 1

   * - 1 GHz grade ECO, after ``eco_place``
     - Release 1.3
     - 10 ps setup margin
   * - Cells added by repair, of 33 left under the limit
     - 2
     - 6
   * - New cells resized (to SLVT)
     - 2 (2)
     - 69 (57)
   * - Setup slack, SS and FF (global-route estimates)
     - +0.7 ps, +155.2 ps
     - +10.7 ps, +155.3 ps
   * - Hold slack, SS and FF
     - +32.9 ps, +7.6 ps
     - +32.9 ps, +7.4 ps
   * - Stage time
     - 22.9 s
     - 36.4 to 45.1 s

The first run with the margin failed. ``repair_timing`` took out three of the
patch's buffers (``eco_port_buffer_511`` and the edge-order buffers of lanes 0
and 3), and the stage stopped in its list of resized cells
(``dbInst_getMaster: the object was destroyed``). Without the port buffer the
port would also meet logic directly. The stage now calls ``repair_timing`` with
``-skip_buffer_removal``, which the release never reached.

Bad inputs
----------

The hold test failed with the spare base's own settings (``Repair buffers: 6``
and no hold buffer in the spare plan). The setup test failed without the margin
(2 cells added in both runs), and with the margin under a limit of 270 cells
(``FLOW FAIL: repair added 6 cells, 3 left under the ECO's limit``). The spare
check failed on the released patch (``MISS no HB1xp67 spare``) and on the base
DEF given as the patched one (``MISS spare_sync_HB1xp67_10/Y: on no net``).

Not checked
-----------

Neither test copy was routed or signed off. The hold buffer's wiring on M2 to
M5, the grade's SLVT share after 57 more SLVT cells, and the proof of either
netlist were not run.
