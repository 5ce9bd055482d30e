Closure of the repaired netlist
===============================

The repaired netlist (run record "Repairs of release 1.1's faults") left two misses: the
controller's layout missed 0.980 ns by 21.8 ps with 32.7% SLVT (run 108), and the bank slice's B0
rounds touched 32% of its instances (run 111). Runs 115 to 122 found and removed the cause of each,
by the flow's own timing at SS; runs 123 to 131 are the sign-off runs of the closed netlist,
release 1.2.

The bank slice's B0 rounds
--------------------------

Run 111's first round began 18.6 ps short at 0.941 ns, with 365 ends under the round's 25 ps aim,
all at the SRAMs' write data pins. Its setup repair sized the cells of the whole level together, as
the tool does before detailed routing, whichever ends fail: it resized 3,013 cells and added 423
buffers, most on paths that met. The tool's option that keeps setup repair to the cells of failing
paths, a few at a time and each timed, now goes to the round's repair and to the repair on the
routed wires through a hook (tools guide). On run 111's A0 layout the three rounds then touched
29 instances, all threshold swaps on the failing paths (0.21% of 13,917 against 3%), and ended at
+0.03 ps by the flow's extraction, with 7.4 ps of hold at FF (run 115). So the hold repair of
``scan_en`` at A0, which runs 112 to 114 had taken out of the flow by turns, stays in every stage.

The controller's congestion
---------------------------

Run 108's congestion report puts 98% of the horizontal overflow at x = 170 to 220 um and 260 to
300 um. There two SRAMs of neighbouring pairs stood back to back, each 16.7 by 21.6 um,
blocking M1 to M4, so that 44% of the core's height had only M6 to cross them horizontally. The
registers of the sequencer lay between x = 130 and 357 um, the class registers mostly west of
132 um and the ACK engine east of 303 um, so the traffic between them crosses the middle of the
strip, where the SRAMs stood.

