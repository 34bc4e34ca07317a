r33: proofs of the power-recovered revision against the released RTL
======================================================================

The power-recovered revision (``ocarina_frc-lp``) puts each of the 17 SRAM
macros behind its own clock gate inside its wrapper and gates 42 register
banks. Its ports must stay cycle-exact with the released RTL from reset in
functional mode. A plain netlist proof against the released RTL cannot show
this, because the equivalence checker compares macros at their pins and the
gated macros' clock pins differ from the released ones on every cycle with the
select low. The structural prototype showed it (wrapper gates only): the
proof ended not equivalent at ``u_front_end.u_expander.u_stack.u_macro.clk`` in
frame 1, with all 17 macro clock pins failing.

The proof is therefore cut at the SRAM wrappers, whose ports do not change, and
split in three.

How the cut is made
-------------------

``scripts/lp_proof_view.py`` writes a proof view of the stitched netlist. Each
gate whose output reaches a macro clock pin is taken out and the macro runs on
the gate's own (ungated) clock. Every other gate but the front end's data gate,
which the released RTL has too, becomes an enable: its flip-flops move to the
ungated clock and take ``en ? D : Q`` (an OR2 of the enable and the test
enable, an inverter, and per flip-flop an inverter and an AO22). The view of
the current netlist turns 42 bank gates over 2,181 flip-flops into enables.
The macros are then compared at their pins, which are the wrappers' ports, with
read data a free input on both sides.

Taking the macro gates as open is only sound if no selected edge ever finds its
gate closed. Two proofs carry that. Each gated wrapper is proved against its
released wrapper under exactly that assumption (``scripts/lp_wrapper_proof.py``),
which also covers the read data that the block proof leaves free. The
assumption itself is a separate block proof (``lp-equiv-gates``): a second view
ANDs each macro select with its gate's enable (one OA21 cell), and that netlist
is compared from reset with the power-recovered RTL whose wrappers have no
gate, so a reachable selected edge with the gate closed would be a difference
at a macro select.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Design
     - Result
     - Time
   * - Block proof, ``make GRADE=lp lp-equiv``
     - stitched netlist, view, against the released RTL
     - EQUIVALENT, 2,339 of 2,339 points, 17 boxes
     - 29 s
   * - Wrapper proofs, ``make GRADE=lp lp-wrapper-proofs``
     - gated against released wrappers
     - PASS (k-induction), three wrappers
     - 18 s, 6 s, 5 s
   * - Macro gate one cycle late, refute case (a)
     - wrapper proofs
     - refuted at ``read_data`` in step 3, three wrappers
     - 1 s each
   * - AHB read-data bank gate one cycle late, refute case (b)
     - stitched netlist, view
     - refuted at ``ahb_hrdata[0]`` in frame 2
     - 173 s
   * - Macro gates open on selected edges, ``lp-equiv-gates``
     - select view, from reset, against the RTL with open wrappers
     - undecided, no relation between the registers
     - 900 s
   * - Stitched netlist against its own RTL (as CI runs it)
     - no view
     - EQUIVALENT, 2,516 points
     - 33 s

The revision is ``eco/low_power.patch`` as of 14:57 (34,017 bytes), synthesized
and taken through scan stitching in ``build/lp_proof/lp``. The three make
targets that pass (``lp-equiv``, ``lp-wrapper-proofs`` and
``lp-equiv-refute-test``) took 6 min 18 s together at four threads.

Block proof
-----------

Several forms were tried before the view above, each against the released RTL
with a 600 s budget (a 900 s one for the last).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Result
   * - Prototype netlist (wrapper gates driven by ``ce``), gates left in
     - not equivalent at all 17 macro clock pins, frame 1 (128 s)
   * - Prototype, macro selects ANDed with the gate enables
     - EQUIVALENT (30 s)
   * - Synthesized netlist, macro selects ANDed, bank gates left to the checker
     - undecided, no relation between the registers (518 s); the same with
       library gates read as enables, and again with both resets named
   * - Stitched netlist, macro selects ANDed, bank gates as enables
     - undecided, no relation between the registers (226 s); register by
       register, 44,575 registers without a partner
   * - Stitched netlist, macros open, bank gates left to the checker
     - undecided (212 s)
   * - Stitched netlist, macros open, bank gates as enables
     - EQUIVALENT (31 s)

