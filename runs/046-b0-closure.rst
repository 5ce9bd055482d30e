B0 closure
==========

Runs 46 to 48 are the B0 sign-off runs at 0.941 ns on new ECO rounds of the netlist-freeze
layouts (commit d5b161a), made in the main checkout at commit d20fa40 with ``--record``;
excerpts are in ``046-signoff/``. Runs 49 to 51 are the A0 sign-off runs of a clean checkout,
run 52 the top's A0 sign-off again, and runs 53 to 55 the B0 sign-off runs of a clean checkout
(section "A clean checkout, and the top's A0 sign-off again"). The A0 layouts and scripts are unchanged; the top's A0 sign-off was made again
because run 41 had judged an older layout of the top. The rounds before them (runs 42 to 45, third full pass record) left the
controller 5.5 ps short of setup on six ``ack_data`` ends and the bank slice 0.5 ps short of
hold at its inject input into the check SRAM.

What changed
------------

Four changes, each at a cause read from the paths of runs 42 to 45:

* **The ACK word's budget.** Flat timing of the B0 layouts of runs 43 to 45 met the six
  ``ack_data`` ends that the controller's own run missed, with 62.8 ps to spare: the top's
  side of the path (its ACK register, an inverter and the short wire north) takes 197 ps
  after the controller's mean clock arrival, 21.0% of 0.941 ns, where the controller's
  constraints allowed it 25% (235 ps). A share derived at A0 in ps grows as a share of the
  shorter period, so the B0 constraints give ``ack_data`` 23% (constraints guide, Partition
  budgets), which leaves the top 19 ps over its slowest pin. The top's B0 run times these
  paths against the controller's B0 view, as at A0.
* **Hold against the A0 figures.** A round mended hold only at ends that fell during that
  round, before its routing. The bank slice's inject input into the check SRAM fell in
  round 1's routing, and round 2 started from the fallen value, so no round saw it. The
  first round now writes the A0 hold slacks, and every round judges against them.
* **Capture registers.** The controller's worst paths then ran from ``main_hot`` to
  ``length_value`` in its read sequencer, 24 to 26 gates that were SLVT already, with the
  capture register clocked 43 ps before the launching one. A round's threshold swaps now try
  the capturing register first; launching registers and clock gates keep their masters.
  Three rounds with this and the two changes above ended at -2.0 ps by the flow's timing.
* **Repair on the routed wires.** After its detailed route each round now calls the
  ``eco_routed`` hook, which repairs setup again on the extracted wires and takes back a
  step that loses (tools/README.rst). The routed repair aims at 0 ps, and at 5 ps on the
  controller, whose sequencer lengths read about 1 ps worse in flat timing than at its own
  level. Its hold repair is left off: on the bank slice it padded every SRAM input under the
  round's extra SRAM uncertainty and took the touched instances to 607 (3.94%).

Rounds
------

``make eco-b0`` on each level, three rounds, 4 threads. Setup at the slow corner and hold at
the fast corner, in ps, by the flow's extracted timing; the bank slice's hold includes the
15 ps of extra uncertainty that its rounds keep at the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 0.941 ns before (WNS, TNS)
     - After rounds 1, 2, 3
     - Hold after
     - Touched per round (resized, swapped, added, moved)
     - Sum against 3%
     - SLVT after
   * - bank_slice
     - -25.1, -0.552 ns
     - +4.9, +3.8, +9.6
     - -0.8 (+14.2 without the SRAM margin)
     - 298 (116, 166, 0, 45); 48 (4, 37, 5, 3); 7 (1, 5, 1, 0)
     - 353, 2.29% of 15,407
     - 14.7%
   * - replay_ctrl
     - -16.7, -0.175 ns
     - +3.6, +3.3, +4.0
     - +8.8
     - 451 (249, 129, 5, 140); 1 (0, 1, 0, 0); 37 (14, 4, 3, 17)
     - 489, 0.81% of 60,501
     - 28.1%
   * - tridacna_rb
     - met
     - met, nothing to repair
     - met
     - 0; 0; 0
     - 0 of 18,615
     - 0.3%

