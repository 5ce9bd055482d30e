Release 1.3: the replay repairs
===============================

Release 1.3 repairs two faults of release 1.2's read sequencer, in which a replay read cells
from the wrong place, and takes the repaired RTL through the flow as a new netlist freeze of
both revisions. Runs 132 and 133 are the controller's layouts of the repaired RTL by the flow's
own timing at SS, and runs 134 to 139 the sign-off runs of release 1.3. The bank slice's RTL is
unchanged, and its layout is the same as release 1.2's, cell for cell.

The two faults
--------------

An ACK whose range holds a frame on the egress gives the sequencer a rewind to the new oldest
frame. The sequencer dropped that rewind once the send position had passed the ACK's range only
when it kept the rewind to wait for a frame end. When the class's frame ended on the read side
in the ACK's own loop cycle, the rewind applied at once without that check, in the cycle of the
next frame's first read, which was then read again, with its later cells from the wrong place
when it had more than one. The immediate rewind now takes the same range check.

When a read-ahead behind a bypassed frame was dropped for want of a credit, the class's send
position went back to the frame read ahead, whatever the acknowledge loop had done since. An
ACK whose splice had waited for that read freed the frame, and the position stayed on its freed
cells, which were read again about 20 cycles later. A dropped read-ahead whose frame an ACK has
freed now rewinds its class to the oldest unacknowledged frame.

Each fault has a directed case, ack_behind_nack and discard_freed, folded into the acks run,
which fails on release 1.2's RTL (commit 30c4b4a) and passes on release 1.3's (tests guide,
Known misses). The random run passed seeds 13 to 112 on the repaired RTL, and the rate runs miss
as at release 1.2, the same four.

The controller's layout
-----------------------

Run 132 took the repaired RTL through the controller's flow as release 1.2 had built it. Routed,
it met 0.980 ns by the flow (+16.9 ps after detailed routing), but its SLVT recovery undid every batch
from 2,000 cells down to 62 and the final stage stopped at 32.3% SLVT. The recovery ranked cells
by the slack at their outputs. A register's output slack is that of the paths that it launches,
so registers whose data input had little slack came first: the drop flag
``u_ack.drop_flags[2]`` stood 23rd of 19,537 SLVT cells with 280 ps at its output and 24.6 ps at
its D pin, and LVT's longer setup time cost that path 4.7 ps in a batch of 62. The recovery, and
the B0 rounds' SLVT guard, now rank a cell by the least slack at any of its pins but the clock,
and run 132 then recovered to 28.8% SLVT at +17.9 ps.

Its B0 rounds still stalled 5.4 ps short at 0.941 ns. The failing path runs 40 cells from the
sequencer's egress state (``suspended_class``, ``bypass_active``) through the acknowledge loop's
hold into the drop flags behind ACK_DROPPED, all SLVT and sized already, so that the rounds had
nothing left to swap. At release 1.2 the same path had 56 ps at A0; with the repaired RTL
synthesis built it 38 ps longer, although the repair adds no logic to it, and its own estimate
missed the clock by 110 ps against 73 ps at release 1.2. Synthesis at high effort meets the
clock by its estimate (1 ps to spare, 46,887 cells against 48,394), and run 133 closed both
revisions with room to spare:

.. list-table:: The controller on the repaired RTL, the flow's timing at SS (setup in ps)
   :header-rows: 1

   * - Run
     - Synthesis
     - Global routing
     - Final A0
     - SLVT
     - Cells
     - B0 after three rounds
   * - 120 (release 1.2)
     - default, estimate -73 ps
     - +0.8
     - +20.4
     - 28.0%
     - 61,964
     - +6.8, 662 instances touched
   * - 132
     - default, estimate -110 ps
     - -5.6
     - +17.9
     - 28.8%
     - 60,473
     - -5.4, 924 instances touched
   * - 133
     - high effort, estimate +1 ps
     - +4.0
     - +23.9
     - 28.0%
     - 59,434
     - +7.5, 100 instances touched

The controller's settings now name the high effort (``SYNTH_EFFORT``), and the equivalence
check's own synthesis takes it too: ``make equiv LEVEL=replay_ctrl`` proved run 133's netlist
equal to the RTL. A slack-only sign-off of run 133 read +18.8 ps of setup and +1.8 ps of hold at
FF at A0, and +6.3 ps of setup at B0, where release 1.2's controller had +0.8 ps. The hold
miss that sign-off reads is a scan path into a descriptor port's write register (``SI`` of
``g_desc[6].u_port.write_pins[4]``), 7 ps under the flow's +8.8 ps.

The top and the bank slice
--------------------------

The bank slice's A0 and B0 layouts come out as at release 1.2 (13,917 cells, 29 instances
touched by the B0 rounds). The top, laid out on the new controller's views, met A0 by the flow
and closed B0 at +25.3 ps with 5 instances touched.

Sign-off runs
-------------

