Error injection at every code bit
=================================

The bank slice caught 19 of its 30 drawn mutants in run 18, against 26 needed. The survivors
sat in the SEC-DED corrector, which the testbench reached only through INJECT, and INJECT
inverted only data bits 0 and 1 of word 0 of a cell. Commit 38c9743 gave INJECT a word
(WORD) and a code bit (BIT, data and check bits), which the register file sends to every
slice, while the error's kind still travels with the write request through the controller.
Commit bf68c55 made the ecc run store a single-bit and a double-bit error at each of the 72
code bits of each of the 8 words, each in four cells that the bank choice spreads over the
slices, and read every one back from its bank.

Run 24 took the bank slice of commit 38c9743 through the flow to GDS (``make gds
LEVEL=bank_slice THREADS=4``, 51 s). The same flow on commit 4020780, the RTL before the
change, gives the figures in the first column. The position decoder and the 576 exclusive-OR
gates of the write stage add about 800 cells at synthesis and 10 registers. By the flow's
timing of the routed slice, the new paths keep their slack: from ``dw_inject`` to the SRAMs'
write data +12.3 ps at the slow corner, from the position pins to their registers +69.2 ps,
and from those registers to the SRAMs +84.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, final stage)
     - Commit 4020780
     - Commit 38c9743 (run 24)
   * - Cells at synthesis
     - 6,322
     - 7,117
   * - Registers
     - 1,607
     - 1,617
   * - Cells after routing
     - 12,918
     - 13,329
   * - Worst setup slack, slow
     - +0.30 ps
     - +0.17 ps
   * - Worst hold slack, fast
     - +2.70 ps
     - -0.34 ps
   * - Router violations
     - 0
     - 0

The hold miss is on the write bus inputs (``wr_in_data[22]`` and ``wr_in_data[47]`` into
``u_write.write_data``), which the layout flow's guide (section Results) names as the
slice's closest paths, because the data's clock gate delivers its clock later than the
registers' mean. The new logic moved the placement, and the ECO mended one of these ends with
a buffer where it mended 65 before. The flow's final report reads:

.. code-block:: text

   Startpoint: wr_in_data[22] (input port clocked by clk)
   Endpoint: u_write.write_data[22]$_DFF_P_
     130.58 ^ u_write.write_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     146.28   data required time
    -145.94   data arrival time
      -0.34   slack (VIOLATED)

Run 25 was the mutants check alone on commit bf68c55, from the checkout's root:
``signoff run signoff/bank_slice.toml --only mutants --out build/sig_mutants -j 4`` (84 s).
It caught all 30 mutants of the draw over all modules and 17 of the 20 in control logic
(14 needed), and failed only on the pending row ``bank_slice:mutants``, under which nothing
failed any more, so the row was removed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 18
     - Run 25
     - Needed
   * - all modules
     - 19 of 30
     - 30 of 30
     - 26
   * - control logic
     - passed, figure not kept
     - 17 of 20
     - 14

The three survivors in control logic cannot be told apart at the ports within the
specification. One holds ``scan_en`` at 0 in the clock gates' test enable, which only a scan
mode reaches, and the testbench keeps ``scan_en`` low as normal operation requires. The
other two drop the reset of ``u_read.load_valid`` and ``u_read.rd_out_error``, which follow
the controller's read request and the reset read stream within two cycles, so a core reset
of the specified 4 cycles clears them.

Run 26 was the top's mutants check alone on commit bf68c55, ``signoff run
signoff/tridacna_rb.toml --only mutants --out build/sig_mutants_top -j 4`` (612 s). It
caught 25 of the 30 mutants drawn over the whole design, one more than run 22, because the
survivor in a slice's corrector is now caught, and 17 of 20 in control logic. The five
survivors of the first draw are the controller's that run 22 also left, so the row
``tridacna_rb:mutants`` stays open with the new figure.

On the same RTL the bank slice's design, bench and coverage checks (``--only
design,bench,coverage``), its early run on the placed DEF with the floorplan check, and the
equivalence of its scan-stitched netlist with the RTL (``make equiv LEVEL=bank_slice``) pass.
No whole sign-off run was made on the new RTL, so the bank slice's sign-off timing,
gate-level simulation and layout checks are not judged. The top was not laid out again, and
the controller did not change.
