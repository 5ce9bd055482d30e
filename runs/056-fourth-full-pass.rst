Fourth full pass
================

Runs 56 to 60 lay the controller out on RTL changed after the netlist freeze of commit d5b161a,
and runs 61 to 66 are the A0 and B0 sign-off runs of the layouts that commit 89a8c14 builds,
which is the new netlist freeze. The bank slice's RTL and netlist did not change, and its final
DEF is equal, byte for byte, to that of the earlier freeze.

What changed in the RTL
-----------------------

* **EXPRESS and FRAG_SIZE of a read-ahead frame** (design review, R30). A replay read ahead
  behind a bypassed frame took its rank when its first cell was read, up to 130 cycles before
  it left, so the random run's seed 48 sent it with the rank from before a write of EXPRESS.
  Read-ahead cells now take EXPRESS and FRAG_SIZE again in every cycle until the egress
  switches to them. A cut, and a frame that starts while another is cut, read a copy of
  EXPRESS one cycle old, so on seed 55 a frame left exactly 8 cycles after the write response
  with the old rank. The AXI write response now comes one cycle of ``axi_clk`` after the
  write, which keeps the interface specification's bound of 8 cycles with one cycle in hand
  and adds no logic to the cut decision. The random run passes on seeds 11 to 60.
* **Admission** (R31). On the workload's seed 31 a 44-cell frame ended with 542 cells held and
  two one-cell frames granted. Its unused reservation came back a cycle after its last cell,
  so the grant of that cycle found room for two whole frames only, and ``in_ready`` fell for
  2 cycles. The reservation now comes back in the cycle of the last cell, and that cycle's
  grant can use it. One-cell frames then run at full rate up to 588 cells stored, where they
  ran up to 300 before.
* **Read sequencer timing.** The sequencer's length cache places an arriving length before the
  late shift or reset picks among the results, the lookup request and the spare lane keep two
  registers each, picked by a registered select, so that the ACK inputs reach three registers
  instead of some 60 request and flight fields, and each class keeps a copy of its unsent
  count that stops at 7 for the read decision's picked sources. The outputs of every cycle
  are unchanged (each commit message gives the argument), and the twelve runs and every log
  of the workload sweep are the same as before.

Trial layouts of the controller
-------------------------------

Each trial is ``make views LEVEL=replay_ctrl`` on the committed flow and constraints, read by
the flow's timer on the final database with its SS parasitics (worst end class, ps). The
freeze layout of run 40 reads +5.5 ps this way, and +11.8 ps in its sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (commit)
     - Setup at 0.980 ns (WNS, TNS)
     - SLVT
     - Cells
     - Outcome
   * - 56
     - 5-cell egress line (3d97b42)
     - -54.1 ps, -18.6 ns
     - 28.0%
     - 60,384
     - not taken
   * - 57
     - 5-cell line with its line logic taken off the read decision (998e12d)
     - -69.1 ps, -40.2 ns
     - 28.0%
     - 61,027
     - not taken
   * - 58
     - admission alone (5849d3c)
     - met by the flow
     - 32.0%, the flow stops over 32%
     - not written
     - not taken
   * - 59
     - admission and EXPRESS rank (9defe25)
     - +4.5 ps worst class
     - 29.9%
     - 60,485
     - B0 rounds end at -15.0 ps with 2.77% touched
   * - 60
     - as 59, with the sequencer's length and lookup paths (89a8c14)
     - -1.3 ps, -1.9 ps on 2 ends
     - 28.0%
     - 57,335
     - B0 rounds end at -1.5 ps on 8 ACK ends with 2.15% touched; taken

A 5-cell egress line (runs 56 and 57) closed the workload sweep's lost slots behind short
read-ahead on all seeds but 34 (a lag and a read-ahead that together exceed 5 cells) and 39 (the
rest of a cut frame resumes from its banks). Its controller layout started 65 ps worse at
placement than the freeze netlist (-290 ps against -225 ps before repair), and the worst ends were
not on the line's logic: ``ack_data`` into the descriptor ports and the ACK engine's
``drop_flags``, and plain registered outputs to the slices (``lk_wdata`` to ``sl_lk_wdata``,
-47 ps). Timing the synthesized netlists with ideal clocks and no wires put the ACK engine's
``ack_data`` to ``drop_flags`` at -111 ps on the freeze RTL, -169 ps with the line and -281 ps
with the line's logic moved, although that engine's RTL did not change: synthesis of the flat
controller rebuilds unchanged logic differently after a change elsewhere. Taking the line's
decisions off the read path (run 57) therefore made the layout worse. The line also added
1,536 flops and 3,600 cells to the top (22,219 placed cells, 21 chains of up to 288 flops). Its
commits stay in the history, without their changes, for a later round that synthesizes the
ACK engine as a kept module.

