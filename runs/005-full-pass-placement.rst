Every level placed at 2b75683
=============================

After the controller's restructuring, every level was taken from a clean build folder
through placement and abstracts at commit 2b75683 (``make place`` and ``make abstract``
for ``bank_slice``, ``replay_ctrl`` and then ``tridacna_rb``, 8 threads).

The controller had failed placement by 312.7 ps (run 4). Its acknowledge loop and ingress
datapath now exist once instead of once a class, the sequencer picks its next frame from
registered one-hot state, the eight descriptor SRAMs share one write buffer, and the
per-class sequence fields are 8 bits wide. Synthesis fell from 45,805 to 36,840 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cells placed
     - WNS (ps)
     - TNS (ns)
     - Worst slack (ps)
     - Utilization
     - SLVT placed
     - Die (um)
   * - bank_slice
     - 6,316
     - 7,204
     - 0
     - 0
     - +42.5
     - 53.8%
     - 12.1%
     - 89.9 x 170.6
   * - replay_ctrl
     - 36,832
     - 42,570
     - -35.4
     - -4.44
     - -35.4
     - 55.8%
     - 19.7%
     - 360.2 x 45.9
   * - tridacna_rb
     - 7,500
     - 9,041
     - 0
     - 0
     - +130.9
     - 69.7%
     - 0.5%
     - 505.5 x 229.8

Cell counts leave out taps and endcaps (2,366, 1,564 and 5,184). The controller's
remaining misses are the link chase, from ``sl_lk_rdata`` through the decode of the
landing pair's slice bits into the same cycle's link request (about -35 ps, of which some
100 ps is buffering at the input), the sequencer's window write-back and the walkers'
pending state (about -20 ps each). All are within the 49 ps, 5% of the period, that
placement is allowed to miss before the clock tree. Run-to-run noise between small RTL
changes was about 30 ps.

With the smaller controller view the top's worst slack rose from +9.0 to +130.9 ps. The
whole design places 80,427 cells (four slices, the controller and the top's own), short
of the 112,000 planned, with ``CLASSES`` already at its largest value of 8.

Nothing was routed. Hold, overflow and DRC are not measured yet.