The clock tree showed the same crowding. After the clock tree (run 116's layout) the registers'
clock arrival at SS lay at 284 to 292 ps on average in every 25 um band along the strip; after
global routing at 312 to 362 ps, up to 75 ps later in the middle and 25 to 40 ps later at the
ends, because the trunks detour through the crowded middle. The tool's failing-path report of run
116 gave the worst path (from the sequencer's ``main_hot`` to ``position_second``) 64 ps of clock
skew and 189 ps of wire where the straightest wires would take 39 ps; 122 of the 240 failing
registers were reached from ``main_hot[1]``.

.. list-table:: Controller trials at 0.980 ns, the flow's timing at SS (commit 91ca092 with the
   change named)
   :header-rows: 1

   * - Run
     - SRAM pairs
     - Density
     - Global routing
     - Final
   * - 108
     - evenly, channel inside each pair (as before)
     - 0.55
     - -83.9 ps, TNS -87 ns; 28% of the die over capacity, up to 137%
     - -21.8 ps, 32.7% SLVT, flow stops
   * - 116
     - back to back, centred in each quarter
     - 0.55
     - -66.2 ps, TNS -44.6 ns; 23%, up to 140% at (250.8, 33.1) um, the edge of the third pair
     - not run
   * - 117
     - packed at both ends, 24 um channels
     - 0.55
     - overflow: up to 198% at (254.2, 33.1) um, the edge of the east block; the stage stopped
     - not run
   * - 118
     - as run 116, with the tool's clock tree repair on the global routes
     - 0.55
     - as run 116: each round made the skew worse (91.6 to 98.7 and 100.5 ps) and was undone
     - not run
   * - 119
     - as run 116
     - 0.50
     - -24.3 ps, TNS -3.4 ns; 19%, up to 135%
     - +11.1 ps, 28.0% SLVT, no router violations
   * - 120
     - back to back, centred at 8%, 24%, 76% and 92% of the core's width
     - 0.55
     - +0.8 ps; 18%, up to 130%
     - +20.4 ps, 28.0% SLVT, no router violations
   * - 121
     - as run 120
     - 0.50
     - +13.2 ps
     - stopped after the ECO stage (met), since run 120 was kept

Run 120's arrangement is in ``flow/replay_ctrl/floorplan.tcl`` (flow guide, Replay controller),
and the density stays at 0.55: it meets 0.980 ns with the same 20 ps that the flow's repairs keep
in hand (``SETUP_MARGIN``) and leaves the SLVT share at the 28% that the ECO aims at. Its worst
path is now an ACK/NACK input path (``ack_data`` to ``u_ack.drop_flags``). Its B0 rounds (run 122)
began 13.8 ps short at 0.941 ns and ended at +5.5 ps after touching 358 instances (0.58% of 61,964),
with 8.7 ps of hold at FF. Runs 116 to 122 ran at 4 threads.

Sign-off
--------

``make signoff`` ran in a clean clone of commit 799a96a with an empty build folder and
``SIGNOFF_THREADS=6``, beside other runs (180 minutes, exit 2 for the four listed rate-phase
misses), and ``make signoff-b0`` in a clean clone of commit f0d4e00, after a first B0 clone of
commit 5027788 (the controller's aim at 5 ps) had been stopped. The B0 touched-cell goals were
written by ``make b0-configs`` from A0 layouts of commit 799a96a built as ``make signoff`` builds
them, and committed as 5027788 (bank slice 13,917 logic cells, controller 61,964, top 20,703,
the same counts as the A0 clone's layouts). Log excerpts and the hand-off manifests are in
``runs/123-signoff/``; the manifests' commit reads ``+changes`` because ``--record`` rewrote
``runs/signoff.csv`` in each clone, and the pictures were drawn in the A0 clone.

.. list-table:: Sign-off of release 1.2 (SS for setup, FF for hold; ps)
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - ``func`` setup / hold
     - ``capture`` setup / hold
     - Cells, SLVT
     - Other
   * - 123
     - bank_slice A0
     - SIGNOFF PASS, 28 passed
     - +9.1 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.5%
     - IR 0.75%, 32.3 mW, mutants 30 of 30 and 17 of 20
   * - 124
     - replay_ctrl A0
     - SIGNOFF PASS, 28 passed
     - +24.9 / +7.3
     - +763.9 / +7.3
     - 61,964, 28.0%
     - IR 0.40%, 45.9 mW, mutants 29 of 30 and 19 of 20
   * - 125
     - tridacna_rb A0
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 28 passed
     - +16.8 / +4.6
     - +894.7 / +4.6
     - 20,703, 0.4%
     - the command's IR 5.10% (VDD) and 3.83% (VSS) at u_ctrl; 184.8 mW; mutants 26 of 30 and
       20 of 20
   * - 126
     - bank_slice B0 (first B0 clone)
     - SIGNOFF PASS, 29 passed
     - +8.4 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.6%
     - 29 instances touched (0.21%)
   * - 127
     - replay_ctrl B0 (first B0 clone, aim 5 ps)
     - SIGNOFF FAIL on ``slack``
     - -2.2 / +7.2
     - +764.0 / +7.2
     - 61,969, 28.0%
     - 358 instances touched; two ends miss, from ``express_hot`` to ``position_second``
   * - 129
     - bank_slice B0
     - SIGNOFF PASS, 29 passed
     - +8.4 / +6.2
     - +838.8 / +6.2
     - 13,917, 12.6%
     - 29 instances touched (0.21%); IR 0.78%, 33.2 mW
   * - 130
     - replay_ctrl B0
     - SIGNOFF PASS, 29 passed
     - +0.8 / +7.3
     - +764.5 / +7.3
     - 61,987, 28.0%
     - 662 instances touched (1.07%); IR 0.41%, 47.4 mW
   * - 131
     - tridacna_rb B0
     - SIGNOFF OPEN on ``ir`` (``tool:`` row), 29 passed
     - +27.8 / +4.6
     - +894.7 / +4.6
     - 20,703, 0.4%
     - 12 instances touched (0.06%); the command's IR 5.27% and 3.96% at u_ctrl, ``check-ir``
       1.75% and 1.93%; 190.5 mW; mutants 27 of 30 and 20 of 20

``make checks`` in the A0 clone: scan shift through 8, 32 and 83 chains (19,430 flops at the
top), four-state reset, ``check-ir`` at 1.70% on VDD and 1.87% on VSS against 2%, 20 of 20
targets (138,335 placed cells against 132,800), flat timing met in every mode and corner
(``func`` setup +29.7 ps at SS, hold +3.7 ps at FF; test modes' hold +4.6 ps at FF), and the
workload sweep on all 21 seeds; the rate phases miss in the four listed runs. The held-out
seeds 101 to 300 ran once at this freeze (``make check-freeze-seeds``, commit 799a96a, whose
RTL is the freeze's): 176 of 200 pass, and the same 24 seeds as at release 1.1 send 999 cells
per 1,000 cycles, 998 on seed 153.

The first B0 clone (commit 5027788) signed off the bank slice (run 126) and failed the
controller by 2.2 ps at SS (run 127): its rounds had ended at +5.5 ps by the flow's extraction,
with the aim at 5 ps, and sign-off read the paths from the sequencer's ``express_hot`` and
``main_hot`` registers to its send positions 7.7 ps worse. The run was stopped there. Run 128
made the controller's rounds again on the same A0 layout with the aim at 12 ps: they ended at
+6.8 ps by the flow after touching 662 instances (1.07%), and the sign-off command's slack
check alone (``--only slack``) read +0.8 ps at SS and +7.3 ps of hold at FF. That aim is in
``eco/eco.mk``, and the second B0 clone (commit f0d4e00) signed off both partitions with it
(runs 129 and 130). The top's rounds began 3.7 ps short over the partitions' B0 views and touched
12 instances (run 131). The B0 clone's flat timing passes every mode and corner,
with setup +0.9 ps at SS in ``b0/func`` and hold +4.6 ps at FF, and ``check-ir`` on the B0 runs,
run by hand in that clone with the B0 partitions' DEFs, reads 1.75% on VDD and 1.93% on VSS
against 2%. ``make signoff-b0`` took 124 minutes and exited 0.

What was not checked
--------------------

The B0 partitions' margins are thin: the controller keeps +0.8 ps of setup at SS by sign-off,
the bank slice +8.4 ps. The four rate-phase misses were not tried again: their fixes, built for
release 1.1, were not ported to this RTL or layout. ``make b0-gap``, the size breakdown and the
recoverable hold buffers were not run on these layouts. The pictures were drawn from the A0
clone's build after its sign-off. Runs 116 to 122 time each trial by the flow's own timing, not
the sign-off's, and the controller's trials ran alone, with the bank slice's placed abstract of
the same RTL.
