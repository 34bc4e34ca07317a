r03: extra ordering passes on the workload
==========================================

The first top-level run of the workload passed every record check but read
475 extra ordering passes and a longest scanline of 968 cycles, against 0 and
270. The workload's generator holds every move to two places, so no extra
pass was expected.

A monitor bound into the lane in simulation logged, for each lane and
scanline, what entered the ordering window and why a cycle was empty. The
passes fell on 151 lane-scanlines (lane 0: 178 passes in 62 rows, lane 1: 82
in 26, lane 2: 160 in 46, lane 3: 55 in 17). In lane 0 on scanline 26, new
piece 3366 entered the window four places ahead of its place. The insertion
select let the next new piece through whenever the table entry at its head had
ended, whatever the new piece's key, so a new piece could use the ended
entry's cycle to pass any number of live entries.

Fixing that rule alone left 6 passes, on the scanlines that a model of the
pass with empty cycles predicts. The empty cycles came from ended entries and
from the re-read after a single new piece, and they aged the window's
entries, so the 4-cycle limit released some out of order. An ended entry now
passes the window as a ghost that keeps its key and its cycle but is never
written, and only table entries are held to the age limit, since new pieces
come from the bucket and the 7-cycle rule does not cover them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Workload EXTRA_PASSES
     - 475
     - 0
   * - Workload LONGEST_SCANLINE (cycles)
     - 968
     - 265
   * - Lane bench, longest pass at 256 live pieces (cycles)
     - 264
     - 264
   * - Lane bench, extra passes over all 43 runs
     - 460
     - 230
   * - Top-level runs passing
     - 11 of 12
     - 12 of 12

On random rows a variant that let a waiting entry enter the window with its
age already counted did no better (55 of 314 dense rows with an extra pass,
against 30 for the chosen change), so it was not used. The first forms of the
two changed recurrences were changed alike, and the three equivalence proofs
still pass. Timing after placement was not rerun for this change.
