Release 1.1
===========

Release 1.1 is a new netlist freeze, the RTL of commit 2924acd in the layouts that commit
3600dae builds (run record "Full load in every cycle"). Its controller keeps 20 ps of setup in
its repairs, and its B0 configurations carry the touched-cell goals of the new layouts (``make
b0-configs``). Both revisions were built in clean clones of 3600dae with empty build folders,
and every sign-off run wrote its figures with ``--record``. Excerpts of the logs are in
runs/094-signoff.

The runs
--------

The A0 clone ran ``make signoff SIGNOFF_FLAGS=--record``. The B0 clone first built each
level's layout and the partitions' views with ``make gds views LEVEL=L`` at 8 threads, wrote
the B0 configurations again with ``make b0-configs``, which left them unchanged, and then ran
``make signoff-b0 SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--record``. The two clones ran side by side
on 15 cores, and every final DEF equals that of the freeze's trial build (run 91) and of the
main checkout's build.

.. list-table::
   :header-rows: 1

   * - Clone
     - Command
     - Time
     - Exit
   * - A0
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 92 minutes
     - 2, from ``check-rate-phases`` alone
   * - B0
     - layouts and views, ``make b0-configs``, ``make signoff-b0``
     - 6 minutes, then 129 minutes
     - 0

.. list-table:: A0 at 0.980 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Shift and capture setup SS / hold FF
     - SLVT
     - Placed cells
   * - bank_slice (94)
     - SIGNOFF PASS, 28 passed
     - +14.0 / +74.8
     - +23.1 / +6.4
     - +837.8 / +6.4
     - 15.6%
     - 14,534
   * - replay_ctrl (95)
     - SIGNOFF PASS, 28 passed
     - +17.6 / +111.9
     - +13.0 / +6.1
     - +1,243.6 / +6.1
     - 28.0%
     - 62,621
   * - tridacna_rb (96)
     - SIGNOFF OPEN, 28 passed, open on ``ir`` (``tool:`` row)
     - +18.0 / +204.5
     - +30.9 / +6.3
     - +1,767.5 / +6.3
     - 0.3%
     - 20,716

The bank slice's figures equal release 1.0's to the last digit, since its RTL and settings did
not change. The top's ``ir`` item reads 5.08% on VDD (35.6 mV) and 3.81% on VSS (26.7 mV) at the
controller's node, u_ctrl (258.7, 206.2) um, against 2%, by the command's one-node model of each
partition (release 1.0: 5.02% and 3.77%). Power at the typical corner is 32.6 mW a slice, 45.7
mW in the controller and 185.9 mW for the whole design. The mutant draws catch 30 of 30 and 17
of 20 at the bank slice, 29 of 30 and 18 of 20 at the controller, and 26 of 30 and 20 of 20 at
the top.

