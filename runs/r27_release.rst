r27: release 1.3, six configurations with the release bars
==========================================================

One ``make signoff`` from a fresh clone of commit 8e3295c, made beside the
lock folder so that each sign-off's lock check compares, with an empty build
folder and nothing in ``signoff/pending``. The machine was a new one, so no
build product of an earlier run was left anywhere on it:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=10
   SIGNOFF PASS ocarina_frc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-metal-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF SUMMARY PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:09:19
   Maximum resident set size (kbytes): 18846108

Each report has ``release: true``, and in each the lock check passed (3 of 3
items) and the record check passed (16 of 16 items), the two new
configurations against their rows of r26. The metal-only ECO was signed off
before the ECO-ready base, as the release bars of the base require. Every own
check and proof passed, the pin check of every configuration included (387 of
387 signal pins at release 1.0's places), and the hand-off of all six was built,
checked and recorded (12 records for each of the three bases, 15 for the ECO
of either grade and 17 for the metal-only ECO, whose wiring and mask checks are
among them).

All six layouts rebuilt to the final DEFs that were released or recorded:
base c518b2d3, its ECO 28dccf3c, the grade 62dd09ad, the grade's ECO 1865911c,
the ECO-ready base 4de9ff45 and the metal-only ECO bba75541 (SHA-256, first
eight digits), so the ``[frozen]`` lists of the three ECOs stand. The
metal-only ECO's own checks gave 0 of 300 cells changed, 302 nets rerouted,
all of them touched, and the masks V1, M2, V2, M3, V3, M4, V4 and M5.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Configuration
     - Setup (SS)
     - Hold (FF)
     - IR drop, worse rail
     - Power
     - Cells after synthesis
     - Cells placed
   * - ``ocarina_frc-base``
     - +115.3 ps
     - +12.0 ps
     - 1.49%
     - 134.4 mW
     - 93,054
     - 110,064
   * - ``ocarina_frc-eco``
     - +115.3 ps
     - +11.7 ps
     - 1.49%
     - 134.5 mW
     - 95,821
     - 110,354
   * - ``ocarina_frc-fast``
     - +39.6 ps
     - +12.3 ps
     - 1.62%
     - 148.7 mW
     - 90,538
     - 104,116
   * - ``ocarina_frc-fast-eco``
     - +37.0 ps
     - +12.1 ps
     - 1.62%
     - 148.8 mW
     - 88,081
     - 104,377
   * - ``ocarina_frc-spare``
     - +119.8 ps
     - +12.1 ps
     - 1.49%
     - 133.7 mW
     - 96,033
     - 113,864
   * - ``ocarina_frc-metal-eco``
     - +107.1 ps
     - +12.1 ps
     - 1.49%
     - 133.7 mW
     - 117,524
     - 113,864

Every figure equals that of the configuration's earlier release or record run
(r23 for the first four, r26 for the new two).

The run took 4 h 9 min, 1 h 42 min more than r23, for the two new sign-offs
(about 36 minutes each) and their layouts; its memory peak was 18.8 GB against
r23's 18.1 GB. A continuous-integration run (21 min 7 s) and three proof runs
(r28) ran beside it in its first two hours.