So the checker needs the bank gates made into enables in the netlist, and it
cannot relate the registers while a macro select depends on whether its gate is
open. That dependence rests on sequential facts of the lane control (a table's
gate opens for the whole pass or sort, not per cycle), which the checker does
not find. In a small case of one gated bank of four flip-flops the checker
proved the gate on one side against a plain enable and refuted the same gate
with its enable registered once, at the output in frame 2, so a gate on one
side only is read correctly.

Wrapper proofs
--------------

The proof runs SymbiYosys with a free clock (``multiclock on``), so that the
gate's latch sees real edges and glitches of the enable. The inputs are free,
with one assumption, sampled at every rising edge of the ungated clock: a
selected edge has ``clock_enable`` or ``test_enable`` high. The memories start
equal. Two properties are proved: the memory contents are equal at all times,
and after every selected edge the read data are equal. Read data after a
deselected edge is left free on the released side (the model's X) and held on
the gated side when the gate stayed closed.

The proof copies differ from the RTL in two ways. The model's branches for
unknown controls and addresses are dropped, because with two-state inputs they
are never taken (they gave the memory a write port per word and the proof ran
for 20 minutes). The memory has 4 words, with the address held below 4. The
wrapper and the gate never look at the address or the data, and every word has
the same next-state and read formula with its own index, so a proof for 4
words stands for each word of the full memory. At 16 words the same proofs
passed in 64 s, 291 s and 67 s. The full depth as flip-flops needed 6 GB in the
front end and was stopped.

Without the assumption the proof fails at ``read_data`` in step 1, so the
assumption is what carries it. That assumption is what the block proof's view
checks at the macro selects.

Refute cases
------------

``tests/cases/lp_equiv/late_macro_gate.py`` feeds each wrapper's gate from a
register of ``clock_enable`` that starts open. All three wrappers are refuted
at ``read_data`` in step 3: the first selected edge after the enable rises is
lost.

``tests/cases/lp_equiv/late_bank_gate.py`` feeds the enable of
``u_regs.u_read_gate`` (the bank next to ``ahb_hrdata``) through a register on
``fabric_clk``. The proof, on the view of that netlist, is refuted at
``ahb_hrdata[0]`` in frame 2.

Macro gates open on selected edges
----------------------------------

This part stays undecided. With both resets named and held for four cycles,
the checker used its 900 s on the search for a relation between the registers
and compared no point. The claim rests on the lane control (a table's gate is
open for the whole pass or sort in which its select can rise), the staging and
stack fill and drain states, and the output buffer's queue, none of which the
checker relates by itself. Every gated wrapper carries a simulation assertion
that a selected edge has its gate open (``selected_edge_clocked``), so the
testbench checks this claim on every cycle of every RTL run, and the
testbench on the final netlist checks the ports beside it. The target
``lp-equiv-gates`` fails until the claim is proved.

What was not checked
--------------------

- The block proof covers functional mode only (``scan_en`` and ``test_mode``
  held low, scan outputs dropped). The wrapper proofs leave ``test_enable``
  free, so a gate opened by the test enable alone is covered there.
- The wrapper proofs are two-state and use 4-word copies of the macro models.
  The model's handling of unknown controls is not part of them.
- In the block proof the macros' read data is one free input shared by both
  sides, so the proof does not show that read data after a deselected edge
  (X in the released model, a held word behind a closed gate) never reaches
  the ports. That rests on the flags that a selected read sets. A view with
  ``--zero-deselected-reads``, which gives the design zero after a deselected
  edge against any value in the released RTL, ended undecided (250 s, no
  relation between the registers), and again from reset (600 s). These are
  left to the testbench.
- The layout settings of the revision changed while these runs were made
  (``flow/config_lp``), so each make run rebuilt the stitched netlist first.
  Each proof ran on the netlist that its own make run wrote.
- The view is made by a script from the pre-tree netlist. It refuses a gate
  whose output has any load other than one macro clock pin or flip-flop clock
  pins, so a netlist with the macro's clock buffer after the tree is not
  accepted as it stands.
- Refute case (b) uses a bank on ``fabric_clk``. No bank gate near a
  ``core_clk`` port was delayed.
