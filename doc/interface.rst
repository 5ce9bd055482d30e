Tridacna-RB interface
=====================

This is what you see at the ports and registers of ``tridacna_rb``, fully enough to
verify the block from. The structure behind it is in the specification
(doc/specification.rst). All ports are sampled and driven on the rising edge of their
clock. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

Ports
-----

.. list-table:: Cells in (west, ``clk``, 40% of the period)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``in_valid``
     - 1
     - in
     - a cell is offered
   * - ``in_ready``
     - 1
     - out
     - the block takes the offered cell in this cycle
   * - ``in_data``
     - 512
     - in
     - cell bytes, byte 0 in bits 7:0
   * - ``in_sop``, ``in_eop``
     - 1, 1
     - in
     - first and last cell of a frame
   * - ``in_bytes``
     - 6
     - in
     - valid bytes of the cell, 0 meaning 64; must be 0 unless ``in_eop``
   * - ``in_class``
     - 3
     - in
     - traffic class, the same on every cell of a frame

.. list-table:: Cells out (east, ``clk``, 45% of the period)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``out_valid``
     - 1
     - out
     - a cell leaves in this cycle
   * - ``out_credit``
     - 1
     - in
     - one credit returned in this cycle
   * - ``out_data``
     - 512
     - out
     - cell bytes
   * - ``out_sop``, ``out_eop``
     - 1, 1
     - out
     - first and last cell of the frame
   * - ``out_bytes``
     - 6
     - out
     - valid bytes of the cell, 0 meaning 64
   * - ``out_class``
     - 3
     - out
     - traffic class
   * - ``out_seq``
     - 16
     - out
     - the frame's sequence number in its class
   * - ``out_replay``
     - 1
     - out
     - the frame is sent again after a NACK
   * - ``out_preempt``
     - 1
     - out
     - the frame belongs to a preemptable class (else express)
   * - ``out_frag_start``
     - 1
     - out
     - first cell of a resumed fragment
   * - ``out_frag_end``
     - 1
     - out
     - last cell of a fragment that is not the frame's last
   * - ``out_frag_count``
     - 2
     - out
     - number of the fragment that holds the cell, modulo 4 (0 for the first)
   * - ``out_error``
     - 1
     - out
     - the cell's stored copy had an uncorrectable error, and ``out_data`` holds it as
       read
   * - ``out_reset``
     - 1
     - out
     - the core is in reset or building its free chains; credits are not counted

.. list-table:: ACK/NACK (north, ``clk``, 55% of the period)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``ack_valid``
     - 1
     - ``ack_data`` holds an ACK or NACK in this cycle
   * - ``ack_data``
     - 32
     - kind in 31:30 (01 ACK, 10 NACK, other values are dropped and counted), class in
       18:16, sequence in 15:0, other bits ignored

.. list-table:: Clock, reset and test (north, 50% of the period in every mode)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous assertion
   * - ``s_axi_aresetn``
     - 1
     - in
     - AXI reset, active low, asynchronous assertion
   * - ``axi_phase``
     - 1
     - out
     - high in the ``clk`` cycle that ends with a rising edge of ``axi_clk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable, test mode (0 in normal operation)
   * - ``scan_in``, ``scan_out``
     - 83, 83
     - in, out
     - scan chains

The AXI4-Lite slave (north, ``axi_clk``, 50% of its period) has 12-bit addresses and
32-bit data: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata`` and ``s_axi_rresp``. It takes a write when address and data are both
valid, and holds one write response and one read response at a time. A register takes
the written value at the edge of ``axi_clk`` that takes the write, and the write response
follows one cycle of ``axi_clk`` later.

Cells in
--------

A frame is 1 to 144 cells, sent in order with no cell of another frame between them.
Every cell but the last carries 64 bytes. A cell is taken in each cycle in which
``in_valid`` and ``in_ready`` are both high. ``in_ready`` does not depend on
``in_valid`` in the same cycle.

``in_ready`` is low during reset and while ``out_reset`` is high. No transfer on any
port completes at a clock edge at which the reset of its domain is asserted, since the
ready outputs fall as soon as the reset pin falls. Inside a frame it
stays high. Before a frame's first cell it is high only when the block can store a
whole frame of 144 cells and every class has room for another frame in its window of
128. A frame whose first cell is taken is always stored whole.

The block numbers the frames of each class from 0 after a core reset, modulo 2^16, in
the order they are taken.

Cells out
---------

A cell leaves in each cycle with ``out_valid`` high. It leaves only against a credit.
When ``out_reset`` falls the block holds CREDITS credits (16 after reset). Each cell
that leaves uses one, and each cycle with ``out_credit`` high returns one. While
``out_reset`` is high, ``out_credit`` is ignored and no cell leaves.

