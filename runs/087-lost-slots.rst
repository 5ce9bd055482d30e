Lost slots at full load
=======================

The block must take one cell and send one in every cycle, replay included. On the RTL of
netlist freeze 89a8c14 the workload run misses this on 11 of its 21 sweep seeds, and the three
rate runs miss it by design (tests guide, Known misses). Run 87 is an analysis of where each
lost slot comes from, with no change to the RTL. The testbench's lost-slot probe
(``+slot_probe``, tests guide, Running) records the sequencer, the admission and the ingress
in every cycle. For each empty egress slot and each refused ingress slot of a measured window it
prints the cause, and for each run of empty slots it prints the egress command and the read port
of every slot from the commit onwards.

An egress slot is lost when the egress command of its slot (decided 5 cycles before
``out_valid``) sends nothing while a credit is in hand. An ingress slot is lost when a cell is
offered and ``in_ready`` is low. Every lost slot of this run had a credit in hand, and no
workload seed lost an ingress slot.

How it was run
--------------

You can repeat every figure below with the testbench that ``tests/run_bench.sh --build-only``
builds:

.. code-block:: text

   build/tb/verilator/tb_tridacna_rb +test=workload +seed=N +period_ns=0.98 +slot_probe
   build/tb/verilator/tb_tridacna_rb +test=rate_readahead +seed=13 +period_ns=0.98 +slot_probe

for seeds 1 and 21 to 40, and likewise for rate_fill (seed 14) and rate_rewind (seed 15). Every
run gives the same figures with the probe as without it, and without it ``bash
tests/run_bench.sh`` passes 12 runs and fails none, ``bash tests/rate_phases.sh`` gives 395 of
400, 105 of 200 and 196 of 200, and ``bash tests/workload_sweep.sh`` fails on seeds 21, 24, 27,
28, 29, 32, 34, 36, 37, 39 and 40, as before.

Lost slots by run
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Lost slots
     - Cause
   * - seeds 21, 24, 27, 29, 40
     - 2 egress each
     - switch to L = 4 read-ahead cells, new frame at the commit, k = 0
   * - seed 34
     - 3 egress
     - switch to L = 3 read-ahead cells, new frame at the commit, k = 0
   * - seed 36
     - 2 egress
     - switch to L = 3 read-ahead cells behind a lag of k = 1, new frame in the line's last slot
   * - seeds 32, 37, 39
     - 3 egress each
     - switch to L = 3 read-ahead cells at a cut of the bypassed frame
   * - seed 28
     - 1 egress
     - new frame at the end of a frame read from its banks
   * - seeds 1, 22, 23, 25, 26, 30, 31, 33, 35, 38
     - none
     -
   * - rate_readahead
     - 5 egress
     - switch to L = 3 (3 slots) and to L = 4 (2 slots), new frame at the commit
   * - rate_fill
     - 95 ingress
     - admission, spare below 144 (41 slots with 2 grants outstanding, 54 with 1)
   * - rate_rewind
     - 4 egress
     - waiting rewind without the shared slot, held by class 1

.. list-table:: Counts per cause over all 24 runs
   :header-rows: 1

   * - Cause
     - Episodes
     - Slots
   * - read-ahead switch, new frame at the commit (L = 3 or 4, k = 0)
     - 8
     - 18
   * - read-ahead switch behind a lag (L = 3, k = 1)
     - 1
     - 2
   * - read-ahead switch at a cut of the bypassed frame (L = 3)
     - 3
     - 9
   * - new frame at the end of a frame read from its banks
     - 1
     - 1
   * - waiting rewind without the shared slot
     - 1
     - 4
   * - admission, spare below 144
     - 1
     - 95 (ingress)
   * - credits, discard, line, unexplained
     - 0
     - 0

Read-ahead switch with a new frame
----------------------------------

This is the most common loss. A frame of one class is bypassed, the sequencer reads a short
frame or replay of another class ahead into the buffer, and the egress commits to it at the
bypassed frame's end. In the commit's slot the next frame starts at the ingress. Its cell is not
bypassed, because the read-ahead frame comes first in the order of service (specification,
Egress), and the line does not open because the buffer holds more than 2 cells
(``line_fits`` low). The cell goes to its bank. In rate_readahead the first case reads:

.. code-block:: text

   SLOT   commit in slot 648: 3 cells in hand from c4 s0 after bypassed c3 s0 (40 cells), k = 0, ahead_done 1, line_fits 0, line_open 0, new frame c5 s0
   SLOT   648: egress pop (buffered 2); ingress c5 s0 sop; read port idle, nothing waiting
   SLOT   649: egress pop (buffered 2); ingress c5 s0; read port idle, no frame selected (waiting 20, next 0/0)
   SLOT   650: egress pop (buffered 1); ingress c5 s0; read port read c5 s0 cell 0
   SLOT   651: egress empty; ingress c5 s0; read port read c5 s0 cell 1
   SLOT   652: egress empty; ingress c5 s0; read port read c5 s0 cell 2
   SLOT   653: egress empty; ingress c5 s0; read port read c5 s0 cell 3
   SLOT   654: egress pop (buffered 0); ingress c5 s0; read port read c5 s0 cell 4

