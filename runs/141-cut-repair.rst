Release 1.4: the cut repair
===========================

Release 1.4 repairs one fault of release 1.3's read sequencer, by which a preemptable frame was
cut for an express frame without ``out_frag_end`` on its last cell before the cut, and takes the
repaired RTL through the flow as a new netlist freeze of both revisions. Runs 141 to 145 are the
controller's layouts by the flow's own timing at SS and its B0 rounds, and runs 146 to 151 the
sign-off runs of release 1.4. The bank slice's RTL and flow are unchanged, and its layouts are
the same as release 1.3's, cell for cell.

The fault
---------

A cut of a frame on the read track puts ``frag_end`` on the command that holds ``last_read``, the
newest read. When a bypassed frame's cell found no credit, the read-ahead behind it was dropped:
its commands went down the egress pipeline without ``eg_valid``, still holding ``last_read``,
and the bypassed frame went on from its bank. For the two or three cycles in which a dropped
command stood in the pipeline, the sequencer could cut that frame for a waiting express frame,
before its first cell from the bank. The cut's ``frag_end`` then went out on a slot that sends
nothing, and the frame's last cell before the cut, a bypassed one, had none.

The egress pipeline now keeps ``last_read`` only where it marks the cell that leaves right before
the next read: a slot that pops no buffered read (a dropped read-ahead, or an unsent slot's copy
of the buffer's head) carries none, and a bypassed cell sent behind a read clears it, since that
cell leaves between the read and any cut. The other paths that set a fragment end were read for
the same fault. A cut of the frame on the bypass track (``cut_bypass``, and the cut of a frame
that goes on from the line) needs ``bypass_run`` and a lag of 0, so the slot before it sent that
frame's cell straight to the egress, and the mark goes on that cell. A cut on the read track
needs the read track, where no bypassed cell is sent and no read-ahead is dropped, so the
buffer's commands, which leave after every cell sent before them, keep their marks.

The directed case cut_after_discard (seed 35, 112 trials, folded into the acks run) sweeps the
credits' pause over the bypassed frame's last 14 cells, a NACK of another class whose replay is
read ahead, and an express frame of 1 or 2 cells right behind the bypassed frame. It fails on
release 1.3's RTL (commit fb4de78) in its 21st trial, in cycle 2,534, where class 1's frame
starts while class 0's is at cell 19 without a cut, and passes on release 1.4's (tests guide,
Known misses). The twelve runs and the eleven directed cases alone pass, and the port traces of
the nine cases inside the acks run equal their traces alone. The random and full runs on seeds
1,000 to 1,399 all pass on release 1.3's RTL, so neither reaches the fault.

The controller's layout
-----------------------

Run 141 laid out a first form of the repair, which left the pipeline's marks as they were and
made the cut check (``patchable``) count a pipeline command only if it leaves and no bypassed
cell was sent behind it. Synthesis met the clock by its estimate, and the layout met A0 by the
flow, but the SLVT recovery kept only three of its batches (2,000, 250 and 125 cells), undid
the others for their setup cost, and the final stage stopped at 32.9% SLVT. The landed form keeps the cut check as it was and puts the same
conditions into the pipeline's registers.

Run 142 is the landed form with release 1.3's flow. Synthesis of the changed text drew another
netlist (47,487 cells against 46,887) whose estimate misses 0.980 ns by 53 ps; the layout met A0
by the flow at +17.8 ps, with 29.6% SLVT and 61,409 cells. Its B0 rounds started 17.4 ps short of
0.941 ns and stalled at -2.85 ps after three rounds, with 1,201 instances touched, on paths from
the sequencer's ``suspended_valid`` through the read decision into the send positions
(``position_seq``) and the length cache (``length_value``), about 40 cells and SLVT from end to
end. With the routed repair's option to keep a round for any gain (a throw-away change of its
hook) the rounds ended at -2.85 ps as well, and with a setup repair at an area price of 60 in place of 20 at -3.05 ps.

Runs 143 to 145 laid the controller out with other settings, to see whether another A0 layout
started B0 better:

