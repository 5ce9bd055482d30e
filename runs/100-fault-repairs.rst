Repairs of release 1.1's faults
===============================

Eight faults of release 1.1's RTL and three of its constraints and hand-off were repaired
together, each RTL fault behind a directed case of the testbench that fails on release 1.1's
RTL and passes on the new one (tests guide, Directed cases and Known misses):

* a waiting rewind that applies in an ACK's loop cycle takes the ACK's new oldest frame;
* an ACK's rewind that the send position has already passed is dropped;
* a NACK's lookup counts no descriptor as written when its class's loop freed frames
  without one;
* a replayed class keeps the replay's rank for its new frames until another class starts;
* walker reads go ahead of chase reads while the pools hold fewer than 16 pointers;
* an idle ingress leaves its start permission out in three cycles of four while reads are
  held, so that a held read goes;
* a NACK goes on only when it is later than each ACK/NACK of its class still held;
* ACK/NACKs are ignored at the top's input register while ``out_reset`` is high;
* the partitions' views keep the SRAMs' 10% derate, and the top's constraints derate the
  SRAM masters for flat timing;
* each mode's hand-off constraints are written from the final database and load alone;
* capture holds only ``test_mode``, so ``scan_en`` is timed to every scan-enable pin, and the
  flow repairs its hold.

Runs 100 to 108 laid out the controller alone, with the bank slice of the same commit, by the
flow's own timing at SS and 0.980 ns. Runs 109 to 111 are the first sign-off runs of the new
netlist, from clean clones of commit d699a4f, and runs 112 to 114 looked into the bank slice's
B0 rounds. The new netlist does not close: the controller
misses 0.980 ns, so neither revision was signed off, and release 1.1 stays the last build
whose layouts close.

The controller's congestion
---------------------------

Release 1.1's RTL, laid out on this machine with the new constraints, reached global routing
at -32.8 ps, with 1,588 gcell edges over the router's adjusted capacity, and met 0.980 ns after
detailed routing. Each group of repairs alone moved that little: the sequencer's and the
loop's (run 100) and the ACK engine's (run 101). Together (runs 102 to 104) global routing
found a quarter of the die asking for more than detailed routing can fill, up to 144% of the
horizontal tracks near (204, 25) um, between the class registers and the sequencer, and its
repairs ended 150 ps below placement:

