r40: requirement 4's landing rule, counted from the read, is not met
======================================================================

Requirement 4 asks that an edge read from one table lands in the other within
7 cycles of the read, counted from the edge at which the table samples the
read address. Since r36 the insertion select keeps a waiting table entry in
the lane's capture register, so an entry that waits k cycles, behind new
pieces or a held output, lands up to 7 + k cycles after its read. The lane's
landing assertion counts from the edge before the take, so it never saw the
wait.

Figures on the released RTL
---------------------------

The lane testbench now follows each read's edge through the read port and the
capture register and prints the longest landing of each lane counted from the
read (``tests/lane/run.sh``, commit of this record). The lane's own assertion
is unchanged in what it checks; its comment and message now say that it counts
from the edge before the take.

.. list-table::
   :header-rows: 1

   * - Lane testbench scene
     - Output ready
     - Longest landing after the read (edges)
   * - ``closing_burst 1``, 244 pieces
     - 100%
     - 246
   * - ``closing_burst 2``
     - 8%
     - 246
   * - ``insert_twenty 1`` and ``partner_change 1``
     - 100%
     - 25
   * - ``insert_twenty 2`` and ``partner_change 2``
     - 25%, 20%
     - 25
   * - ``dense 3``
     - 15%
     - 21
   * - ``square``, ``full 1``
     - 100%
     - 5

A measuring copy of the whole bench (not committed) gave 25 edges in
``+test=basic`` (twenty new edges ahead of an active edge), both back-pressure
runs and ``+test=order``, and 13 in ``+test=workload``. By the pipeline's
count an entry lands at most 7 + k edges after its read, where k is under 256
behind new pieces alone, and has no bound while a held output lasts.

The lane RTL changed only in the assertion's comment, variable name and
message, on the same lines, and synthesis of the base gives a netlist
byte-identical to that of commit 3ddfe32 (``cmp`` of the two ``synth.v``), so
the release 1.4 layouts stand.

Three schemes tried
-------------------

1. Read a waiting entry again, with the capture register left empty, as
   before r36. Every entry lands within 7 cycles, but a lone new piece costs
   two cycles and the ``inserts`` case takes 392 cycles a scanline (r36),
   against requirement 2's 270.
2. Keep the entry after a waiting one in a second register and read the two
   again in turn (commit 6d8f78d), with the window's four cycles counted from
   the take. With one read port the read that arrives in a cycle was chosen
   before the select knew whether the waiting entry would go on, so a waiting
   entry is taken up to 3 cycles after its newest read and lands within 9.
   Every bench run and lane scene gave the same records and ``EXTRA_PASSES``
   as the released RTL, with landings of 9 in ``+test=workload`` and 8 in
   basic, back-pressure, order and corners; the read-counted assertion failed
   on the released RTL in basic, both back-pressure runs, order and workload.
   ``make sec`` proved both forms of the select equal.
3. As 2, with the window's age starting at the entry's age at the take, so that
   every entry lands within 7. An entry that moves two places back needs its
   four cycles in a full window, so ``+test=workload`` took 3 extra passes and
   the corners run 1 where the locked bench allows none (``EXTRA_PASSES reads
   3, but no piece of the case moves more than two places``). With the age
   capped at 2 the extra passes stayed and 16 entries landed at 8.

Scheme 2 was laid out, since it bounds the landing at 9:

.. list-table::
   :header-rows: 1

   * - Form
     - Outcome
   * - 1,024 second registers (6d8f78d)
     - base 54.5% utilization, over the floorplan's 52% within 2 points
   * - the write table's capture register as the second register (f5423bc)
     - base 53.3%; the edge-order patch stopped on the base and the grade, since repair rebuilt 4 and 2 arrival-part nets as complements under new names
   * - the same, arrival parts held through repair (efdc5b4)
     - base +120.6 ps, ECO 286 of 300 cells; grade +48.1 ps, ECO 263; the ECO-ready base 54.1% utilization
   * - a head pointer over both capture registers (not committed)
     - base 53.9%, but its edge-order patch differed from the ECO synthesis at two key copies of lane 3, and the metal-only ECO's spare plan fell one cell short

Each form moved synthesis by several hundred square microns either way on the
base and the ECO-ready base, and each layout fix met a new miss, so no form
reached a record run, and a record run and a release run of six
configurations did not fit what was left. The RTL, the flow and the patch
script went back to commit 3ddfe32. Requirement 4 stays a listed miss with the
figures above.