.. list-table:: The controller on the repaired RTL, the flow's timing at SS (setup in ps)
   :header-rows: 1

   * - Run
     - Settings
     - Global routing
     - Final A0
     - SLVT
     - Cells
     - B0 after three rounds
   * - 133 (release 1.3)
     - high effort, estimate +1 ps
     - +4.0
     - +23.9
     - 28.0%
     - 59,434
     - +7.5, 100 instances touched
   * - 142
     - high effort, estimate -53 ps
     - -23.4
     - +17.8
     - 29.6%
     - 61,409
     - -2.85 (1,201 touched); logic moves -1.24 (1,305); capture swaps -4.05 (1,403); both
       +4.13 (1,648, kept)
   * - 143
     - as 142, repairs keep 30 ps of setup in place of 20
     - -10.2
     - +13.7
     - 28.0%
     - 62,209
     - -8.62 (867); logic moves -4.89 (957)
   * - 144
     - as 142, synthesis keeps the best of four builds by its estimate (+2 ps), a setting of a
       throw-away copy of the synthesis script
     - -14.7
     - +9.5
     - 28.0%
     - 59,590
     - logic moves +1.05 (1,021); both +1.30 (1,168)
   * - 145
     - as 142, synthesis at maximum effort (``SYNTH_EFFORT=max``, estimate +1 ps)
     - -8.9
     - +5.9
     - 28.0%
     - 60,876
     - logic moves -10.79 (1,273)

A layout that started A0 with more slack did not end B0 better: in runs 143 to 145 the SLVT
recovery took back to 28% what the repairs had gained, and the B0 rounds met other walls. Run 142
is kept, and two changes to the B0 rounds close it. The controller's setup repairs may also swap
like pins and clone gates (``ECO_LOGIC_MOVES``), which the frozen logic of its B0 sign-off
allows. And the swap step, which tries the capture register of a failing path first, kept a swap
only where the hold of the ends behind the cell stayed at the 8 ps margin: the two worst ends
were RVT scan registers of the length cache, whose LVT twins gain 5.8 and 8.1 ps of setup but
take the hold behind the first from 18.3 to 6.7 ps. A capture register's swap now stands while
that hold stays at zero or above, and the round's hold mends pad those ends again (23, 14 and 4
ends in the three rounds, each with one buffer). Together the rounds end at +4.13 ps by the flow
with 1,648 instances touched (2.68% of 61,409). A slack-only sign-off of that layout read +3.9 ps
at SS and +5.2 ps of hold at FF at B0, and +16.6 ps and +5.2 ps at A0.

The bank slice's B0 rounds are unchanged by the new swap rule (29 instances touched). The top,
laid out on the new controller's views, met A0 by the flow with 21,024 cells (a slack-only
sign-off read +18.2 ps of setup at SS and +4.5 ps of hold at FF), and its B0 rounds started
2.5 ps short and ended at +46.4 ps by the flow with 25 instances touched.

Sign-off runs
-------------

``make signoff`` and ``make signoff-b0`` ran side by side in clean clones of commit 2be8576, with
empty build folders and ``SIGNOFF_THREADS=6``. The B0 touched-cell goals were written by ``make
b0-configs`` from A0 layouts of the repaired RTL built as ``make signoff`` builds them, whose
final DEFs equal both clones' byte for byte (bank slice 13,917 logic cells, controller 61,409,
top 21,024). The B0 clone's partition DEFs also equal those of the B0 rounds described above.
Log excerpts and the hand-off manifests are in ``runs/146-signoff/``. The manifests' commit reads
``+changes`` because ``--record`` rewrote ``runs/signoff.csv`` in each clone.

