r05: first routed layout and first whole sign-off
=================================================

The first pass through the clock tree and routing stopped in detailed routing
with two violations. The three front-end macros were stacked with no gap, so
the lowest pin of an upper macro (``rd_out[0]`` on M4) stood 48 nm from the
M4 obstruction of the macro below, where the wide-metal rule asks 72 nm. One
row of gap between them cleared it, and the block then routed with no router
violation, no overflow and no DRC marker after fill.

The first whole sign-off of that layout was stopped after 26 minutes, once
its layout and timing checks had reported, because the two electrical
failures below had a clear fix. What it showed:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: ... ahb_hreadyout, ahb_hresp
           fail unread_input: 35 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_hsize[0] ...
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 214 crossings with no [[crossing]] entry
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 37 pins over; worst scan_out_gate_15/B 0.6022 ns (at most 0.32)
           fail port_buffers: 73 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed

The structure items are the design's intent (a zero-wait, always-OKAY slave
that takes word accesses only) and are now listed with their reasons. The
crossings are the enable and handshake synchronizers, the two resets and the
held status bundle, now listed. For the electrical items, every port now gets
a buffer before placement repair, and ``test_mode``, which the constraints
hold by case analysis and so no repair touches, drives the scan-out gates
through a tree of four buffers, with the gates standing at their ports.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - SS
     - FF
   * - Setup slack after detailed route (ps)
     - +120.9
     - +355.4
   * - Hold slack after detailed route (ps)
     - +20.7
     - +7.8
   * - core_clk insertion / skew (ps)
     - 244.3 / 16.6
     - 165.4 / 18.6
   * - fabric_clk insertion / skew (ps)
     - 163.5 / 4.0
     - 115.0 / 6.6

The tree uses SLVT buffers, which took about 50 ps off the insertion delay
(an LVT tree measured 326 ps at SS). There are 885 clock buffers and 5,743
hold buffers, the latter mostly on scan-in paths and port inputs. ASAP7's
LEF has no antenna rules, so the antenna count of 0 says nothing.
