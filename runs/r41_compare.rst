r41: release 1.4's layouts rebuilt from the current commit
==========================================================

After r40 the lane RTL differs from release 1.4's only in the landing
assertion's comment, variable name and message, and the lane testbench
reports landings counted from the read. To show that release 1.4 still stands,
``make signoff SIGNOFF_RELEASED=compare`` ran from a fresh clone of commit
6aeed8a beside the lock folder, with an empty build folder:

.. code-block:: text

   make -k signoff SIGNOFF_RELEASED=compare SIGNOFF_RELEASES_ONLY=1 THREADS=4 SIGNOFF_JOBS=12   (42 min 29 s, at most 19.6 GB)
    sec: 5 passed, 0 failed
    released: build/flow/final.def: OK
    released: build/eco/final.def: OK
    released: build/fast/final.def: OK
    released: build/fast/eco/final.def: OK
    released: build/spare/final.def: OK
    released: build/spare/eco/final.def: OK
    released: RESULT PASS

All six layouts rebuilt to the final DEFs of release 1.4
(``runs/released_defs.sha256``). The run failed as a whole for two faults of
the Makefile: the compare steps laid out and signed off the power-recovered
pair although ``SIGNOFF_RELEASES_ONLY=1`` was set, and the summary then
stopped on an empty list of configurations. The pair's metal-only ECO failed
as in r39 (``electrical``: 3 pins over 320 ps, worst
``spare_g7_5_AND2x2_15/A`` 379.3 ps at SS; ``record``: its rows are r35's).

Commit 4dd6e16 fixed both. The same command in the same clone, pulled to
4dd6e16 with its build folder kept, took 9 min 48 s: ``sec`` and ``released``
PASS (the six DEFs OK again) and ``SIGNOFF SUMMARY PASS``.
