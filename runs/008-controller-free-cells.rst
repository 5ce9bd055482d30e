Controller after the free-cell count
====================================

Commit 98227b0 added the controller's ``free_cells`` output, a fourth version of the
sequencer's next-frame choice for a cut frame that resumes after a one-cell express
frame, and reset qualifiers on the assertions. The controller grew from 36,832 to 36,983
cells at synthesis and from 42,570 to 42,965 placed, and its placement WNS went from
-35.4 ps (run 6) to -78.5 ps, with a TNS of -37.6 ns.

The new worst paths are not in the changed logic. They start at a class's
``desc_limit_q`` register and run 33 cells, through the subtraction and compare that
choose the next length lookup, into the descriptor SRAMs' address registers
(``g_desc[5].u_port.sram_addr[5]``, -78.5 ps), and from the link read data into the link
port's read address (``g_link[0].u_port.read_addr``, about -65 ps). Both were within
about 30 ps of failing in run 6, and placement moves them by that much between small
changes of the netlist. The length-lookup choice needs a register stage. A registered
choice was tried before and cut the one-cell-frame rate by a fifth, so it needs a
lookahead of one more frame to keep that rate.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Cells placed
     - WNS (ps)
     - TNS (ns)
   * - 6 (2b75683)
     - 36,832
     - 42,570
     - -35.4
     - -4.44
   * - 8 (98227b0)
     - 36,983
     - 42,965
     - -78.5
     - -37.6

The top placed with the new controller view at WNS 0 and a worst slack of +39.3 ps
(run 9).
