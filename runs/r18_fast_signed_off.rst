r18: the 1 GHz grade with release 1.0's pins, signed off
========================================================

r17's layout with every signal pin placed from release 1.0's record (commit
7c65d78). Its pins and macros equal the release's (``make GRADE=fast
check-pins-fast``: 387 of 387), and its final DEF (sha256 62dd09ad...) was
built the same at 8 threads here and at 4 threads in a fresh clone. The flow's
own timing after detailed routing was +36.7 ps at SS with +12.8 ps of hold at
FF.

The whole sign-off ran with ``--record``, which writes the grade's row of
``runs/signoff.csv`` and so cannot carry the release bars:

.. code-block:: text

   signoff run signoff/ocarina_frc_fast.toml -j 10 --record --out build/signoff-probe/fast-rec
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_scanline_cycles=265 synth_cells=90538 die_area_um2=73633 core_area_um2=71261 cell_area_um2=16458
            power_mw=148.68 period_ns=1 setup_slack_ns=0.039572 hold_slack_ns=0.01234
   SIGNOFF PASS ocarina_frc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS now runs from ``shape_tvalid`` to the skid buffer
of ``u_rx`` (+39.6 ps), where r17's was inside the divider. The shape pins
are among those that moved back to the release's places, and the input
reaches 262 registers, 256 of them the skid buffer's bits. 498 endpoints lie within 100 ps. The own checks passed: SLVT 5.6%
(5,822 of 104,116 cells), utilization 52.7%, clock insertion 234.5 ps at SS
and 155.1 ps at FF with 29.1 and 20.7 ps of skew, scan, reset and the feed
points.

.. list-table:: Before and after, at 1.0 ns
   :header-rows: 1

   * - Figure
     - Release 1.0 layout (r15)
     - Grade, r18
   * - Setup WNS, func SS
     - -134.7 ps
     - +39.6 ps
   * - Setup TNS, func SS
     - -73.85 ns
     - 0
   * - Failing setup endpoints, SS
     - 2,317 of 47,172
     - 0
   * - Setup, func FF and shift SS
     - +103.3 ps, +7.06 ns
     - +162.5 ps, +7.06 ns
   * - Hold, FF and SS
     - +12.0 ps, +34.0 ps
     - +12.3 ps, +30.4 ps
   * - SLVT share
     - 1.7%
     - 5.6%
   * - Cells after synthesis, placed
     - 93,054, 110,064
     - 90,538, 104,116
   * - Utilization after legalization
     - 52.7%
     - 52.7%
   * - Power on the workload
     - 134.4 mW at 800 MHz (r13; not run at 1.0 ns)
     - 148.7 mW, 116.3 mW in the macros
   * - Static IR drop, VDD and VSS
     - 1.43%, 1.49% at 800 MHz (r13)
     - 1.56%, 1.62%

The grade needed no second attempt at its period. Synthesis against 1.0 ns
built the chains that failed in r15 as carry networks, and placement repair
took 5.6% of the cells into SLVT, a fifth of the 28% allowed. The release run
is r19.