.. list-table:: Sign-off of release 1.4 (SS for setup, FF for hold; ps)
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - ``func`` setup / hold
     - ``capture`` setup / hold
     - Cells, SLVT
     - Other
   * - 146
     - bank_slice A0
     - SIGNOFF PASS, 28 passed
     - +9.1 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.5%
     - IR 0.75%, 32.3 mW, mutants 30 of 30 and 17 of 20
   * - 147
     - replay_ctrl A0
     - SIGNOFF PASS, 28 passed
     - +16.6 / +5.2
     - +532.1 / +5.2
     - 61,409, 29.6%
     - IR 0.40%, 45.8 mW, mutants 29 of 30 and 19 of 20
   * - 148
     - tridacna_rb A0
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 28 passed
     - +18.2 / +4.5
     - +709.9 / +4.5
     - 21,024, 0.6%
     - the command's IR 5.10% (VDD) and 3.82% (VSS) at u_ctrl; 184.8 mW; mutants 27 of 30 and
       20 of 20
   * - 149
     - bank_slice B0
     - SIGNOFF PASS, 29 passed
     - +8.4 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.6%
     - 29 instances touched (0.21%); IR 0.78%, 33.2 mW
   * - 150
     - replay_ctrl B0
     - SIGNOFF PASS, 29 passed
     - +3.9 / +5.2
     - +528.8 / +5.2
     - 61,534, 30.0%
     - 1,656 instances touched by the frozen check (1,026 resized, 505 moved, 125 added; 2.70%
       against the goal of 1,842); IR 0.41%, 47.4 mW
   * - 151
     - tridacna_rb B0
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 29 passed
     - +48.9 / +4.5
     - +708.0 / +4.5
     - 21,024, 0.6%
     - 25 instances touched (0.12%); the command's IR 5.27% and 3.95% at u_ctrl, ``check-ir``
       1.76% and 1.92%; 190.5 mW; mutants 27 of 30 and 20 of 20

The frozen check counts a cell once for each kind of change; ``eco/count_touched.py`` counts the
controller's instances round by round (1,203, 159 and 286, 1,648 in all), and 1,483 instances
differ from the A0 layout at the end. The top's draw over all logic leaves the three survivors
of release 1.3's (``lk_en`` of link port 0, walker 1's count compare and descriptor port 2's
source); in CI on commit 2be8576 the same draw also left the window count's reset value as a
survivor, which the sign-off runs set aside, without proof, as a change that no output uses.

``make checks`` in the A0 clone: scan shift through 8, 32 and 83 chains (19,430 flops at the
top), four-state reset, ``check-ir`` at 1.71% on VDD and 1.86% on VSS against 2%, 20 of 20
targets (138,101 placed cells against 132,800), flat timing met in every mode and corner
(``func`` setup +20.7 ps at SS, hold +4.5 ps at FF in every mode), and the workload sweep on all
21 seeds; the rate phases miss in the four listed runs. The held-out seeds 101 to 300 ran once
at this freeze (``check-freeze-seeds`` on a testbench built from the freeze's RTL and
testbench): 176 of 200 pass, and the same 24 seeds as at releases 1.1 to 1.3 send 999 cells per
1,000 cycles, 998 on seed 153. ``make signoff`` took 141 minutes and exited 2 for the rate phases.

In the B0 clone the flat timing passed every mode and corner, with setup +3.5 ps at SS in
``b0/func`` and hold +4.5 ps at FF, and ``check-ir`` on the B0 layouts, by hand in that clone,
read 1.76% and 1.92% against 2%. ``make signoff-b0`` took 126 minutes and exited 0. The top's
rounds aim 45 ps past the clock, as at release 1.3, and ended at +46.4 ps by the flow and +48.9
ps by sign-off; the flat B0 setup of +3.5 ps lies inside the controller, on its own +3.9 ps
paths.

What was not checked
--------------------

The controller's B0 setup keeps +3.9 ps by sign-off and the flat timing +3.5 ps, with 2.70% of
its instances touched against 3%; a fourth round and a higher aim were not tried. Runs 143 to 145
were judged by the flow's timing and its B0 rounds alone, without sign-off runs, and the settings
of runs 141 to 145 were not combined beyond the table above. The four rate-phase misses were
not tried again. ``make b0-gap``, the size breakdown and the recoverable hold buffers were not
run on these layouts. The pictures were drawn from a build of the same inputs, whose final DEFs
equal the A0 clone's.
