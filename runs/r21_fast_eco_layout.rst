r21: the ECO laid out on the 1 GHz grade
========================================

The compact patch of r20 was laid out three times on the grade's routed
database (``make GRADE=fast eco-layout``, 8 threads, about 75 s each). Each
layout was judged on the flow's timing after the ECO's detailed route, the
last two also by ``signoff run --only slack,electrical``. The grade's
placement outside the change, its clock tree, macros and pins stayed as
released in all three.

First layout: new gates at the centre of their neighbours
---------------------------------------------------------

With the 800 MHz placement rule (each new gate at the centre of the cells it
connects to), the flow's routed timing missed at SS:

.. code-block:: text

   corner     setup ps    setup TNS    hold ps   hold TNS
   SS           -144.3       -686.0       31.2        0.0
   FF            161.6          0.0       12.8        0.0

All 11 failing endpoints were D pins of new key registers in the sort merges
and new-piece queues of lanes 1 to 3. The worst path ran through the merge's
tie-break and head select and ended in a dual that the patch had made:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       31   19.9   83.0   44.1  979.5 v rebuffer7454/Y (INVx2_ASAP7_75t_SL)
        1   14.4  540.4  268.2 1247.7 ^ eco_key_479/Y (OAI332xp33_ASAP7_75t_L)
                  541.1   11.4 1259.1 ^ u_back_end.g_lane[3].u_lane.u_sort.u_merge.b_key[8]$_DFF_P_/D
                                 -144.3   slack (VIOLATED)

The OAI332 cell exists only in the weak xp33 drive. Placed at the centre of
its eight inputs, it drove 14.4 fF of wire to its flop, and took 268 ps. The
flops themselves stand beside their entry registers, where the base's own
gates for the same select already are. Fix: a gate whose only load is a new
flop's D pin goes beside that flop (``eco_gate_beside_flop`` in
``flow/config_fast``; the 800 MHz ECO keeps its rule and its layout).

Second layout: gates beside their flops
---------------------------------------

.. code-block:: text

   corner     setup ps    setup TNS    hold ps   hold TNS
   SS             33.8          0.0       31.2        0.0
   FF            161.6          0.0       12.8        0.0

The sign-off's slack check passed (setup +39.1 ps, hold +12.2 ps) and its
electrical check failed on two pins:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst eco_cone_519/A 0.325 ns (at most 0.32), eco_cone_515/A1 0.3218 ns (at most 0.32)

Both are loads of ``u_regs.control_edge_order``, whose QN runs from the
register block to its synchronizer in the core and to the read-back gate. The
flop is the weakest scan flop, and the flow's placement estimate had not seen
the slew over its limit. Fix: the stage's repair step (r20's plan) now also
sizes the new nets with the grade's margin of 10% below the slew and
capacitance limits (``eco_slew_margin``), with every base cell and every net
that no new cell drives held. The port buffer of ``ahb_hwdata[8]`` goes beside
its pin, so that the port's driver does not take the wire to its loads.

Third layout: repair within the budget
--------------------------------------

.. code-block:: text

   Gates beside their flops or ports: 69
   Repair: slew and capacitance of new nets, 33 cells of the limit left
   Repair resized eco_cone_509 to OR5x2_ASAP7_75t_SL
   Repair resized eco_port_buffer_511 to BUFx2_ASAP7_75t_SL
   Repair added load_slew18094 (BUFx2_ASAP7_75t_L) before eco_cone_513/B
   Repair added load_slew18095 (BUFx3_ASAP7_75t_L) before eco_cone_515/A1, eco_cone_519/A
   DISTURBANCE PASS: 269 standard cells changed of 300, clock tree and macros unchanged

The flow's routed timing is that of the second layout (+33.8 ps at SS). The
sign-off's slack and electrical checks passed, setup +37.0 ps and hold
+12.1 ps. Every own check passed (``make GRADE=fast checks-fast-eco
checks-eco-proofs``), the chain check with 68 registers added to the grade's
chains, and the laid-out netlist was proved equal to the ECO RTL in 37 s. The
final DEF (1865911c) came out the same at 4 and 8 threads.

The repair step's setup and hold branch (``repair_timing`` under the same
holds) had nothing to repair in any layout, so it has not run on this design.

Compare sites after the ECO
---------------------------

Setup slack through each site's tie-break at SS (``make GRADE=fast
site-slack-eco``), against the grade as released:

.. list-table:: Worst path through each recurrence's sites at SS (ps)
   :header-rows: 1

   * - Lane
     - Insertion select
     - Ordering window
     - Sort merge
     - Descent
   * - 0
     - 97.6 (142.9)
     - 96.0 (138.1)
     - 86.4 (141.8)
     - 498.7 (549.3)
   * - 1
     - 130.0 (177.9)
     - 67.1 (128.0)
     - 107.0 (160.8)
     - 493.4 (539.1)
   * - 2
     - 106.0 (139.9)
     - 74.7 (129.4)
     - 42.8 (112.9)
     - 472.8 (522.2)
   * - 3
     - 107.5 (170.3)
     - 95.2 (159.1)
     - 33.8 (96.3)
     - 478.3 (528.0)

The tie term took 26 to 70 ps per site, as at 800 MHz (33 to 85 ps). Lane 3's
sort merge is the worst site at 33.8 ps, which is also the ECO's worst setup
path in the flow.