The metadata of each cell describes the frame that it belongs to: ``out_sop`` on its
first cell, ``out_eop`` and ``out_bytes`` (the byte count of the last cell, 0 meaning
64) on its last, ``out_class`` and ``out_seq`` on all. ``out_bytes`` is 0 on every
other cell.

Order on the egress:

* The cells of a frame leave in order. No cell of another frame leaves between them,
  except that frames of express classes may cut a frame of a preemptable class.
* A cut falls after a cell that is not the frame's last, where the fragment sent since
  the frame's start or its last resume holds at least 64 x (1 + FRAG_SIZE) bytes and
  at least 60 bytes of the frame remain. Frames under 124 bytes are never cut.
* The last cell before a cut has ``out_frag_end``. The first cell after the frame is
  resumed has ``out_frag_start``. ``out_frag_count`` holds the fragment's number modulo
  4 on every cell of a preemptable frame, and 0 on express frames.
* At most one frame is cut and waiting to resume at a time.
* The frames of a class leave in order of sequence number, except that after a NACK
  for sequence s the class starts again at s.
* When several frames wait, the block serves an express replay first, then a waiting
  express frame, then the cut frame, then other frames by class number (class 0
  first), and last a newly entering cell. Among express classes of the same rank the
  lower class number goes first. A replayed class goes on with its frames that had
  never left, at the replay's rank, before another class starts.
* Whether a frame is express or preemptable, and the FRAG_SIZE that its cuts obey, are
  the same for all its cells. How they follow a register write is given in section Where
  requests meet.

A cell that enters while its class has no unsent cell, with a credit in hand, no frame
waiting, cut or replaying, and no cell waiting in the egress's bypass line, leaves
exactly 6 cycles after the cycle in which it was taken (``out_valid`` in cycle t + 6 for
a handshake in cycle t). After a replay or an express frame of up to 4 cells the block keeps
the output busy by sending the entering cells from that line with a lag k of up to 4
cycles, so each leaves 6 + k cycles after it was taken, or later if no credit is in hand,
waiting in the line. Each cycle without an entering cell takes the lag down by one.

While a cell is offered and a credit returns in every cycle, a cell is taken and a cell
leaves in every cycle, replay included, as long as CREDITS is at least 13 and at most 873
cells are stored when a frame is to start. Above 873, a frame's first cell waits until ACKs
free cells. A read takes its credit 4 cycles before its slot, so a credit spent on a read
comes back about 12 cycles later, and after a replay the egress sends read cells for as long
as the load lasts. With CREDITS below 13 it then sends fewer cells than it takes.

ACK and NACK
------------

An ACK for class c and sequence s says that the partner has every frame of class c up
to and including s. A NACK for s says that it has every frame before s and lost s. Both
are judged against the class's window. An ACK is accepted when s lies from the oldest
unacknowledged frame up to the newest frame whose first cell has left, and a NACK also
when s is the frame after that. An ACK/NACK outside the window is dropped and counted in
ACK_DROPPED.

An accepted ACK frees the frames up to s, and an accepted NACK the frames before s. Freed
frames are never sent again after the frames already chosen (section Where requests meet). A
NACK also sends the class again from frame s, with ``out_replay`` on every cell of each frame
that had left before. The frames that follow and had never left are sent after them with
``out_replay`` low.

A NACK that reaches an idle egress, with nothing of higher priority waiting and no frame
entering before cycle t + 4, has the
replayed frame's first cell out within 13 cycles (``out_valid`` in cycle t + 13 at the
latest for ``ack_valid`` in cycle t). When the egress is busy, the replay follows the
frame on the egress without a gap, or cuts it if the replay is express and the frame
is preemptable. Frames that enter before the replay's first cells are in hand go on
ahead of it, so the egress does not stand idle while the replay is read.

Link word parity
----------------

The block checks the parity of every link word that it reads from a slice's link SRAM. A word
with a parity error adds one to COUNT in LINK_PARITY and sets ERROR. Cells keep flowing, because
the block uses the word as read, and the word counts again at each later read until it is
written again. A real error can misdirect a chain, so you should reset the core (``rst_n``)
after ERROR is set outside a test, since the free-chain build that follows writes every link
word again. A core reset also clears ERROR and COUNT.