.. list-table:: B0 at 0.941 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``b0/func`` SS / FF
     - Hold ``b0/func`` SS / FF
     - Shift and capture setup SS / hold FF
     - SLVT
     - Touched per round, against 3%
   * - bank_slice (97)
     - SIGNOFF PASS, 29 passed
     - +18.6 / +57.5
     - +23.0 / +6.8
     - +847.0 / +6.8
     - 16.6%
     - 262, 13, 1: 276, 1.90% of 14,534 (the sign-off's count 312 against 436)
   * - replay_ctrl (98)
     - SIGNOFF PASS, 29 passed
     - +6.0 / +100.3
     - +13.8 / +5.6
     - +1,253.8 / +5.6
     - 28.2%
     - 279, 443, 84: 806, 1.29% of 62,621 (the sign-off's count 906 against 1,878)
   * - tridacna_rb (99)
     - SIGNOFF OPEN, 29 passed, open on ``ir`` (``tool:`` row)
     - +36.0 / +200.3
     - +30.9 / +6.3
     - +1,767.5 / +6.3
     - 0.4%
     - 17, 0, 0: 17, 0.08% of 20,716 (the sign-off's count 18 against 621)

The top starts its first round 4.8 ps short of 0.941 ns over the partitions' B0 views, so its
B0 layout differs from A0, and its ``frozen`` check and touched-cell goal pass where release 1.0
left them as ``tool:`` rows. Its ``ir`` item reads 5.25% on VDD and 3.94% on VSS at u_ctrl.
``make b0-gap`` on the A0 runs reads -8.8 ps at the bank slice, -21.6 ps at the controller,
-0.2 ps at the top and -10.7 ps flat. The B0 clone's flat timing passes every mode and corner,
with setup +5.1 ps at SS in ``b0/func`` and hold +5.6 ps at FF, and ``check-ir`` on the B0 runs
reads 1.63% on VDD and 1.73% on VSS. Power at the typical corner is 33.6 mW a slice, 47.2 mW in
the controller and 191.7 mW for the whole design.

Project checks
--------------

``make checks`` ran as the last step of ``make signoff`` (runs/094-signoff, ``checks.txt``):

.. code-block:: text

   PASS scan shift: bank_slice, 8 chains, 1617 of 1617 scan flops shifted, longest 203
   PASS scan shift: replay_ctrl, 32 chains, 7562 of 7562 scan flops shifted, longest 237
   PASS scan shift: tridacna_rb, 83 chains, 19555 of 19555 scan flops shifted, longest 291
   PASS four-state reset: tridacna_rb, 9 control outputs over 400 cycles after the release in cycle 8, none unknown
   PASS top IR drop: VDD 1.58%, VSS 1.68%, limit 2.0%
   targets: placed cells of tridacna_rb: 20,716 against 20,400 (18,360 to 22,440) pass
   targets: placed cells of bank_slice: 14,534 against 13,700 (12,330 to 15,070) pass
   targets: placed cells of replay_ctrl: 62,621 against 57,600 (51,840 to 63,360) pass
   targets: placed cells: 141,473 against 132,800 (119,520 to 146,080) pass
   targets: static IR drop on VDD: 2.36% (bank_slice 0.78%, top 1.58% by check-ir) (at most 3%) pass
   targets: static IR drop on VSS: 2.53% (bank_slice 0.85%, top 1.68% by check-ir) (at most 3%) pass
   PASS targets: 20 of 20 met
   PASS flat timing func slow: setup WNS 28.3 ps, hold WNS 21.5 ps, 0 loaded nets without parasitics
   PASS flat timing func fast: setup WNS 230.0 ps, hold WNS 4.1 ps, 0 loaded nets without parasitics
   PASS flat timing shift slow: setup WNS 1809.9 ps, hold WNS 21.5 ps, 0 loaded nets without parasitics
   PASS flat timing shift fast: setup WNS 2141.8 ps, hold WNS 3.1 ps, 0 loaded nets without parasitics
   PASS flat timing capture slow: setup WNS 1809.9 ps, hold WNS 21.5 ps, 0 loaded nets without parasitics
   PASS flat timing capture fast: setup WNS 2141.8 ps, hold WNS 3.1 ps, 0 loaded nets without parasitics
   PASS workload seeds: 21 of 21 seeds send and take 1,000 cells per 1,000 cycles
   FAIL rate phases: 4 of 12 runs miss their rate, latency or summary (test=rate_one_class,seed=17 test=rate_pause,seed=19 test=rate_two_classes,seed=20 test=express_lag,seed=21, logs in build/tb/verilator/rate_phases)


The scan chains grow to 83, since the top's line adds 1,024 flops and a chain holds at most 300.
The targets meet all 20 items with the top's plan of 20,400 and the whole design's of 132,800
(specification, Levels). The workload sweep passes on all 21 seeds, and the rate phases fail on
the four listed runs (tests guide, Known misses), which make ``make signoff`` exit 2.

Held-out workload seeds
-----------------------

``tests/workload_sweep.sh`` ran once on seeds 101 to 300 at this freeze, on the testbench built
from the freeze's RTL, and is reported as it came out: 176 of 200 seeds pass, and 24 (101, 123,
129, 134, 148, 153, 179, 191, 192, 195, 211, 213, 219, 222, 233, 234, 257, 260, 262, 263, 279,
281, 283, 286) send 999 cells per 1,000 cycles, 998 on seed 153, while taking 1,000. After the
sweep, the lost-slot probe ran on those 24 seeds to name the causes. No design or test change
was judged on them.

.. list-table:: Lost egress episodes on the 24 held-out seeds, by the probe's cause
   :header-rows: 1

   * - Cause
     - Episodes
   * - switch to L = 1 to 4 read-ahead cells with a new frame at the commit, where the line did
       not open
     - 11
   * - rewind that waited for its frame's end
     - 6
   * - bank path of a new frame of a class with cells waiting
     - 5
   * - bank path of ingress cells behind a frame sent from its banks
     - 4
   * - switch to read-ahead cells with no new frame at the commit, or behind a lag of 1 or 2
     - 3
   * - unexplained (seed 213, a chosen frame held by the acknowledge loop)
     - 1

The short switches whose line did not open are the cases that the line's rules leave out: a
rewind or another frame waiting at the commit (design review, R36 and R38), and a switch behind
a lag. The probe counts empty slots with a credit in hand over its own window, 67 slots in 30
episodes, which is more than the sweep's count of cells short in its 4,000-cycle window.

Hand-off
--------

``make handoff-a0`` in the A0 clone and ``make handoff-b0`` in the B0 clone built nothing again
and wrote the views of each revision, 16 files a level at A0 and 17 at B0. Every manifest names
commit 3600dae with "+changes", because ``--record`` rewrote ``runs/signoff.csv`` in the clones,
and the run that judged its files, PASS for the partitions and OPEN for the top. The manifests
are in runs/094-signoff/handoff, as ``scripts/handoff.py`` wrote them. The recorded figures of
both clones are in ``runs/signoff.csv``.

What stays open
---------------

* The top's ``ir`` item at A0 and B0, a ``tool:`` row, with ``check-ir`` standing in.
* Four rate runs (``check-rate-phases``): rate_one_class, rate_two_classes, rate_pause and
  express_lag, whose fixes were taken out for the controller's timing (design review, R36 to
  R39).
* The held-out seeds above, 24 of 200.
* Two control survivors of the controller's mutant draw without a test (tests guide, Mutants).
