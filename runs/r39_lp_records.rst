r39: record runs of the power-recovered pair on the mended RTL
==============================================================

The power-recovered base and its metal-only ECO were laid out from the design
files of release 1.4 (commit f151aba; later commits change documents and run
records only) in the working build, which was empty on a new machine, at 8
threads beside a CI run, and each was then signed off with ``--record`` at
``-j 12``, one at a time, with nothing else running:

.. code-block:: text

   make GRADE=lp signoff-lp-metal-eco SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 THREADS=8
   make GRADE=lp signoff-lp -o signoff-lp-metal-eco SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 THREADS=8

The metal-only ECO's sign-off failed its electrical check alone:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 592 s
           fail slew/func/SS: 3 pins over; worst spare_g7_5_AND2x2_15/A 0.3793 ns (at most 0.32), _132526_/A 0.3766 ns (at most 0.32)
   SIGNOFF FAIL ocarina_frc-lp-metal-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Three pins read over the 320 ps slew limit in every corner and both modes
(379.3 ps at SS at the worst), the first the input of a spare AND2 that the
patch took. This is the case that r37 left to this sign-off: the metal-only
stage repairs new nets to 240 ps on placement estimates on this base, since
200 ps asked for more spare buffers than its islands hold within reach, and
the routed slew came out higher. The nets were not traced further, and the
layout was not changed. Its other figures: setup +121.1 ps at func SS, hold
+9.2 ps at FF, 102.6 mW on the workload (the ECO-ready base's metal-only ECO:
134.9 mW), frozen 12 of 12. The sign-off wrote these figures into the
configuration's rows of ``runs/signoff.csv`` although the run failed; they
were not kept, so the rows stay r35's.

The power-recovered base's record run passed and renewed its rows:

.. code-block:: text

   SIGNOFF PASS ocarina_frc-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +121.1 ps at func SS, hold +9.2 ps at FF, 102.6 mW on the
workload against 134.9 mW for the ECO-ready base (r38), 96,536 cells after
synthesis, 17,758.1 um2 of cells, 953,128 um of wire, longest scanline 265
cycles. Since its metal-only ECO is not signed off, the base takes no release
bars either.
