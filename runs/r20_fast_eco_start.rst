r20: room for the edge-order ECO on the 1 GHz grade
===================================================

Before any ECO layout of the grade we measured three things on its released
layout (r18, final DEF 62dd09ad): how much setup slack the compare sites have
at SS, how much the tie term cost the same paths at 800 MHz, and what the ECO
patch needs on the grade's netlist.

Slack at the compare sites
--------------------------

``make site-slack`` (``flow/site_slack.tcl``) reads a routed database with
the flow's own extraction and reports, for each of the 24 compare sites, the
worst setup path through the driver of its arrival part, and on an ECO layout
the worst path through the tie-break cell that took its loads. We ran it on
r18's layout at 1.0 ns, and on release 1.0's base (r13, final DEF c518b2d3) and
ECO (r13, final DEF 28dccf3c) at 1.25 ns, from commit 55c5c71 with this
script added. The worst path of each recurrence at SS:

.. list-table:: Setup slack through the arrival part at SS (ps)
   :header-rows: 1

   * - Lane
     - Insertion select
     - Ordering window
     - Sort merge
     - Descent
   * - 0
     - 142.9
     - 138.1
     - 141.8
     - 549.3
   * - 1
     - 177.9
     - 128.0
     - 160.8
     - 539.1
   * - 2
     - 139.9
     - 129.4
     - 112.9
     - 522.2
   * - 3
     - 170.3
     - 159.1
     - 96.3
     - 528.0

The worst site is lane 3's sort merge, 96.3 ps (``b_key[2]`` to
``b_left[4]``). The 88.5 ps that the README quoted for the grade is the
detailed-placement figure of ``flow/loop_slack.tcl`` (r18's build,
``build/fast/reports/loop_slack.txt``), on estimated wires and over every path
of a recurrence's registers, including the table read address, which the tie
term does not touch.

At 800 MHz the tie term took 33.2 to 84.8 ps from the same paths (base
against ECO of release 1.0, per site; median 45 ps). The largest losses were
lane 2's sort merge (84.8 ps) and lane 1's window (68.8 ps), where the
majority cell stood away from the compare. Against the grade's slack that
leaves every site positive on the median loss, and lane 2's and lane 3's
merges close to zero on the largest.

The patch on the grade's netlist
--------------------------------

``scripts/eco_patch.py`` finds 23 of the 24 compare sites by their kept
names. Layout repair of the grade rebuilt lane 2's ``u_in_vs_lo`` arrival
gate as ``remap9792`` with output ``net9053``, so the name is gone. The patch
now takes such a site's arrival part as the base net with the same values on
the random states and the same sources as the ECO synthesis's, and that
meets the site's kept ``x_equal`` at one gate. That finds ``net9053``; the
800 MHz base has all 24 names and is unaffected.

The same patch as at 800 MHz then needs 325 cells and removes 4, which is 329
against the limit of 300 before any repair (E4). Synthesis for 1.0 ns shared
less logic that the key-bit registers can reuse, so the data gates of the new registers grew
from 157 to 186.

.. list-table:: Patch on the grade, by the specification's ECO cell table
   :header-rows: 1

   * - Cells
     - 800 MHz (r10)
     - Grade, as at 800 MHz
     - Grade, compact
   * - Scan flops
     - 68
     - 68
     - 68
   * - Majority cells and leaving-bit gates
     - 64
     - 64
     - 64
   * - Lane buffers of ``edge_order`` and inverters of table leaving bits
     - 5
     - 7
     - 7
   * - Key-bit data gates with their inverters
     - 117
     - 127
     - 92
   * - Gates from the ECO synthesis, and the port buffer of ``ahb_hwdata[8]``
     - 40
     - 59
     - 32
   * - Added
     - 294
     - 325
     - 263
   * - Removed
     - 4
     - 4
     - 4
   * - Counted against 300
     - 298
     - 329
     - 267

The compact patch (``--compact``, used only by the grade, so the 800 MHz ECO
stays as released) differs in three ways.

- The window's ``lo_key[8]`` and ``hi_key[8]`` copy the gates of
  ``lo_data[89]`` and ``hi_data[89]``, which load with them, like the other
  key registers, instead of taking cones from the ECO synthesis.
- A copied gate that no new register reaches is not copied. Its base net is
  used.
- A scan flop has only QN, so every new register's true value took an
  inverter (60 in all). Where every reader of such an inverter is an AND-OR
  gate whose other inputs have their complement at hand, the reader becomes
  its dual on complemented inputs (AO332 to OAI332 on QN, say), and the
  inverter goes. That turns 40 gates and drops 41 inverters.

The random-state comparison of the patched netlist against the ECO synthesis
finds no difference on 24,907 points, and the equivalence proof of the laid
out netlist decides it.

Plan
----

The patch leaves 33 cells of the limit. The ECO stage gets a repair step that
holds every base cell, may size the new cells and add buffers, and fails
beyond that budget. The first layout is judged on the flow's timing after
routing, then by ``signoff run --only slack,electrical``. The grade's
placement, clock tree, macros and pins stay as released.
