Integration notes
=================

Tridacna-RB is placed once for each switch port, between the port's transmit queues
on its west side and the MAC merge sublayer on its east side, with the receive path's
ACK/NACK decoder and the register master to the north. It shares the switch core
clock.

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
each cell it frees. While ``out_reset`` is high it must empty its buffer and return no
credit for cells received before, because the block loads its credits again when
``out_reset`` falls. Cells may leave with gaps inside a frame.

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
