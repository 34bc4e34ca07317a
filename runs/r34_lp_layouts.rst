r34: the power-recovered base and its metal-only ECO laid out
=============================================================

The power-recovered revision (``make GRADE=lp``) was laid out from the RTL of
commit 0a2161c (``eco/low_power.patch`` with 17 macro gates and 42 bank
gates) with the ECO-ready base's settings, and then the edge-order change was
made on its spares by the stages of the metal-only ECO. Five things had to
change before both layouts passed every own check and the router, and one more
before the sign-off's electrical check passed.

Macro gates on the tree
-----------------------

The tree step takes every macro clock pin off its net and hangs it again
through a BUFx16f on a register leaf near the median arrival. Behind a wrapper
gate there is no such leaf, and the stage stopped (plan review P1). The step
now takes the gate's clock input off the tree too, places the gate beside its
macro with the buffer between them, and hangs the gate's clock input on the
input net of a near-median leaf buffer, or of the buffer above it, whichever
lands the macro pin nearest the median after the measured delay through gate
and buffer (66 to 77 ps). The tree's levels lie about 45 ps apart, so the
nets on offer give either about 15 ps early or about 30 ps late, and the step
takes the early one. A first try that took the nearest tree net in the window
put up to five gates on one upper net with 50 to 140 um of wire and delayed
that whole subtree by about 40 ps.

.. code-block:: text

   SRAM clock: u_back_end.g_lane\[1\].u_lane.u_bucket.u_macro behind ...u_bucket.u_clock_gate.u_icg on the net of
     clkbuf_3_0_0_core_clk, 20.2 um away, gate and buffer 70.5 ps, pin at 241.6 ps against a median of 239.9 ps
   core_clk at SS: 22426 sinks, insertion 246.8 ps, earliest 217.0 ps, skew 29.8 ps
   core_clk at FF: 22426 sinks, insertion 167.0 ps, earliest 139.4 ps, skew 27.6 ps
   MACRO GATES PASS: 17 macros, each behind its own wrapper's gate

After routing the 17 macro pins arrive 5 to 30 ps ahead of the registers at SS
(217.0 to 235.1 ps), and their clock slew is at most 21.6 ps against 60 ps. The
ECO-ready base's tree step with the branch added gave its released
``cts.odb`` and final DEF (4de9ff45) again.

Spares where the change wants them
----------------------------------

The metal-only stage stopped on the spare plan's rule on its first run:

.. code-block:: text

   SHORT AND2x2 eco_cone_187: 12 needed, 8 within 50 um
   FLOW FAIL: spare plan: 11 cells have less than twice their need within reach

On this layout the change's read-back gates want to sit around (212, 196) um,
between the address decode and the read data registers, 50 to 65 um from
``u_regs.read_data[8]``, beside which the read-back group stands. The synthesis
of the power-recovered RTL drew the read decode differently from the ECO-ready
base's. ``flow/config_lp`` now places the read-back group at that point
(``spare_places``, read by ``flow/spares.tcl``). The next run was two AND2 short
at the CONTROL write decode, 25 to 45 um from ``ahb_hwdata[8]``, where only the
general islands served it, so the port group gained four AND2, two OR2 and two
NOR2. The plan then held at every place.

The metal-only router
---------------------

The touched nets then routed with 10 violations, and 2 or 3 remained through 28
iterations and through 100. Six were end-of-line spacing on M2 among three new
nets at the pins of the AO22 spare of island g4_4, which sits among lane 2's
emitter cells, under held wiring. The stage now skips that spare
(``metal_spare_skip``) and takes the next AO22. The other three were not real:

- On M6, a kept landing via's upper pad had not been held, so the router saw a
  line end 6 nm beside another net's patch, where in the base the pad meets it
  with a legal 32 nm gap.
- On M5, the base's patch at a kept via had been left out of the landing pin,
  which made a 24 by 34 nm corner gap against the 40 nm rule.

``scripts/def_wiring.py`` now holds those pads and carries the patches into the
landing pins and back (``--landing-patches``, passed for this grade only, since
the ECO-ready base's metal-only ECO would otherwise route 25 of its nets 1 nm
differently and leave its released DEF). The router then ended with no
violation, and the final stage found two real ones:

.. code-block:: text

   Min Area  net:_051448_  (107.472,145.461)-(107.496,145.515) M5
   Min Area  net:_059179_  (190.368,85.365)-(190.392,85.419) M5

