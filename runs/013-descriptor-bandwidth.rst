Descriptor bandwidth and the controller's timing
================================================

The testbench runs one_class and rotate failed in the first full pass (runs 10 to 12):
one class of one-cell frames left 1,155 of 1,500 cells in 1,500 cycles, and a NACK behind
its class's ACKs started its replay after 21 cycles. Commit 1e5bed7 spread a class's
descriptors over all eight SRAMs, gave each SRAM its own write register, kept more lengths
in the read sequencer with a spare lane for refused lookups, and let a NACK read the next
five lengths and overtake its class's ACKs. All twelve runs passed, but the comparisons of
the NACK's sequence number sat on the path from ``ack_data`` to the SRAMs' address
registers, and the controller placed at -176.6 ps (run 13). Without the overtaking NACK
(commit e88e59d) the controller reached -43.3 ps after routing (run 14), with one_class
starting its replay after 17 cycles. Commit 5aad8fa brought the NACK back with a
registered latest sequence per class, so that its comparison only feeds registers, and
let the write registers load whenever a write may go to their SRAM; the controller placed
at -31.2 ps (run 15). Commit a04ea7e took each SRAM's write, enable and address from
registers, leaving only its own read as a late input, and placed at -13.5 ps (run 16).

Run 16 routed at -20.8 ps with 33.9% SLVT cells, which the final stage refuses. Commit
5e45ef7 added a swap of SLVT cells with at least 25 ps of setup slack to LVT in the ECO,
which brought the share to 30.0% at -21.2 ps (run 17). The worst paths are again the link
loop from ``sl_lk_rdata`` into the link ports, now across a controller of 373.7 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells at synthesis
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Worst paths
   * - 13
     - 1e5bed7
     - not read
     - -176.6
     - not routed
     - ``ack_data`` through the NACK's comparisons into the sequencer's lookup tracking
   * - 14
     - e88e59d
     - not read
     - -62.7
     - -43.3
     - ``ack_data`` into the descriptor SRAMs' write clock gates
   * - 15
     - 5aad8fa
     - not read
     - -31.2
     - not routed
     - ``sl_lk_rdata`` into the link ports, ``ack_data`` into the SRAMs' enables
   * - 16
     - a04ea7e
     - 45,994
     - -13.5
     - -20.8
     - ``sl_lk_rdata`` into the link ports
   * - 17
     - 5e45ef7
     - 45,994
     - -13.5
     - -21.2
     - ``sl_lk_rdata`` into the link ports

The controller grew from 37,101 cells at synthesis (run 11) to 45,994, and from 44,769
to 58,424 cells after routing.

The placement density changes where the link ports stand. Trial runs of the flow, whose
settings were not kept, placed the controller of run 11 at other target densities. At 0.7
instead of 0.6 the address registers of link ports 0 and 1 moved 11 to 15 um towards slice 0's
pins, and a timing-only sign-off of that layout read +5.7 ps where run 11 read -9.0 ps. After detailed routing the flow read +1.5 ps at 0.6, -0.2 ps at 0.65, +14.0 ps at 0.7,
+16.7 ps at 0.75 (32.5% SLVT, over the limit) and -15.7 ps at 0.8, so the effect is not steady.
On the controller of run 17 a density of 0.7 routed at -17.3 ps with 35.2% SLVT cells, which the
ECO's swap could not bring down without losing setup, so the controller keeps 0.6.
