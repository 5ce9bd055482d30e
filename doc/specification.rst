Tridacna-RB specification
=========================

Tridacna-RB is the link-level replay buffer of one 400GbE Ultra Ethernet switch port.
It holds every frame that the port transmits until the link partner acknowledges it,
numbers frames separately in each of eight traffic classes, and replays a class from
its oldest unacknowledged frame when the partner sends a NACK. An express class may
preempt a preemptable frame at a 64-byte cell boundary. Fragments are flagged on a
sideband, and the downstream MAC merge sublayer adds their CRC.

Cells of 64 bytes enter on a 512-bit valid/ready stream at the west edge and leave on
a 512-bit credit-based stream at the east edge. Each accepted cell is written into one
of 1,024 cell buffers in four bank slices, and also goes straight to the egress when
nothing is waiting ahead of it. The block is closed on ASAP7 at 1.02 GHz (0.980 ns) at
the SS corner (0.63 V, 100 C). Revision B0 takes it to 1.0625 GHz (0.941 ns) by timing
ECOs on the routed databases.

The port-level behaviour, with every port and register, is in the interface
specification (doc/interface.rst). This document gives the structure that produces it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Estimated cells
   * - Top
     - ``tridacna_rb``
     - 1
     - none
     - 13,000
   * - Bank slice partition
     - ``bank_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 4 x ``fakeram_256x128``, 1 x ``fakeram_256x64``, 1 x ``fakeram7_256x32``
     - 20,000 each
   * - Replay controller partition
     - ``replay_ctrl``
     - 1 (``u_ctrl``)
     - 8 x ``fakeram7_128x64``
     - 19,000

The sizing parameter is ``CLASSES`` (4 to 8, default 8). The eight descriptor SRAMs
stay whatever its value, and throughput does not depend on it. An ACK/NACK of a class that
the build does not have is dropped and counted like one of unknown kind.

The estimates above are the first plan. The layouts of runs 18 to 20 (runs/) showed that each
level differs from its estimate, so the plan is corrected from them. Placed cells are counted in
the final layout, after the clock tree, hold repair and routing, without taps, end caps and fill.
The corrected plan is each level's placed cells less the hold buffers that no timing needs with
5 ps of hold kept (run record "Placed size, hold repair and the B0 gap"), rounded to a hundred.
Each level and the whole design must place within 10% of it (the targets check).

The bank slice's plan was corrected again at netlist freeze 89a8c14 by the same rule, because
INJECT's word and code-bit position logic (772 cells at synthesis) came after the first
correction, and its paths into the SRAMs need hold buffers. The freeze's layouts of the fifth
full pass (run 75) place 14,534 cells in each slice, and ``make hold-need`` on them finds 849
hold buffers that no timing needs with 5 ps kept (alone and flat, three modes, FF and SS):
14,534 - 849 = 13,685, or 13,700. The controller (57,335 placed, 125 such buffers) and the top
(17,216 placed, 1,345 such buffers) stay within 10% of their first correction, which stands.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Corrected plan
     - Cells at synthesis
     - Cells placed
     - Reason
     - Cells at netlist freeze 89a8c14 (synthesis, placed)
     - Hold buffers that no timing needs at that freeze, 5 ps kept (recoverable)
     - Cells at release 1.1's netlist freeze (synthesis, placed)
     - Cells at release 1.2's netlist freeze (synthesis, placed)
     - Cells at release 1.3's netlist freeze (synthesis, placed)
     - Cells at release 1.4's netlist freeze (synthesis, placed)
   * - bank_slice (each of 4)
     - 20,000
     - 13,700 at netlist freeze 89a8c14; 12,000 before (runs 18 to 20)
     - 6,316
     - 12,918
     - The data path is mostly SRAM and wiring. A buffer on each of the 2,170 port bits
       (2,166 cells) and hold buffers on the SRAM inputs (2,351) more than double the
       synthesized logic. The plan of 13,700 adds INJECT's position logic and the hold buffers
       that its paths into the SRAMs need.
     - 7,088 and 14,534 (INJECT's position logic, 772 cells at synthesis, and the hold buffers
       on its paths into the SRAMs; hold repair now pads only the ends that miss, with 5 ps at
       the SRAMs, where the fourth full pass placed 15,407)
     - 849 of 3,704
     - 7,088 and 14,534 (unchanged)
     - 7,088 and 13,917 (``scan_en``'s hold now repaired, with fewer hold buffers on the
       SRAM inputs)
     - 7,088 and 13,917 (unchanged)
     - 7,088 and 13,917 (unchanged)
   * - replay_ctrl
     - 19,000
     - 57,600
     - 45,986
     - 58,424
     - The per-class state, the descriptor SRAMs' write registers and the read sequencer's
       length lanes take 45,986 cells at synthesis. Setup repair of the link loop and the
       sequencer adds 14,628 cells and takes out 4,636.
     - 47,048 and 57,335 (the parity check, the kept tail pairs and the waiting rewind's
       lengths; the read sequencer's timing change of the fourth full pass took 3,150 placed
       cells out)
     - 125 of 399
     - 48,431 and 62,621 (the start permission, two kept NACK slots, the bank path's early
       frame choice, the line of 4 cells with its opening rules and the cut rests; repairs keep
       20 ps of setup for B0, which adds buffers and sizes)
     - 48,575 and 61,964 (the repairs of release 1.1's faults; the SRAM pairs out of the
       middle of the strip)
     - 46,887 and 59,434 (the repairs of two faults of the read sequencer; synthesis at high
       effort)
     - 47,487 and 61,409 (the repair of the cut after a dropped read-ahead; the same synthesis
       draws another netlist)
   * - tridacna_rb (own logic)
     - 13,000
     - 20,400 at release 1.1's netlist freeze; 16,900 before
     - 9,587
     - 21,306
     - Port buffers (1,349) and the hold buffers that the timing needs on the input and
       partition paths. About 4,400 of that layout's 9,052 hold buffers were needed by no
       timing.
     - 9,735 and 17,216
     - 1,345 of 4,750
     - 12,802 and 20,716 (the line's two more 512-bit entries, 1,024 flops, its 5:1 data
       multiplexer, the start permission at the ingress, and their buffers)
     - 12,807 and 20,703
     - 12,807 and 20,477
     - 12,807 and 21,024
   * - whole design
     - 112,000
     - 132,800 at release 1.1's netlist freeze; 129,300 at netlist freeze 89a8c14; 122,500
       before
     - 80,837
     - 131,402
     -
     - 85,135 and 132,687
     - 4,866 (4 x 849 + 125 + 1,345)
     - 89,585 and 141,473
     - 89,734 and 138,335
     - 88,046 and 135,579
     - 88,646 and 138,101

