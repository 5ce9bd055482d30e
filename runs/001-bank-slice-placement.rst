Bank slice placement
====================

The first placement of ``bank_slice`` (6,316 cells at synthesis, 52% utilization on an
89.9 x 170.6 um outline) ended with a WNS of -42.3 ps. Every failing endpoint was a
``rd_out_*`` output. The read stream is registered at the slice's east edge, but the
output budget left only 20% of the period inside the slice, and the ports had no buffers
sized for the 5 fF load and the long M6 route to the pin.

The placement stage now repairs setup after ``repair_design`` and before legalization.
The same netlist then placed with a worst slack of +62.6 ps and no failing endpoint.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst slack (ps)
     - Placed cells
   * - without setup repair
     - -42.3
     - -42.3
     - not kept
   * - with setup repair
     - 0
     - +62.6
     - 7,194

After the write bus valid got its own budget (commit 05577f6), the worst slack read
+42.5 ps on the same RTL. The cause of the 20 ps difference was not traced.