The lists are in ``eco/touched/``. The top's B0 layout equals its A0 layout of run 41, which
the rounds of run 44 did not: that run started from a copy of the top taken before the A0 top
was built again for run 41.

Sign-off
--------

.. list-table:: B0 sign-off, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Shift and capture setup SS / hold FF
     - Touched (sign-off's count, goal)
     - Power at TT
   * - bank_slice (46)
     - SIGNOFF PASS, 29 passed
     - +17.5 / +57.3
     - +24.0 / +7.0
     - +854.6 / +7.0
     - 382 (at most 462)
     - 33.9 mW
   * - replay_ctrl (47)
     - SIGNOFF PASS, 29 passed
     - +1.3 / +113.0
     - +12.2 / +4.1
     - +1,251.1 / +4.1
     - 549 (at most 1,815)
     - 46.9 mW
   * - tridacna_rb (48)
     - SIGNOFF OPEN, 27 passed; open: ir, frozen, goals (``tool:`` rows)
     - +35.8 / +209.9
     - +32.6 / +7.0
     - +1,821.3 / +7.0
     - 0 by ``eco/count_touched.py``; the frozen check stops on an unchanged top
     - 191.7 mW (whole design)

The sign-off's count of touched cells counts a cell that was both resized and moved twice,
so it reads more than ``eco/count_touched.py``.

The top's worst B0 setup path runs from its ``ack_valid`` input port (55% of the period
outside the block) into the enables of its ACK register. Its ``levels`` check passes, since
both partitions' runs say PASS on the same GDS and RTL. Its ``ir`` check reads 5.22% on VDD and
3.92% on VSS at the controller's lumped node, the same as run 44, and the A0 analysis run again
alone (``signoff run signoff/tridacna_rb.toml --only ir``) on the layout of run 52 read 5.06% and
3.80%, as runs 41 and 52 did. The ``frozen`` check still stops with "frozen.start is the final layout
itself", and the touched-cell goal has no figure without it.

