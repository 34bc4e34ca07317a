Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The first review
gave R1 to R11, the second gave S1 to S5, S6 comes from the first workload run of
the lane, and S7 from planning the ECO on the flat netlist. Later work that
changed the architecture was reviewed the same way: E1 to E4 for the 1 GHz
grade's ECO, M1 to M5 for the ECO-ready base and its metal-only ECO, P1 to
P6 for the power-recovered revision, and D1 to D7 for the mends of the bottom
corners, the lone new piece and the output valid in reset. Every finding below
was accepted, and the specification carries its fix, but for D1 and D2, whose
rows say what stands instead. The last column names the test or run that
must show that the fix works. Testbench runs are named as in ``tb/README.rst``
(``test=basic`` and so on), and a case inside a run by its swath in
``model/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - One held edge cannot reorder an edge that passes two neighbours. Reading 100, 101, 99 writes 100, 99, 101 and costs an extra pass, and an edge moving right past k neighbours lands after 6 + k cycles.
     - A sorted ordering window with a bounded hold. Its depth and reach were later derived from the 7-cycle count (S3): moves of up to two places either way are restored in the pass, and larger moves take counted extra passes.
     - ``test=moves`` (one and two places each way in one pass; a five-place move with ``EXTRA_PASSES`` read back); the lane's landing assertion; ``test=workload`` (``EXTRA_PASSES`` = 0, 270 cycles)
   * - R2
     - high
     - An edge across the swath's west boundary drops out of the boundary winding while it lies west of x = 0, so (-100,0), (600,0), (600,200), (100,200) fills [0,256) and [600,1024).
     - Split edges at both swath boundaries. The west piece is a vertical edge at x = -1 in lane 0, the east piece is dropped. Lane 0's strip is open to the west, strips are half-open.
     - ``test=basic``: west and east crossings, a strip crossing, an edge on x = 4096
   * - R3
     - high
     - A mirrored placement reverses a polygon's vertex order, so overlapping R0 and mirrored copies sum to winding 0 and leave a hole.
     - Normalize each polygon's windings by its orientation (found from its signed area after S2).
     - ``test=basic``: overlapping R0 and mirrored copies, a clockwise polygon
   * - R4
     - medium
     - A tie-break on the bucket address changes when the bucket is sorted, so abutting polygons order by the wrong arrival.
     - An 8-bit arrival number stored in the entry and carried through every sort and table.
     - ``test=basic``: abutting polygons, the later one starting lower, in both revisions
   * - R5
     - medium
     - Merging new edges ahead of the ordering loop turns an ordinary crossing into a descent.
     - Superseded by S3, which moved insertion to the read side. A new piece is placed by the crossing edge's advanced key, so one new piece between a crossing pair still sorts in one pass, but the two pieces of a new polygon's apex count as two places and take one extra pass. All three loops keep a first form and are proved equivalent.
     - ``test=basic``: crossing pair plus a new apex between them (exact output, extra pass counted); ``test=moves``: one new piece between a crossing pair in every lane (``single_new``, largest move 2, no extra pass in either revision); ``make sec``; placed timing of each loop
   * - R6
     - medium
     - With ``fabric_rst_n`` synchronized, an AHB write in the first cycles after its release is answered OKAY and dropped.
     - ``fabric_rst_n`` is ``HRESETn`` and is used directly in the slave and registers. Only its copy into the core is synchronized.
     - ``test=fabric_reset``
   * - R7
     - medium
     - A register write or fabric reset mid-swath changes the edge-order bit within one swath.
     - The core copies the enable and edge-order bit at the header and holds them for the swath.
     - ``test=order``
   * - R8
     - medium
     - A lane with 256 active edges can hold 129 open trapezoids, whose state does not fit in flops.
     - Trapezoid state lives in the side pieces' own table entries (S1 gives the final form), within 128 bits.
     - ``test=workload`` (a lane at 256 live pieces); ``test=errors`` (long edge)
   * - R9
     - high
     - Fed at bumps with no supply on M7, the macros alone drop about 2% before any logic.
     - Bumps modelled as 16 um pads with feed points along the M9 straps under them, sparse M7 straps, and a budget for the lane logic.
     - Sign-off IR check at SS with the stated feed points (run record of the first routed pass)
   * - R10
     - high
     - Registering ``trap_ready`` halves the output rate, and registering the AHB inputs delays every answer.
     - ``trap_ready`` drives the output register's enable with a two-entry skid buffer in front. The AHB address-phase inputs feed the response registers directly.
     - ``test=backpressure`` (eight records in eight cycles); ``test=regs`` (zero-wait back-to-back transfers); port timing at both corners
   * - R11
     - medium
     - The lane columns fill the core height, leaving no room for the AHB block and clock pin at the north and south centre.
     - The AHB slave sits north of the front-end column with its pins on the north edge of the west region. The clock enters at the south mouth of lane channel 1.
     - Floorplan check in CI (pin sides, macro orientation, keep-outs)
   * - S1
     - high
     - A large polygon with left edge A and right edge B holds ten small polygons between them. B ends at scanline 100 and B2 continues, so A-B2 must open with A's x at 100. A was written back 20 cycles before the emitter reached B2, with its old top, and nothing names the partner.
     - A right side keeps its partner's arrival. A left side learns that its trapezoid restarted through a 256-bit restart vector on the next scanline, and recovers its x at the restart by one backward step. Old sides met without their partner wait in a pending list of eight, matched by arrival.
     - ``test=basic``: the A-B-B2 case with 20 edges between; ``test=errors``: crossing overflow
   * - S2
     - high
     - A clockwise polygon with a repeated vertex or a needle tip at its lowest point gives a cross product of 0, so it is not flipped and cancels a larger polygon under it.
     - The orientation is the sign of the polygon's doubled signed area, accumulated while staging fills.
     - ``test=basic``: repeated lowest vertex and needle tip over a larger polygon
   * - S3
     - high
     - Twenty new edges ahead of an active edge make it wait over 20 cycles. A three-entry window whose entries may stay only three cycles is a FIFO and reorders nothing.
     - Insertion at the read side. The window's hold of 0 to 4 cycles follows from the counted pipeline, and its reach is two places each way. A waiting entry is kept in the capture register (D1), so the twenty new edges still make it land 25 cycles after its read: requirement 4 is not met for an entry that waits.
     - ``test=basic``: twenty new edges before an active one; the lane's landing assertion (7 cycles from the edge before the take) in every run; the lane testbench's longest landing counted from the read
   * - S4
     - medium
     - Enable and edge-order bits written together cross in separate synchronizers, so the header can be accepted one cycle before the new order arrives.
     - A header is accepted only after the synchronized enable has been high for 4 core cycles, so every bit written with it has settled.
     - ``test=order`` (enable and edge order in one write while a header waits)
   * - S5
     - medium
     - After a core reset in mid-swath, neither stream has a defined restart point, so the receiver can take vertex data as a header.
     - A core reset restarts the fetch unit's and the rasterizer's streams with the core. The first beat after it is a header, and a partial swath is discarded downstream.
     - ``test=core_reset``
   * - S6
     - medium
     - The first RTL of the lane took 475 extra ordering passes on the workload, whose moves stay within two places. A new piece could slip ahead of an ended table entry at the read side, and ended entries and re-reads left empty cycles that aged the window's entries out of order.
     - A new piece never goes ahead of an ended entry. An ended entry passes the window as a ghost that is never written, and only table entries, which the 7-cycle rule covers, are held to the age limit. The first forms changed alike.
     - ``test=workload`` (``EXTRA_PASSES`` = 0, longest scanline 265 cycles); ``make sec``; the lane bench
   * - S7
     - medium
     - Flat synthesis turns each key compare into one block of gates, and the ECO's leaving bit goes between its x and arrival parts. Patching such a block needs a new equality of the 15 x bits at every compare site, about 20 cells each, or some 560 cells for the 28 sites that synthesis keeps, against the ECO's limit of 300.
     - The compare's three parts (x before, x equal, arrival before) stay as named nets in the netlist. The ECO builds a tie term from the arrival part, the two leaving bits and ``edge_order`` (about three cells a site) and moves the arrival part's loads to it.
     - ``make eco-check`` (298 of 300 cells in run r10, most of them the leaving-bit registers that the base synthesis dropped) and ``make eco-equiv``
   * - E1
     - high
     - The release bars were chosen from the sign-off file's name by a prefix match on the pending list, so a row of the 1 GHz grade's ECO (``ocarina_frc-fast-eco``) also matched ``ocarina_frc-`` and took them from the base and the 800 MHz ECO.
     - The grade's ECO is a variant of the grade's sign-off file (``-D variant=fast-eco``) and includes its locked limits. ``scripts/release_bars.py`` decides the bars for each configuration by its exact sign-off name, or by its file's name for all its variants, as the sign-off reads the list.
     - ``make release-bars-test`` in CI: one row of the grade's ECO leaves the other three on the release bars, and a row under the grade's file name takes them from both grade variants only
   * - E2
     - high
     - The ECO stage wrote into one fixed folder with the 800 MHz design description, so in one ``make signoff`` the grade's ECO would overwrite the 800 MHz ECO and carry the wrong period.
     - The grade's ECO builds in ``build/fast/eco`` from a description derived from the grade's (1.0 ns, ``constraints/fast/func.sdc``), with checks in ``build/checks/fast/eco`` and views in ``build/handoff/fast/eco``.
     - The release run of release 1.2: the 800 MHz ECO rebuilds to its released final DEF beside the grade's ECO, and the grade's ECO reports a 1.0 ns period
   * - E3
     - high
     - A new configuration has no row in the run table, so its record check fails, and a run with ``--record`` cannot carry the release bars.
     - Once the grade's ECO closed, its whole sign-off ran once with ``--record`` and its row was committed before the release clone.
     - Run r22 (the record run) and the record check of the grade's ECO in the release run
   * - E4
     - medium
     - The same patch as at 800 MHz needs 325 cells and removes 4 on the grade's netlist, 329 against the limit of 300, and the stage had no repair step.
     - The grade takes a compact patch (``--compact``): the window keys copy their entry registers' gates, gates that no new register reaches are not copied, and readers of a new register's true value turn into their duals on QN so that 41 inverters go. That leaves 33 cells, which a repair step of the stage may spend on the new nets; it fails beyond them.
     - Run r20 (cell counts of both patches) and ``make eco-check`` on the grade's ECO
   * - M1
     - high
     - Routed like the all-layer ECO (incremental global route and detailed route up to M7 on the routed database), the router also moves neighbouring nets and clock trunks, so held M6 and M7 fail on every build, and a top layer of M5 there stops at the old guides. With only M8 and M9 held, wiring moved on M2 to M5, clock nets included, would pass.
     - The touched nets are routed in a session read from the ECO-ready base's DEF, in which every other net, clock nets included, is special wiring and M5 is the top layer, and the result is spliced into the patched DEF. A touched net keeps its own wiring above M5 and the M5 jogs between its kept vias, and the router lands on the kept vias through block pins, outside macros. Fillers and decaps stay. ``[frozen]`` holds M6 to M9 and V5 to V8.
     - The wiring check (``make GRADE=spare checks-eco-proofs``: the nets whose wiring differs are exactly the patch's, seen failing in ``make GRADE=spare wiring-check-test``) and the sign-off's frozen check with M6 to M9 held (passed in run r25)
   * - M2
     - high
     - The header copy of ``edge_order`` drives a buffer in each lane, and a spare flop of the common drive cannot be resized in metal. At 800 MHz an SDFHx1 there read 0.365 ns of slew.
     - The header group holds two SDFHx4 and two BUFx12f spares, each lane's entry four BUFx4 and two BUFx8. Spare flops are held against resizing from stitching on. Repair buffers count in the spare plan's rule like the patch's own cells.
     - The metal-only ECO's electrical check and the setup slack through the compare sites (``make GRADE=spare site-slack-eco``, run r25 with 24 sites, 20 since r36)
   * - M3
     - high
     - The stitcher kept only registers named like synchronizers off chain ends, so a spare flop at a chain's end could become a synchronizer's first stage and reach a scan output.
     - The stitcher keeps every spare flop off chain ends, the assignment refuses a chain-end spare for any flop, and the placement check finds a first stage by structure (D from a register of the other clock), not by name.
     - ``make check-placement-sync-test`` and ``make check-placement-spare-test``; the sign-off's crossings check on the metal-only ECO
   * - M4
     - high
     - In a metal-only change no cell is created, so ``CONTROL[8]``, the synchronizer's two stages and the header copy are spare instances under spare names, which the proof cannot pair and a crossing entry by RTL name does not match.
     - The four spares keep their spare names. The proof's copy of the netlist renames them by the register map of the stage (``reports/register_map.txt``), and the crossing entry names the spare that took ``CONTROL[8]``. The clock tree, chains and base layers then compare by name with nothing excepted.
     - ``make GRADE=spare eco-equiv`` and ``make GRADE=spare metal-equiv-refute-test`` (the read-back spare at ``read_data[8]`` changed is refuted at ``ahb_hrdata[8]``; one tie term's NOR2 spare made a NAND2 is not passed, but ends undecided, so it shows only that; r28 ran it for refutation with 30 minutes, from the reset state and register by register, all undecided); the sign-off's crossings, frozen and placement checks
   * - M5
     - high
     - A pending row of the metal-only ECO cannot hold back the ECO-ready base, although that base exists only to take the change in metal.
     - The ECO-ready base signs off after the metal-only ECO and depends on it in ``make signoff``, and takes the release bars only where no row holds the ECO open (``scripts/release_bars.py --with``).
     - ``make release-bars-test`` (a row of the metal-only ECO takes the bars from the ECO-ready base and from no other configuration) and the release run
   * - P1
     - high
     - The tree step rehangs every macro clock pin through a BUFx16f on a register leaf whose root is the pin's net. Behind a wrapper's gate no leaf has that root, so the stage stops; rehung on a plain leaf the gate drives nothing, and left on the ICGx1 alone the pin sees about 268 ps of rising transition at SS and arrives about 134 ps late.
     - Each gate is placed beside its macro with the macro's BUFx16f between them, and its clock input hangs on the input net of a near-median leaf buffer, or the buffer above it, whichever lands the macro pin nearest the median after the measured delay of gate and buffer. The branch is taken only where the settings set ``sram_clock_gates``. Each gate's test enable then hangs on the nearest ``scan_en`` leaf.
     - ``make GRADE=lp check-macro_gates-lp`` (seen failing in ``check-macro-gates-test`` with one macro on a plain leaf); ``check-clock`` at both corners with macro pins (r34); the ECO-ready base rebuilt to its released final DEF with the branch in place
   * - P2
     - high
     - The lane tables' selects are outputs of the ordering recurrences, so gates enabled from them end those paths at an enable whose clock arrives earlier, and no margin list names it.
     - Every macro gate is enabled from registered state known a cycle ahead, and the select stays on ``ce_in``. Where a gate enable decodes a recurrence's registers (the tables' ``table_done`` and ``window_empty``, two bank gates a lane since r36), its paths start at the recurrences' registers and so sit in every margin list, and the placement report and the routed site report judge every lane gate's enable.
     - ``reports/loop_slack.txt`` after placement (gate enables 431.1 ps against 312.5 ps) and ``make GRADE=lp site-slack`` and ``site-slack-eco`` after routing (r34)
   * - P3
     - high
     - Compared at their pins, the gated macros' clock pins differ from the base's on every deselected cycle, so the proof ends not equivalent, and a gate enabled a cycle late is refuted at the same pins as a good one.
     - The block proof cuts at the SRAM wrappers on both sides: in the proof view each macro runs on the ungated clock and each bank gate becomes an enable of its flops. Each gated wrapper is proved against the released one on its own, with read data after a deselected edge left free. A gate open on every selected edge is asserted in every wrapper; its proof from reset is undecided and listed.
     - ``make lp-equiv``, ``make lp-wrapper-proofs`` and ``make lp-equiv-refute-test`` (a late macro gate refuted at read data, a late bank gate at ``ahb_hrdata[0]``), run r33; ``make lp-equiv-gates`` undecided, in ``signoff/pending``
   * - P4
     - medium
     - A bank gated by its load enable alone gets no clock during a core reset in a cycle without a load, keeps its value, and the next end record carries a wrong count.
     - Every bank gate's enable is its whole next-state condition, reset included, and the duties were measured that way.
     - ``tb/reset_gate`` (``make reset-gate-bench``, ``reset-gate-netlist``; a count register gated on a take alone fails in ``make reset-gate-test``); banks compared with ungated copies on every edge in the testbench (three since r36)
   * - P5
     - medium
     - CI already takes about 21 minutes with all cores pinned, and another flow, proof and bench run does not fit.
     - The power-recovered base's flow, its netlist proof and its early sign-off take the ECO-ready base's place in CI; ``make signoff`` still rebuilds the ECO-ready base.
     - CI's time in the README (26 min 9 s beside a whole sign-off run; not measured on an idle machine)
   * - P6
     - medium
     - The ECO-ready base's 2,770 unexplained cells belong to the base RTL's synthesis with the keep list; a cause found on the power-recovered synthesis would say nothing about them.
     - Isolated on the base RTL: synthesis with the keep list, without it, with halves and kinds of it, with one name and with three seeds, cells compared by module and type.
     - Run r30 (the draw of synthesis's gate order, not the kept registers)
   * - D1
     - high
     - With a waiting entry kept in the capture register, an entry read from the macro at edge 0 waits behind k new pieces and lands at edge 3 + k + its window cycles, past requirement 4's 7 cycles counted from that read, and S3's re-read is gone. With a held output there is no bound.
     - Not met, and stated so in the specification (Lane pipeline). Reading a waiting entry again meets 7 cycles at 392 cycles a scanline against requirement 2's 270. Keeping the entry after a waiting one in the other capture register and reading the two in turn gives 9 cycles; counting the window's limit from the read then gives 7 but 3 extra passes in the workload, where the interface allows none. The landing assertion checks 7 cycles from the edge before the take, not requirement 4's count.
     - The lane testbench's longest landing counted from the read (25 edges for twenty new pieces, 246 for the closing burst); ``test=workload +case=inserts`` (265 cycles)
   * - D2
     - medium
     - A two-place move with a ghost inside it (X 990, A 995, B 1000, G 1005 ending, C 1010, X advancing to 1002) leaves a descent in the window, although the swath's largest move by the vectors' count is 2.
     - The interface now says that a ghost or a cycle held by the output counts as a place, so such a move may take an extra pass, and the test-vector description says the same. The cases whose largest move is 2 pass the testbench's no-extra-pass check. The window is unchanged.
     - ``test=moves``, ``test=workload`` (``EXTRA_PASSES`` = 0 where the largest move is 2)
   * - D3
     - medium
     - With exact bottom corners, lane 1's trapezoid [5,10) of the triangle (0,0), (16000,0), (8000,10) has its left corner at 8400 against the right boundary at 8192, so "cross by a grid unit" understates the crossing.
     - The interface gives the crossing as up to the two sides' last steps and says that the rasterizer fills only ``[top, bottom)``.
     - ``test=basic +case=corners``; the model tests' drawn-coverage check
   * - D4
     - low
     - A side in lane 0 whose x on the bottom scanline is exactly -1 is in the strip and not limited, so its corner is 0, where one at -2 gets -2. The interface's "moves only the west piece" was wrong, since the west piece is never a side.
     - The interface states the -1 case and drops the west-piece clause.
     - The model tests' drawn-coverage check (within a grid unit)
   * - D5
     - medium
     - A record offered when a core reset begins: if the sent events came from the output register rather than the port handshake, ``IRQ`` and ``ERROR`` would be set for a record the rasterizer never took.
     - The sent events come from the gated ``trap_valid``, and the interface has a row for the case.
     - ``tb/reset_gate`` (records waiting at the port across the reset)
   * - D6
     - low
     - ``trap_valid`` and ``trap_last`` now pass a gate fed by the reset synchronizer, a path across the block that the rule "outputs launched by registers next to their pins" does not budget.
     - The specification lists the exception with its 0.71 ns output budget, which the sign-off's port timing judges at both grades.
     - The sign-off's slack check of every configuration (r36)
   * - D7
     - medium
     - The mends change the RTL under the six released configurations, and the ECO counts, spare tables, kept registers and gate counts in the specification are stale.
     - Every configuration is laid out again from the mended RTL and signed off by a record run; the counts are taken again from those layouts.
     - Runs r36 and r37
