r38: release 1.4, the six released configurations on the mended RTL
====================================================================

One ``make signoff SIGNOFF_RELEASES_ONLY=1`` from a fresh clone of commit
f151aba, made beside the lock folder so that each sign-off's lock check
compares, with an empty build folder and nothing in ``signoff/pending`` that
names a released configuration. The machine was a new one, so no build product
of an earlier run was left anywhere on it. ``SIGNOFF_RELEASES_ONLY=1`` leaves
out the power-recovered base and its metal-only ECO, which have no sign-off on
the mended RTL (r37):

.. code-block:: text

   make -k signoff SIGNOFF_RELEASES_ONLY=1 THREADS=4 SIGNOFF_JOBS=12
   SIGNOFF PASS ocarina_frc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-metal-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocarina_frc-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF SUMMARY PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:35:01
   Maximum resident set size (kbytes): 18611472

Each report has ``release: true``. In each the lock check passed (3 of 3
items) and the record check passed (16 of 16 items), against the rows that the
record runs of r37 wrote. The metal-only ECO was signed off before the
ECO-ready base, as the release bars of the base require. The sign-offs ran one
at a time, 21 to 25 minutes each, the first starting about 21 minutes after the
run began. Every own check and proof passed, among them the pin check of every
configuration (387 of 387 signal pins at release 1.0's places), the ECO checks
(295 of 300 cells at 800 MHz, 262 of 300 on the grade, 0 of 300 and 262 nets
rerouted, all of them touched, on the metal-only ECO) and the five sequential
proofs of ``make sec``. The hand-off of all six was built, checked and
recorded (12 records for each of the three bases, 15 for the ECO of either
grade and 17 for the metal-only ECO).

The final DEFs, now in ``runs/released_defs.sha256`` (SHA-256, first eight
digits): base 6a81c520, its ECO e087a16b, the grade 453de4e7, the grade's ECO
50dc8d33, the ECO-ready base 94ef144a and the metal-only ECO 0a3fc0c4.

After the run, ``make site-slack site-slack-eco`` in the same build folder
(with ``GRADE=fast`` and ``GRADE=spare`` too) reported the setup slack at the
20 compare sites of each routed layout at SS; the final DEFs were the same
afterwards. Worst sites: base 270.0 ps (lane 1's window), ECO 195.0 ps (lane
1's sort merge), grade 111.0 ps (lane 2's sort merge), grade's ECO 31.8 ps
(lane 3's window), ECO-ready base 295.5 ps and metal-only ECO 242.4 ps (lane
3's insertion select).

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Configuration
     - Setup (func SS)
     - Hold (FF)
     - IR drop, VDD and VSS
     - Power
     - Cells after synthesis
     - Cells placed
   * - ``ocarina_frc-base``
     - +133.6 ps
     - +12.0 ps
     - 1.44%, 1.49%
     - 134.5 mW
     - 98,252
     - 114,922
   * - ``ocarina_frc-eco``
     - +133.6 ps
     - +12.0 ps
     - 1.44%, 1.49%
     - 134.6 mW
     - 95,336
     - 115,209
   * - ``ocarina_frc-fast``
     - +64.3 ps
     - +12.4 ps
     - 1.56%, 1.62%
     - 149.8 mW
     - 92,052
     - 106,727
   * - ``ocarina_frc-fast-eco``
     - +37.7 ps
     - +12.3 ps
     - 1.56%, 1.62%
     - 150.0 mW
     - 91,786
     - 106,981
   * - ``ocarina_frc-spare``
     - +150.7 ps
     - +12.7 ps
     - 1.44%, 1.49%
     - 134.9 mW
     - 93,261
     - 113,138
   * - ``ocarina_frc-metal-eco``
     - +150.7 ps
     - +12.7 ps
     - 1.44%, 1.49%
     - 134.9 mW
     - 121,086
     - 113,138

Coverage in every configuration: 99.3% of lines, 96.5% of branches, 26 of 30
mutants and 20 of 20 control mutants; the longest scanline of every bench run
265 cycles.

Not run
-------

- The power-recovered base and its metal-only ECO: not laid out or signed off
  in this run.
- ``SIGNOFF_RELEASED=compare`` against the new ``runs/released_defs.sha256``
  has not been run; the file holds this run's final DEFs, checked with
  ``sha256sum -c`` in its build folder.