Each is a kept via over a macro, where no pin can go, left on a bare 24 by 54 nm
pad because the router reached the net through another landing. Such a pad is
now lengthened to 24 by 84 nm along the net's own base wire. Last, two nets that
the patch drops with the outputs of the gates taken out had wiring on M6, and
dropping them would have changed V5 and M6. A net whose wiring reaches above
M5 now stays, driven by its taken-out gate, whose inputs are tied:

.. code-block:: text

   Kept net _028940_ on _101526_ Y: its wiring reaches above M5
   Kept net _063751_ on _135235_ Y: its wiring reaches above M5
   Patch on spares: 113 gates, 4 flops, 34 pins moved, 4 gates taken out, 2 nets dropped, 2 kept on a taken-out gate
   Router violations: 0
   Design rule violations: 0

The ECO-ready base's metal-only ECO, run again without ``--landing-patches``,
gave its released DEF (bba75541).

Slew after routing
------------------

The first whole sign-off of the power-recovered base (``--record``) passed 27
checks and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst rebuffer4/A 0.3216 ns (at most 0.32),
          u_back_end.g_lane[0].u_lane.u_table_b.u_clock_gate.u_icg/SE 0.3203 ns (at most 0.32)

The gates' test enables hang on ``scan_en``. Placement's repair had buffered the
port's net for the gates' gating checks before the scan_en tree was built, and
the tree then took those buffers as its sinks. When the tree step moved the
gates to their macros, a BUFx2 was left driving lane 0's seven gates and a
BUFx12f for the front end's over more than 150 um of wire. A slew repair on
routed estimates with a fifth of the limit in hand changed nothing there (the
estimate read 82 ps). The tree step now hangs each gate's test enable on the
nearest leaf buffer of the scan_en tree after it places the macro gates, and
removes the buffers left without a load:

.. code-block:: text

   Clock gate test enables: 60 moved to the nearest scan_en leaf, 6 buffers left without a load removed

The layout of commit 994db9b (final DEF afce83a3) then passed every own check
of both configurations (``placement``, ``vt``, ``clock``, ``scan``, ``reset``,
``power_sources``, ``pins`` and ``macro_gates``, and for the metal-only ECO
``eco_equiv``, ``eco_check``, ``wiring`` and ``masks``), and the proof of the
placed netlist and the proofs against the released RTL (r33). Its record runs
are r35.

Setup slack at the compare sites and gate enables
-------------------------------------------------

After placement every recurrence and every lane gate's enable keeps more than
the quarter period (``reports/loop_slack.txt``). After routing the site report
(``make GRADE=lp site-slack``, ``site-slack-eco``) gives at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Power-recovered base
     - Its metal-only ECO
   * - Worst recurrence or gate enable after placement (target 312.5 ps)
     - 386.1 ps, lane 2's insertion select; gate enables 431.1 ps, lane 2's event gate
     - the base's placement
   * - Worst compare site after routing
     - 272.5 ps, lane 3's ``u_new_vs_held``
     - 168.8 ps, lane 0's sort merge, through the tie-break spare
   * - Worst lane gate enable after routing
     - 222.8 ps, lane 3's event gate (from ``read_b``)
     - 221.5 ps, the same gate

Against the ECO-ready base
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO-ready base (r26, r27)
     - Power-recovered base (r35)
   * - Clock gates
     - 1 (the front end's datapath)
     - 60: the front end's, 17 on the macros, 42 on register banks
   * - Cells after synthesis (the sign-off's count)
     - 96,033
     - 93,822
   * - Cells placed
     - 113,864
     - 112,677
   * - Utilization after legalization
     - 53.5%
     - 53.3%
   * - SLVT share (``check-vt``)
     - 1.4%
     - 3.3% (3,716 of 112,677)
   * - ``core_clk`` insertion and skew, SS (``check-clock``)
     - 240.2 ps, 20.5 ps
     - 246.7 ps, 29.7 ps
   * - ``core_clk`` insertion and skew, FF
     - 165.5 ps, 22.9 ps
     - 167.1 ps, 28.2 ps
   * - Setup slack, func, SS and FF
     - +119.8 ps, +368.6 ps
     - +134.7 ps, +350.2 ps
   * - Hold slack, FF and SS
     - +12.1 ps, +30.1 ps
     - +12.2 ps, +26.2 ps
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.49%
     - 0.97%, 1.00%
   * - Power on the workload at SS
     - 133.7 mW
     - 102.4 mW