With the admission change alone (run 58) the layout met 0.980 ns but needed 32.0% SLVT, and
the flow stops above 32%. With the EXPRESS change too (run 59) it met with 29.9%, but the B0
rounds (``make eco-b0``) stalled at -15.0 ps on the sequencer's ``unsent_q`` and
``position_known`` into ``length_value`` and on ``ack_valid`` into ``flight_hot`` and
``flight_depth``, after touching 2.77% of the controller's instances. The sequencer change of
run 60 cut those classes by 60 to 90 ps: at 0.980 ns ``unsent_q`` to ``length_value`` gained
95 ps, and the ACK inputs' cone now ends at ``look_retry`` (+9.3 ps) and ``spare_taken``
(+7.3 ps). Its placed cells fell from 60,485 to 57,335, and the B0 rounds left 8 ends at up to
-1.5 ps, all on ``ack_valid`` and ``ack_data`` into the descriptor ports and the ACK engine.

The trials' B0 gap in ``runs/index.rst`` is the first B0 round's starting slack by the flow's
timing, not ``make b0-gap``.

Sign-off
--------

Runs 61 to 66 were made in a clone of commit 89a8c14 with an empty build folder: ``make gds
views`` for each partition and ``make gds`` for the top at 8 threads, ``make b0-configs``, and
then the sign-off command on each level with ``--record`` (6 threads, the controller's A0 and
B0 runs side by side), the B0 runs after ``make eco-b0`` on each level. The configurations'
touched-cell goals were written again from these layouts; the committed ones are those that
the runs read. The bank slice's final DEF and its B0 DEF are equal, byte for byte, to those of
runs 39 and 46, and its runs give the same figures. Excerpts of the logs are in
``056-signoff/``.

.. list-table:: A0 at 0.980 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Shift and capture setup SS / hold FF
     - SLVT
     - Placed cells
     - Power at TT
   * - bank_slice (61)
     - SIGNOFF PASS, 28 passed
     - +15.9 / +74.3
     - +24.0 / +0.05
     - +854.7 / +0.05
     - 14.4%
     - 15,407
     - 32.9 mW
   * - replay_ctrl (62)
     - SIGNOFF PASS, 28 passed
     - +12.9 / +111.7
     - +11.0 / +6.7
     - +1,244.6 / +6.7
     - 28.0%
     - 57,335
     - 45.1 mW
   * - tridacna_rb (63)
     - SIGNOFF OPEN, 28 passed; open: ir (``tool:`` row)
     - +28.6 / +213.0
     - +26.9 / +3.6
     - +1,795.5 / +3.6
     - 0.5%
     - 17,215
     - 185.4 mW (whole design)

The top's ``ir`` item reads 5.02% on VDD and 3.77% on VSS at the controller's lumped node,
against 2%, the ``tool:`` row of the earlier runs; ``check-ir`` reads 1.57% and 1.69%. Its
``levels`` check passes on both partitions' runs. The mutant check catches 30 of 30 and 17 of 20
at the bank slice, 29 of 30 and 17 of 20 at the controller and 26 of 30 and 18 of 20 at the
top (tests guide, Mutants). ``make b0-gap`` on these runs reads -6.1 ps at the bank slice,
-16.9 ps at the controller (-22.4 ps at the earlier freeze), +10.5 ps at the top and -7.6 ps
flat.

B0 rounds
---------

``make eco-b0`` on each level, three rounds, 4 threads, as in the run record "B0 closure".
Setup at the slow corner by the flow's extracted timing, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 0.941 ns before (WNS, TNS)
     - After round 1, 2, 3
     - Touched per round (resized, swapped, added, moved)
     - Sum against 3%
     - SLVT after
   * - bank_slice
     - -25.1, -0.552 ns
     - met, met, met
     - 298 (116, 166, 0, 45); 48 (4, 37, 5, 3); 7 (1, 5, 1, 0)
     - 353, 2.29% of 15,407
     - 14.7%
   * - replay_ctrl
     - -18.9, -0.401 ns
     - met, met, met
     - 1,230 (603, 618, 2, 195); 2 (2, 0, 0, 1); 0
     - 1,232, 2.15% of 57,335
     - 28.6%
   * - tridacna_rb
     - -0.4, -0.0004 ns
     - met, met, met
     - 3 (2, 1, 0, 0); 0; 0
     - 3, 0.02% of 17,215
     - 0.5%

The bank slice's rounds and lists are those of the earlier freeze, byte for byte. The
controller's first round swapped the threshold of 618 cells and resized 603, and the
rounds after it found nothing to repair by the flow's timing. The top missed by 0.4 ps on one
end over the controller's B0 view, and its first round resized two buffers and swapped one.
The lists are in ``eco/touched/``.