INJECT of LINK_PARITY (bit 0) tests this path. It inverts the parity of the next link word
that an append writes. Appending a cell writes the word of the cell two places before it on its
class chain, so the first two cells into an empty class write none, and the injection waits for
the next cell that does. A reader of a chain (a replay, a frame sent from the banks, or a free
chain's walker once the frame is acknowledged) holds two cells at a time and reads the word of
the second one for the next two. A replay therefore reads the word of every second cell,
starting with the second cell of the frame that it starts at. For example, after a
one-cell frame and a two-cell frame of an empty class, a write of 1 to bit 0 of LINK_PARITY and
a third frame of that class, the word of the two-cell frame's first cell carries the error. A
NACK of the one-cell frame reads it once, and a NACK of the two-cell frame does not read it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ACK and NACK of one class close together
     - Applied in order of arrival, each in full. A NACK for s restarts the class at s.
       A later ACK for s' >= s then frees the frames up to s' and moves the restart past
       them, so the frames after s' that had left are sent again with ``out_replay``.
       A frame counts as chosen from its first read, which can be made ahead, behind
       another frame on the egress. The frames of the class whose first read was made
       before the ACK/NACK takes effect (its next frames, within the 4 cells that are
       read ahead) are finished first, also when they leave after other classes' frames.
       They leave intact, because the splice that frees them waits for their last read.
       For example, after a NACK of frame 0 while another class's 40-cell frame is on the
       egress and an ACK of frame 1 one cycle later, frame 0 still leaves after that
       frame and frame 1 does not. An ACK/NACK whose descriptor lookup is held waits, and
       a newer one of its class replaces it when its sequence is later, or equal and it
       is an ACK; the other is counted in ACK_DROPPED. A lookup is held for up to 3
       cycles, and for longer in three cases. NACKs that arrive in consecutive cycles, of
       any class, each take the lookup ahead of a waiting entry, which then waits for as
       long as they arrive. An entry that the acknowledge loop holds back while another
       splice waits for a frame's last read waits until that read. An entry whose range
       ends at one of the two frames before a frame of its class that is being taken
       waits while that frame's first cells are taken, and at most until the loop's next
       try after its last cell. The replacement rule
       holds for the whole wait, so a later arrival replaces the entry even when it lies
       far outside the window. One with an earlier sequence than an ACK/NACK already
       applied falls outside the window and is counted. A second NACK for the same s,
       applied after the first, restarts the class at s again, after the frames already
       read ahead. A NACK for the frame after the newest sent, while that frame is
       chosen, sends that frame twice.
   * - ACK for frames that are being replayed
     - Frames up to s are freed once the last cell of the frame being read has been
       read. The class continues from frame s + 1 at the next frame boundary.
   * - NACK for a class whose frame is cut and waiting
     - The cut frame is finished first, then the class starts again at s.
   * - NACK for a class whose frame is on the egress
     - The frame is finished, then the class starts again at s.
   * - Register write during traffic
     - EXPRESS and FRAG_SIZE take effect for every frame whose first cell leaves at least
       8 cycles of ``clk`` after the write response, a frame that waited behind a bypassed
       frame included. A frame whose first cell leaves earlier takes the old or the new
       value, for its rank and for its cuts. CREDITS takes effect at the next fall of
       ``out_reset``. INJECT applies to the first cell taken at or after the
       edge that completes the write's data handshake (section Error injection). INJECT of LINK_PARITY applies to the
       first link word that an append writes at or after that edge.
   * - Credit return and a cell leaving in one cycle
     - Both count. A credit returned in cycle t can be spent on a cell committed in
       cycle t + 2, which leaves in cycle t + 7 at the earliest.
   * - Read and write of one register in one cycle
     - The read returns the value before the write.
   * - Link parity error and a write of 1 to ERROR close together
     - An error counted in the first ``clk`` cycle of the clear, or later, leaves ERROR set.
       COUNT counts it in every case.
   * - ``rst_n`` alone during traffic
     - Frames held, cells in flight and credits are lost. ``out_reset`` rises within 2
       cycles and stays high until the free chains are built. The MAC side must empty
       its buffer and return no credit for old cells while ``out_reset`` is high.
       Register values are kept.
   * - ACK/NACK while ``out_reset`` is high
     - Ignored and not counted.
   * - ``s_axi_aresetn`` alone during traffic
     - Registers return to their reset values, and the core follows them as after a
       register write. The counters and ERROR and COUNT of LINK_PARITY keep their values.
       Cells and frames are not affected.

Registers
---------

All registers are 32 bits wide at word addresses. Reads of unmapped or misaligned
addresses return 0 with SLVERR, and writes to them are ignored with SLVERR. Writes to
read-only registers are ignored with OKAY. Write strobes are honoured per byte. Counters
count in the core domain and are cleared by the core reset. They wrap at 2^32, except COUNT
of LINK_PARITY, which holds at 65,535.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54524230
     - block identifier
   * - 0x004
     - CREDITS
     - RW
     - 16
     - 5:0 credits loaded when ``out_reset`` falls; a written value below 8 or above 32
       is clamped to that range (the field holds 6 bits, so writing 64 gives 8). A write
       whose data handshake completes 2 or more cycles of ``clk`` before the fall is
       loaded at that fall, and a later write waits for the next fall.
   * - 0x008
     - EXPRESS
     - RW
     - 0
     - 7:0 one bit a class, 1 for express
   * - 0x00C
     - FRAG_SIZE
     - RW
     - 0
     - 1:0 addFragSize of the MAC merge sublayer
   * - 0x010
     - INJECT
     - RW
     - 0
     - 1:0 KIND, 10:8 WORD, 22:16 BIT: an error stored with the next cell (section
       Error injection)
   * - 0x014
     - STATUS
     - RO
     - 0
     - 0 the core is ready (``out_reset`` low); 1 a cell is cut and waiting
   * - 0x018
     - ECC_SINGLE
     - RO
     - 0
     - cells read with at least one corrected single-bit error
   * - 0x01C
     - ECC_DOUBLE
     - RO
     - 0
     - cells read with an uncorrectable error
   * - 0x020
     - ACK_DROPPED
     - RO
     - 0
     - ACK/NACKs dropped (outside the window, unknown kind, or replaced)
   * - 0x024
     - FREE_CELLS
     - RO
     - 1,020
     - cells that are neither stored nor held as the free chains' last two cells (1,020
       when nothing is stored)
   * - 0x028
     - LINK_PARITY
     - RW, W1C, RO
     - 0
     - 0 INJECT (RW): 1 inverts the parity of the next link word that an append writes;
       reads back as written until used, then 0; cleared by the AXI reset.
       1 ERROR (W1C): set when a link word is read with a parity error; a write of 1
       clears it, a write of 0 leaves it.
       31:16 COUNT (RO): link words read with a parity error, holding at 65,535.
       ERROR and COUNT are cleared by the core reset and kept through the AXI reset.

