r09: the base revision signed off
=================================

Run r08 missed only the mutant score, 25 of 30 against 85%. Its new survivor
inverted bit 6 of the held entry's key x in lane 2's new-against-held compare.
That compare decides only for the second new piece of a run, one cycle after
the first has gone ahead of the captured table entry. Where the held entry's
bit 6 is clear, the mutant sends a new piece several places early. The
ordering window carries it back, since new pieces have no age limit, so the
order comes out right. The cost is window room: while the window carries that
piece, another side's two-place move is written out of order and the swath
takes an extra ordering pass, which the testbench sees in ``EXTRA_PASSES``.
No vector had such an arrangement.

A fourth swath of the ``moves`` case (``held_ties`` in ``model/gen_cases.py``)
now has two clusters in every lane. In each, a later piece ties on key x with
the held entry while a triangle's side passes both of them, and the key x of
the clusters has each of its twelve low bits clear in one of the two. The
model gives a largest move of 2, so the testbench allows no extra pass. With
the mutant placed in lane 2 alone, the run fails:

.. code-block:: text

   BENCH FAIL: moves: swath 771 (moves #3) took 1 extra passes, but no piece moves more than two places

The workload vectors are unchanged, and the scanline figure stays 265 cycles.
The RTL and the layout are those of r08 (layout built at commit 19d7e6e).

The whole sign-off ran at commit 4ed94b4 (55 minutes at ``-j 10``):

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, coverage, grid, crossings, equiv
   PASS  lvs, electrical, parasitics, corners, slack, rtl, macros, power, routing, ir
   PASS  exceptions, constrained, clocks, sdc, gatesim, drc, goals
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught
   SIGNOFF PASS ocarina_frc-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of r08 stands (``runs/signoff.csv``). The four mutants that
survive are those of earlier runs: the bucket write enable stuck at 1, twice,
a sort flag whose lost reset ends inside load, and the clamp branch of the
lane key that new pieces never take. In the same compare, flips of bits that
are 1 in every key x of a lane's own strip remain uncaught, because a held
entry outside the strip would be needed.