The read port is idle in the 2 slots in which the first read-ahead cells drain. In the commit's
slot the new frame's first cell is still in the west input register (``waiting`` is 0), and in
the next slot its class is waiting but the frame choice, made one cycle ahead, has not taken it.
From the third slot the port reads the new frame at one cell a cycle, and its first cell reaches
the egress in slot 654, 6 slots after its own. The egress therefore idles for 6 - L slots. Every
one of the 8 episodes of this kind, with L = 4 as well, shows the same two idle read slots and the
same first read 2 slots after the commit. Of the 30 empty egress slots of the read-ahead and
read-track losses, the read for the slot was missing because nothing was waiting (17) or no frame
was selected (13).

In the commit's slot the egress commits to the read-ahead frame, a replay of class 4 in this case
and a waiting frame or replay of another class on the seeds. It could not have committed to the
new frame instead. The read-ahead frame is a waiting or replaying frame and the new frame is a
bypass cell, which comes last in the order of service. Neither bound is at stake. The 6-cycle
bound does not hold for the new frame's cells while a frame waits, and the 13-cycle bound does
not hold for a replay whose NACK found the egress busy, so sending the new frame from its banks
and holding it in a line are both within the specification.

Seed 36 is the same case behind a lag. Its bypassed frame of class 7 ended while the line sent
its cells at a lag of 1, and the next frame (class 3, frame 14) started in the slot of the line's
last cell, before the commit to 3 cells of class 2. It lost 6 - k - L = 2 slots. The first
version of the probe counted the slots that the line had sent at lag 1 before this commit, and
found 1,356, so at full load a lag once taken is not worked off.

Read-ahead switch at a cut
--------------------------

On seeds 32, 37 and 39 an express frame of 3 cells, read ahead, cuts the bypassed frame at a
legal cut. The rest of the cut frame is not a new frame, so the line cannot take it, and its cells
go to their banks. Seed 39:

.. code-block:: text

   SLOT   commit in slot 2057: 3 cells in hand from c1 s8 after bypassed c2 s4 (29 cells), k = 0, ahead_done 1, line_fits 0, line_open 0, no new frame
   SLOT   2057: egress pop (buffered 0); ingress c2 s4; read port idle, nothing waiting
   SLOT   2058: egress pop (buffered 0); ingress c2 s4; read port idle, no frame selected (waiting 04, next 0/0)
   SLOT   2059: egress pop (buffered 0); ingress c2 s4; read port read c2 s4 cell 29
   SLOT   2060: egress empty; ingress c2 s4; read port read c2 s4 cell 30

The express frame must go first (order of service, items 2 and 3), and a later cut only moves the
same loss. A cut costs 6 - L slots.

New frame at the end of a frame read from its banks
---------------------------------------------------

Seed 28 loses one slot in a way that is not a read-ahead switch, and that the tests guide
(Workload seeds) does not list. The egress was on its read track, sending frame 4 of class 5 from
its banks, when a 3-cell frame of class 7 started at the ingress in the slot of that frame's last
read. The new frame waits behind it and is read from its banks, again 2 slots after its own:

.. code-block:: text

   SLOT   1990: egress pop (buffered 0); ingress c7 s7 sop; read port read c5 s4 cell 17
   SLOT   1991: egress pop (buffered 0); ingress c7 s7; read port idle, no frame selected (waiting 80, next 0/0)
   SLOT   1992: egress pop (buffered 0); ingress c7 s7 eop; read port read c7 s7 cell 0
   SLOT   1995: egress empty; ingress c7 s8; read port read c7 s8 cell 0

The 4 reads in flight and the last read cover slots 1991 to 1994, and slot 1995 is empty. A read
track at full load only returns to the bypass track through an empty slot, since the sequencer
leaves it only when nothing is buffered, in flight or waiting.

Waiting rewind without the shared slot
--------------------------------------

In rate_rewind the NACK of class 1's cut frame arrives first. Its rewind waits from slot 753 to
slot 791, 38 slots, for the end of that frame, which resumes after the express frame, and keeps
the shared slot of lengths all that time. The NACK of class 0 arrives 2 cycles later. Its rewind
waits 1 slot, for the express frame's end in slot 756, and applies there without lengths:

