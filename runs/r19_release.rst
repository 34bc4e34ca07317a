r19: release 1.1
================

``make signoff`` now covers three configurations: the base and ECO revisions
at 800 MHz as released in 1.0, and the 1 GHz grade, built in a make of its own
(``GRADE=fast``) beside them and signed off after the ECO. Nothing stood in
``signoff/pending``, so all three ran with the release bars.

The run started from a fresh clone of commit 6bc8b07 with an empty build
folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=10
   Elapsed (wall clock) time: 2:08:39, maximum resident set 15.1 GB

   Sign-off summary
     PASS     sec            5 passed, 0 failed
     PASS     equiv          EQUIVALENCE PASS: ... 2339 of 2339 points compared
     PASS     handoff        HANDOFF CHECK PASS
     PASS     handoff_records RECORDS PASS: 14 records
   base:
     PASS     placement, vt, clock, scan, reset, power_sources
     SIGNOFF PASS (release) ocarina_frc-base
       setup ns 0.115296, hold ns 0.011956, power mW 134.40, cells 93054, die um2 73633.3, scanline cycles 265
   eco:
     PASS     placement, vt, clock, scan, reset, power_sources
     PASS     eco_equiv      EQUIVALENCE PASS: ... 2339 of 2339 points compared
     PASS     eco_check      DISTURBANCE PASS: 298 standard cells changed of 300, clock tree and macros unchanged
     SIGNOFF PASS (release) ocarina_frc-eco
       setup ns 0.115344, hold ns 0.011725, power mW 134.50, cells 95821, die um2 73633.3, scanline cycles 265
   fast:
     PASS     placement, vt, clock, scan, reset, power_sources
     PASS     pins           PINS PASS: 387 signal pins where flow/pins_release_1_0.tcl places them
     PASS     equiv          EQUIVALENCE PASS: ... 2339 of 2339 points compared
     PASS     handoff        HANDOFF CHECK PASS
     PASS     handoff_records RECORDS PASS: 12 records
     SIGNOFF PASS (release) ocarina_frc-fast
       setup ns 0.039572, hold ns 0.01234, power mW 148.68, cells 90538, die um2 73633.3, scanline cycles 265
   SIGNOFF SUMMARY PASS

The records step wrote 11 records for the base and 14 for the ECO (the
summary line shows the last) and 12 for the grade. The sign-offs passed 28
(base), 29 (ECO) and 28 (grade) checks, with
``release: true`` in each report. The base and ECO layouts rebuilt to r13's
final DEF (sha256 c518b2d3...), so the ECO's frozen list stood, and their
figures equal r13's. The grade rebuilt to r18's final DEF (62dd09ad...) with
r18's figures, and its record check compared them with the row that r18 wrote.

The lock check was not applicable in this run, because the clone did not
stand beside the lock folder that the check reads (r13's clone did).
On the same commit, ``signoff lock`` and a lock-only run of each of the three
configurations from a clone beside it passed (3 of 3 items each), and r18 ran
it as well.

The run took 2 h 9 min against r13's 1 h 10 min, since it holds a third whole
sign-off. The grade's layout, own checks, proof and views ran beside the base's
sign-off and added little. The three sign-offs took 37, 36 and 38 minutes one
after another at ``-j 10``.
