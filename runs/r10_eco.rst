r10: the ECO revision on the routed base
========================================

The ECO revision orders an entering edge before a leaving one at equal key x
when ``CONTROL.edge_order`` is set. ``make eco-layout`` applies it to the
routed base of r08 (``build/flow/final.odb``, built at commit 19d7e6e) as a
scripted stage: synthesis of the patched RTL, the patch, placement of the new
cells in free sites next to their loads with every base cell locked,
incremental routing, filler and the final checks. The stage takes about
2.5 minutes after the 5-minute synthesis.

What it changed
---------------

At each of the 24 kept compare parts a majority cell forms the tie term from
the arrival part and the two gated leaving bits, and the loads of the arrival
part move to it. The base had no leaving bit in its lane key registers, which
synthesis had dropped because no base logic read them, so the ECO adds 64
key-bit registers with copies of their neighbours' data gates, besides
``CONTROL[8]``, its two-flop synchronizer and the header copy. Each new flop
joins the clock leaf, scan enable and chain position of its nearest register
of the same clock.

.. code-block:: text

   standard cells added         294
   standard cells removed         4
   standard cells moved           0
   standard cells resized         0
   total                        298   (limit 300)
   clock-tree cells changed       0
   clock sinks added             68
   macros changed                 0
   DISTURBANCE PASS: 298 standard cells changed of 300, clock tree and macros unchanged

The first layout gave a slew of 0.365 ns at SS on the net from the header
copy to the four lane buffers, so that flop is an SDFHx4. The router and the
final design-rule check found no violation. ``make eco-equiv`` proves the
ECO netlist equal to the patched RTL (2,339 of 2,339 points, 43 s), and
``make check-scan`` with the ECO's chain record shifts through all 16 chains
(3,002 shifts).

.. list-table::
   :header-rows: 1

   * - Flow timing, extracted
     - Base (r08)
     - ECO
   * - Setup at SS (ps)
     - +106.2
     - +106.3
   * - Hold at SS (ps)
     - +34.8
     - +34.7
   * - Hold at FF (ps)
     - +13.3
     - +12.0

Sign-off
--------

The whole sign-off of the ECO variant ran at commit bf46592
(``signoff run signoff/ocarina_frc.toml -D variant=eco``, 43 minutes at
``-j 10``):

.. code-block:: text

   PASS  lock, size, placement, structure, bench, design, grid, coverage, equiv
   PASS  frozen       5 of 5 items passed (pins, outline, clock_tree, placement, listed)
   PASS  crossings    7 of 7 items passed
   PASS  lvs, parasitics, electrical, corners, macros, rtl, gatesim, drc, goals
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.11534 ns; hold/func/FF: 0.011725 ns, into lane 3's new held_key[8]
   PASS  power        134.5 mW on test=workload,rev=eco
   PASS  ir           drop/VDD 1.4349 %, drop/VSS 1.4871 % (at most 2)
   PASS  mutants      26 of 30 caught, 20 of 20 control
   SIGNOFF PASS ocarina_frc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage of the patched RTL is 98.1% of lines and 95.5% of branches, and its
figures are in ``runs/signoff.csv`` under ``ocarina_frc-eco``. The testbench
runs with ``+rev=eco`` in this variant, which ``scripts/eco_design.py`` adds
to every run of the ECO design description.

The ``[frozen]`` table of ``signoff/eco.toml`` keeps the pins, the outline,
the clock tree and the placement of the base, and lists the 68 new flops and
the four removed gates by name. Those names are the base's of r08, so a
rebuilt base needs the list written again.

Not done: the ECO revision's hand-off views, and a check that the ECO stage
gives the same layout when the base is rebuilt from a clean checkout.
