r17: second layout of the 1 GHz grade, first whole sign-off
===========================================================

r16's layout with the scan_en tree's upper levels at 8 buffers a net (commit
ee25407). The tree now has 1,075 buffers in five levels. The flow's own
timing at SS after detailed routing was +33.2 ps, with hold +12.8 ps at FF.

The whole sign-off passed every check but one:

.. code-block:: text

   signoff run signoff/ocarina_frc_fast.toml -j 10 --release --out build/signoff-probe/fast-l2
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ocarina_frc-fast: run once with --record, and commit it
   figures: bench_lane_scanline_cycles=265 synth_cells=90538 power_mw=149.59 setup_slack_ns=0.038805 hold_slack_ns=0.010271
   SIGNOFF FAIL ocarina_frc-fast (not signed off): 28 passed; failed: record

Setup is +38.8 ps at SS, +148.5 ps at TT and +184.1 ps at FF in ``func``,
+7.07 ns in ``shift``, and hold +10.3 ps at FF and +30.0 ps at SS. The worst
path is now inside the edge builder's shared divider (``divisor[2][0]`` to
``remainder[3][8]``), and 641 endpoints lie within 100 ps. Power is 149.6 mW
(116.3 mW in the macros) and the static drop 1.56% on VDD and 1.62% on VSS.
The own checks passed: SLVT 3.9%, utilization 52.7%, clock insertion 256.4 ps
at SS and 172.9 ps at FF with 22.8 and 21.9 ps of skew, the scan shift, the
four-state reset, the bump feed points, the equivalence of the placed netlist
with the RTL (2,339 points) and the hand-off check.

The record check wants a row of the grade's figures in ``runs/signoff.csv``,
written by a run with ``--record``, which cannot be a release run.

One more fault was found in the hand-off views: the grade's LEF differed from
the base's in 265 pin positions. The pin placer orders the pins of each side
by the netlist, and the grade's netlist is its own, so the outline and macros
were release 1.0's but the pins were not. The grade now places all 387 signal
pins from a record of release 1.0's base layout
(``flow/pins_release_1_0.tcl``, written by ``scripts/pin_record.py``), and
``make GRADE=fast check-pins-fast`` compares its layout with that record. The
next layout, with the release's pins, is r18.