``CLASSES`` stays at 8, its largest value. No logic is added or cut to reach a size. The
columns from "Cells at synthesis" to "Reason" are the layouts of runs 18 to 20; the last two
columns are the netlist freeze in the layouts of the fifth full pass (runs 75 to 77), with the
recoverable hold buffers from ``make hold-need`` on those layouts (the top's 4,400 above is the
earlier layout's figure). Every level and the whole design stay within 10% of the plan: the
bank slice 6.1% over 13,700, the controller 0.5% under, the top 1.9% over and the whole design
2.6% over 129,300. The recoverable hold buffers stay in the layouts of this freeze and are
listed, not taken out.

Release 1.1's netlist freeze adds the logic that takes a cell in and out in every cycle at full
load (sections Admission and Egress). The top's plan takes its new logic, 3,500 placed cells
(17,216 to 20,716 in the freeze layouts), so it is 16,900 + 3,500 = 20,400, and the whole
design's plan moves with it to 132,800. The controller's growth of 5,286 placed cells stays
within 10% of its plan, which stands, and the bank slice is unchanged. With these plans the
bank slice is 6.1% over, the controller 8.7% over, the top 1.5% over and the whole design 6.5%
over. The recoverable hold buffers were not counted again for this freeze.

Release 1.2's netlist freeze repairs release 1.1's faults and keeps every plan. Its layouts
(runs 123 to 125) place the bank slice 1.6% over 13,700, the controller 7.6% over 57,600, the
top 1.5% over 20,400 and the whole design 4.2% over 132,800. The bank slice has 617 fewer
placed cells than at release 1.1 at the same synthesis, because the flow now repairs the hold
of ``scan_en`` and its hold repair at global routing pads fewer SRAM inputs before it ends;
hold at FF keeps 6.2 ps at sign-off. The recoverable hold buffers were not counted again.

Release 1.3's netlist freeze repairs two faults of the read sequencer and keeps every plan. The
controller is synthesized at high effort, which meets the clock by synthesis's estimate with
1,507 fewer cells than at the default effort. Its layouts (runs 134 to 136) place the bank slice 1.6% over
13,700, the controller 3.2% over 57,600, the top 0.4% over 20,400 and the whole design 2.1% over
132,800. The recoverable hold buffers were not counted again.

Release 1.4's netlist freeze repairs the cut of a frame right after a dropped read-ahead and
keeps every plan. The repair changes a few gates of the egress pipeline, but synthesis of the
changed text builds another netlist, 600 cells larger, whose estimate misses the clock by 53 ps
where release 1.3's met it. Its layouts (runs 146 to 148) place the bank slice 1.6% over 13,700, the controller
6.6% over 57,600, the top 3.1% over 20,400 and the whole design 4.0% over 132,800. The
recoverable hold buffers were not counted again.

The kit's SRAMs are single-port, with one access per cycle and read data valid about
220 ps after the clock edge. They have a typical timing view only and are timed with a
10% derate at every corner. Each is used behind a wrapper module (``sram_*``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port
     - 0.980 ns (``func``), 5.0 ns (``shift``, ``capture``)
     - every level
   * - ``axi_clk``
     - ``clk`` through the divider's clock gate in the top
     - 1.960 ns
     - AXI4-Lite slave and register file

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in every mode. Hold is
checked at SS and FF. The modes are ``func``, ``shift`` (scan shift at 200 MHz,
``scan_en`` = 1, ``test_mode`` = 1) and ``capture`` (scan capture at 200 MHz,
``scan_en`` = 0, ``test_mode`` = 1).

The divider is a toggle register that enables an integrated clock gate on ``clk``
every other cycle, so ``axi_clk`` is a train of ``clk``'s high phases at half the rate
(edges 1, 2 and 5 of ``clk``). Its flops are leaves of the ``clk`` tree like any other
gated flops, which keeps the synchronous crossings between the domains short and
balanced. With ``test_mode`` high the gate's test enable holds it open, so every scan
flop is clocked by ``clk``.

The divider runs freely and is cleared only while both resets are asserted. A reset of
one domain therefore never cuts a pulse into the other or moves the phase of
``axi_clk``. The north output ``axi_phase`` is a copy of the divider's toggle register,
registered on ``clk``: it is high in the ``clk`` cycle that ends with a rising edge of
``axi_clk``. The register master must run on a clock of the same phase and takes that
phase from ``axi_phase``. After both resets, ``axi_clk`` first rises with the fourth
rising edge of ``clk`` after the earlier release (two synchronizer stages, the toggle,
then the gate).

Revision B0
~~~~~~~~~~~

B0 runs ``clk`` at 0.941 ns in ``func``, so ``axi_clk`` runs at 1.882 ns. The test modes keep
5.0 ns, and the uncertainty, the derates, the top's port shares, the SLVT limit and the static
drop limits are those of A0. The budgets between the levels follow the B0 layouts, as A0's follow
A0's: the controller's ACK word gets 23% in place of 25% (constraints guide, Partition budgets).
B0 is reached only by timing ECO rounds on the routed A0 database of
each level at netlist freeze. A round may resize a cell, swap its threshold voltage, add or
remove a buffer and move a cell, while the outline, the pins, the macros and the clock tree stay
as they are in A0.

Each level may touch at most 3% of its instances at netlist freeze. The instances that count are
the standard cells of the level's own A0 database, which are the logic cells, buffers, inverters,
registers, clock gates and clock buffers. Taps, end caps, fill and decap cells are left out. SRAMs
and partitions are not counted because they must not change at all, and the cells inside a
partition count at that partition's own level. An instance counts once in every round that
resizes, swaps, adds, moves or removes it, and the counts of the rounds add up. Fill is placed
again after the last round and is not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances at netlist freeze
     - Most instances touched
   * - bank_slice
     - 12,918 (run 18)
     - 387
   * - replay_ctrl
     - 58,424 (run 19)
     - 1,752
   * - tridacna_rb
     - 21,306 (run 20)
     - 639

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each is asserted
asynchronously and released through a two-stage synchronizer in its own domain. Flops
behind the synchronizer use a synchronous reset, because the kit's scan flops have no
asynchronous reset. The partitions receive the synchronized core reset on their own
``rst_n`` pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Effect on the other domain
   * - ``rst_n`` alone
     - 4 cycles of ``clk``
     - every core flop, the credit count, the chains, all frames held
     - none on the register file; the core's counters read as zero
   * - ``s_axi_aresetn`` alone
     - 4 cycles of ``axi_clk`` (8 of ``clk``)
     - the AXI slave and the configuration registers
     - the core takes the registers' reset values within 4 cycles of ``clk``
   * - both
     - 4 cycles of ``clk``, overlapping by at least 1
     - both domains and the divider
     - ``axi_clk`` stops low while both are asserted

While the core is in reset, and until its free chains are built after reset
(at most 300 cycles of ``clk`` after the release), ``in_ready`` is low, ``ack_*`` is
ignored and ``out_reset`` is high. While the AXI domain is in reset its ready and
valid outputs are low.

Data path
---------

The four slices stand in a row from west to east, and two 512-bit buses run through
them. The write bus carries each accepted cell. Each slice registers it at its west
edge and passes it on at its east edge. The read stream carries cells read from the
banks. Each slice takes it at its west edge, merges its own corrected cell into it in
the slot that the controller names, and registers it at its east edge. The top only
joins facing pins across the channels, so no bus runs along a channel. The write bus
leaves ``u_slice3`` as the bypass stream, and the egress unit in the east top logic
chooses the bypass stream or a read cell.

A slot is one cycle of the egress. Slot n is the cycle in which the cell accepted in
cycle n - 1 sits in the west input register.

.. list-table:: Slot timing
   :header-rows: 1

   * - Cycle
     - Write of slot n
     - Read for slot m
   * - m - 4
     -
     - read sequencer chooses the cell
   * - m - 2 + k
     -
     - read request at slice k's data SRAMs
   * - m - 1 + k
     -
     - SRAM output, SEC-DED syndromes registered in slice k
   * - m + k
     -
     - corrected cell merged into the stream in slice k
   * - n - 1
     - handshake at the west port
     -
   * - n
     - west input register, bank choice, chain append, egress decision
     -
   * - n + 1 + k
     - write register of slice k, write request at its SRAMs
     -
   * - n + 4 (m + 4)
     - bypass cell at the egress unit
     - read cell at the egress unit
   * - n + 5 (m + 5)
     - east output register drives ``out_*``
     - east output register drives ``out_*``

The write of slot n and the read for slot n + 3 reach every slice's SRAMs in the same
cycle (D = 3). The controller checks that one pair when it chooses a bank, never four
slices.

.. list-table:: Latency budgets
   :header-rows: 1

   * - Path
     - Cycles
     - Stages
   * - first transmission, handshake to ``out_valid``
     - 6
     - west input register, ``u_slice0`` to ``u_slice3``, east output register
   * - replay, NACK at the port to first cell out
     - 13
     - ACK input register, descriptor lookup, acknowledge loop, read decision, read
       request register, SRAM read, SEC-DED check, correct and merge, up to 3 slice
       hops, egress unit, east output register

The first-transmission bound holds for a cell whose class has no unsent cell, that
finds a credit, with no frame waiting, suspended or replaying on the egress. The
replay bound holds when the egress is idle at the NACK, nothing of higher priority is
waiting and no frame starts at the west port before the replay's first read (cycle t + 4 for
a NACK in cycle t). Otherwise the replay starts at the first frame boundary of the egress at
which its first cells are in hand (section Egress).

A slice stores each cell as 512 data bits in the four 256x128 SRAMs and 64 check bits
in the 256x64 SRAM, with SEC-DED (72,64) on each 64-bit word (word w is data bits
64w+63 to 64w, its check byte is check bits 8w+7 to 8w). It encodes on the write side
and checks and corrects on the read side. A single-bit error is corrected and reported
on ``ecc_single``, a double-bit error on ``ecc_double`` and marks the cell with
``out_error``. The INJECT register makes the next cell written to a bank carry a
single-bit or double-bit error at a code bit that it selects in one word, in the bank only,
so the testbench reaches the check and correct logic of every code bit through the ports
alone. The copy on the bypass stream is never altered.

The error's kind travels with the cell's write request. The controller gives it to the
first cell in the west input register after the register write, and steps it through its
request pipeline to the slice that stores the cell (``dw_inject``). The position (WORD and
BIT) changes only by a register write, so the register file sends it straight to every
slice (``cfg_inject_word``, ``cfg_inject_bit``), where it is registered behind the north
pins. The write stage decodes it into the code bits to invert and inverts them between the
encoder and the SRAMs. The slice's copy follows the register one cycle later, in time for
the first cell that a write of INJECT can mark. The interface specification (section Error
injection) says when a new position may be written, so that it never meets an error that
is still on its way to a bank.

Storage management
------------------

A cell pointer has 10 bits, the slice number in bits 9 to 8 and the index in 7 to 0.
Every one of the 1,024 cells is on exactly one chain: the chain of one class, or one of
two free chains. Each cell has a 32-bit link word in its slice's 256x32 SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - next cell on the chain
   * - 19:10
     - the cell after that
   * - 20
     - even parity over bits 19:0
   * - 31:21
     - zero

Two successors in each word let a reader issue one link read for every second cell, so
its loop from a controller register to a slice's link SRAM and back takes two cycles.
The link SRAM takes its request from the controller's register through the slice's
north pins without a register in between, and its read data returns the same way. The
words of the last two cells of each chain are incomplete. They stay in controller
registers (the chain's tail pair) until the successors are known.

Class chains
~~~~~~~~~~~~

A class chain runs through all stored frames of the class in order. For each class the
controller keeps:

* the tail pair, the last two cells of the chain;
* the oldest unacknowledged frame's sequence number (``ack_seq``) and its first two
  cells;
* the send position: the next unsent cell and the one after it, its frame's sequence
  number and its place in the frame;
* the next sequence number to assign (``next_seq``), and the highest sequence number
  whose first cell was sent plus one (``sent_limit``);
* the running count of cells appended, modulo 1,024;
* the newest frame's length, first two cells and state, until its descriptor is
  written.

Appending cell X to a chain whose tail pair is (P, Q) writes the word of P as (Q, X)
and makes (Q, X) the tail pair, so each accepted cell costs one link write. The first
two appends to an empty chain write no word. A splice that takes a class chain's last
cells removes them from its tail pair, and an append in the same cycle works on the tail
pair left after the splice, so a class never writes the word of a cell that is already on
a free chain.

A splice that waits for a frame's last read (section Acknowledge loop) and takes the
class's newest cells also removes them from the tail pair at once. Because the read
sequencer takes a frame's last cell from the tail pair, and the word of the cell before it
is not yet written, the class keeps a copy of the removed pair (P, Q) until the splice is
released. The sequencer reads Q from the copy. A cell X that arrives meanwhile writes the
word of P as (Q, X), as if the chain had not been cut, and the tail pair becomes X alone,
so the next append writes no word for Q. The release ends the copy before the free chain
writes any word of these cells.

Descriptors
~~~~~~~~~~~

A descriptor of 64 bits describes one frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - frame length in bytes (1 to 9,216)
   * - 23:14
     - second-to-last cell of the frame on the class chain
   * - 33:24
     - last cell of the frame
   * - 43:34
     - first cell of the class's next frame
   * - 53:44
     - second cell after the frame's last cell on the class chain
   * - 63:54
     - the class's running cell count after the frame's last cell, modulo 1,024

A descriptor is written once the class chain holds two cells after the frame's last
cell, and the newest frames stay in registers until then. A class's descriptors are
spread over all eight SRAMs by the three low bits of the sequence number: descriptor s of
class c lies in SRAM c XOR s[2:0], row {s[2:0], s[6:3]}, so each SRAM holds 16 frames of
every class and consecutive frames of a class lie in different SRAMs. One class that ends
a frame in every cycle thus writes each SRAM every eighth cycle, and its lookups, which
also run in sequence order, find the SRAMs that its writes leave free.

Each SRAM has its own write register, which loads whenever a write may go to that SRAM, so
that its clock gate's enable comes from registers. Reads go first. A write goes to its SRAM in the
next cycle unless a read takes that SRAM then, and then waits in a shared two-entry
buffer. Every waiting write whose SRAM is not read goes in the same cycle as the new one,
so writes to different SRAMs drain together and writes to one SRAM keep their order. When
both entries wait and a third write arrives, the first entry's SRAM takes no read in that
cycle. A buffered descriptor is forwarded to any read of its row. Acknowledge lookups take
the SRAMs before the sequencer's length lookups.

The read sequencer keeps the lengths of each class's next six frames from its send
position. It takes them from the descriptors as they are written and otherwise looks them
up, one new lookup a cycle. The class in the read window goes first, then the class chosen
next, then one class in turn, and nearer frames go before farther ones. A lookup is
chosen in one cycle from registers and requested in the next. The length is in the
sequencer three cycles after the granted request. A request that finds its SRAM taken
moves to a spare lane, which asks again in the following cycles beside the next new
request, so a lookup that an ACK's read delays is made up at once. With the spare lane
busy, a refused request is made once more in the following cycle and is otherwise chosen
again. The choice counts a class's descriptors as they stood one cycle earlier, which only
holds back a lookup by a cycle. A class makes no lookup in the cycle after the acknowledge
loop moves or rewinds its send position.

With ``CLASSES`` below 8, the unused classes' rows stay empty.

Acknowledge loop
~~~~~~~~~~~~~~~~

An ACK or NACK is registered at the north port and then looks up its descriptors: an
ACK for sequence s reads descriptor s, and a NACK for s reads descriptor s - 1 (none
when s is the oldest unacknowledged frame) and, in the same cycle, descriptor s for the
replay's first frame length. A NACK also reads descriptors s + 1 to s + 5 from the SRAMs
that are free in that cycle, and gives their lengths to the read sequencer with the rewind,
so that the replay goes on at one frame a cycle while the sequencer's own lookups start.
Each class has one waiting entry and one lookup in flight, and the entries take turns, so
an ACK of a class starts its lookup at most every third cycle. A newer ACK/NACK of the same class replaces the waiting one when its sequence is
later, or equal and it is an ACK. Otherwise the newer one is dropped and counted, because
it would fall outside the window once the waiting one is applied.

A NACK does not wait for its turn. Its lookup is made in the cycle it arrives, ahead of any
waiting entry, and it goes on when it is later than each ACK/NACK of its class that the
controller still holds: the waiting entry, the arrival, the lookup that started one cycle
earlier and the entry in the loop cycle. It then ends that lookup and replaces the waiting
entry, the arrival and an entry that the loop holds back, each counted as dropped. A
loop of its class in that same cycle is seen by its lookup stage, which reads the class's
oldest frame one cycle later. So a replay behind a stream of ACKs of its class keeps the
13-cycle bound. A NACK that is not later than all of them waits like any other arrival, and
the waiting entry that its lookup displaced goes one cycle later.

A newer ACK/NACK is later when (new - waiting) modulo 2^16 lies from 1 to 2^15 - 1.

In the loop cycle the controller compares s with the class's window, ``ack_seq`` <= s <
``sent_limit`` for an ACK and ``ack_seq`` <= s <= ``sent_limit`` for a NACK, modulo
2^16. One outside it is dropped and counted. For an acknowledged range it splices the
cells from the oldest unacknowledged frame's first cell through the last cell of the
range's last frame onto the tail of a free chain, moves ``ack_seq``, and makes the
following frame the class's oldest, with its first two cells from the descriptor. The
number of freed cells is the difference of the running counts in the two descriptors,
so one ACK can free many frames. A NACK also moves the send position back to frame s
and marks the frames from s to ``sent_limit`` - 1 as replays.

The loop cannot be pipelined and stays inside one class's logic. Three rules keep it
safe against the egress:

* An ACK or NACK whose range includes a frame that is being read, or that is suspended,
  takes effect in the class at once, but its splice waits until that frame's last cell
  has been read. One splice can wait at a time, and a second ACK or NACK of this kind is
  held in the loop and tried again. One whose range ends at one of the two frames before a
  frame of its class that is being taken is held as well, while that frame's first cells
  are taken and at most until the loop's next try after its last cell, because the range's
  next cells are not yet known while the class's chain is being appended.
* An ACK that passes the send position moves the send position to the new oldest frame
  at the next frame boundary of that class's egress, so acknowledged frames are never
  sent again. When the ACK's range includes a frame of the class that is on the egress,
  the loop gives the read sequencer this move as a rewind to the new oldest frame, which
  waits for the end of that frame like a NACK's rewind. The sequencer drops it when its
  send position has already passed the range.
* A NACK's rewind takes effect at the end of the frame of that class that is on the
  egress or suspended, never inside it. An ACK that takes effect while a rewind waits
  moves the rewind to the new oldest frame when it passes it.

The block has no replay timer. The link partner must repeat its latest ACK, or its NACK
after a loss, while it sees no new frame, so that the last frames sent are freed or
replayed.

Free chains, walkers and pools
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the controller builds the two free chains, one link write in each slice
each cycle: free chain 0 holds the cells with even index and free chain 1 those with
odd index, in the order of index and then slice. A splice goes onto the free chain that holds
fewer cells, since strict alternation let one walker run dry.

A splice of cells s1 to sk onto a free chain whose tail pair is (T1, T2) writes the
word of T1 as (T2, s1), the word of T2 as (s1, s2) when k is at least 2, and makes
(s(k-1), sk) the new tail pair, or (T2, s1) when k is 1, whose word then waits. The
words inside the range are already right from the class chain.

The controller registers a splice in the loop cycle and writes its words in the next
cycle, so splices of different classes can follow each other in consecutive cycles. A
splice that follows another onto the same free chain goes onto the tail pair that the
other one leaves. A splice that waits for a frame's last read (section Acknowledge loop)
is kept with its cells and goes ahead of the loop's splice once no frame of its range is
on the egress.

Each free chain has a walker that holds the chain's first two cells. When the second of
them is not in the tail pair, the walker hands both to the pools and reads the second
one's word for the next two. It never reads past the tail, so the last two cells of each
free chain are never handed out. Each slice has a pool of up to 8 free indices, and
the two walkers supply up to two pointers a cycle against a demand of one.

Bank choice
~~~~~~~~~~~

In slot n the controller chooses the bank for the cell in the west input register
among the slices that the read for slot n + 3 does not use and whose pool is not empty.
Each class has its own rotating preference, so no class's cells gather in one slice.
The read sequencer never chooses a read from slice j when the other slices' pools hold
fewer than two pointers, so a write always finds a bank. The rule holds only while a
frame is open at the west port or a start permission of the last three cycles can still
bring a first cell. With storage full and the
ingress closed, the pools refill only from splices, and a read held by the rule could be
the last read of the frame whose ACK waits to splice. This choice and the pool counts
form the second loop that cannot be pipelined.

The walkers cannot always free a held read themselves. A walker hands out the last cell of
its window only while that cell's word is read, and it reads only with at most four cells
in the window, so a window whose other cells belong to a full pool stops until an ingress
cell empties that pool. While the rule holds back the reads of some slice (a flag
registered from the last cycle's counts), no frame is open and the last permitted slot
brought no cell, the admission therefore gives a start permission only when none of the
last three cycles gave one. An idle ingress then leaves the rule out of force in every
fourth cycle, in which a held read goes, and a frame that starts takes cells from the full
pool.

Link SRAM port
~~~~~~~~~~~~~~

Each slice's link SRAM sees at most one access a cycle. Chase reads of the read
sequencer come first, then walker reads, then queued link writes. While the four pools
hold fewer than 16 pointers in all (a flag registered from the last cycle's counts), walker
reads go ahead of chase reads, and a chase read waits a cycle instead. Link writes wait in a
four-entry queue for each slice and are forwarded to any read of the same address. A
full queue's oldest write goes ahead of the reads for a cycle. An acknowledge splice
goes only when each queue it writes to can take its words and still keep an entry for
the next cycle's append, even if no queued word is written in between. The count is made
of the words already queued, the words that the previous splice and the last cycle's
append push in this cycle, and one word for each cell of the tail pair whatever the
splice's length.

Link word parity
~~~~~~~~~~~~~~~~

The parity of every word that a link SRAM returns is checked in hardware, in the link port of
its slice. The port registers bits 20 to 0 straight from ``sl_lk_rdata`` in the cycle the read
data arrives and checks the parity one cycle later. This adds one flop input to each bit of the
link loop and no logic, because the loop from ``sl_lk_rdata`` to the ports' address registers
cannot be pipelined and has no slack. A read that the queue forwards is not checked, since its
word never left the controller.

A word with odd parity gives a one-cycle pulse on the slice's bit of ``lk_parity_error``, two
cycles after its read data. The top registers the four bits, adds them to a 16-bit count that
holds at 65,535, and sets an error flag, both in the LINK_PARITY register. The controller goes
on with the word as read. It neither corrects nor drops it, so a real error in a pointer bit can
join chains wrongly, and only a core reset, which writes every link word again, is a safe
recovery. The word keeps its error in the SRAM until it is written again, and every read of it
counts.

Bit 0 of LINK_PARITY inverts the parity bit of the next word that an append writes, once for
each register write, as INJECT does for cell data. The request crosses to the controller as
``cfg_parity_inject_valid``, and the controller answers with a pulse on
``cfg_parity_inject_taken`` when an append takes it, as for INJECT. The word carries the
inverted bit in the queue and in the SRAM. Splices and the free-chain build are never
altered.

Admission
~~~~~~~~~

A frame's first cell is accepted only when at least 144 cells are free and every class has
a free descriptor. Free cells here leave out those that no walker can reach yet: each free
chain's tail pair, and after a one-cell splice the cell before it, so 1,020 cells are free
with nothing stored.

One free chain can hold all of these cells, after a splice of many frames onto a chain that
held only its tail pair, and then one walker supplies the whole frame. A walker reads two
cells in each two-cycle link read, so it supplies one pointer a cycle, exactly the rate at
which a frame takes them, and every read that it loses costs the pools a pointer until the
frame ends. Once the pools hold fewer than 16 pointers its reads therefore go ahead of the
chase reads (section Link SRAM port). From then on a walker's read waits only for a full
link write queue, whose oldest write goes ahead of every read, or for a full pool to take a
cell that fills its window, and the pointers left in the pools must cover those cycles.

Frames enter the west port one after another, so only one frame is ever in progress, and a
frame can start only after the previous one has ended. A frame that finds 144 free cells at
its first cell can therefore always be stored whole, since no other frame takes cells until
it ends and splices only add free cells. Preemption can never leave two frames waiting on
each other.

The controller gives the west ingress a start permission (``ing_grant``) in every cycle in
which it may let a frame start two cycles later, but at most once in four cycles while the
ingress leaves permissions unused and the pools hold back some slice's reads (section Bank
choice). A permission is not counted or kept. It raises ``in_ready`` for a first cell in
exactly one cycle, and a frame start that misses that cycle waits for a later permission. The controller sees a cell one cycle after it is
taken, so when it decides in cycle t for a first cell in cycle t + 2, the cells taken in
cycles t - 1, t and t + 1 are not yet in its free count. It gives the permission when

* the free count of cycle t is at least 144 + 3 = 147, and
* every class's window holds at least 3 + 1 free descriptors.

Both are compared from registers, so the permission has no path from the ingress cell.
``ing_grant`` is registered, so it is high in cycle t + 1 and ``in_ready`` in cycle t + 2.
The margin of 3 cells holds even when no cell is in flight, so a frame starts with 147 free
cells after the port has been idle, and with 144 to 146 only right behind a frame that is
still entering. Acknowledging one 144-cell frame at full storage therefore does not by itself
let the next frame in.
One-cell frames enter in every cycle while at most 1,020 - 147 = 873 cells are stored,
and a frame of any length starts in the cycle after the previous one ends under the same
condition. Above 873 cells stored, a frame start waits until splices free enough cells.
Assertions in the controller check in every cycle that a first cell is taken only with a
permission and that 144 cells were free for it.

Egress
------

The read sequencer in the controller chooses each read 4 cycles ahead of its slot, and
the egress decision for slot n is made in slot n, when the ingress cell of that slot is
known. Order of service:

1. an express replay;
2. an express frame that is waiting;
3. the preemptable frame that was preempted;
4. other waiting and replaying frames, by class number (class 0 first);
5. the bypass cell.

A waiting or replaying frame takes its place in this order once its first cells are in hand
or their reads are issued in time for the next slot. Until then the egress goes on with new
frames from the west port, and the sequencer reads the frame ahead behind them. A frame on
the egress is finished before another starts, except that an express frame may cut a
preemptable frame at a cell boundary. A cut is allowed only where the fragment
sent so far holds at least 64 x (1 + addFragSize) bytes and at least 60 bytes of the
frame remain (64 with the CRC), so frames under 124 bytes are never cut. At most one
preemptable frame is suspended at a time, and it keeps its own resume position apart
from its class's send position. The read sequencer chases the express frame's link words
from the cut's first cycle, and a cut of a bypassed frame frees its buffer entry for the
read that the sequencer makes in the same slot, so neither cut leaves a slot empty.

A slot is committed only against a credit. The credit count starts at the CREDITS
register's value when ``out_reset`` falls, drops by one at each committed slot (a
bypass cell sent or a read), and rises by one for each cycle with ``out_credit`` high.

The egress unit holds a read-ahead buffer of 4 cells. While the egress carries a
bypassed frame and a read is wanted, the sequencer reads up to 4 cells ahead into that
buffer. The egress switches to them at the bypassed frame's end, or at a legal cut for
an express read, without a gap. An ingress cell that finds no slot is sent later from
its bank.

Such a cell can be read in the cycle after its own slot, from its class's tail. In slot n
the frame choice for the next cycle takes the class of the west input register's cell when
the cell starts a frame, no other frame can be chosen and no rewind waits, so the first read
of a new frame is made in cycle n + 1 for slot n + 5. A cell that goes to its bank therefore
reaches the egress 5 slots after its own at the earliest. The choice takes the cell's class
only in its last multiplexer, so the ingress cell's late fields pass a single gate. It does
not wait for the bypass decision, since a bypassed cell leaves its class with nothing to
read and the choice then costs nothing. While a rewind waits, the choice is made a cycle
later as before, so that a replay that applies at a frame end keeps its place.

The egress unit also holds a line of 4 bypass cells, which carries the ingress cells over
the slots that read cells take when the bank path is too long for them. The bypass track
then lags by k slots (0 to 4). In each slot the egress sends the line's oldest cell and the
slot's bypass cell enters the line, and each slot without an ingress cell shortens the lag by
one. The line opens at a commit to L read cells, where the egress leaves its bypass track or
a frame on its read track ends, when

* every committed cell is in hand or in flight and they reach the egress in consecutive
  slots, and no further read follows them,
* no other frame waits whose reads are not issued, and no frame is suspended, and
* the cells already in the line and the committed cells together number at most 4
  (k + L up to 4), and a credit is in hand (more than k credits behind a lag), and
* at the end of a frame on the read track, no rewind waits in any class.

L counts every committed cell, of one frame or of several frames of the read-ahead class.
The ingress cell of the commit's slot then enters the line if it starts a new frame, or
continues the frame that an express read cuts at that slot, and so do the cells behind it
while the committed cells leave. When the commit's slot has no ingress cell and the line was
empty, the first cell that starts a frame while the committed cells leave enters the line, with
a lag of the cells still to leave, if the rules above still hold in its slot. The egress returns to its bypass track with a lag of k + L. A frame that an express frame cuts this
way goes on from the line, with ``out_frag_start`` on its first cell after the express frame,
and is not suspended. It keeps its fragment count, and a later cut of its rest follows the same
rules.

On a lagged track a frame ends, a commit is made and a waiting rewind takes effect in the slot
in which the frame's last cell enters the line, and the committed cells leave after the line's
k cells. A class's frame in the line counts as on the egress only until its last cell has
entered. The sequencer reads ahead behind a lagged frame as it does behind any bypassed
frame, and the line's cells leave before the buffer's.

No cut is made while the line holds cells, so an express frame waits for the end of a lagged
frame (section Rate at full load lists this as open).

When k + L is 5 or more, or the committed frame goes on from its banks, the ingress cells of
the commit's slot and after go to their banks. The first of them is needed k + L slots after
its own slot or later and reaches the egress 5 slots after it at the earliest, so no slot is
left empty. Behind a lag this needs the commit in the slot of the bypassed frame's last cell,
which the sequencer makes from registers whether or not the line opens. Every
combination of lag, committed cells and ingress cell is therefore covered either by the line
or by the bank path, and the egress sends a cell in every slot in which it holds a credit and
a cell has entered (section Rate at full load).

.. list-table:: Egress command fields for the line
   :header-rows: 1

   * - Field
     - Meaning
   * - ``eg_line``
     - the slot's bypass cell enters the line
   * - ``eg_lag``
     - lag k (0 to 4) of a bypass command: for k above 0 the line's k-th newest cell is
       sent instead of the slot's cell

Line cells are bypass cells. Their classes count them as sent when they enter the line,
and they leave in their order of arrival, before any frame that is read behind them. A
line cell takes its credit when it is sent. When the credits run out while the line
holds cells, the bypassed frame goes on from its bank as it does without a lag, behind
the line's cells.

A cell that waits in the line leaves 6 + k cycles after it was taken, for a lag of k, when a
credit is in hand.
The first-transmission bound therefore also requires that no cell waits in the line.
The replay bound into an idle egress is unchanged, since the egress is not idle while
the line holds cells.

Read-ahead stays within one class. It crosses that class's frame ends, and stops at a frame
end that has a rewind pending. A rewind waits for the end of its class's frame on
the egress, and one that arrives in the cycle of that end takes effect at that end, from
the position that the acknowledge loop gives with it. A rewind that has waited takes the
lengths that its NACK read from one of two slots that all classes share, so its replay
starts at that end. A NACK that must wait takes a free slot. With both slots held, or when
an ACK has moved the rewind on to a later frame, the rewind looks its first length up
again after that end, and the egress goes on with new frames until the replay's first cells
are in hand. A cut of the frame on the read track waits until the express frame's
first length is known, and the frame on the read track goes on meanwhile, so a lookup
never holds the read port while a frame can be read.

A read takes its credit when it is chosen, so a bypassed frame can meet a full MAC buffer
while read-ahead cells wait behind it. The controller then drops those cells (a buffer
command without ``eg_valid``), takes their credits back, restores the read-ahead class's
send position, or moves it to the class's oldest unacknowledged frame when an ACK has freed
the frame read ahead, and finishes the bypassed frame from its bank. A cut of a frame on the
read track marks the frame's newest read as the fragment's end, so it comes only after a cell
that leaves from the frame's bank behind all its bypassed cells: no cut is made while the
controller drops read-ahead cells, and a bypassed frame that goes on from its bank is cut after
its first cell from the bank at the earliest.

Rate at full load
~~~~~~~~~~~~~~~~~

At full load a cell is offered in every cycle and a credit returns in every cycle. The
block must then take a cell and send a cell in every cycle, replay included, while
storage remains. Every replayed cell takes an egress slot that an entering cell cannot
have, so the egress falls behind the ingress by the replayed cells and stays behind until
the ingress pauses. The entering cells wait for that time in the line or in their banks.

An entering cell that cannot go out in its own slot must wait some number of slots d. The
line covers d from 1 to 4 and the bank path covers d of 5 or more. A switch from the bypass
track to L committed cells behind a lag of k needs d = k + L for the cells that enter from
the commit's slot on, and every later cell of that stream needs the same d. Two cases
remain:

* The committed frame goes on past the buffer. The read port issues its cells at one a cycle
  behind the committed ones, and the entering cells are needed after them, so d is at least 5.
* A new frame starts while a frame is read from its banks. The line opens if that frame's
  remaining reads are all issued and number at most 4; otherwise d is at least 5.

A waiting or replaying frame holds back new frames only once its first cells are in hand.
Admission takes a frame start in every cycle up to 873 cells stored (section Admission), and a
waiting rewind never holds the read port (section Egress). What stays outside the rate is the
MAC side's own pauses (a slot without a credit, and a slot without an offered cell, whose
absence the line and the banks carry forward) and CREDITS below 13, with which the credits
run out on the read track (interface specification, Cells out).

The causes below still leave egress slots empty at full load. They are the directed rate runs
that miss (tests guide, Known misses) and the causes that the lost-slot probe names on the
held-out workload seeds 101 to 300, where 24 of 200 seeds send one or two cells fewer than they
take in 4,000 cycles (run record "Release 1.1"). The probe counts episodes, not the slots of
each cause, and the list is not known to be complete. Where a frame end switches to k line
cells and L committed cells with k + L below 5 and no line opens behind them, the next cells
come from their banks 5 slots after the end at the earliest, so at least 5 - k - L slots stay
empty.

.. list-table:: Known causes of empty egress slots at full load
   :header-rows: 1

   * - Cause
     - Slots it costs
     - Seen in
   * - A short switch at a bypassed frame's end whose line does not open, because another
       class's frame waits behind the read-ahead (read-ahead stays within one class, design
       review R38), a rewind waits, or the switch is made behind a lag
     - 5 - k - L at each such switch when the next reads follow at once (4 in
       rate_two_classes, with L = 1); no bound is known when they wait
     - rate_two_classes, 196 of 200; 11 episodes on the held-out seeds
   * - A NACK for the class whose frame is bypassed. Its rewind waits for that frame's end,
       and its replay is not read ahead behind it (design review, R36)
     - 5 - k at that end when the replay's reads follow at once (5 in rate_one_class); no
       bound is known when they wait
     - rate_one_class, 195 of 200; 6 episodes on the held-out seeds
   * - A commit's slot without an offered cell while the line holds cells, after which the
       next frame goes to its banks (design review, R37), and other switches with no new
       frame at the commit or behind a lag of 1 or 2
     - 2 at a lag of 2 in rate_pause; no bound is known
     - rate_pause, 398 of 400 with 1 allowed; 3 episodes on the held-out seeds
   * - Ingress cells on the bank path, behind a frame sent from its banks or as a new frame
       of a class with cells waiting, that reach the egress late (not traced to a rule)
     - no bound is known
     - 4 and 5 episodes on the held-out seeds
   * - A chosen frame held by the acknowledge loop, which the probe does not explain
     - no bound is known
     - 1 episode on the held-out seeds (seed 213)
   * - Not known: an empty slot with one class, no NACK and no pause, at CREDITS 16
     - no bound is known
     - one slot, not traced

