r36: three RTL mends, and every configuration laid out again
=============================================================

Three faults in the RTL that every configuration shares were mended together
(commit d10961c, with the power-recovered patch rebased in bc297c7):

- ``trap_valid`` and ``trap_last`` stayed high in the first cycle of a core
  reset when a record waited, because the trap merge's output register clears
  only at the edge after the synchronized reset rises. The ports are now the
  registers ANDed with that reset, as ``shape_tready`` already was.
- A side whose piece had left its strip, or whose key x was limited at the
  swath's edge, got its bottom corner clamped to the strip, so the side drawn
  between its corners left the edge (303 grid units short on scanline 3 of the
  interface's example). Such a corner is now the piece's own x on the bottom
  scanline. The lane entry carries x as 17 bits (entry bits 126:125 above the
  old 15), and the record carries bottom corners as 17-bit two's complement
  values, their high bits in record bits 34:31. Every other record is
  unchanged, so the locked vectors of basic, reset and small stand.
- A lone new piece cost two cycles, because the insertion select read the
  waiting table entry again and the re-read left an empty cycle. The lane now
  keeps the waiting entry in its capture register and reads the next entry
  again instead. The held-head compare and its key register went with the old
  scheme, and the first form of the select changed alike.

The reference model changed with the corners (d49211c), and the unpaired-side
count now follows the RTL alone. Of the expected outputs that were out of the
lock, 8 records of errors, 1 of moves and 1 of workload changed in each
revision, and nothing else.

Before and after
----------------

Each check below ran on copies of the RTL before the mends and on the mended
RTL, in the simulator.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mends
     - Mended RTL
   * - Reset bench, RTL (``make reset-gate-bench``, 5 runs)
     - 5 fail: core in reset but ``trap_valid=1``
     - 5 pass
   * - ``+test=workload +case=inserts``, 128 lone new pieces in a full lane
     - ``FIGURE lane_scanline_cycles 392``
     - ``FIGURE lane_scanline_cycles 265``
   * - The same case with the new pieces in runs of two
     - 265
     - 265
   * - ``+test=basic +case=corners``
     - fail: swath 4, lane 0, bottom corner 4096 where 4500 is expected
     - pass
   * - Drawn coverage of the model's records against the polygons (``tests/test_model.py``)
     - 163 scanline faults on corners, 2 on errors
     - none
   * - ``+test=workload``
     - 265 cycles
     - 265 cycles

On the mended RTL the twelve bench runs pass in the base, ECO, 1 GHz and
power-recovered RTL, with the ECO revision's and the power-recovered ECO's RTL
made from their patches. The sequential proof of the insertion select against
its first form passes (``scripts/sec.py``, 4 s), and the lane bench passes its
43 scenes after its expectation took the new corners.

What the mends moved in the layouts
-----------------------------------

The held-head key register was one of the key-bit registers of the edge-order
change, and its compare one of the compare sites. The change now keeps 60
key-bit registers and adds 64 flops, its patch and the slack report cover 20
compare sites, and the spare plan has 20 site groups. The eco sign-off files
name the read-back gates that the ECOs take out of the relaid bases.

Five things failed on the first layouts of the mended RTL and were fixed
before the record runs:

- The base's pin check found 269 of 387 pins away from release 1.0's record:
  the base alone left its pins to the pin placer, which orders them by the
  netlist. The base now places the recorded pins, as the other grades do.
- The ECO-ready bases' spare plan fell short of its rule (twice the need of
  each type within 50 um) by one to four cells of AND2, OR2, NOR2 and BUFx4
  over four layouts. The change's CONTROL decode landed among the north
  islands, and the power-recovered base's slew repair took up to nine BUFx4
  there. The general islands now carry four AND2 and OR2, three NAND2 and NOR2
  and six BUFx4, and the read-back group stands where the change's read-back
  gates want it, as the power-recovered base already had it. The plan holds
  2,548 spares and 455 tie cells on the ECO-ready base (267.7 um2, utilization
  53.4% after legalization).
- On the ECO-ready base the metal-only route left two M5 line-end and corner
  spacings beside held wiring. Landing pads are now held there too, as on the
  power-recovered base, and the route ended clean. One later layout stopped
  in the hold step because a touched net's kept M6 wiring landed only over
  macros; the next layout, with the islands' sixth BUFx4, did not meet it.
- The 800 MHz layouts' scan_en tree gave 356 ps of slew at SS at the inputs of
  its first-level buffers, against 320, in the base's first record run (r37),
  because two trunk buffers drove twenty of them across half the die. The
  upper levels now drive eight buffers each, as on the 1 GHz grade, and the
  electrical check passes (``signoff run --only electrical``, 13 of 13).
- The ECO patch's sweep of dead gates failed on the power-recovered base's
  netlist, where two swept gates read one net. The sweep now skips a net whose
  driver it has already taken out.

The flow's own figures after routing of the layouts that r37 signs off (commit
c9e7714), at SS and FF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS, FF (ps)
     - Hold SS, FF (ps)
     - ECO
   * - base
     - +126.1, +379.9
     - +31.2, +12.0
     - 295 of 300 cells (291 added, 4 removed)
   * - 1 GHz grade
     - +49.8, +177.6
     - +31.3, +12.2
     - 262 of 300 cells (258 added, 4 removed)
   * - ECO-ready base
     - +140.8, +375.7
     - +23.2, +13.2
     - metal only: 102 spares taken (5 of them repair buffers, under the 200 ps repair limit of r37), 262 nets rerouted, no router violation
   * - power-recovered base
     - +109.1, +355.2
     - +25.2, +9.0
     - metal only: 119 spares taken (9 of them repair buffers), 299 nets rerouted, no router violation

The insertion select's capture enable reaches the 256 capture flops of a lane
from the select. After placement the loop slack report gives its worst path
406.1 ps on the base, against the quarter period of 312.5 ps kept for the
ECO's tie-break, and 80.3 ps after routing on the 1 GHz grade, where no margin
is kept.

The sign-off of every configuration is r37.

Not run or not done
-------------------

- The literal 7-cycle rule of requirement 4, counted from the macro read, no
  longer holds for an entry that waits behind new pieces (review D1); the
  landing assertion counts from the select's take.
- The reset bench ran on the RTL of all five RTL configurations
  (``make reset-gate-configs``, 25 runs pass) and on the final netlists of the
  base and the power-recovered base (``make reset-gate-netlist``, one run each,
  pass in 40 s and 138 s), not on the other final netlists.
