r43: the sort's read rule changed in one term, and the sort bench that catches it
===================================================================================

Commit eb58810 on release 1.4's RTL (f151aba's design files, unchanged).

The term
--------

Line 73 of ``rtl/frc_lane_sort.sv`` counts a read of the first run that is in
flight: ``issue_valid && !issue_side``. With ``||`` in its place the sort
counts one whenever the last cycle read no first-run entry, so a first run read
alone keeps two of its three buffer places and is read at three entries in
five cycles instead of four. The merged entries and their order do not change;
only the sort's cycles do, and with them when each swath's output starts.

It was run on a copy of the repository with that one change:

- The design's testbench through the sign-off command (``signoff run
  signoff/ocarina_frc.toml --only bench``): all 12 runs passed, as without the
  change. The core cycles of each run moved: the workload run 40,055 to
  41,007, the insertion case 23,239 to 23,771 and the basic run 23,499 to
  23,567. ``lane_scanline_cycles`` stayed 265 in every run, since the sweep does not
  change.
- The lane testbench (``tests/lane/run.sh``, 5 random scenes): every scene
  passed, with longer sorts, for example 2,561 to 2,868 cycles for the full
  lane of 256 pieces and 2,442 to 2,745 for the closing burst of 244.

So no check in CI saw the change: none bounds the sort's cycles.

The check
---------

``tests/sort/frc_sort_rate_check.sv`` is bound into every ``frc_lane_sort``
and watches its ports. For a sort of n entries (n of 2 or more) it requires
``max(2, ceil(log2 n))`` passes, each of which writes n entries, and each pass
to end within ``ceil(4n/3) + 6`` cycles of the sort's start or of the cycle
after the previous pass's last write. The 4n/3 is the rate of a run read alone,
three entries in four cycles; the 6 is the most over it that was measured:

.. code-block:: text

   SEEDS="1 ... 40" SORTS=1000 bash tests/sort/run.sh    (1 min 7 s)
   40 seeds: SORT BENCH PASS: 1132 buckets each, 45,280 buckets and 5,472,583 entries in all
   longest pass ceil(4n/3) + 6 cycles in every seed

The lane testbench with the check bound in (its named scenes and 20 random
ones) passed; each lane's longest pass in a run was 6 cycles over
``ceil(4n/3)`` in 5 of 115 and at most 5 in the others. An earlier look with
150 random scenes, with each pass's cycles printed rather than judged, also
found no pass over +6. In that look 21 scenes failed alike with and without the
change: random scenes 50 to 150 in steps of 5, whose planned core reset falls
in sweep pass 50 or later, which stopped on a record mismatch in their first
record or on the testbench's sort watchdog. The lane testbench's own runs use
at most 20 random scenes, whose resets fall in passes 5 to 20; those 21 scenes
were not looked into further.

The bound is measured, not proved.

The sort bench
--------------

``tests/sort/tb_frc_lane_sort.sv`` runs ``frc_lane_sort`` on the lane's three
memories, with the read data registered as in the lane, on buckets of every
listed size (0 to 5, 7 to 9, 16, 17, 31 to 33, 64, 65, 127 to 129, 200, 255
and 256) in six orders (random; already sorted, so that every pass takes from
one run alone; reversed; one key with shuffled arrivals; a few keys; two
interleaved runs), then random sizes and orders. After each sort it compares
the bucket entry by entry with the entries sorted by start scanline, key x and
arrival. ``make sort-bench`` runs seeds 1 to 3 (3 s with the build, 14 s
with the bad copies below), and CI runs both targets.

``make sort-bench-test`` runs the bench on three copies of the RTL, each with
one deliberate bug from ``tests/cases/sort_bench``, and passes only when each
fails on its own check:

.. code-block:: text

   SORT RATE FAIL: tb_frc_lane_sort.dut.u_rate_check: pass 2 of 5 entries not written within 13 cycles (4 written)
   SORT RATE FAIL: tb_frc_lane_sort.dut.u_rate_check: 2 entries sorted in 3 passes, not 2
   SORT BENCH FAIL: bucket of 2 entries (order 3): place 0 holds key 00381f501, expected 00381f500
   the sort bench refuses each of its three bad copies: as expected

The first is the changed term above.
