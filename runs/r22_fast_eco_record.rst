r22: the grade's ECO signed off, with its record row
====================================================

r21's third layout (final DEF 1865911c) had its own checks and proofs pass, so
its whole sign-off ran once with ``--record`` to give the new configuration
its row in ``runs/signoff.csv`` (a run with ``--record`` cannot carry the
release bars). It ran from commit 7c1df46 in a checkout beside the lock
folder, at ``-j 10``, in 37 minutes:

.. code-block:: text

   signoff run signoff/ocarina_frc_fast.toml -D variant=fast-eco --record -j 10 --out build/signoff-record/ocarina_frc-fast-eco
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 535 s
           note: clock_tree: frozen.except allows 68 changes
           note: placement: frozen.except allows 4 changes
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ocarina_frc-fast-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path is the grade's own, ``shape_tvalid`` into the receiver's
skid buffer (+37.0 ps at SS, 2.6 ps below the grade's, where the ECO's
rerouted nets pass). The worst tie-break path lies above it.

.. list-table:: The grade and its ECO
   :header-rows: 1

   * - Figure
     - Grade (r18)
     - Grade's ECO (r22)
   * - Setup WNS at SS, func
     - +39.6 ps
     - +37.0 ps
   * - Setup WNS at FF, func
     - +162.5 ps
     - +162.3 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold at FF and SS
     - +12.3 and +30.4 ps
     - +12.1 and +30.0 ps
   * - Worst compare site at SS (flow extraction, ``site-slack``)
     - 96.3 ps, lane 3's sort merge
     - 33.8 ps, the same site
   * - Cells changed of 300 (``eco-check``)
     - none
     - 269 (265 added, 4 removed, none moved or resized)
   * - Clock sinks added
     - none
     - 68, on existing leaves
   * - SLVT share
     - 5.6% (5,822 of 104,116)
     - 5.6% (5,824 of 104,377)
   * - Power on the workload at SS
     - 148.7 mW
     - 148.8 mW, 116.3 mW of it in the macros
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.56% and 1.62%
     - 1.56% and 1.62%
   * - Core clock insertion and skew at SS (``check-clock``)
     - 234.5 and 29.1 ps
     - 234.6 and 29.2 ps
   * - Longest scanline of a lane on the workload
     - 265 cycles
     - 265 cycles (the ECO revision's bench)

Coverage (98.2% of lines, 95.6% of branches) and mutants (26 of 30, 20 of 20)
are those of the ECO RTL, which is the 800 MHz ECO's.
