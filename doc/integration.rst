Ocarina-FRC integration notes
=============================

Ocarina-FRC (``ocarina_frc``) is the shape expander and trapezoid fracturer of
one rasterizer slice, and the chip holds 16 of them. It takes the shape records
of one swath on a 128-bit AXI4-Stream from the fetch unit, flattens cell
references, turns every polygon into exact edges, and sends the filled area of
the swath to its rasterizer as 128-bit trapezoid records on a valid/ready link.
It is one flat hard block in ASAP7 with 17 SRAM macros, clocked at 800 MHz,
with an AHB-Lite slave on the 200 MHz fabric clock. Its ports and registers are
specified in *Ocarina-FRC interface*, and its floorplan, clocking and budgets
in *Ocarina-FRC specification*.

Views
-----

``make handoff`` writes the hand-off views of the routed block to
``build/handoff`` and checks them before it ends. It starts from the final
database of the layout flow, which make builds first where it is missing or
out of date, and takes about two and a half minutes on 4 threads once the
layout exists. ``HANDOFF_FROM`` can name another folder that holds
``final.odb``, ``final.v`` and ``final.gds``, for example a copy kept while
the layout is being rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ocarina_frc.gds``
     - the routed layout merged with the kit's cell layouts, with the SRAMs left as abstracts because the kit ships no layout for them
   * - LEF
     - ``ocarina_frc.lef``
     - outline, signal pins on M4 (west and east) and M5 (north and south), supply pins on the M8 and M9 straps, and a blockage over the whole outline on every layer that the block uses, M1 to M9
   * - Liberty
     - ``ocarina_frc_SS.lib``, ``ocarina_frc_FF.lib``
     - one timing model per corner, of the routed block in ``func``
   * - Netlist
     - ``ocarina_frc.v``
     - final netlist, scan stitched, without taps, decaps and fillers
   * - SPEF
     - ``ocarina_frc_SS.spef``, ``ocarina_frc_FF.spef``
     - parasitics of every routed net, one file per corner
   * - SDC
     - ``ocarina_frc_func.sdc``, ``ocarina_frc_shift.sdc``
     - one per mode, readable without the sign-off's own procedures
   * - Manifest
     - ``manifest.txt``
     - size in bytes and SHA-256 checksum of each file above

The corners are SS and FF and the modes ``func`` and ``shift``, as for
sign-off. Figures that rest on the SRAMs' timing are estimates, because the
kit gives the SRAMs only a typical view.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The GDS and the netlist are the layout flow's own, copied. The layout tool
writes the rest from the final database: the LEF with ``flow/handoff.tcl``,
the parasitics and timing models with ``flow/handoff_corner.tcl``, and the
constraints with ``flow/handoff_mode.tcl``.

Each corner gets a session that loads its own libraries alone, so that no
time of the other corner can leak into its model. The session extracts the
routed wires with the kit's rules, writes the SPEF, and then writes the model
from a copy of ``constraints/func.sdc`` without the ``set_driving_cell`` line.
A model writer that counts the driver into every arc, on the clock ports too,
makes hold at the top look better than it is. On r06 the models came out the
same with and without the driver, apart from rounding, and the copy guards
against a writer that does count it. The kit's extraction rules hold a single
model, so both SPEF files contain the same values, apart from rounding in a
few coupling capacitances, and the corners differ in their cell libraries
only.

The constraints count every port budget from the mean clock arrival at the
block's registers. In ``constraints/`` they get it from ``at_mean_arrival``, a
procedure of the sign-off command, which an integrator does not have. The
hand-off copies name instead the register clock pin that it picks on the
routed tree, the one nearest the mean at both corners, for example::

  set outside [list -clock core_clk -reference_pin [get_pins {u_back_end.u_trap_merge.skid_data[1][55]$_DFFE_PP_/CLK}]]

A comment in each file gives the chosen pins with their arrivals and the mean
at each corner. A fixed number would not serve, because the mean arrival of
``core_clk`` moves from 233.6 ps at SS to 152.0 ps at FF on r08. On the r06
layout, the copies and the originals gave the same worst setup and hold slack
into and out of the ports, at both corners and in both modes. That comparison
was not repeated on r08.

``scripts/check_handoff.py`` then compares the views with the netlist and with
each other, and fails on any of these misses:

- a pin of the LEF or of either Liberty, or a port of either SPEF, that the
  netlist lacks, or a port that they lack, or a direction that differs
- a signal pin off M4 and M5, or a supply pin that does not reach M9
- a GDS whose top cell or outline differs from the LEF's
- a clock pin not marked as a clock, a timed input without a setup and a
  hold arc, or a timed output without a clock-to-output arc, at either corner,
  or arcs that differ between the corners
- a port on no extracted net, or SPEF files with different nets
- an SDC that still needs a sign-off procedure, or that gives a warning or a
  query that matches nothing when it is read on the netlist with the kit's
  Liberty
- a manifest that does not match the files

The untimed ports are the clocks, the constant outputs and unread inputs
listed in the sign-off configuration, and ``scan_en``, ``test_mode`` and
``scan_out``, which case analysis holds in ``func``. ``core_rst_n`` has no
hold arc, because its hold check is cut. ``make handoff-test`` runs the check
on a copy of the LEF in which ``tests/cases/handoff_check/rename_pin.sed``
has renamed ``trap_ready``, and passes only if the check refuses it.

Using the views
~~~~~~~~~~~~~~~

