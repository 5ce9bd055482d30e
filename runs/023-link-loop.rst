The controller's link loop
==========================

The controller missed setup at the slow corner by 27.0 ps on 96 ends in sign-off (run 19),
and by 21.2 ps in the flow, on the link loop from the slices' link words (``sl_lk_rdata``)
into the link ports' address registers. The routed database of run 19 shows why. Every
register of the four link ports stands at the east end, between x = 296 and 338 um, where
the walkers and the sequencer are. The address registers of ports 0 and 1 therefore drive
their slices' pins at x = 54 and 149 um, 250 and 170 um away, and the word from slice 0
crosses 250 um to reach them. The registers that capture the word are clocked 44 ps
before the mean arrival, and the cts stage cannot clock them later, because their own
paths to the pins keep too little slack. The worst path at 0.980 ns::

    539.00  797.67 ^ input external delay
     20.10  823.85 ^ input8619/Y (BUFx12f_ASAP7_75t_SL)
     ... four INVx11 repeaters across the controller, then eight gates
      0.10 1166.29 ^ g_link[1].u_port.lk_addr[6]$_DFF_P_/D (SDFHx3_ASAP7_75t_SL)
                                -21.20   slack (VIOLATED)

Placement of the link ports
---------------------------

Regions over each slice's link pins were tried at placement only, from the same netlist,
and none was kept. The pins and instances were found by query (``g_link[k].u_port`` and
the ``sl_lk_*`` bits of each slice), and each region took its port's registers and the
gates that feed only them.

.. list-table:: Placement (estimate, ideal clocks)
   :header-rows: 1

   * - Try
     - WNS (ps)
     - What set it
   * - run 19, no regions
     - -13.5
     - ``ack_data`` into the ACK engine
   * - every register of a port in a region 48 um wide
     - -212.1
     - the walkers' grants, which pass each port's queue state, now go to all four slices and back
   * - pin registers, address copy and their selection
     - -130.8
     - the word goes east to the shared landing decode and back to port 0
   * - the same with the registers that choose the read word
     - -181.6
     - as above
   * - shared selection gates copied once for each port, two rounds (308 copies)
     - -143.3
     - the join of the four slices' words stands at x = 90 um, so slice 3's word goes there and back
   * - four rounds (544 copies)
     - -119.5
     - the ACK engine and sequencer: the four regions took 4,760 um2, and the rest of the
       level was placed at 69% density
   * - the same with regions sized for 40% density
     - -133.0
     - ``ack_valid`` into the descriptor ports; the link loop stays at -104 ps, because
       placement rebuilt the joined landing decode at x = 87 um

Each slice's word must still reach all four ports, so the longest leg stays about 290 um
wherever the ports stand. Where the join of the four words is not also held to the middle
of the level, placement takes the path there and back. Once the link loop misses by more
than a tenth of the period, repair gives up on the whole clock, and the other paths miss
too. A buffered trunk on M5 and M6 for the joined word and a region for the join were
not tried.

Budgets
-------

The wire between a slice and the controller is the 10.8 um channel straight up, which the
old 15% share far exceeded. The slice's link word needs 387 ps from its clock reference,
39.5% of 0.980 ns and 41.1% of 0.941 ns, because its link SRAM is clocked about 80 ps after
the slice's mean arrival. The shares became 42% for the slice, 5% for the channel and 53%
for the controller (commit e0c3211, derived in the constraints guide). The table times the
routed databases of runs 18 and 19 again with the new budgets. Neither level was rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (55% and 60% outside)
     - After (47% and 58% outside)
   * - Controller WNS at 0.980 ns, flow's timer
     - -21.2 ps
     - -11.8 ps (``ack_valid`` into ``u_sequencer.flight_depth``, 3 ends)
   * - Controller TNS at 0.980 ns
     - -537 ps
     - -33 ps
   * - Controller link ends under 0 at 0.980 ns
     - 96 in sign-off
     - 0
   * - Controller WNS at 0.941 ns
     - -39.1 ps
     - -39.1 ps
   * - Controller TNS at 0.941 ns
     - -7.81 ns
     - -6.69 ns
   * - Controller hold at FF
     - +8.2 ps
     - +8.2 ps
   * - Controller cells, SLVT
     - 58,424, 30.0%
     - unchanged
   * - Slice ``lk_rdata`` slack at 0.980 and 0.941 ns
     - +5.4 and -10.2 ps
     - +25.0 and +8.6 ps

At 0.941 ns the controller's worst ends are no longer on the link words. In the flow's
timer they are ``ack_valid`` into the sequencer's flight depth (-39.1 ps), the descriptor
SRAMs into the sequencer's unsent queue (-34.3 ps), the walkers' counts into the link
ports' address, head and count registers (-32.5 ps) and ``ing_valid`` into the
sequencer's second chase (-32.5 ps). These are the paths that the B0 rounds must take on.
The repairs keep 10 ps of setup in hand, so every class within 10 ps of the clock at
0.980 ns misses at 0.941 ns. A larger margin in the repair stages, with the ECO's SLVT
recovery kept above it, was written but not run, and is not part of this record.

Not checked
-----------

The levels were not rebuilt with the new budgets, so the figures above rest on the old
layouts. The whole design was not timed flat again. At 0.941 ns the bank slice misses by
20.9 ps on its SRAM inputs (``u_check.u_macro/wd_in``), which the link budget does not
touch.

Sign-off's timing of the controller with the new budgets (``signoff run
signoff/replay_ctrl.toml --only slack,electrical``, on the final DEF of run 19) misses setup
at SS in ``func`` by 12.9 ps on 4 ends, none of them on the link loop: ``ing_valid`` into
``u_sequencer.chase2_live`` (-12.9 ps) and ``ack_valid`` into
``u_sequencer.flight_depth`` (-8.4 and -3.0 ps). Hold meets by 8.2 ps at FF. The verdict of
the electrical checks was not read, because the run had not ended when this was written.