Read-ahead into the next waiting class and the early rewind of the bypassed class were built
and pass every run, but they left the controller's routed layout 32.2 ps short of B0. A cut of a
lagged frame, and the line's entry after an empty commit slot behind a lag, were built and pass
every run too, but with them the controller's global routing missed 0.980 ns by 178.7 ps with a
quarter of its area over the routing capacity. None of these is part of this netlist.

The line's cells wait behind no cut, so an express frame that arrives while the bypass track
lags waits for the end of the lagged frame, which can hold 144 cells. This costs the express
frame latency, not the egress its rate (design review, R39).

The bounds keep their definitions, with the condition that no frame starts at the west port
before the replay's first read. The 6-cycle first-transmission bound holds with no
frame waiting and an empty line, where neither mechanism acts. The 13-cycle replay bound
holds into an idle egress, which neither mechanism changes. A read still takes its credit
when it is chosen and a line cell when it is sent, so the credit count and its drop at a
full MAC buffer work as before. Preemption works as before at lag 0, and a cut frame whose rest
enters the line is not suspended. The line
and the bank path both keep each class's cells in order, since a class's cells enter the
line in order and leave it in order, and a cell in its bank is read from its class's send
position.

.. list-table:: Paths that the full-load changes touch, against release 1.0's setup slack
   :header-rows: 1

   * - Change
     - Path
     - Added logic
     - Slack at 0.980 / 0.941 ns (release 1.0)
   * - frame choice takes the ingress cell's class
     - ingress cell's pins to the frame choice registers
     - one 2:1 multiplexer on 3 bits and the valid, behind the cell's 25% input share
     - controller +12.9 / +12.0 ps; the input share leaves the path short
   * - line of 4
     - lag, line opening and ``line_fits`` in the egress decision; ``eg_lag`` to the
       east output register
     - a 3-bit lag and one adder of lag and committed cells from registers; in the top, 2 more
       line entries (1,024 flops) and a 5:1 in place of a 3:1 multiplexer on 512 bits in
       front of the choice among line, buffer and read stream
     - controller +12.9 / +12.0 ps; top +49.8 / +32.2 ps
   * - two kept NACK slots
     - NACK lengths to the rewind's cached lengths
     - one class compare and a 2:1 multiplexer, from registers
     - off the read decision
   * - cut waits for its length
     - cut judgement to the frame pick
     - one AND of a registered length flag
     - controller +12.9 / +12.0 ps
   * - start permission
     - free count to ``ing_grant``
     - a compare with a constant, in place of the spare's adder and compares
     - shorter than before

