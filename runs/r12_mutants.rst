r12: surviving mutants and review case R5
=========================================

Run r09 passed the mutant check with 26 of 30 caught, and the same four
mutants survive in both revisions: the bucket write enable stuck at 1 (lanes 2
and 3), the sort's merging flag without its reset (lane 0), and the inverted
clamp branch of the key in lane 3's bucket queue. Beside them, r09 left flips
of key-x bits that are 1 in every key of a lane's strip uncaught in the
new-against-held compare. The RTL is unchanged.

Held-key flips
--------------

The ``held_ties`` swath catches a flipped bit of the held key only where that
bit is 0, because the flip must make the held entry look later than the tied
new piece. Inside strips 1 to 3 the RTL key (key x + 1) has bit 12 set in lane
1, bit 13 in lane 2, and both in lane 3, except at the last grid unit of strips
1 and 3. A flip from 1 to 0 only delays the new piece by a cycle, which the
window absorbs, so we did not find a test for that direction.

A new ``moves`` swath (``edge_ties`` in ``model/gen_cases.py``) places the
``held_ties`` cluster on x = 8191 for lane 1 and on x = 16383 for lane 3 (key
0x2000 and 0x4000), and on x = 8190 for lane 2, just west of its strip (key
0x1FFF). The lane 2 and lane 3 clusters are sheared by 4 and 8 grid units a
scanline, which moves every piece of a scanline alike. That takes each piece of
the lane 2 cluster into strip 2 at some scanline and keeps the lane 3 triangle
inside the swath, while the order and the moves on each scanline stay as in
``held_ties``. The model gives a largest move of 2 and no extra pass.

Each flip was applied by hand to the x part of ``u_new_vs_held`` in one lane, in
a scratch copy of the RTL of each revision, and the moves run fails on each in
both revisions:

.. code-block:: text

   lane 1 bit 12, lane 2 bit 13, lane 3 bit 12, lane 3 bit 13:
   BENCH FAIL: moves: swath 772 (moves #4) took 1 extra passes, but no piece moves more than two places
   lane 2 bit 6 (r09's mutant, base revision):
   BENCH FAIL: moves: swath 771 (moves #3) took 1 extra passes, but no piece moves more than two places

Review case R5
--------------

The last ``moves`` swath (``single_new``) has a crossing pair in every lane
that swaps from x - 1 and x + 1 to x + 1 and x - 1 on scanline 50, with the left
side of a wide rectangle starting on x there. Its right side lies far off in
the next lane, or past the east edge, so one new piece lands between the pair.
The model gives a largest move of 2 in every lane, so the bench allows no extra
pass. The moves run passes in both revisions, and the review table now cites
it for R5.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - Result
   * - clamp branch of lane 3's bucket key inverted
     - ``make sec`` proves the bucket queue with that branch inverted equal to
       the RTL, given that every word captured two cycles after a read has the
       clamp bit (entry bit 15) clear. The same proof without that rule fails.
       That every bucket word has the bit clear rests on an argument: the piece
       queue drives it as a constant 0 and the sort writes back only entries
       that came from the bucket.
     - proved on the unit (PDR, about 10 s), argued above it
   * - bucket write enable stuck at 1, lanes 2 and 3
     - A property on the lane: an address that the bucket reads is written
       before it is read again, so the mutant's extra writes are never seen.
       We set it up on the original lane with the RAMs cut, one watched
       address and the lane's sweep logic cut free. PDR had no answer after
       15 minutes (frame 18), nor after 25 minutes with the merge compare
       also cut (frame 27).
     - survivor, proof undecided
   * - sort's merging flag without reset, lane 0
     - The sort with the flag's reset removed against the RTL, outputs
       compared only in the lane's sort state, given no sort start and no load
       write for 18 cycles after a reset. The 18-cycle rule itself was neither
       measured nor proved at the top.
     - survivor, proof undecided after 30 minutes

The two undecided proofs are not in ``make sec``, because a proof that does
not finish would only stall the check. The testbench README gives the reasons
why we believe neither mutant reaches a port.

``make sec`` passed in 10 minutes at four threads, at commit 536d35d:

.. code-block:: text

   SEC PASS bucket_key_clamp against frc_lane_bucket_queue: PASS
   SEC FAIL bucket_key_clamp_unassumed against frc_lane_bucket_queue: FAIL
   SEC PASS bucket_key_clamp: refused without its assumptions
   SEC PASS frc_insert_select against frc_ref_insert_select: PASS
   SEC PASS frc_order_window against frc_ref_order_window: PASS
   SEC PASS frc_sort_merge against frc_ref_sort_merge: PASS
   5 passed, 0 failed

The refusal now prints as one line, ``SEC PASS bucket_key_clamp without its
assumptions refused: FAIL``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12 base
     - r12 ECO
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 98.1%
     - 98.23%
     - 98.24%
   * - branch coverage
     - 95.5%
     - 95.61%
     - 95.64%
   * - ``lane_scanline_cycles``
     - 265
     - 265
     - 265
   * - testbench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12

The mutant and coverage figures come from ``signoff run
signoff/ocarina_frc.toml --only mutants`` and ``--only coverage`` at commit
c781a2c, for both variants. The draw is the same as in r09, so the score cannot
rise from the new swaths: they catch mutants that this draw does not hold. The
mutant check took 541 s for the base and 609 s for the ECO revision at three
threads, and the moves run took 0.4 s in ``make bench``.

Not checked
-----------

The rule that every bucket word has the clamp bit clear is argued from the
RTL, not proved. The front end's latency from a core reset to a lane's first
load write, which the merging-flag argument needs, was not measured. The
proofs for the bucket write enable and the merging flag gave no answer, so
both stay survivors.
