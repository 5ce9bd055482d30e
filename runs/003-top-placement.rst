Top placement
=============

The first placement of ``tridacna_rb`` with the partitions' slow views ended at a WNS of
-439 ps. The failing paths ran from the ACK input register and the core reset synchronizer
in the west strip to the controller's pins in the middle of the die, and from the top's
scan ports on the north edge to chains far away.

Four floorplan changes followed: the ACK/NACK and ``rst_n`` pins moved to the middle of
the north edge, with the ACK register and the reset synchronizer in the clock channel
beside the controller's south-edge pins; the partitions' scan ports moved above the
partitions' own scan pins, and the top's own chain ports above their chains; and the
partitions were put on a grid of 0.048 x 0.192 um, so that facing pins share a track.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst slack (ps)
     - Worst path
   * - first floorplan
     - -439
     - -439
     - ACK register to the controller
   * - after the four changes
     - 0
     - +9.0
     - ``ack_data_q[16]`` to ``u_ctrl/ack_data[16]``

The die is 516.8 x 234.9 um (2.2:1), the slice channels 5.4 um and the clock channel
10.8 um. The remaining worst path spends 61 ps in the top's wire, and the controller's
view needs about 880 ps inside, more than its 70% share. That view came from a
controller that misses its own timing (run 4), so this figure will move.