.. list-table:: B0 at 0.941 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``b0/func`` SS / FF
     - Hold ``b0/func`` SS / FF
     - Shift and capture setup SS / hold FF
     - Touched (sign-off's count, goal)
     - Power at TT
   * - bank_slice (64)
     - SIGNOFF PASS, 29 passed
     - +17.5 / +57.3
     - +24.0 / +7.0
     - +854.6 / +7.0
     - 382 (at most 462)
     - 33.9 mW
   * - replay_ctrl (65)
     - SIGNOFF PASS, 29 passed
     - +12.0 / +102.0
     - +11.0 / +5.2
     - +1,247.8 / +5.2
     - 1,419 (at most 1,720)
     - 46.6 mW
   * - tridacna_rb (66)
     - SIGNOFF OPEN, 29 passed; open: ir (``tool:`` row)
     - +38.0 / +205.6
     - +26.9 / +3.6
     - +1,795.5 / +3.6
     - 3 (at most 516)
     - 191.2 mW (whole design)

The sign-off's count of touched cells counts a cell that was both resized and moved twice,
so it reads more than ``eco/count_touched.py``. The top's B0 layout differs from its A0 layout
by its three touched buffers, so its ``frozen`` check and touched-cell goal now judge it and
pass, and their ``tool:`` rows of runs 48 and 55 are gone. Its ``ir`` item reads 5.19% on VDD
and 3.89% on VSS at the controller's lumped node.

The project's checks
--------------------

In the same clone: scan shift through every chain (80 chains, 18,379 flops, longest 282) and the
four-state reset pass. Flat timing of the A0 layouts (``make check-flat``) passes every mode and
corner, with setup +31.4 ps at SS in ``func`` (``u_ctrl/u_sequencer.position_first``) and hold
+3.7 ps at FF (``u_egress.line_data`` scan inputs); flat timing of the B0 layouts (``make
check-flat FLAT_RUNS=build/signoff_b0 FLAT_MODES="b0/func shift capture"
CHECKS_BUILD=build/checks_b0``) passes with setup +11.6 ps at ``u_ctrl/u_sequencer.length_value``
and hold +3.7 ps. ``check-ir`` reads 1.57% and 1.69% at A0 and 1.61% and 1.74% at B0 (with the
B0 runs' power and the partitions' B0 DEFs). ``targets`` meets 16 of 20 items: the top's placed
cells (17,215 against at most 18,590) now meet it, and the bank slice's (15,407), the whole
design's (136,178 against 134,750) and the two IR items miss. ``check-workload-seeds`` fails on
11 of 21 seeds (21, 24, 27 to 29, 32, 34, 36, 37, 39 and 40), all on the short read-ahead
behind a bypassed frame with the 2-cell line.

A level built by a calling make
-------------------------------

``make handoff`` in the same clone, after these runs, built the top's ECO and final stages
again and wrote another top DEF than the one that run 63 judged. ``make handoff`` and ``make
signoff`` call make for each level from a make whose level is the bank slice, which exported
the bank slice's ``HOLD_MARGIN`` of 8 ps, and the top's settings name no hold margin, so the
top's ECO kept 8 ps of hold instead of the 5 ps that it keeps when it is built alone. The
Makefile now clears the level settings before it reads the level's own. With it, ``make gds
LEVEL=tridacna_rb`` gave run 63's DEF again (equal by SHA-256), and ``make handoff`` then built
nothing again at any level. The top's GDS bytes differ from run 63's GDS, written from the
same DEF, so the hand-off's manifest does not pair the top's A0 files with run 63. Whether the
earlier freeze's top (run 41 against run 52) came from the same leak was not checked.

What stays open
---------------

* The top's ``ir`` item at A0 and B0 is a ``tool:`` row, so neither revision is signed off as a
  whole; ``check-ir`` stands in.
* The workload's lost slots behind a short read-ahead need a deeper line and a controller
  layout that meets timing with it. On the line's netlists flat synthesis rebuilt the unchanged
  ACK engine 58 and 170 ps slower by ideal-clock timing, so that round needs the ACK engine
  kept as a module in synthesis first. Seeds 34 and 39 would stay even then.
* ``targets``: the bank slice's and the whole design's placed cells.
* The controller's B0 margin is +12.0 ps at its own level and the flat B0 setup +11.6 ps; the
  bank slice used 353 of its 462 instances (2.29%).
* Runs 61 to 66 are each level's sign-off command run by hand in the clean clone, with
  ``--record``, rather than through ``make signoff`` and ``make signoff-b0``, which would run
  the same commands without ``--record``; a second clean checkout's ``make signoff`` was not
  run on this freeze.
