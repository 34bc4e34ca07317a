r07: mended layout, IR at the bumps, and the RTL freeze
=======================================================

Run r06 left four sign-off misses and a clock skew over its limit. Each had a
cause in the flow, and this run mends them together with the grid for the
bump feed that review finding R9 asks for.

Causes and fixes
----------------

*Scan-input setup (-80.5 ps at func SS).* Each chain started at the
southernmost register of the west half of its strip, which under a south
macro column stood far from its ``scan_in`` pin. The path then carried the
port buffer, the hold buffers of FF and a long wire into the 625 ps budget.
The stitcher now starts each chain at the register nearest its pin.

*Slew at the scan-enable tree (0.341 ns against 0.32 ns).* The ``scan_en``
pin stood at the west end of the south edge and drove the tree's top buffers
over up to 340 um. ``scan_en`` and ``test_mode`` now enter mid-way along the
south edge, each drives one BUFx12f beside its pin, and the clock gate's test
enable joins the tree instead of hanging on the port. A first layout with only
the root buffer measured 0.315 ns at the same pin, which is why the pins were
moved as well.

*Clock skew (130.2 ps at SS).* The SRAM hook-up took the leaf buffer nearest
each macro's clock pin. Near vertex-staging macro 1 that was a leaf that
drives only clock gates, whose branches below are balanced against the rest,
so it arrives about 100 ps early. The hook-up now takes only leaves that
drive registers and whose arrival is within 15 ps of the median leaf. All 17
macros then land between 243.3 and 248.7 ps against a median of 244.5 ps.

*IR drop.* r06 fed the grid over every M9 strap, which hides the drop
between bumps. With the bump feed of the plan on the r06 layout (its grid
unchanged) the sign-off IR check read 2.48% on VDD (15.6 mV) at the
placement stack macro. The macros' M4 pins reach the grid only where an M5
strap crosses them, and from the macro the current went up through 0.12 um M5
straps at 5.4 um, M7 straps every 27 um and a mesh at 10.8 um. We compared
grids on the r06 layout with the layout tool's static solver, the sign-off's
power of each instance in r06, the layer and via resistances that the
sign-off uses, and the same feed points. This study was scratch work and is
not kept in the repository. Its absolute figures run about 10% above the
sign-off's.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - M7 pitch (um)
     - Mesh pitch (um)
     - Worst VDD drop
   * - 5.4
     - 5.4
     - 27
     - 10.8
     - 2.72% (r06 grid)
   * - 5.4
     - 5.4
     - 27
     - 5.4
     - 2.37%
   * - 5.4
     - 5.4
     - 13.5
     - 5.4
     - 1.96%
   * - 2.7
     - 5.4
     - 27
     - 5.4
     - 1.67%
   * - 2.7
     - 5.4
     - 13.5
     - 10.8
     - 1.48%
   * - 2.7
     - 5.4
     - 13.5
     - 5.4
     - 1.26% (taken)
   * - 2.7
     - 2.7
     - 27
     - 5.4
     - 1.13%
   * - 2.7
     - 2.7
     - 13.5
     - 5.4
     - 0.82%

M6 stays at 5.4 um, since its straps are 0.288 um wide and a denser M6 would
take about a third of its tracks. M7 at 13.5 um still leaves about 92% of M7
to signals. M8 and M9 carry no signals, so the mesh pitch costs nothing. On
the new layout, global routing ended with no overflow (M5 at 14.4% of its
resources, M7 at 15.6%).

*rtl check.* r06 failed it on the divider's 160 re-encoded registers and six
undecided macro pins. Run on the r06 files with the ``[[retimed]]`` entry for
the divider, the check passed all its items and only refused the two pending
rows, which are gone since.

*Port buffer.* The whole sign-off of this layout (below) found
``ahb_hwdata[2]`` driving a NOR2 with no buffer. After global placement the
port drove a buffer that placement repair had put there, and after the timing
repair of the detailed placement stage it drove the NOR2 directly. Every buffer on a port's
net is now held after port buffering, and the placement and final stages
fail on a port that meets logic. Run r08 carries this fix.

The compare
-----------

Planning the ECO showed that a patch of a flat compare needs a new 15-bit
equality at each site, some 560 cells in all (review finding S7). The key
compare now keeps its x, x-equal and arrival parts as named nets. This was the
last RTL change: synthesis gives 93,071 cells (338 more) and the same
34,661 um2 of area, both revisions pass the testbench (12 of 12 runs each),
and ``make sec`` proves the three recurrences against their first forms again.

Results
-------

The layout was built by ``make gds`` at commit 75881c7, whose layout inputs
are those of commit 74dae50.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup at SS, flow's extraction (ps)
     - +120.9
     - +92.6
   * - Hold at FF, flow's extraction (ps)
     - +7.8
     - +9.6
   * - core_clk insertion, SS / FF (ps)
     - 238.3 / 164.0
     - 236.7 / 157.1
   * - core_clk skew, SS / FF (ps)
     - 130.2 / 87.9
     - 20.0 / 20.8
   * - Static IR drop at the bumps, VDD / VSS
     - 2.48% / not run (r06 grid)
     - 1.43% / 1.49%
   * - SLVT share of cells
     - 2.5%
     - 1.8% (1,997 of 109,387)
   * - Utilization
     - 52.7%
     - 52.6%

The IR figures come from ``signoff run --only ir`` on this layout (at commit
b0b44be's configuration). The clock figures are from ``make check-clock``,
the SLVT share from ``make check-vt``, and the utilization from ``make
check-placement``. ``make check-scan`` (16 chains, 2,972 shifts) and ``make
check-reset`` passed on the final netlist, and ``make handoff`` wrote and
checked every view.

The whole sign-off was started at commit b0b44be and stopped once the
electrical check had failed, so that the mended layout could take its place.
The checks that had finished read:

.. code-block:: text

   PASS  size, design, placement, bench, structure, coverage, grid, crossings, equiv
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[2]
   PASS  parasitics, corners
   PASS  slack        36 of 36 items passed
   PASS  macros
   PASS  rtl          6 of 6 items passed

Not run on this layout: drc, routing, power, gatesim, mutants, clocks, sdc,
exceptions, constrained and goals (the run was stopped), and the whole-run IR
check (the separate run above stands in).

RTL freeze
----------

The RTL is frozen at commit 70e18ea. The measured areas and the outline that
52% utilization as a 3:2 rectangle gives are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 93,071, 13,678 um2
   * - Scan growth (flops at their scan twins' size)
     - 1,642 um2
   * - Macros (17)
     - 21,428 um2
   * - Core
     - 326.646 x 218.16 um, 71,261 um2
   * - Die (2.16 um margin each side)
     - 330.966 x 222.48 um, 73,633 um2

The core and die are those that the floorplan derived before the freeze, now
written into ``flow/config``.