.. code-block:: text

   SLOT rewind of c0 applied in slot 756 after waiting from 755, shared slot held by c1
   SLOT   757: egress pop (buffered 0); ingress c1 s1; read port read c1 s0 cell 71
   SLOT   758: egress pop (buffered 0); ingress c1 s1; read port idle, c1 s0 cell 72 held for a cut by express c0 s0, whose length is unknown
   SLOT   761: egress pop (buffered 0); ingress c1 s1; read port idle, c1 s0 cell 72 held for a cut by express c0 s0, whose length is unknown
   SLOT   762: egress empty; ingress c1 s1; read port read c0 s0 cell 0
   SLOT rewind of c1 applied in slot 791 after waiting from 753, lengths from the shared slot

The class 0 replay is express, so it may cut the resumed class 1 frame at once (``cut_legal``).
While the cut waits for the replay's first length, for 4 read slots (758 to 761), the read port
reads neither the replay nor the resumed frame, and the 4 slots are lost. The specification lets
the egress idle for up to 5 slots here, but it does not require the resumed frame to stop. The
three rewinds that waited on the workload seeds (seeds 25, 31 and 38, for 80, 24 and 40 slots)
found the shared slot free, took their lengths from it and lost no slot.

Admission
---------

A grant raises ``in_ready`` two cycles after it is made, and the controller sees the frame's cell
one cycle after it is taken, so one-cell frames need 3 grants outstanding. Each grant needs 144
spare cells. In rate_fill the spare allowed 2 grants, and every third ingress slot was refused,
from cycle 1281 (654 cells stored, spare 78) to cycle 1399 (732 stored). From cycle 1401 (734
stored, spare 142) only one grant fitted and two slots of three were refused, to the window's end
at 760 stored:

.. code-block:: text

   SLOT lost ingress, cycle 1281: admission, spare below 144 with 2 grants outstanding; grant decision in 1279: grant 0, granted 2, spare 78, free 366 (654 stored), frame_ends 0, sop 0
   SLOT lost ingress, cycle 1401: admission, spare below 144 with 1 grants outstanding; grant decision in 1399: grant 0, granted 1, spare 142, free 286 (734 stored), frame_ends 0, sop 0

.. list-table:: Grants for one-cell frames by cells stored at the grant
   :header-rows: 1

   * - Cells stored
     - Grants that fit
     - Grants needed
     - Ingress slots lost
   * - up to 588
     - 3
     - 3
     - none
   * - 589 to 732
     - 2
     - 3
     - 1 in 3
   * - 733 to 876
     - 1
     - 3
     - 2 in 3
   * - above 876
     - 0
     - 3
     - every frame start

A grant count does not help here, because the spare, not the count, is the limit. A loop of g
cycles from grant to ``in_ready`` and back would need g grants, so a 2-cycle loop would keep the
rate up to 732 cells stored and a 1-cycle loop up to 876.

Line depth
----------

The line opens only at a commit to read-ahead cells that are all held or in flight, with a new
frame starting in the commit's slot and nothing else waiting, and a frame read ahead behind a
lagged frame waits for the line to empty. The figures below assume that a line of D cells keeps
these rules, opens for L + k up to D, and changes nothing else in the run. They were derived from
the episodes above and were not run, because a deeper line changes the traffic after its first
episode.

.. list-table:: Egress slots that a line of D cells would recover (of 34)
   :header-rows: 1

   * - D
     - Recovered
     - Episodes
   * - 3
     - 6
     - L = 3 with a new frame (seed 34, rate_readahead)
   * - 4, 5 or 6
     - 20
     - also L = 4 (seeds 21, 24, 27, 29, 40, rate_readahead) and seed 36 (k + L = 4)

The other 14 need something else: the 9 slots of the cuts (seeds 32, 37 and 39), which a line
for new frames never takes, the slot of seed 28, which has no read-ahead, and the 4 slots of
rate_rewind. The line of 5 cells that was tried on the RTL of the fifth full pass left exactly
seeds 32, 34, 37 and 39 (tests guide, Workload seeds), which agrees with the cuts. Seed 34 in this
run is a plain L = 3 case at k = 0, which any line of 3 or more covers. With a deeper line its
miss comes from a later read-ahead behind the line's own lag (3 slots of lag and 3 read-ahead
cells), and that lag is never worked off while a cell enters in every cycle, as seed 36 shows. A
line of any depth therefore fills up over a long enough run at full load. What all read-ahead and
read-track losses share is the 6 slots from a cell's own slot to its arrival from its bank, of
which the read port spends 2 idle. By the slot timing (specification, Data path), a read for slot
n + 4 reaches the SRAMs one cycle after the write of slot n, so a read chosen in the cell's own
slot could in principle bring the bank path to 4 slots. This was not tried.

What was not measured
---------------------

Only seeds 1 and 21 to 40 of the workload and the three rate runs were probed. Seeds 101 to 300
were not run. The line depths above are derived, not simulated, and no other RTL was run. The
probe names the signals that decided each slot, but it does not prove that its classes are
exhaustive. In this run every lost slot fell into a named class, and none was left unexplained.
The cause of the read track on seed 28 before cycle 1990 was not traced.
