Full load in every cycle
========================

Release 1.0 lost slots at full load in three known ways (run record "Lost slots at full load").
The specification's sections Admission, Egress and Rate at full load now plan to remove each at
its cause: a start permission in place of reserved grants, a bank path of 5 slots, a line of 4
cells that opens at every short commit, at a cut and behind a lag, two kept NACK slots, and
cuts that wait for their length. A review of that plan from the requirements alone found five
more cases (design review, R35 to R39), and the testbench got a directed rate run for each
(tests guide, Rate runs). Runs 88 to 93 judged the changes at placement and in routed trials of
the controller, whose read decision every egress change touches.

Placement
---------

Runs 88 and 89 placed the controller and the top at SS with scan, clock gates, derates and
uncertainty, on commit 2924acd, which holds the start permission, the kept slots, the bank
path, the line of 4 and the cut rests. The controller's worst path at placement runs from
``ack_data`` into the acknowledge engine, which none of the changes touches, and misses by
3.5 ps on one endpoint. None of the sequencer's new registers (frame choice, lag, line) is among
its 100 worst endpoints. The top meets 0.980 ns by 60.1 ps, and its line's data paths into the
east output register have over 145 ps in hand.

.. list-table:: Placement at 0.980 ns, SS, ideal clocks
   :header-rows: 1

   * - Level (run)
     - Worst slack
     - Logic cells
     - SLVT
   * - replay_ctrl (88)
     - -3.5 ps (``ack_data[1]`` to ``u_ack.drop_flags``)
     - 59,668
     - 27.9%
   * - tridacna_rb (89)
     - +60.1 ps
     - 15,527
     - 0.7%

Routed trials and the B0 gap
----------------------------

Routed trials of every level on the same commit met 0.980 ns by the flow's own timing (run 90),
but the controller's three B0 rounds started 28.2 ps short and stopped 18.6 ps short, on paths
from the bypassed frame's state and the reading class's one-hot copy through the read
decision into the send positions and the cached lengths. The flow's repairs keep 10 ps of
setup. With 20 ps kept (run 91), the controller meets 0.980 ns by 18.6 ps at 28.0% SLVT, its B0
rounds start 18.4 ps short and close, touching 806 cells (1.29%). A higher SLVT target of 30%
instead left A0 0.01 ps short and B0 24.3 ps short, and was not taken. Run 91's setting is in
``flow/replay_ctrl/config.mk``, and its layouts are those of the netlist freeze.

.. list-table:: Controller trials, routed, by the flow's timing
   :header-rows: 1

   * - Run
     - RTL
     - Setting
     - A0 final setup
     - B0 start / end of three rounds
     - Touched
   * - 90
     - 2924acd
     - 10 ps kept
     - +0.2 ps
     - -28.2 / -18.6 ps
     - 1,697
   * - 91
     - 2924acd
     - 20 ps kept
     - +18.6 ps
     - -18.4 ps / met
     - 806
   * - 92
     - 045555c (trial merge with read-ahead into a second class, the early rewind of the
       bypassed class and the cut of a lagged frame)
     - 20 ps kept
     - +5.9 ps
     - -32.2 / -30.8 ps
     - not counted
   * - 93
     - 4f36103 (the cut of a lagged frame and the line entry after an empty commit slot
       behind a lag)
     - 20 ps kept
     - global routing -178.7 ps, a quarter of the die over its routing capacity
     - not run
     - none

Run 92's worst B0 paths run from the bypassed class and the send positions into the cached
lengths through about 33 gates, where the early rewind's class masks and position changes
join the read decision. Run 93 placed 31.5 ps short on the acknowledge engine's input paths,
and its global routing found a quarter of the die asking for more tracks than detailed
routing can fill, near (204, 43) um. The same run at 4 threads and at a placement density of
0.55 gave the same global routing slack. Its RTL differs from 2924acd only in 47 lines of the
sequencer's cut logic, so the netlist's structure, not the added logic, moved the placement.
Neither cause was worked out further, and both changes were taken out of the netlist. Their
commits stay in the history, and the branch of the read-ahead changes keeps them.

What the netlist gains
----------------------

On the netlist of 2924acd's RTL the twelve runs pass, the workload sweep passes on all 21 seeds
(11 failed on release 1.0), and 8 of the 12 rate runs pass. The four that miss are the cases
whose fixes runs 92 and 93 took out (design review, R36 to R39).

.. list-table:: Rate runs, release 1.0 against this netlist
   :header-rows: 1

   * - Run
     - Release 1.0
     - This netlist
   * - rate_readahead
     - 395 of 400
     - 400 of 400
   * - rate_fill
     - 105 of 200 taken
     - 200 of 200
   * - rate_rewind
     - 196 of 200
     - 200 of 200
   * - rate_nack_busy, rate_two_frames, rewind_lag, rate_rewind_moved
     - pass, pass, pass, 195 of 200
     - pass
   * - rewind_kept
     - 6 cycles against 5
     - 2 cycles
   * - rate_one_class, rate_two_classes
     - 195 and 196 of 200
     - unchanged, listed misses
   * - rate_pause
     - 195 of 200 (first window)
     - first window passes, the window behind a lag of 2 sends 198 of 200, listed miss
   * - express_lag
     - 66 cycles against 18
     - unchanged, listed miss

What was not checked
--------------------

Runs 88 to 93 time each level by the flow's own timing, not the sign-off's. The controller's
trials were routed alone, with the bank slice of the same commit. No trial measured power or IR
drop. Runs 92 and 93 did not count their touched cells, and the causes of their timing were not
traced to the RTL net by net.
