Third full pass and the B0 rounds
=================================

Runs 35 to 41 took every level through a whole ``signoff run`` at 0.980 ns on the RTL round
that followed the second full pass (design review, R24 to R29): the kept tail pair of a class,
the read track's chase at a cut, the waiting rewind's NACK lengths, INJECT's word and code-bit
position, the hardware check of the link words' parity, and the bench phases for the top's
mutants. Netlist freeze is at commit d5b161a, the last change to the RTL, constraints and
flow; later commits change only the testbench's run lengths, the B0 stage and records. Runs 42
to 45 are the B0 sign-off runs at 0.941 ns on the ECO rounds of those layouts. Each run was
made in the main checkout with ``--record``; excerpts are in ``035-signoff/``.

What changed before the layouts
-------------------------------

Flat timing of the layouts of runs 19 and 22 showed that the port budgets gave the top and
the channel more of the period than they use (constraints guide, Port budgets). The
controller's ACK/NACK word and ingress cell now get 75% of the period inside the controller
(30% outside before), the link read data is shared 42%, 5% and 53% between slice, channel
and controller (40%, 15% and 45%), and the write bus between slices 45%, 10% and 45% (70%,
10% and 20%). At placement the controller went from -44.0 ps on the ACK inputs to met, at
the price of 32.6% SLVT, which the ECO stage then brings back to 28.0% in batches that halve
when a batch costs setup (one batch of 2,000 ended the recovery at 33.9% before).

The top's hold repair pads only the ends that miss (run 27), and the controller does the same
with 5 ps at the SRAM pins. The partitions keep the outline of the RTL freeze, which the
sign-off's area goal holds: the bank slice at 89.9 x 170.6 um, the controller at the height
that the goal allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
     - What it showed
   * - 35
     - bank_slice
     - ef495fe
     - SIGNOFF FAIL
     - goals: die 15,563 um2 against 15,500, because the floorplan sized the width for the
       INJECT logic at 52%; the outline of the RTL freeze was then fixed in the floorplan
   * - 36
     - replay_ctrl
     - ef495fe
     - stopped after slack
     - hold -1.2 ps at FF on two scan ends (``g_desc[4]`` to ``g_desc[0]`` write pins),
       which the flow's 5 ps margin read as met; die 19,546 um2 against 19,300
   * - 37
     - replay_ctrl
     - 1153608
     - flow only
     - the core height of the RTL freeze (48.6 um, 51.2% utilization) left the ACK paths
       165 ps short at global routing (no overflow, but detoured); 49.14 um, the most that the
       area goal allows, met
   * - 38
     - bank_slice
     - 1153608
     - SIGNOFF FAIL
     - hold -0.7 ps at FF from ``dw_inject[1]`` into the check SRAM, after the flow's 5 ps;
       the bank slice's ECO now keeps 8 ps
   * - 39
     - bank_slice
     - d5b161a
     - SIGNOFF PASS, 28 passed
     - none
   * - 40
     - replay_ctrl
     - d5b161a
     - SIGNOFF PASS, 28 passed
     - none
   * - 41
     - tridacna_rb
     - d5b161a
     - SIGNOFF OPEN, 28 passed
     - ir: 5.06% on VDD and 3.80% on VSS at the controller by the command's one-node model
       (a ``tool:`` row; ``check-ir`` reads 1.57% and 1.69%)
   * - 42
     - bank_slice (B0)
     - d5b161a, rounds of 6c3be40
     - SIGNOFF FAIL, 28 passed
     - slack: hold -0.5 ps at FF on one end, ``dw_inject[0]`` into the check SRAM
   * - 43
     - replay_ctrl (B0)
     - d5b161a, rounds of 6c3be40
     - SIGNOFF OPEN, 28 passed
     - slack: setup -5.5 ps at SS on 6 ends, ``ack_data`` into the sequencer
   * - 45
     - bank_slice (B0)
     - d5b161a, rounds of 6c3be40
     - SIGNOFF OPEN, 28 passed
     - slack: the same hold end as run 42, now under its pending rows
   * - 44
     - tridacna_rb (B0)
     - d5b161a, rounds of 6c3be40
     - SIGNOFF OPEN, 26 passed
     - ir (5.22% and 3.92% by the one-node model, a ``tool:`` row), frozen and goals (``tool:``
       rows: the top needs no change), levels (runs 42 and 43)

A0 timing by mode and corner
----------------------------

Worst slack in ps from the sign-off's own timing, with extracted parasitics and 5% OCV.
Shift and capture run at 5.0 ns. The setup figures at FF and in the test modes of runs 39 and 40
are those of their ``report.json``, which a clean checkout's ``make signoff`` gave again to the
last digit (run record "B0 closure"); an earlier version of this table had other figures there.
Run 41 judged an older layout of the top than the one that its inputs name and that the
committed files build (run record "B0 closure"); run 52 is the sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Setup shift, capture SS
     - Hold shift, capture FF
   * - bank_slice (39)
     - +15.9 / +74.3
     - +24.0 / +0.05
     - +854.7, +854.7
     - +0.05, +0.05
   * - replay_ctrl (40)
     - +11.8 / +124.2
     - +12.5 / +3.5
     - +1,245.1, +1,245.1
     - +3.5, +3.5
   * - tridacna_rb (41; run 52: +53.4 / +227.4, +32.6 / +7.0)
     - +106.2 / +244.7
     - +31.7 / +5.0
     - +1,821.4, +1,821.4
     - +5.0, +5.0