Flat timing of the B0 layouts (``make check-flat FLAT_RUNS=build/signoff_b0 FLAT_MODES="b0/func
shift capture" CHECKS_BUILD=build/checks_b0``) passes every mode and corner: setup +1.8 ps at SS
in ``b0/func`` at ``u_ctrl/u_sequencer.length_value[1][5][13]``, which missed by 0.7 ps on the
layouts of runs 42 to 44, hold +4.0 ps at FF on the scan inputs of the controller's descriptor write slots, and
the test modes' setup +1,856.2 ps. ``check-ir`` with the B0 runs' power (``make check-ir
SIGNOFF_REPORTS=build/signoff_b0`` with the partitions' B0 DEFs) reads 1.62% on VDD and 1.74%
on VSS against 2%.

A clean checkout, and the top's A0 sign-off again
-------------------------------------------------

A clone of commit d20fa40 with an empty build folder ran ``make signoff`` and then ``make
signoff-b0``. Synthesis and layout gave final DEF files and partition views that are equal,
byte for byte (SHA-256), to those of the main checkout at every level; the GDS files differ in
their bytes and were not compared further. Its A0 sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - What it showed
   * - 49
     - bank_slice
     - SIGNOFF PASS, 29 passed
     - every figure equal to run 39's, but the RTL simulation's time
   * - 50
     - replay_ctrl
     - SIGNOFF PASS, 29 passed
     - every figure equal to run 40's, but the RTL simulation's time
   * - 51
     - tridacna_rb
     - SIGNOFF FAIL, 28 passed; open: ir; failed: record
     - setup +53.4 ps at SS, against +106.2 ps recorded by run 41; hold +7.0 ps at FF
       against +5.0 ps

Run 41 judged another layout of the top than the one that its report names. Its export of the
layout, written at 20:34, had 1,047,575 components and 111,607,694 bytes, and its report counts
18,497 placed cells, 2,894.0 um2 of cells and 152,364 vias. The top's ECO and final stages ran
again at 20:37, while the run went on, and wrote the DEF whose hash the report lists at its end:
1,047,415 components, 111,630,474 bytes, 18,615 placed cells, 2,902.6 um2 and 152,792 vias. That
later layout is the one that the committed files build, and the B0 rounds of run 48 start from
it; run 44 had started from a copy of the earlier one. The worst A0 setup path of the later
layout is the top's ``ack_valid`` input port into the enables of its ACK register, which has
45% of the period inside the block (55% outside): +53.4 ps at 0.980 ns and +35.8 ps at 0.941
ns. Run 52 is the top's A0 sign-off of that layout in the main checkout, with ``--record``:
SIGNOFF OPEN, 28 passed, open only on ``ir`` (the ``tool:`` row, 5.06% and 3.80% as before), with
setup +53.4 ps (SS) and +227.4 ps (FF) in ``func``, hold +32.6 ps (SS) and +7.0 ps (FF), test
modes' setup +1,821.3 ps, 18,615 placed cells and 185.9 mW for the whole design, the same
figures as run 51. Flat timing of the A0 layouts with this top (``make check-flat``) passes
every mode: setup +25.7 ps at SS in ``func``, hold +3.5 ps at FF (+3.3 ps with the earlier top).

The project's checks in the clean checkout (``make signoff`` ends with ``make checks``): scan
shift through every chain, four-state reset and ``check-ir`` (1.57% and 1.69%) pass; flat timing
of the A0 layouts passes every mode, with setup +25.7 ps at SS in ``func`` and hold +3.5 ps at
FF; ``targets`` misses 5 of 20 items and ``check-workload-seeds`` 11 of 21 seeds, as in the main
checkout.

In the clean checkout, ``make signoff-b0`` then ran the B0 rounds on those layouts. The bank
slice's B0 layout equals run 46's byte for byte, and its B0 run (29 passed) failed only its
``record`` item, against the touched count of run 42 (382 against 371), which that commit's
``runs/signoff.csv`` still held. The controller's B0 layout differed from run 47's: its rounds
swapped no cell in round 1 where run 47's swapped 2, because ``make signoff-b0`` calls make for
each level and the exported default of ``ECO_AIM`` took the calling make's level, so the
controller's rounds aimed at 0 ps, not 5 ps. That run was stopped. Commit d8d45d0 passes the aim
to each round on its command line; with it, the controller's and the top's rounds called through
a calling make as ``make signoff-b0`` calls them gave B0 layouts and views equal to those of runs
47 and 48 byte for byte. A second ``make signoff-b0`` in the clean checkout, at d8d45d0, then
ran to its end (exit 0):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - What it showed
   * - 53
     - bank_slice B0
     - SIGNOFF PASS, 30 passed
     - every figure equal to run 46's, but the RTL simulation's time; its ``record`` item
       now compares with run 46 and passes
   * - 54
     - replay_ctrl B0
     - SIGNOFF PASS, 30 passed
     - every figure equal to run 47's, but the RTL simulation's time
   * - 55
     - tridacna_rb B0
     - SIGNOFF OPEN, 28 passed; open: ir, frozen, goals (``tool:`` rows)
     - as run 48, with its ``record`` item passing

Its flat timing of the B0 layouts passes every mode and corner with the figures above (setup
+1.8 ps, hold +4.0 ps).

What stays open
---------------

* The top's ``ir``, ``frozen`` and touched-cell goal items are ``tool:`` rows at B0, and
  ``ir`` at A0, so neither revision is signed off as a whole.
* The controller's B0 setup slack is thin: +1.3 ps at its own level and +1.8 ps flat, on the
  sequencer lengths, whose capture registers are clocked about 43 ps before the launching
  ``main_hot`` registers by the frozen A0 clock tree.
* The bank slice used 353 of its 462 instances (2.29%); a change to its B0 rounds has little
  room left under the 3% limit.
* ``targets`` (placed cells of the bank slice, the top and the whole design over the corrected
  plan, and the IR items) and ``check-workload-seeds`` (11 of 21 seeds) fail as in the third
  full pass record. The seeds need an RTL round (a deeper bypass line), which would move the
  netlist freeze; the sizes were not worked on after it.
* Runs 46 to 48 were started by hand in the main checkout after ``make eco-b0`` on each level;
  ``make signoff-b0`` ran as one command only in the clean checkout (runs 53 to 55).
