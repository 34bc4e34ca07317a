r40: landing within 9 cycles of the read, and requirement 4's 7 missed
======================================================================

Requirement 4 asks that an edge read from one table lands in the other within
7 cycles of the read, counted from the edge at which the table samples the
read address. Since r36 the insertion select kept a waiting table entry in the
capture register, so an entry that waited behind k new pieces landed
3 + k + its window cycles after that read, and with a held output there was no
bound. The lane's landing assertion counted from the cycle before the take and
did not see the wait.

The assertion now follows the edge of each read through the read port, the
capture registers, and checks the landing against the
read whose data lands. Run on the RTL of commit 3ddfe32 with a bound of 9 and
with no bound, it gives:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Commit 3ddfe32, longest landing (edges after the read)
     - Commit 6d8f78d
   * - ``+test=basic`` (twenty new edges ahead of an active edge)
     - 25, assertion fails
     - 8
   * - ``+test=backpressure +seed=1`` and ``+seed=2``
     - 25, assertion fails
     - 8
   * - ``+test=order``
     - 25, assertion fails
     - 8
   * - ``+test=workload``
     - 13, assertion fails
     - 9
   * - ``+test=basic +case=corners``
     - 8
     - 8
   * - ``+test=workload +case=inserts``, ``FIGURE lane_scanline_cycles``
     - 265
     - 265
   * - Lane testbench, 23 named and 20 random scenes
     - 23 scenes stop on the assertion (bound 7)
     - pass, longest 9 (dense scenes, random 5 and 11)

The other five bench runs land within 7 in both. Every bench run gives the
same records and ``EXTRA_PASSES`` on both commits, and the lane testbench the
same figures in every scene.

Three schemes
-------------

All three were simulated on the whole bench and the lane testbench.

1. Keep the entry after a waiting one in a second register and read the two
   again in turn, with the window's four cycles counted from the take (commits
   6d8f78d and f5423bc). A waiting entry is taken at most 3 cycles after its newest read,
   since with one read port the read that arrives in a cycle was chosen before
   the select knew whether the waiting entry would go on. It lands within 9
   cycles, with or without a held output, and every run passes.
2. The same, with the window's age starting at the entry's age at the take,
   so that every entry lands within 7 cycles of its read. An entry that moves
   two places back needs its full four cycles in a full window, so the
   workload took 3 extra passes and the corners run 1, where the bench allows
   none (``EXTRA_PASSES reads 3, but no piece of the case moves more than two
   places``). Capping the age at 2 still left the workload's extra passes and
   16 entries at 8 cycles.
3. Read a waiting entry again with the capture register left empty, as before
   r36. Every entry lands within 7 cycles, but a lone new piece costs two
   cycles and the inserts case takes 392 cycles a scanline (r36), against
   requirement 2's 270.

Scheme 1 is built. Requirement 4 stays missed by 2 cycles for entries that
wait, and its best figure is 9.

Cost and proofs
---------------

With a second register of its own for each table of each lane (1,024 flops,
commit 6d8f78d), synthesis of the base gave 102,929 cells against 98,269 in
r36, and placement 54.5% utilization, over the floorplan's 52% within 2
points. In a pass the write table's capture register holds nothing that is
used, so it now keeps the entry after a waiting one (commit f5423bc), with the
same behaviour and figures in every bench run and lane scene. The base then
gives 95,865 cells after synthesis, 53.3% utilization after placement, and
+78.1 ps of setup slack at SS after routing in the flow (worst path from a lane's
bucket count to the swath control's row, not through the capture registers);
the 1 GHz grade +39.3 ps. ``make sec`` proves both forms of the insertion
select equal and the window's forms still equal. The power-recovered patch
still applies.