The timing models include the block's clock trees. Every arc counts from the
clock port, and each clock's tree appears as its minimum and maximum clock
tree path. On r08, at the smallest input slew, these are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink
   * - ``core_clk``
     - SS
     - 214.4 ps
     - 247.2 ps
   * - ``core_clk``
     - FF
     - 139.9 ps
     - 160.9 ps
   * - ``fabric_clk``
     - SS
     - 141.4 ps
     - 150.9 ps
   * - ``fabric_clk``
     - FF
     - 99.0 ps
     - 107.4 ps

The SRAMs' clock pins hang on register leaves of the tree, so they fall inside
the registers' spread. The top's tree must balance the block at these
latencies, as described under Clocks.

The setup and hold values of the models include the block's derates (5% on
cells and wires, 10% on the SRAMs). The clock-to-output arcs and the clock
tree paths do not, so the top's own cell derate must cover them. At
``shape_tvalid``, for example, the SS setup value is 118.1 ps with the
derates and 93.2 ps without them. The top must not derate the models' checks
a second time. Note also that the area in the models is that of the cells
(37,795 um2 on r08), and the outline is given by the LEF.

The models have no input driver, so the top counts its own driver and wire
into each port. They keep the case analysis of ``func`` and the exceptions on
``core_rst_n``, but not the bounds and hold cuts between the two clocks.
``fabric_rst_n`` therefore has arcs against ``core_clk`` and ``core_rst_n``
against ``fabric_clk``, both ending at reset synchronizers in the block. The
top must treat the two clocks as asynchronous, as the block does. Scan shift
has no model, and is timed on the netlist and SPEF with
``ocarina_frc_shift.sdc``.

``VDD`` and ``VSS`` are pins on the block's mesh straps on M8 and M9. The top
connects to the M9 straps from above, where the IR analysis places the bumps.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Clock
     - Budget in ``func``
   * - Shape input
     - ``shape_tdata[127:0]``, ``shape_tvalid``, ``shape_tlast`` in, ``shape_tready`` out
     - west
     - ``core_clk``
     - 625 ps in and out
   * - Trapezoid output
     - ``trap_data[127:0]``, ``trap_valid``, ``trap_last`` out, ``trap_ready`` in
     - east
     - ``core_clk``
     - 500 ps in and out
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` out
     - north, over the west 60 um
     - ``fabric_clk``
     - 2.0 ns in and out
   * - Fabric clock and reset
     - ``fabric_clk``, ``fabric_rst_n``
     - north, over the west 60 um
     - ``fabric_clk``
     - ``fabric_rst_n`` as an AHB input
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, 123.4 um from the west core edge
     -
     - ``core_rst_n`` asynchronous
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - south
     - both, 10 ns
     - ``shift`` only

The budgets are the delay outside the block, and the block meets them at both
corners. The fetch unit sits far from the block, so the shape input gets half
the period, and the rasterizer abuts it on the east.

Clocks
------

``core_clk`` runs at 1.25 ns and ``fabric_clk`` at 5.0 ns, and the two are
asynchronous. The block's own core clock tree keeps insertion at 350 ps or
less and skew within 80 ps at every register and macro clock pin. Port delays
count from the mean clock arrival at the block's registers, because
neighbouring slices and rasterizers exchange data flop to flop on a clock that
the top balances. The top tree must therefore balance the blocks at their
registers rather than at their clock pins, using the insertion delay that the
Liberty views give.

Resets
------

``core_rst_n`` is active low and may be asserted at any time. It is
synchronized inside the block, and ``core_clk`` must run while it is asserted.
``fabric_rst_n`` is the AHB ``HRESETn``. It must be released synchronously to
``fabric_clk``, and it is used directly, so a transfer in the first cycle after
its release is served.

A core reset drops any swath in progress and holds ``shape_tready`` and
``trap_valid`` low, while the registers keep their values. The chip must reset
the fetch unit and the rasterizer together with the core, because a core reset
restarts both streams. After it, the first beat that the block takes must be a
swath header, and the rasterizer discards a swath that had no end record. A
fabric reset alone resets the registers and the AHB slave and lets a running
swath finish.

Crossings
---------

Every crossing is inside the block. The enable and the ECO's edge-order bit go
from the fabric to the core through two-flop synchronizers, the counters and
status come back by a request and acknowledge handshake, and each reset is
synchronized into the other domain. The constraints bound every crossing path
to one core clock period and cut hold between the clocks. The top needs no
constraint of its own for them.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``fabric_clk``, with no lockup latches. In ``shift`` the tester
drives both clocks at 10 ns with ``scan_en`` high. ``scan_out`` is held low
unless ``test_mode`` is high, and both must be low in functional operation.
``scan_en`` drives its own buffer tree and the test enables of the clock gates.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with pins on the block's M8 and M9
mesh straps (1.6 um wide, a pair every 5.4 um). M8 and M9 carry power only.
The block is analysed with each rail's bumps on a 50 um grid, the VSS bumps on
the multiples of 50 um from the die's lower-left corner and the VDD bumps
25 um off in x and y, each bump a 16 um pad fed on the M9 straps under it. The
top must place its bumps on this grid, or analyse the block again with its
own. The static drop
limit is 2% per rail at SS, and this block takes the whole of it as one flat
level. If the chip gives each level a share, the block's share must be agreed
and the block checked against it.

Status
------

The views are built by ``make handoff`` from the routed base revision, and
the figures above are those of run r08. Both revisions are signed off (runs
r09 and r10), but the ECO revision's views are not built yet.
