r13: release 1.0
================

With the hand-off views of the ECO built (``eco_handoff_views`` left
``signoff/pending``), nothing was open, so ``make signoff`` ran both sign-offs
with the release bars. It now also builds the views of both revisions beside
the sign-offs and, after them, the proofs and run records in each revision's
hand-off folder. The GDS is written without timestamps, so that a rebuild gives
the same file. The run includes r12's new test vectors and its clamp-branch
proof.

The run started from a fresh clone of commit 9f644a0 with an empty build
folder:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=10
   Elapsed (wall clock) time: 1:10:07, maximum resident set 15.1 GB

   Sign-off summary
     PASS     sec            5 passed, 0 failed
     PASS     equiv          EQUIVALENCE PASS: ... 2339 of 2339 points compared
     PASS     handoff        HANDOFF CHECK PASS
     PASS     handoff_records RECORDS PASS: 14 records
   base:
     PASS     placement      FLOORPLAN CHECK PASS
     PASS     vt             VT CHECK PASS
     PASS     clock          CLOCK CHECK PASS
     PASS     scan           SCAN PASS: 16 chains, 2972 shifts (3 s)
     PASS     reset          RESET PASS: ... 18 registers known (0 s)
     PASS     power_sources  VSS: 738 feed points
     SIGNOFF PASS (release) ocarina_frc-base
   eco:
     PASS     placement      FLOORPLAN CHECK PASS
     PASS     vt             VT CHECK PASS
     PASS     clock          CLOCK CHECK PASS
     PASS     scan           SCAN PASS: 16 chains, 3002 shifts (3 s)
     PASS     reset          RESET PASS: ... 18 registers known (0 s)
     PASS     power_sources  VSS: 738 feed points
     PASS     eco_equiv      EQUIVALENCE PASS: ... 2339 of 2339 points compared
     PASS     eco_check      DISTURBANCE PASS: 298 standard cells changed of 300, clock tree and macros unchanged
     SIGNOFF PASS (release) ocarina_frc-eco
   SIGNOFF SUMMARY PASS

   SIGNOFF PASS ocarina_frc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true``. The records step found 11 records for
the base and 14 for the ECO, and the sign-off's inputs matched the handed-off
GDS and the views' final DEF by checksum.

The layout is r11's again: the base's final DEF has the same checksum, and
every figure of both reports equals r11's except coverage, which the new
vectors raised, and the simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 base
     - r13 base
     - r11 ECO
     - r13 ECO
   * - Lines covered
     - 98.12%
     - 98.23%
     - 98.13%
     - 98.24%
   * - Branches covered
     - 95.50%
     - 95.61%
     - 95.53%
     - 95.64%
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

The SPEF views have the checksums of earlier builds of the same layout
(``8d04d2e4...`` at SS and ``46148b3e...`` at FF for the base), so they
repeat.

Not covered by this run: the supply-pin netlist was checked against the other
views, but not through LVS or simulation. Three mutants of the draw still
survive (r12).
