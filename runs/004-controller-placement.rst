Controller placement
====================

The controller RTL part way through its restructuring (45,805 cells at synthesis) placed
on a 375.9 x 51.0 um outline, wider and taller than the plan's 46 um because its area at
50% utilization does not fit over the middle slices. Placement ended at a WNS of
-312.7 ps and a TNS of -609.9 ns, with 54,283 placed cells and 56.5% utilization.

The worst paths run 30 or more gates from the read sequencer and the ACK engine into the
descriptor SRAMs' address pins, and from ``sl_lk_rdata``. Their wires are short, so the
RTL, not the floorplan, limits them. Placement cannot close them, and the restructuring
of the RTL continues.
