r08: held port buffers, and the whole sign-off of the frozen base
=================================================================

Run r07's sign-off found one port, ``ahb_hwdata[2]``, driving logic with no
buffer after timing repair had taken its buffer out. The flow now holds every
buffer on a port's net once the ports are buffered, and the detailed
placement and final stages fail on a port that meets logic. Run on the r07
databases, the new check refused the same port, which is its failing case.
Nothing else changed, so this run rebuilt the layout from the floorplan with
the frozen RTL of commit 70e18ea.

The layout was built by ``make gds`` at commit 19d7e6e and signed off there
with ``signoff run signoff/ocarina_frc.toml --record`` (56 minutes at
``-j 10``).

.. code-block:: text

   PASS  lock, design, bench, size, placement, structure, coverage, grid, crossings, equiv
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst hold9899/Y 0.2444 ns (at most 0.32)
           port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  parasitics, corners
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.1153 ns, u_front_end.u_builder.u_queue.read_pointer[0] to ...p_lanes[1]
           hold/func/FF: 0.011956 ns
   PASS  rtl, power (134.4 mW on test=workload), macros, gatesim
   PASS  ir           drop/VDD: 1.4349 % (at most 2), 9.04 mV at u_front_end.u_expander.u_stack.u_macro
                      drop/VSS: 1.4871 % (at most 2), 9.37 mV at the same macro
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  exceptions, constrained, clocks, sdc, routing, drc, goals
   SIGNOFF FAIL ocarina_frc-base (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +115.3
     - +34.0
   * - func, TT
     - +307.8
     - +20.8
   * - func, FF
     - +366.6
     - +12.0
   * - shift, SS
     - +7,261.6
     - +34.0
   * - shift, FF
     - +7,352.1
     - +12.0

Coverage is 98.1% of lines and 95.5% of branches. The figures of the whole
run are in ``runs/signoff.csv``.

The mutant miss
---------------

The mutants are drawn from the RTL, so the draw changed with the compare's
named parts. Of the five survivors, three are those of earlier runs (a bucket
write enable stuck at 1, twice, and a sort flag whose lost reset ends inside
load), one is the clamp branch of the lane key that new pieces never take, and
one is new: bit 6 of the held entry's key x inverted in lane 2's
new-against-held compare. That mutant places a new piece several places late
when its key x and the held entries' share a 64-unit block with bit 6 set,
which the ordering window cannot mend, so it costs extra ordering passes that
the testbench would see. No test case had that arrangement. The fix is a
better test, recorded with the next run, and the design and the draw stay as
they are.

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``
     - core_clk insertion 256.0 ps at SS and 166.9 ps at FF, skew 24.6 ps and 17.1 ps; fabric_clk skew 6.5 ps and 7.3 ps
   * - ``make check-vt``
     - SLVT 1.7% (1,910 of 110,064 cells)
   * - ``make check-placement``
     - utilization 52.7%, keep-outs, macro orientation, pin sides, 16 chains, layers: all pass
   * - ``make check-scan``
     - 16 chains, 2,972 shifts, every register in its recorded place
   * - ``make check-reset``
     - every control output known after reset, 18 named registers known
   * - ``make power-sources``
     - the committed feed points match the layout
