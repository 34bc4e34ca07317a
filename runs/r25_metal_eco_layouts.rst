r25: the metal-only ECO's layouts
=================================

The edge-order change goes onto the spares of the ECO-ready base (r24) as a
scripted stage on its routed database, ``make GRADE=spare eco-layout``:

1. ``flow/metal_patch.tcl`` takes the patch of ``scripts/eco_patch.py`` and
   gives every cell the free spare of its type nearest the place that the
   change wants for it. Flops also match their clock. Connections change and
   nothing else; the four gates that the change takes out keep their place with
   their inputs on the nearest spare tie. Repair follows, on spare buffers only,
   and the spare plan's rule is checked with the repair buffers counted.
2. ``scripts/def_wiring.py hold`` writes a scratch DEF in which every untouched
   net is special wiring. A touched net keeps its wiring above M5 and its M5
   jogs between two of its own kept vias, and gets a block pin on M5 wherever
   that kept wiring lands outside a macro.
3. ``flow/metal_route.tcl`` routes the touched nets on M2 to M5 and fails on any
   router violation or unrouted net.
4. ``scripts/def_wiring.py splice`` puts the new wiring and the kept wiring of
   each touched net into the patched DEF, and ``flow/metal_final.tcl`` checks,
   extracts and times it.

All runs below are from the ECO-ready base of r24 (commit b65427d and the
fixes named), at 4 to 8 threads.

Assignment
----------

The first assignment gave ``CONTROL[8]`` a spare flop on ``core_clk`` beside
the register block, because types did not carry the clock. A flop's type now
names its clock (``SDFHx1@fabric_clk``). The synchronizer's second stage took
a general island's flop 29 um from its place, because its place was beside the
enable synchronizer's second stage, 140 um from the first. A second stage now
goes beside the first stage that it reads, and a gate whose only load is one
patch cell goes beside that cell, so the D gates of the new flops sit at their
flops.

Slew
----

On placement estimates two new nets broke the 320 ps limit: the second
stage's QN running to the header (120 um from an SDFHx1) and the reset net
that ``CONTROL[8]`` shares with the register block, which the patch took from
its port buffer 190 um away. The first repair put a spare buffer beside each
driver, and the reset net took a chain of four BUFx4 at the port. Buffers now go
halfway between the driver and the new loads.

The first routed layout (0 router violations, 0 DRC) then read 404, 392 and
390 ps at SS on three new nets that the estimate had left under 320 ps: the
true value of ``CONTROL[8]``, an INVx1 driving the synchronizer's AND2 and the
read-back's AO22 across the block. Routed on M2 to M5 beside held wiring, new
nets came out up to a quarter slower than estimated, so repair now holds new
nets to 240 ps on estimates (``metal_repair_slew``). Six BUFx4 went in, and the
electrical report of the final layout is empty.

Held masks
----------

The first whole sign-off of the metal-only ECO failed its frozen check:

.. code-block:: text

   FAIL  frozen       8 of 12 items passed, 531 s
         fail layer/V5: 23 changes: _019608_ (VIA56 gone from 61.116 219.344), ...
         fail layer/M6: 23 changes: ...
         fail layer/V6: 13 changes: ...
         fail layer/M7: 13 changes: ...

Twenty-three touched base nets had run on M6 or M7 in the base (14 that only
gained a load, 4 that only lost one, 5 arrival parts whose loads moved), and
routing them again whole on M2 to M5 took that wiring away. Given the old
wiring of such a net, the router ripped it up and routed it again, so the
wiring above M5 is now kept outside the router and the router lands on it.

- Landing on every kept V5 via left one short: lane 3's window compare
  (``u_in_vs_lo.arrival_first``) ran on M6 with an M5 jog between two V5 vias
  0.2 um inside the lane's table SRAM, where M4 is blocked, so no new wire could
  join the two vias (``Short`` with ``u_table_b.u_macro`` on M4).
- Keeping every touched net's M5 as well, and landing on M4, gave 16 corner
  spacing violations at the M4 landings.
- A single pin with several ports per kept piece was refused by the router
  (``DRT-0302``).
- Kept M5 jogs between two kept vias, and landing pins only outside macros, gave
  80 landing pins and 0 violations. The frozen and routing checks then passed
  (``signoff run ... --only frozen,routing``: 12 of 12 and 6 of 6).

Final layout
------------

.. list-table:: Metal-only ECO, final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Patch
     - 111 gates and 4 flops on spares, 35 pins moved, 4 gates taken out (inputs tied)
   * - Repair
     - 6 BUFx4 spares (slew)
   * - Cells added, removed, moved, resized
     - none
   * - Nets rerouted
     - 302 (298 routed, 4 dropped with the outputs of the gates taken out)
   * - Wiring changed (``def_wiring.py diff``)
     - M2 to M5 and VIA12 to VIA45 only, exactly the 302 touched nets
   * - Routing of the touched nets
     - 16.5 s at 8 threads, 0 router violations, 0 DRC on the spliced layout
   * - Setup at SS, hold at FF (flow extraction)
     - +84.6 ps, +12.3 ps
   * - Worst compare site at SS (``make GRADE=spare site-slack-eco``)
     - +171.9 ps (lane 3, ordering window, ``in_vs_lo``)

The slack fell from +109.8 ps (whole rerouting) to +84.6 ps once the touched
nets had to land on their kept wiring. Sign-off figures of this layout are in
r26.