Release 1.0's worst controller path runs from the ingress cell's class pins to a class's send
position through 18 gates, about 25 ps each at SS (run 82, func, SS). The frame choice's new
input from the same pins passes about 6, so it ends with several hundred ps in hand. The other
changes add at most two gates to paths that start at registers. The layouts decide, at
placement of the controller and the top at SS with scan, clock gates, derating and
uncertainty, before any full run.

Rank and FRAG_SIZE
~~~~~~~~~~~~~~~~~~

A frame's rank (express or preemptable) and the FRAG_SIZE of its cuts are taken when its
first cell is chosen and hold for the whole frame. A new frame on the read track and a
bypassed frame take both from the register file's outputs in the cycle of that choice. A cut,
and a frame that starts while another is cut, are chosen as express from the controller's copy
of EXPRESS, which is one cycle older, because the choice must not wait for the register
file's late outputs. Cells read ahead behind a bypassed frame can wait as long as that frame
lasts, up to 144 cycles, so they do not keep the values of their read. While the egress stays
on its bypass track and no cell leaves the buffer, they take the values of the cycle again,
together with the first cell's mark for a cut of the bypassed frame. From the switch to them
on, the values are fixed.

The interface specification (Where requests meet) gives the new values to every frame whose
first cell leaves at least 8 cycles after the write response. A register takes the write at
an edge of ``axi_clk`` and the controller sees it from the next cycle, say cycle x. The slave
gives the response one cycle of ``axi_clk`` later, so its handshake completes at the end of
cycle x + 3 at the earliest, and such a frame leaves in cycle x + 11 or later. A first cell
that leaves in cycle t took the values of these cycles:

.. list-table::
   :header-rows: 1

   * - First cell
     - Values taken in cycle
   * - bypassed, also through the line
     - t - 5 to t - 9
   * - read on the read track, or at the switch to read-ahead cells
     - t - 9
   * - read ahead, with 0 to 3 cells ahead of it in the buffer
     - t - 6 to t - 9
   * - a cut, or a start while another frame is cut
     - t - 10

Every choice therefore takes the values of cycle x + 1 or later, which leaves one cycle of
margin.

Verification
------------

The reference model (tests/model) predicts the port-level outcome of each request. The
self-checking testbench (tests/tb) checks the RTL against it at every level where it
stands, and its workload run measures throughput and gives the activity for power.
