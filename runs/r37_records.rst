r37: record runs of the mended RTL
==================================

The layouts of r36 (commit c9e7714; the two ECO-ready bases and their
metal-only ECOs at df03ab0, after the change described below) were checked and signed off by one
``make signoff SIGNOFF_RECORD=1``-style sequence in the working build: the own
checks, proofs and hand-off views of all eight configurations, then the
whole sign-off of six of them (not the power-recovered pair, see below) with ``--record`` at ``-j 12``, one at a time,
which renewed its 14 rows in ``runs/signoff.csv``. The sequence ran in two
makes, the 800 MHz revisions and the 1 GHz grade first
(``signoff-handoff signoff-grade``), then the two ECO-ready bases with their
metal-only ECOs (``GRADE=spare spare-signoff``, ``GRADE=lp lp-signoff``), so
that the spare plans could be settled while the first ran. No release bars
were taken, since a record run cannot take them.

The machine was replaced before the ECO-ready base's record run had ended, and
with it the build folder. The ECO-ready base, the power-recovered base and
their metal-only ECOs were laid out again from the committed files (the
ECO-ready base in 184 s with its synthesis at 8 threads, the power-recovered
base in 280 s at 4), and the ECO-ready base's record run was made on its new
layout with ``make GRADE=spare signoff-spare -o signoff-metal-eco
SIGNOFF_RECORD=1``, so that the metal-only ECO's record run was not repeated.
The machine was replaced again before the power-recovered base's and its
metal-only ECO's record runs had started. Those two have no record run on the
mended RTL in this run; r39 made them.

.. code-block:: text

   configuration            verdict         checks passed   commit of the rows
   ocarina_frc-base         SIGNOFF PASS    28              dd7122f
   ocarina_frc-eco          SIGNOFF PASS    29              dd7122f   (frozen 5 of 5)
   ocarina_frc-fast         SIGNOFF PASS    28              b5de5df
   ocarina_frc-fast-eco     SIGNOFF PASS    29              1fb1198
   ocarina_frc-metal-eco    SIGNOFF PASS    29              4f3a851   (frozen passing)
   ocarina_frc-spare        SIGNOFF PASS    28              4453452
   ocarina_frc-lp           not run         -               (made in r39)
   ocarina_frc-lp-metal-eco not run         -               (made in r39)

The last line of the ECO-ready base's run:

.. code-block:: text

   SIGNOFF PASS ocarina_frc-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first record run of the base, on the layouts before the scan_en trunk was
narrowed, failed only its electrical check: seven first-level buffer inputs of
the scan_en tree at up to 356 ps of slew at SS against 320 (r36). It was
stopped there, and its rows were not kept.

The first record run of the metal-only ECO failed only its electrical check
too, and wrote no rows:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 486 s
           fail slew/func/SS: 1 pins over; worst spare_g5_4_INVx1_6/A 0.3275 ns (at most 0.32)
   SIGNOFF FAIL ocarina_frc-metal-eco (not signed off): 28 passed; failed: electrical

The pin is the input of a spare inverter that the patch took for a new
register's true value. The metal-only stage repairs new nets to a slew limit
on placement estimates, 240 ps, and the net came out under it there but at
327.5 ps once routed beside the held wiring. The limit is now 200 ps on the
ECO-ready base, where the repair took 5 spare buffers instead of 3. On the
power-recovered base 200 ps asked for 17 spare buffers, 8 of them where the
islands hold 12 within reach, which the spare plan's rule refuses, so that base
keeps 240 ps and its own sign-off judges the result.

The proof of the sort merge's recurrence against its first form hit its
30-minute limit once, with the layouts, the checks of the other configurations
and a CI run beside it on 15 cores; alone beside one sign-off it passed in
9 min 4 s (``make proof-sec``, 5 of 5), and it passed in CI on c9e7714 too.

Figures
-------

The main figures that each run wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slack
     - Hold slack
     - Power on the workload
     - Cells after synthesis
     - Cell area
     - Wire length
     - Longest scanline
   * - base
     - +133.6 ps
     - +12.0 ps
     - 134.5 mW
     - 98,252
     - 17,400.6 um2
     - 962,345 um
     - 265 cycles
   * - ECO
     - +133.6 ps
     - +12.0 ps
     - 134.6 mW
     - 95,336
     - 17,445.9 um2
     - 972,355 um
     - 265 cycles
   * - 1 GHz grade
     - +64.3 ps
     - +12.4 ps
     - 149.8 mW
     - 92,052
     - 16,740.7 um2
     - 932,260 um
     - 265 cycles
   * - grade's ECO
     - +37.7 ps
     - +12.3 ps
     - 150.0 mW
     - 91,786
     - 16,783.4 um2
     - 943,592 um
     - 265 cycles
   * - ECO-ready base
     - +150.7 ps
     - +12.7 ps
     - 134.9 mW
     - 93,261
     - 17,214.8 um2
     - 942,628 um
     - 265 cycles
   * - metal-only ECO
     - +150.7 ps
     - +12.7 ps
     - 134.9 mW
     - 121,086
     - 17,214.8 um2
     - 947,773 um
     - 265 cycles

The slacks are the sign-off's recorded figures (setup at func SS, hold at
FF), and the cells after synthesis are the sign-off's count of the
netlist that it proves the layout against (for an ECO, a whole synthesis of
its RTL).