::

  [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 144%
  near (204.1, 25.1) um.
  Global route: setup_wns_ps_slow -176.15, setup_tns_ps_slow -182252.15

The repairs add few cells (48,583 synthesized, against 48,439), and the placement's wire length
grew by 5.5% (528,727 um against 501,070). The die is 51.3 um tall, which the area goal fixes,
so all of the traffic between the eight class registers, the sequencer and the ACK engine runs
along it. Run 93 of release 1.1 met the same crowding at the same place, from 47 changed lines
of the sequencer. The controller's layout sits at the edge of its routing capacity, and small
changes of the netlist move it across.

Two settings that address the crowding were tried, each alone and then together. M4 to M6 carry
no pin access, so the router's estimate keeps 10% of their tracks in hand instead of 20%, and
the placer aims at 55% density instead of 60%, so that the dense middle (bins at 70 to 75% of
their area) spreads. Together they halved the loss at global routing (run 108), and the
detailed route was clean, but the level still misses by 21.8 ps, and its repairs leave 32.7%
SLVT against the specification's 32%, so the flow stops at its final stage. The worst path runs
from the bypassed frame's class through the read decision into the send positions, about 30
gates, with the capture register's clock 46 ps before the launch's (23 ps of it the 5%
derates on the tree). Both settings are in ``flow/replay_ctrl/config.mk``.

.. list-table:: Controller trials at 0.980 ns, the flow's timing at SS
   :header-rows: 1

   * - Run
     - RTL (commit)
     - Setting
     - Placement
     - Global routing
     - Final
   * - 100
     - sequencer and loop repairs (672a03d)
     - 0.60, 20%
     - -17.1 ps
     - -40.6 ps, TNS -8.2 ns
     - not run
   * - 101
     - ACK engine and top repairs (0301015)
     - 0.60, 20%
     - met
     - -18.0 ps, TNS -0.3 ns
     - not run
   * - 102
     - both (3546a59)
     - 0.60, 20%
     - met
     - -156.1 ps, TNS -262 ns
     - -66.9 ps, TNS -71.4 ns, 0 DRC
   * - 103
     - with the walker and pool repairs (b9d94d6)
     - 0.60, 20%
     - -19.0 ps
     - -165.2 ps, TNS -189 ns
     - not run
   * - 104
     - with the constraint repairs (30c4b4a)
     - 0.60, 20%
     - -19.0 ps
     - -176.2 ps, TNS -182 ns
     - not run
   * - 105
     - as run 104
     - 0.60, 20%, routability-driven placement
     - -19.0 ps
     - -176.2 ps, every figure equal to run 104
     - not run
   * - 106
     - as run 104
     - 0.55, 20%
     - -6.4 ps
     - -120.3 ps, TNS -187 ns
     - not run
   * - 107
     - as run 104
     - 0.60, 10%
     - -19.0 ps
     - -120.0 ps, TNS -109 ns
     - detailed routing left 45 violations, and the stage stopped
   * - 108
     - as run 104
     - 0.55, 10%
     - -6.4 ps
     - -83.9 ps, TNS -87 ns
     - -21.8 ps, TNS -2.5 ns, 0 DRC, 32.7% SLVT (flow stops)

Run 105's placer log does not show whether it took the option, and no figure moved, so it
decided nothing. Runs 100, 101 and 103 to 108 ran at 4 threads and run 102 at 8.

Sign-off of the new netlist
---------------------------

``make signoff`` and ``make signoff-b0`` ran from clean clones of d699a4f, with 6 threads each.

* The bank slice signs off at A0 (run 109): SIGNOFF PASS, 28 checks passed, setup +9.1 ps
  (func, SS), hold +24.3 ps (SS) and +6.2 ps (FF), capture setup +838.8 ps with ``scan_en``
  timed, 13,917 placed cells, 12.5% SLVT. Release 1.1's bank slice had +14.0 ps. Its layout
  now carries ``scan_en``'s hold repair.
* The controller's A0 flow stops at its final stage (run 110) exactly as run 108, with -21.8 ps
  and 32.7% SLVT, so no sign-off run of the controller or of the top was made, and the
  project's checks had no layouts to read.
* The bank slice's B0 rounds (run 111) start 18.6 ps short at 0.941 ns (release 1.1: 8.8 ps)
  and end 3.8 ps short after touching 4,453 instances, 32.0% of 13,917 against the 3% limit,
  so ``make eco-b0`` stops there. Its first round alone touched 4,241.

Three more bank slice runs looked for the cause of run 111. With ``scan_en`` left out of the
flow's repairs again, as in release 1.1, but timed in capture as now (run 112, from commit
764ec53), the A0 layout meets 0.980 ns by the flow's timing and its B0 rounds start 19.7 ps
short and touch 276 instances (1.90%), release 1.1's count. With ``scan_en`` left out of the
B0 rounds alone, on the A0 layout of run 111 (run 113), the rounds touched the same 4,453
instances. So the A0 layout that ``scan_en``'s hold repair builds, not the rounds' own repair
of ``scan_en``, leads the rounds to touch 32%. Neither setting is in
the tree: run 112's leaves the bank slice's ``scan_en`` hold in capture unrepaired, which its
sign-off would fail by 2.75 ps at FF on release 1.1's layout, and run 113's changed nothing.

With ``scan_en``'s hold timed, the hold repair at global routing inserts 921 buffers and gives
up (RSZ-0066), where release 1.1's flow inserted 1,848 before giving up, so the A0 layout has
617 fewer cells (13,917
against 14,534). Run 114 left ``scan_en`` out of that repair alone, keeping its hold repair at
the clock tree and in the ECO stage, and out of the B0 rounds: the B0 rounds then touched 117
instances (0.83%) and met 0.941 ns, but the A0 layout missed 0.980 ns by 11.7 ps by the flow's
timing, so that setting is not kept either.

``runs/signoff.csv`` holds run 109's figures for the bank slice and release 1.1's for the other
levels, since only the bank slice was signed off here.

What was not checked
--------------------

No level of the new netlist was signed off at B0, and the controller and the top were not
signed off at A0. Flat timing, IR drop, power and the hand-off of the new netlist were not run.
The controller's trials time the level alone by the flow's timing, not the sign-off's. The bank
slice's larger B0 rounds were traced to the hold repair at global routing (runs 112 to 114),
and no setting that closes both of its revisions with ``scan_en``'s hold repaired was found.

The run record "Closure of the repaired netlist" follows on from these runs and closes both misses.
