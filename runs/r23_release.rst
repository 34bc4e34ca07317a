r23: release 1.2, four configurations with the release bars
============================================================

One ``make signoff`` from a fresh clone of commit 60372ec, made beside the
lock folder so that each sign-off's lock check compares, with an empty build
folder and nothing in ``signoff/pending``:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=10
   SIGNOFF PASS ocarina_frc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF SUMMARY PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:26:58
   Maximum resident set size (kbytes): 18149344

Each report has ``release: true``, and in each the lock check passed (3 of 3
items) and the record check passed (16 of 16 items), the grade's ECO against
the row of r22. Every own check and proof passed, the pin check of every
configuration included (387 of 387 signal pins at release 1.0's places), and
the hand-off of all four was built, checked and recorded (12 and 15 records
for each grade's two configurations).

All four layouts rebuilt to their released final DEFs: base c518b2d3, its
ECO 28dccf3c (298 of 300 cells, so its ``[frozen]`` list stands), the grade
62dd09ad and the grade's ECO 1865911c (269 of 300). The 800 MHz ECO was built
in ``build/eco`` beside the grade's ECO in ``build/fast/eco``, and the grade's
ECO reports ``period_ns`` 1.0. The grade's ECO's hand-off views are byte for
byte those of the build that r22 signed off.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Configuration
     - Setup (SS)
     - Hold (FF)
     - IR drop, worse rail
     - Power
     - Cells after synthesis
   * - ``ocarina_frc-base``
     - +115.3 ps
     - +12.0 ps
     - 1.49%
     - 134.4 mW
     - 93,054
   * - ``ocarina_frc-eco``
     - +115.3 ps
     - +11.7 ps
     - 1.49%
     - 134.5 mW
     - 95,821
   * - ``ocarina_frc-fast``
     - +39.6 ps
     - +12.3 ps
     - 1.62%
     - 148.7 mW
     - 90,538
   * - ``ocarina_frc-fast-eco``
     - +37.0 ps
     - +12.1 ps
     - 1.62%
     - 148.8 mW
     - 88,081

The run took 2 h 27 min, 18 minutes more than r19 with three configurations:
the fourth sign-off ran after the grade's, and the grade's ECO and its checks
ran beside the 800 MHz sign-offs.