Error injection
---------------

INJECT stores a test error in the bank copy of one cell, so that you can check the SEC-DED
logic through the ports. A slice keeps each 64-bit word of a cell with its 8 check bits,
72 code bits in all. Word w holds data bits 64w + 63 to 64w and check bits 8w + 7 to 8w.
Code bit b of the word is data bit 64w + b for b up to 63, and check bit 8w + b - 64 for b
from 64 to 71.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 1:0
     - KIND
     - 0
     - 0 no error, 1 a single-bit error, 2 or 3 a double-bit error; reads back as
       written until a cell takes it, then 0
   * - 10:8
     - WORD
     - 0
     - the word of the cell that takes the error
   * - 22:16
     - BIT
     - 0
     - the code bit of that word; 72 to 127 select no bit
   * - other
     - none
     - 0
     - read as 0, ignored on writes

A single-bit error inverts code bit BIT of word WORD. A double-bit error inverts that bit
and the next one up, code bit BIT + 1 modulo 72, so check bit 7 pairs with data bit 0 of
the same word. At the reset values the errors are data bit 0 and data bits 0 and 1 of word 0.

A nonzero KIND applies to the first cell taken at the west port at or after the ``clk``
edge that completes the write's data handshake. Only the copy written to a bank is changed.
The copy that goes straight to the egress, through the bypass line included, is sent as it
came in. The cell keeps its error in the bank until it is freed, and each read from the bank
(a first transmission of a cell that went to its bank, or a replay) shows it:

.. list-table::
   :header-rows: 1

   * - Error read from the bank
     - ``out_data``
     - ``out_error``
     - Counter
   * - single-bit, in any data or check bit
     - the cell as it came in
     - low
     - ECC_SINGLE counts the cell
   * - double-bit
     - the stored copy, with the error's data bits inverted (none when both are check
       bits)
     - high on the cell
     - ECC_DOUBLE counts the cell
   * - none, BIT of 72 or more
     - the cell as it came in
     - low
     - neither

Each counter counts cells, once for every read. A cell sent from the bypass stream is
never counted.

Bytes 1 and 2 of a write change WORD and BIT only where their strobes are set, and byte 0
changes KIND. WORD and BIT keep their values when a cell takes the error. The slice applies
them when it writes the cell to its bank, up to 5 cycles of ``clk`` after the cell was
taken, so write INJECT only while KIND reads 0. A read that returns KIND 0 after a cell took
the error is answered no earlier than that cell's write to its bank, so you can write the
position of the next error from then on. A write while KIND is nonzero replaces the waiting
error, but an error that a cell took in the 5 cycles before the write may then be stored at
the new position. The AXI reset clears all three fields, which drops an error that no cell
has taken. An error that a cell took in the 5 cycles before an AXI reset may then be stored
at word 0, bit 0, as after a write.
