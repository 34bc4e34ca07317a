r26: the ECO-ready base and the metal-only ECO signed off, with their record rows
=================================================================================

Each new configuration ran its whole sign-off once with ``--record``, which
wrote its 14 figures to ``runs/signoff.csv`` (a run with ``--record`` cannot
carry the release bars). The layouts are those of r24 and r25, from commit
93f8f5a (ECO-ready base final DEF 4de9ff45, metal-only ECO bba75541).

.. code-block:: text

   signoff run signoff/ocarina_frc.toml -D variant=metal-eco --record -j 10 --out build/signoff-record/ocarina_frc-metal-eco
   PASS  frozen       12 of 12 items passed, 601 s
   PASS  ir           drop/VDD 1.4346 %, drop/VSS 1.4875 % (at most 2)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocarina_frc-metal-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/ocarina_frc.toml -D variant=spare --record -j 10 --out build/signoff-record/ocarina_frc-spare
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  ir           drop/VDD 1.4346 %, drop/VSS 1.4875 % (at most 2)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocarina_frc-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first record run of the ECO-ready base failed its ``drc`` and ``lvs`` checks
(``gds/cells: 182648 cells differ between the GDS and the database``): its GDS
was the one of the layout before the last change of the spare plan, because the
metal-only ECO's targets had rebuilt the base's database but not its GDS. The
GDS was merged again from the final DEF and the run repeated. ``make signoff``
builds each GDS from its own final database before the sign-off, so this
happens only when the stages are run by hand.

The frozen check of the metal-only ECO compared the base layers, the clock
tree, the pins, the outline and the layers M6 to M9 with V5 to V8 against the
ECO-ready base's final DEF, and found no change. The masks that differ between
the two GDS files are V1, M2, V2, M3, V3, M4, V4 and M5 (``make GRADE=spare
masks``); M1 is unchanged.

The base against the ECO-ready base
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r13)
     - ECO-ready base
   * - Cells after synthesis (the sign-off's count)
     - 93,054
     - 96,033
   * - Cells placed, with clock, hold and port buffers
     - 110,064
     - 113,864, 2,072 spares and 407 tie cells among them
   * - Utilization after legalization (``check-placement``)
     - 52.7%
     - 53.5%
   * - Setup slack, func, SS and FF
     - +115.3 ps, +353.3 ps
     - +119.8 ps, +368.6 ps
   * - Hold slack, FF and SS
     - +12.0 ps, +34.0 ps
     - +12.1 ps, +30.1 ps
   * - ``core_clk`` insertion, SS and FF (``check-clock``)
     - 256.0 ps, 166.9 ps
     - 240.2 ps, 165.5 ps, with 66 spare flops on ungated leaves
   * - ``core_clk`` skew, SS and FF
     - 24.6 ps, 17.1 ps
     - 20.5 ps, 22.9 ps
   * - SLVT share
     - 1.7%
     - 1.4%
   * - Power on the workload
     - 134.4 mW
     - 133.7 mW
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.49%
     - 1.43%, 1.49%
   * - Worst compare site at SS (``site-slack``, flow extraction)
     - 237.6 ps
     - 256.1 ps

The all-layer ECO against the metal-only ECO
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - All-layer ECO (r13)
     - Metal-only ECO
   * - Cells added, removed, moved, resized
     - 294, 4, 0, 0
     - 0, 0, 0, 0
   * - Spares used, by type (of those the ECO-ready base holds)
     - none
     - 24 of 156 MAJx2, 31 of 240 NOR2x1, 20 of 206 OR2x2, 18 of 166 AND2x2, 11 of 200 BUFx4, 5 of 98 AO22x1,
       4 of 180 INVx1, 2 of 126 NAND2x1, 1 of 66 AOI21x1, 1 of 66 OAI22x1, 3 of 66 SDFHx1, 1 of 2 SDFHx4
   * - Clock sinks added
     - 68
     - 0
   * - Masks changed
     - 22 layers, from the gate and active layers to M7
     - 8: V1, M2, V2, M3, V3, M4, V4, M5
   * - Nets with changed wiring
     - 909
     - 302
   * - Setup slack, func SS (WNS, TNS)
     - +115.3 ps, 0
     - +107.1 ps, 0
   * - Hold slack, FF and SS
     - +11.7 ps, +34.1 ps
     - +12.1 ps, +30.2 ps
   * - Worst compare site at SS (flow extraction)
     - 204.4 ps (r20)
     - 171.9 ps
   * - Power on the workload
     - 134.5 mW
     - 133.7 mW
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.49%
     - 1.43%, 1.49%

The 909 nets of the all-layer ECO count every net whose wiring its global and
detailed routing touched, neighbours included, as counted by
``def_wiring.py diff`` between the two released DEFs.