``make signoff`` and ``make signoff-b0`` ran side by side in clean clones of commit 03a5a0d, with
empty build folders and ``SIGNOFF_THREADS=6``. The B0 touched-cell goals were written by ``make
b0-configs`` from A0 layouts of commit 2e7b728 built as ``make signoff`` builds them, and
committed as 03a5a0d (bank slice 13,917 logic cells, controller 59,434, top 20,477, the same
counts as the A0 clone's layouts, whose DEFs match them byte for byte). Log excerpts and the
hand-off manifests are in ``runs/134-signoff/``. The manifests' commit reads ``+changes``
because ``--record`` rewrote ``runs/signoff.csv`` in each clone, and the B0 ones name commit
c1667c9, at which ``make handoff-b0`` ran in the B0 clone after run 140. The pictures were drawn
from a build of the same inputs, whose final DEFs equal the A0 clone's.

.. list-table:: Sign-off of release 1.3 (SS for setup, FF for hold; ps)
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - ``func`` setup / hold
     - ``capture`` setup / hold
     - Cells, SLVT
     - Other
   * - 134
     - bank_slice A0
     - SIGNOFF PASS, 28 passed
     - +9.1 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.5%
     - IR 0.75%, 32.3 mW, mutants 30 of 30 and 17 of 20
   * - 135
     - replay_ctrl A0
     - SIGNOFF PASS, 28 passed
     - +18.8 / +1.8
     - +454.4 / +1.8
     - 59,434, 28.0%
     - IR 0.40%, 46.1 mW, mutants 29 of 30 and 19 of 20
   * - 136
     - tridacna_rb A0
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 28 passed
     - +18.5 / +5.0
     - +593.1 / +5.0
     - 20,477, 0.5%
     - the command's IR 5.13% (VDD) and 3.85% (VSS) at u_ctrl; 185.1 mW; mutants 27 of 30 and
       20 of 20
   * - 137
     - bank_slice B0
     - SIGNOFF PASS, 29 passed
     - +8.4 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.6%
     - 29 instances touched (0.21%); IR 0.78%, 33.2 mW
   * - 138
     - replay_ctrl B0
     - SIGNOFF PASS, 29 passed
     - +6.3 / +1.8
     - +454.4 / +1.8
     - 59,439, 28.0%
     - 100 instances touched (0.17%); IR 0.41%, 47.6 mW
   * - 139
     - tridacna_rb B0 (commit 03a5a0d)
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 29 passed
     - +32.8 / +5.0
     - +593.1 / +5.0
     - 20,477, 0.5%
     - 5 instances touched (0.02%); the command's IR 5.30% and 3.98% at u_ctrl; 190.8 mW; flat
       B0 timing misses by 5.6 ps
   * - 140
     - tridacna_rb B0 (commit c1667c9, aim 45 ps)
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 29 passed
     - +49.5 / +5.0
     - +593.1 / +5.0
     - 20,477, 0.5%
     - 14 instances touched (0.07%); the command's IR 5.30% and 3.98% at u_ctrl, ``check-ir``
       1.82% and 1.86%; 190.8 mW; mutants 27 of 30 and 20 of 20

``make checks`` in the A0 clone: scan shift through 8, 32 and 83 chains (19,430 flops at the
top), four-state reset, ``check-ir`` at 1.77% on VDD and 1.81% on VSS against 2%, 20 of 20
targets (135,579 placed cells against 132,800), flat timing met in every mode and corner
(``func`` setup +14.2 ps at SS, hold +1.7 ps at FF in every mode), and the workload sweep on all
21 seeds; the rate phases miss in the four listed runs. The held-out seeds 101 to 300 ran once
at this freeze (``check-freeze-seeds`` on a testbench built from the freeze's RTL and
testbench): 176 of 200 pass, and the same 24 seeds as at releases 1.1 and 1.2 send 999 cells
per 1,000 cycles, 998 on seed 153. ``make signoff`` took 145 minutes and exited 2 for the
rate phases.

In the B0 clone the flat timing of ``b0/func`` at SS missed by 5.6 ps (run 139), on the path
from the egress line's register ``u_egress.line_data[2][12]``, behind the line's clock gate,
through three slew buffers to ``scan_out[2]``. The top alone met every path by 25.3 ps or more
by the flow and by 32.8 ps by sign-off: its output budget counts from the mean clock arrival of
the top's own registers
(``u_egress.g_entry[2].data[426]``), and the flat timing's from that of every level's registers,
a link register of the controller (``u_ctrl/g_link[0].u_port.queue_data[0][8]``, clocked 299 ps
after the edge at SS). Commit c1667c9 aims the top's B0 swaps at 45 ps, and the top's part of
``make signoff-b0`` ran again in the same clone at that commit (run 140): the rounds touched 14
instances and ended at +45.0 ps by the flow. The flat timing then passes every mode and corner, with setup +10.4 ps at SS in
``b0/func`` and hold +1.7 ps at FF. ``check-ir`` on run 140, by hand
in that clone with the B0 partitions' DEFs, reads 1.82% and 1.86% against 2%. ``make signoff-b0``
took 123 minutes and exited 2 for the flat timing's miss, and the top's part again
took 49 minutes.

What was not checked
--------------------

The controller's hold at FF keeps +1.8 ps by sign-off, on a scan path into a descriptor port's
write register, 7 ps under the flow's figure, and the flat timing +1.7 ps; the flow's hold
margin of 10 ps was not raised for it. ``make signoff-b0`` did not run again as a whole at commit
c1667c9: the partitions' B0 runs 137 and 138 are from commit 03a5a0d, whose partition inputs are
the same. The four rate-phase misses were not tried again. ``make b0-gap``, the size breakdown
and the recoverable hold buffers were not run on these layouts. Runs 132 and 133 time the
controller by the flow's own timing and one slack-only sign-off each, not by full sign-off runs.
