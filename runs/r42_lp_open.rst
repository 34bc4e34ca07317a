r42: the power-recovered metal-only ECO's rows renewed, and its sign-off OPEN on its slew row
==============================================================================================

The record
----------

``runs/signoff.csv`` held r35's rows for ``ocarina_frc-lp-metal-eco``, taken on
the RTL before the mends, since r39's record run failed and its rows were not
kept. A ``make signoff`` with the power-recovered pair in therefore failed that
configuration's record check (cell area 17,758 against 17,181, synthesis cells
118,702 against 116,008) beside its slew items.

On a new machine with an empty build folder, the power-recovered pair was laid
out from commit bac3182's design files (release 1.4's) at 8 threads and the
metal-only ECO signed off with ``--record``:

.. code-block:: text

   make GRADE=lp eco-layout THREADS=8
   make GRADE=lp signoff-lp-metal-eco SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 THREADS=8
   FAIL  electrical   7 of 13 items passed, 344 s
           fail slew/func/SS: 3 pins over; worst spare_g7_5_AND2x2_15/A 0.3793 ns (at most 0.32), _132526_/A 0.3766 ns (at most 0.32)
   SIGNOFF FAIL ocarina_frc-lp-metal-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The slew items are r39's, pin for pin and to the picosecond, in all six
corner and mode pairs. The renewed rows, committed in cf5d6cf: setup
+121.1 ps, hold +9.2 ps, 102.6 mW, 17,758.1 um2 of cells, 118,702 synthesis
cells, 959,360 um of wire, 95,682 timed endpoints, scanline 265 cycles.

The slew miss is listed in ``signoff/pending`` as
``ocarina_frc-lp-metal-eco:electrical:slew/*``, with the figure and the cause
that r39 gives; the layout and its limits are unchanged.

The compare run
---------------

One ``make signoff`` on commit cf5d6cf in the same build folder, which held the
power-recovered pair and nothing else, rebuilt the six released
configurations and compared their final DEFs with release 1.4's, ran ``make
sec``, and laid out, checked, proved and signed off the power-recovered pair:

.. code-block:: text

   make -k signoff SIGNOFF_RELEASED=compare THREADS=4 SIGNOFF_JOBS=12   (62 min 11 s, at most 33.4 GB in use)
     PASS     sec            5 passed, 0 failed
     PASS     released       build/spare/eco/final.def: OK   (all six: OK)
     SIGNOFF PASS ocarina_frc-lp
     SIGNOFF OPEN ocarina_frc-lp-metal-eco: failed electrical
   SIGNOFF SUMMARY OPEN: every own check passed; open on pending rows, not signed off: lp-metal-eco

Every own check of both configurations passed, and the hand-off records of the
metal-only ECO end ``RECORDS OPEN: 17 records passed; the sign-off is open, not
signed off``. The metal-only ECO's sign-off, without the release bars since its
own row holds it open:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 502 s
           fail slew/func/SS: 3 pins over; worst spare_g7_5_AND2x2_15/A 0.3793 ns (at most 0.32), _132526_/A 0.3766 ns (at most 0.32) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN ocarina_frc-lp-metal-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

and the base's, also without the release bars, since its metal-only ECO is
open:

.. code-block:: text

   SIGNOFF PASS ocarina_frc-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The six released configurations' sign-offs were not run again: their final
DEFs are release 1.4's (r38). Of the files that they read, only the lane
RTL's landing assertion (its comment and message, r41) and ``signoff/pending``
have changed since, and ``scripts/release_bars.py`` keeps the new row from
their release bars (checked for all eight names).