.. list-table:: A0 layouts
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed cells
     - SLVT
     - Power at TT
     - Static drop
   * - bank_slice
     - 89.9 x 170.6 (15,342 um2)
     - 15,407
     - 14.4%
     - 32.9 mW
     - 0.89%
   * - replay_ctrl
     - 375.9 x 51.3 (19,283 um2)
     - 60,501
     - 28.0%
     - 45.4 mW
     - 0.46%
   * - tridacna_rb
     - 517.4 x 235.2 (121,684 um2)
     - 18,497 (run 41's earlier layout; 18,615 in run 52)
     - 0.3%
     - 185.9 mW (whole design)
     - 5.06% and 3.80% by the command's model, 1.57% and 1.69% by ``check-ir``

The bank slice meets hold at FF by 0.05 ps on the inject input into the check SRAM, the end
that run 38 missed by 0.7 ps. Its hold repair pads that SRAM pin against 23 ps of hold
uncertainty, and the flow's timing still reads the end 5 to 8 ps better than sign-off does.
The controller keeps 3.5 ps on its scan ends (run 36 missed them by 1.2 ps with the flow's
5 ps).

B0 rounds
---------

``make eco-b0`` ran three rounds on each level's routed A0 database, each aiming 25 ps past
0.941 ns with 8 ps of hold. On the netlist-freeze layouts a fourth round and a 10 ps aim
both ended about 2 ps short on the same port paths, and a round at 10 ps failed the bank
slice's extraction (RCX-0577). The lists of touched instances are in ``eco/touched/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 0.941 ns before (flow)
     - After three rounds (flow)
     - Touched (resized, swapped, added, moved)
     - Share of netlist freeze
     - SLVT after
   * - bank_slice
     - -20.0 ps, -0.376 ns
     - met
     - 343 (118, 206, 1, 47)
     - 2.23% of 15,407
     - 14.7%
   * - replay_ctrl
     - -25.5 ps, -0.593 ns
     - -10.0 ps, -0.025 ns
     - 105 (30, 73, 2, 9)
     - 0.17% of 60,501
     - 28.1%
   * - tridacna_rb
     - met
     - met
     - 0
     - 0%
     - 0.3%

The bank slice's B0 run (42) meets setup by 18.8 ps and misses hold at FF by 0.5 ps on the
inject input into the check SRAM. The pending rows for that end were written after the run, so its verdict
reads SIGNOFF FAIL. Run 45 repeated it on the same layout with the rows in place and reads
SIGNOFF OPEN, 28 passed, open on slack alone. A round resized a cell on that path, and the rounds mend
hold only where the flow's own timing sees it fall, which reads that SRAM input 5 to 8 ps
better than sign-off does. The controller's worst B0 paths run from ``ack_data`` through
about 20 gates, all SLVT already, into the sequencer's flight depth, the ACK engine and the
descriptor ports, so no swap or sizing within a round shortens them.

.. list-table:: B0 sign-off, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Touched (sign-off's count, goal)
     - Power at TT
   * - bank_slice (42)
     - +18.8 / +146.5
     - +24.0 / -0.5
     - 371 (at most 462)
     - 33.9 mW
   * - replay_ctrl (43)
     - -5.5 / +179.3
     - +12.0 / +3.3
     - 111 (at most 1,815)
     - 46.9 mW
   * - tridacna_rb (44)
     - +88.6 / +227.1
     - +31.7 / +5.0
     - 0 (the frozen check stops on an unchanged top)
     - 191.7 mW (whole design)

The sign-off's count of touched cells counts a cell that was both resized and moved twice,
so it reads more than ``eco/count_touched.py`` for the bank slice (371 against 343) and the
same order for the controller. The B0 gap of the A0 layouts, from ``make b0-gap`` on runs 39
to 41, was -6.1 ps at the bank slice (its write data and inject inputs into the SRAMs), -22.4 ps
at the controller (``ack_data`` into the ACK engine, the read sequencer's lookups), +81.8 ps at
the top and -13.3 ps flat (the controller's sequencer and the slices' check SRAM inputs).
Flat timing of the B0 layouts (``make check-flat FLAT_RUNS=build/signoff_b0 FLAT_MODES="b0/func
shift capture"``) misses setup at SS in ``b0/func`` by 0.7 ps on the controller's read
sequencer lengths (``u_sequencer.length_value``), which the controller's own run meets, and
meets hold by 3.2 ps at FF; the test modes meet. Flat timing of the A0 layouts passes in
every mode: setup +25.7 ps at SS in ``func``, hold +3.3 ps at FF.

What stays open
---------------

* The top's static drop reads 5.06% on VDD and 3.80% on VSS by the command's one-node
  model of each partition (a ``tool:`` row); ``check-ir`` reads 1.57% and 1.69%.
* B0: the controller's six ACK ends (-5.5 ps) and the bank slice's inject input into its
  check SRAM (hold -0.5 ps at FF). Three sets of rounds (two aiming 10 ps, four aiming 10 ps,
  three aiming 25 ps) left the controller's ACK paths 2 to 10 ps short by the flow's timing,
  since their gates are all SLVT already. The bank slice's hold end needs the rounds to mend
  ends that sign-off reads worse than the flow, which they do not.
* The top's B0 ``frozen`` check and touched-cell goal stop on a layout that equals its start
  (``tool:`` rows); ``eco/count_touched.py`` counts 0 touched cells.
* ``targets``: placed cells over the corrected plan at the bank slice (15,407 against 12,000),
  the top (18,615 against 18,590) and the whole design (140,744 against 134,750).
* ``check-workload-seeds`` fails on 11 of 21 seeds (tests/README.rst, Known misses).
* Not run: the controller's own timing with the top's actual ACK arrival at B0 (the 25%
  share is derived at A0 and holds 3 ps at B0 for ``ack_data``), and any attempt at the
  2-cell bypass line that the workload's remaining losses need.
