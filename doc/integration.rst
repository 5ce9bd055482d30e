Integration notes
=================

Tridacna-RB is placed once for each switch port, between the port's transmit queues
on its west side and the MAC merge sublayer on its east side, with the receive path's
ACK/NACK decoder and the register master to the north. It shares the switch core
clock.

Revisions
---------

The block ships in two revisions of one netlist. Revision A0 runs ``clk`` at 1.02 GHz
(0.980 ns) and revision B0 at 1.0625 GHz (0.941 ns). B0 is A0's routed layout after
timing ECO rounds (sizes, threshold swaps, buffers and the moves that legalize them),
with the outline, pins, SRAMs and clock tree of A0, so a floorplan, pin plan and power
plan made for A0 serve B0 unchanged. Both revisions have the same ports, registers and
behaviour. ``axi_clk`` is ``clk`` divided by 2 in both (1.960 ns and 1.882 ns).

Clocking
--------

Drive ``clk`` from the switch core clock tree, with the same latency as the
neighbouring blocks' west and east registers, since the port budgets count from the
mean arrival at the block's registers.

The block makes ``axi_clk`` itself, by gating every other pulse of ``clk``. The
register master must run on a clock of the same frequency and phase. Take the phase
from ``axi_phase``: it is high in the ``clk`` cycle that ends with a rising edge of
``axi_clk``, so the master's own divider can be aligned to it after each reset. A reset
of one domain alone never moves the phase, and both resets together restart the
divider.

Resets
------

Hold ``rst_n`` low for at least 4 cycles of ``clk`` and ``s_axi_aresetn`` for at least
4 cycles of ``axi_clk``. Both are asserted asynchronously and released inside the block.
``clk`` must run while a reset is released.

After ``rst_n`` the block builds its free chains for up to 300 cycles. It holds
``in_ready`` low and ``out_reset`` high meanwhile and ignores ``ack_*`` and
``out_credit``.

MAC side
--------

The egress is credit based. The MAC side must buffer as many cells as the credits it
gives (CREDITS, 16 after reset, 8 to 32), and return one credit on ``out_credit`` for
each cell it frees. Set CREDITS to 13 or more if the port must send one cell in every
cycle after a replay, because a credit that a read takes comes back about 12 cycles later
when the MAC side frees each cell at once (interface specification, Cells out). While
``out_reset`` is high it must empty its buffer and return no credit for cells received
before, because the block loads its credits again when ``out_reset`` falls. Cells may leave
with gaps inside a frame.

Link partner
------------

The block has no replay timer. The receive side must repeat its latest ACK, or its NACK
after a loss, while no new frame arrives, so that the last frames sent are freed or
replayed.

MAC merge sublayer
------------------

``out_preempt`` marks cells of preemptable frames, which the MAC merge sublayer sends
through its preemptable MAC. A cut frame's fragments are marked with
``out_frag_end``, ``out_frag_start`` and ``out_frag_count``, and the sublayer adds each
fragment's CRC. FRAG_SIZE must equal the addFragSize that the link partner announced.

Power
-----

The chip's bumps stand on a 50 um grid over the block, VDD and VSS alternating, and
feed the top's grid on M9. The block's grid runs on M8 and M9 at the top and joins the
partitions' supply pins on M6. The 3% static drop is shared out as 1% inside a partition
and 2% in the top grid.

Port budgets
------------

Each port's budget is a share of the ``clk`` period (of ``axi_clk`` for the AXI4-Lite
ports) left to the logic outside the block, counted from the mean clock arrival at the
block's registers. Inputs may change from that arrival on (hold at 0). The shares are the
same in both revisions, so B0's budgets in picoseconds are 4% shorter.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Share outside the block
     - A0 (ps)
     - B0 (ps)
   * - ``in_*`` (inputs), ``in_ready``
     - west
     - 40%
     - 392
     - 376
   * - ``out_*``, ``out_credit``
     - east
     - 45%
     - 441
     - 423
   * - ``ack_valid``, ``ack_data``
     - north
     - 55%
     - 539
     - 518
   * - ``s_axi_*``
     - north
     - 50% of ``axi_clk``
     - 980
     - 941
   * - ``scan_*``, ``test_mode``, ``axi_phase``
     - north
     - 50%
     - 490
     - 471

In the test modes every port gets 50% of the 5.0 ns shift and capture clock. The raw
resets ``rst_n`` and ``s_axi_aresetn`` are bounded only to half a period from their pins
to their synchronizers.

Views
-----

``make handoff`` writes each revision's views under ``build/handoff/a0/`` and
``build/handoff/b0/``, one folder for each level (``bank_slice``, ``replay_ctrl`` and
``tridacna_rb``). Each folder holds the GDS, the routed DEF, the netlist, the SPEF of the
slow, typical and fast corners, the LEF abstract, a Liberty timing view at each of those
corners, written from constraints without a driving cell and one corner to a session, and
the SDC of each mode in ``sdc/`` (``func``, ``shift`` and ``capture``, B0's ``func`` in
``sdc/b0/``). Each SDC is written from the level's final database with the mode's constraints
read and the clock tree built, so it sources no file and loads with the level's netlist and
Liberty files alone (the kit's cells and SRAMs, and at the top the partitions' views). Its port
budgets count from the register whose clock arrives nearest the mean, named as
``-reference_pin``. ``manifest.json`` lists every file with its kind (each SDC with its mode),
and names the commit, each file's SHA-256 and the sign-off run whose inputs the files are. You must give the Liberty views the same
derates (5% OCV) that you use for the rest of the chip, because the views carry none of their
own. The SRAMs' read arcs inside them are an exception: they carry the SRAMs' further derate, so
that under a 5% derate they are timed at 10%, as at the partition's own level.
None of these files is in the repository, so build them from the release commits. The
manifests of release 1.4's build (runs 146 to 151) are in runs/146-signoff/handoff, those of
release 1.3's (runs 134 to 140) in runs/134-signoff/handoff, those of release 1.2's (runs 123 to 131) in runs/123-signoff/handoff and those of release 1.1's (runs 94
to 99) in runs/094-signoff/handoff, so you can compare each file's SHA-256 with them.

B0 timing ECO
-------------

The B0 rounds run on a copy of each level's routed A0 database (``make eco-b0
LEVEL=L``, partitions first, then the top over the partitions' B0 views). Each round
repairs setup at 0.941 ns at the slow corner, keeps hold at the slow and fast corners,
and routes the touched nets again. ``eco/count_touched.py`` lists every instance that a
round resized, swapped, added, moved or removed, and holds the sum of the rounds to 3%
of the level's logic cells at netlist freeze. The lists of release 1.4's B0 build (runs 149 to 151)
are committed in ``eco/touched/``, one file for each level and round: 29 instances of the bank
slice (0.21%), 1,648 of the controller (2.68%), whose rounds may also swap like pins and clone
gates, and 25 of the top (0.12%), which starts its first round 2.5 ps short of 0.941 ns over the
partitions' B0 views. Release 1.3's lists (29, 100 and 14 instances) are in
``eco/touched/release-1.3/``, release 1.2's (29, 662 and 12) in ``eco/touched/release-1.2/``
and release 1.1's (276, 806 and 17) in ``eco/touched/release-1.1/``. The block's ports keep A0's shares; inside it, the controller's ACK word
has a budget of 23% of the period at B0 in place of 25% (constraints guide, Partition
budgets).
