Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it step by step. A second reading of the plan added the cases R18 to R23.
Each fault below has a failing case, and the plan was changed to remove it. After the
second full pass the testbench found R24 to R26 in the RTL, the link words' parity, read
until then only by a simulation assertion, added R27, the bank slice's mutants R28 and the
controller's timing R29. After the netlist freeze the random run found R30 (seeds 48 and 55)
and the seed sweep R31 (seed 31). The RTL, the constraints and the specification were changed
for them. The last columns name the test or run that covers each fault and its result, for
R1 to R23 in the runs of the first full pass unless a row names others, and for R24 to R29
in the runs of the third full pass. R26's result is the seed sweep's on the current RTL, and
R30's and R31's are the testbench's, with the fourth full pass in runs/ for the sign-off.
R32 to R34 are the losses at full load that the rate runs and the lost-slot record of run 87
found in release 1.0. A review of the plan that removes them, made from the requirements and
the changed specification alone, found R35 to R39 in that plan.
Testbench runs are named by their ``+test`` plusarg, and the protocol models are run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The write of slot n and the read for slot n + D reach a slice's SRAMs in the
       same cycle. A bank choice that checks the write against the read of slot n lets
       both hit one single-port SRAM.
     - high
     - The bank choice of slot n excludes the slice read for slot n + 3.
     - pipeline model (one access a cycle); RTL assertion in each slice; ``rotate``
     - passes
   * - R2
     - Class 0 holds cells 10 to 12 in frame 0 and 13 in frame 1, class 1 holds 40 and
       41. ACK(0,0) then ACK(1,0) leave word(11) = (12, 13), and a walker hands out the
       live cell 13.
     - high
     - Descriptors hold a frame's last two cells and the next frame's first two. A
       splice rewrites both words at the old tail. Walkers never read past a tail.
     - pipeline model (every cell on one chain); ``acks``
     - passes
   * - R3
     - One walker at one cell a cycle loses a quarter of its reads to busy link SRAMs,
       and the pools run dry after about 230 cycles.
     - high
     - Two free chains with a walker each, each splice onto the chain with fewer cells,
       walker reads ahead of queued link writes.
     - ``workload`` (both figures 1000); pipeline model
     - passes
   * - R4
     - One class sends one-cell frames back to back, each ACKed. Its one descriptor
       SRAM is written every cycle, ACK lookups starve and ``in_ready`` drops.
     - high
     - A class's descriptors are spread over all eight SRAMs by the sequence number's
       three low bits, reads first, a write register per SRAM, and a NACK that goes to its
       lookup ahead of the ACKs of its class.
     - ``one_class``
     - passes
   * - R5
     - With a ready/valid egress held one cycle in four, bypassed cells must be dropped
       and read again about 9 cycles later, so 3 cells leave in 12 cycles.
     - high
     - The egress is credit based. A slot is committed only against a credit.
     - ``credits``
     - passes
   * - R6
     - Storage full of class-7 frames, one ACK frees 144 cells, and an express frame of
       144 cells preempts and cannot be stored whole. Nothing can be acknowledged again.
     - high
     - A frame starts only with 144 cells free, counting promised cells, and a free
       descriptor in every class.
     - ``full``
     - passes
   * - R7
     - A preemptable frame of 74 bytes cut after its first cell leaves a final fragment
       of 10 bytes, which the MAC merge sublayer drops.
     - medium
     - Cut only where the fragment holds 64 x (1 + addFragSize) bytes and 60 bytes of
       the frame remain.
     - ``preempt`` (74, 123, 124 and 128 bytes, each FRAG_SIZE)
     - passes
   * - R8
     - A NACK for class 5's frame 38 arrives while its frame 40 is cut. The resumed cell
       would be frame 38's first, and the partner would merge it into frame 40.
     - medium
     - A cut frame keeps its own resume position. The rewind takes effect after its
       last cell.
     - ``preempt``
     - passes
   * - R9
     - A divider cleared by ``rst_n`` cuts a runt pulse into the AXI domain, and the
       register master may run on the opposite phase.
     - medium
     - The divider is cleared only while both resets are asserted. Its phase is given
       on ``axi_phase``, and ``s_axi_*`` is timed against ``axi_clk``.
     - ``resets``; four-state simulation
     - passes
   * - R10
     - A NACK's first cell is known in the loop, but its successor needs a link read two
       cycles later, leaving a hole inside the replayed frame.
     - medium
     - Send positions and oldest frames are kept as two pointers, and descriptors give
       the next frame's first two cells.
     - ``workload``; ``latency``
     - passes
   * - R11
     - After a NACK at full input the replayed window stays queued ahead of new cells,
       so the bounds cannot hold unconditionally.
     - medium
     - The bounds carry their conditions, and the workload's ACK delay and NACK count
       keep storage well under its size.
     - ``latency``; ``workload``
     - passes
   * - R12
     - Four classes of one-cell frames in rotation with a rotating bank choice put every
       cell of one class in slice 0, whose link SRAM then needs 1.5 accesses a cycle.
     - medium
     - Each class has its own rotating bank preference. The pipeline model checks one
       slice's worst sustained load.
     - ``rotate``; pipeline model
     - passes
   * - R13
     - Scan capture clocks the AXI flops with ``clk``, and no mode times the hold from
       core flops to AXI flops.
     - medium
     - A third mode, ``capture``, at 200 MHz, timed at SS and FF.
     - sign-off timing in ``capture`` at every level
     - passes at every level (runs 10 to 12)
   * - R14
     - Hold buffers on about 3,250 SRAM inputs add some 16,000 cells, so a netlist sized
       to 112,000 places near 130,000.
     - medium
     - Cells are counted at synthesis and after placement, and the planned size is
       corrected where ``CLASSES`` cannot reach it.
     - cell count of every placed level
     - at netlist freeze 89a8c14, 132,687 placed cells against the corrected plan of 129,300,
       every level within 10% of its own figure (runs 75 to 77 and the release runs 81 to 83,
       which place the same layouts); the bank slice's plan was corrected to 13,700 for
       INJECT's position logic, and the hold buffers that no timing needs are listed
       (specification, Levels); earlier, 131,402 against 122,500, with the top over its own
       figure (runs 18 to 20)
   * - R15
     - The controller spans only the middle slices, and about 200 request wires to the
       outer slices run some 60 um sideways.
     - low
     - They run through the north top-logic strips. The link loop to the outer slices
       is budgeted with that length.
     - placed timing of the link loop at each slice; floorplan check
     - the controller misses by 27 ps at its own level (run 19, listed); flat timing of the
       whole design meets (+13.1 ps)
   * - R16
     - The first-transmission path has six stages, not five, so an added register breaks
       the bound.
     - low
     - The count is corrected, and credits remove the egress skid register.
     - ``latency``
     - passes
   * - R17
     - The free chains take about 256 cycles to build after a core reset, and a cell
       offered in the first cycle after reset has no pointer.
     - low
     - ``in_ready`` stays low until the chains are built.
     - ``resets``
     - passes
   * - R18
     - Class 2 replays frame 5 twice after a repeated NACK. The ACK for the first copy
       frees frame 5 while its second copy is read, and a later splice redirects the
       sequencer into another class's cells.
     - high
     - A splice that includes a frame still being read or cut waits for its last cell.
       An ACK that passes the send position moves it to the new oldest frame.
     - ``preempt``; message model
     - passes
   * - R19
     - With reads chosen 3 slots ahead, a replay cannot follow a bypassed frame's last
       cell without empty slots, and an express replay can cut a frame before its final
       size is known.
     - high
     - The egress unit reads up to 4 cells ahead into a buffer and switches at the
       bypassed frame's end, where its last cell is already known.
     - ``workload``; ``latency``; ``preempt``
     - passes
   * - R20
     - One ACK for the eighth of eight 10-cell frames frees 80 cells, but the
       descriptor gives one frame's length. The free count loses 70 cells each time and
       ``in_ready`` stays low for good.
     - high
     - Each descriptor holds the class's running cell count. The difference of two
       counts gives the cells freed.
     - ``acks`` (cumulative ACKs, FREE_CELLS)
     - passes
   * - R21
     - Classes 0 and 1 start frames in consecutive cycles, both writing descriptors to
       SRAM 0 while ACK lookups read it. The second write finds the one-entry buffer
       full and is lost.
     - high
     - The SRAMs share a two-entry write buffer. When it is full, its oldest write goes
       ahead of that SRAM's read, which waits, and a buffered descriptor is forwarded to
       reads of its row.
     - pipeline model; ``one_class``
     - passes
   * - R22
     - Resets released near a ``clk`` edge leave the block's divider and the register
       master's in opposite phase. Timing analysis assumes equal phase.
     - medium
     - The north output ``axi_phase`` gives the phase, registered on ``clk``.
     - ``resets``
     - passes
   * - R23
     - ``rst_n`` alone during traffic leaves 12 cells in the MAC buffer. The block
       restarts with 16 credits and counts 12 more as the MAC drains, so 28 credits
       stand for 16 places.
     - high
     - ``out_reset`` is high from the core reset until the chains are built. The MAC
       side empties its buffer meanwhile, and ``out_credit`` is ignored.
     - ``resets``
     - passes
   * - R24
     - Class 5's only frame, 7 cells long, stalls for credits with 6 cells unread, and
       an ACK for it arrives. The ACK removes the class's tail pair at once, since its
       splice waits for the last read. The sequencer takes the last cell only from the
       tail pair, the word of the cell before it is not written, and the egress stops one
       cell before the frame's end.
     - high
     - The class keeps a copy of the removed pair for the sequencer until the waiting
       splice is released.
     - ``acks`` (ACK of the newest frame stalled for credits, nothing behind it);
       ``full``
     - passes
   * - R25
     - As in R24, and a frame of class 5 enters while the splice waits. Its first cell
       writes no word for the stalled frame's second-to-last cell, whose word still comes
       from an earlier chain. The chase of that cell sends a wrong last cell.
     - high
     - The first cell's append writes that word from the kept copy, as the last cell and
       the new cell.
     - ``acks`` (ACK of the newest frame stalled for credits, a frame of its class
       entering)
     - passes
   * - R26
     - At full input, the workload on seeds 21 to 40 leaves egress slots empty. A cut on the
       read track makes no link chase in its first cycle, a cut of a bypassed frame with 4
       cells read ahead holds back the read of its slot, a waiting rewind drops its NACK's
       lengths, admission holds the ingress when 542 cells are held (R31), and a switch to a
       short read-ahead with a new frame behind it idles the egress for 6 - L slots.
     - medium
     - The cut chases its express frame at once and frees its buffer entry for the slot's
       read. A waiting rewind takes its NACK's lengths from a slot that the classes share.
       Admission returns a frame's reservation in the cycle of its last cell (R31). A switch
       to 3 or 4 read-ahead cells still idles the egress behind the 2-cell line (tests guide,
       Known misses). A 5-cell line was tried three times and not taken (run records "Fourth
       full pass" and "Fifth full pass").
     - ``check-workload-seeds`` (seeds 1 and 21 to 40)
     - fails on 11 of 21 seeds, all on the short read-ahead (``tests/workload_sweep.sh``)
   * - R27
     - An upset inverts one pointer bit of a stored link word. A replay or a walker follows
       it into another chain and a live cell is handed out again, with nothing seen at the
       ports, because the word's parity is read only by a simulation assertion. A parity
       tree on ``sl_lk_rdata`` would lengthen the link loop, which already misses setup.
     - medium
     - Each link port registers the SRAM's word and checks its parity a cycle later, off
       the loop. LINK_PARITY counts the errors, flags them, and injects one through an
       append's word. The error is detected, not corrected, and the interface asks for a
       core reset after one.
     - ``resets`` (link parity phase: two replays read the injected word, the flag is
       cleared between them, the next append's word is clean, a core reset clears the
       count); LINK_PARITY read at the end of every run
     - passes
   * - R28
     - INJECT inverts only data bits 0 and 1 of word 0. A corrector that flips the wrong
       data bit for any other syndrome, or counts a check-bit error as uncorrectable,
       passes every test, and 11 of the bank slice's 30 drawn mutants survive (run 18).
     - medium
     - INJECT selects the word and the code bit, check bits included, and a double-bit
       error inverts that bit and the next. The slices take the position from the
       register file and the error's kind with each write request.
     - ``ecc`` (each of the 72 code bits of each of the 8 words, single and double, in four
       cells that the bank choice spreads over the slices); mutants of the bank slice
     - passes; bank slice mutants 30 of 30 and 17 of 20 (run 25)
   * - R29
     - The controller's link loop (a slice's link word into the link ports' address
       registers, two cycles through the link SRAM, which cannot be pipelined) and its ACK
       paths miss 0.980 ns at the controller's own level, because the port budgets gave
       the channel and the top more of the period than the layouts use.
     - high
     - The link read data's period is shared 42%, 5% and 53% between slice, channel and
       controller, the ACK/NACK word's and the ingress cell's input shares are 25%, and the
       write bus is shared 45%, 10% and 45%, each from flat timing of the layouts
       (constraints guide, Port budgets). Regions for the link ports were tried and made
       placement worse.
     - the controller's and the slices' own sign-off runs (slack), the flat timing check
     - see the third full pass in runs/
   * - R30
     - A write of EXPRESS changes a class's rank while a replay of that class waits in the
       read-ahead buffer behind a bypassed frame. The replay took its rank and FRAG_SIZE
       when its first cell was read, and leaves 60 cycles after the write response with the
       old rank (``random``, seed 48). A cut, and a frame that starts while another is cut,
       take their rank from a copy of EXPRESS one cycle old, so such a frame leaves exactly
       8 cycles after the write response with the old rank (``random``, seed 55).
     - medium
     - Read-ahead cells take EXPRESS and FRAG_SIZE again in every cycle until the egress
       switches to them. The write response follows the write by one cycle of ``axi_clk``,
       so a frame that leaves 8 cycles after the response took its values at least one
       cycle after the new ones reached the controller (specification, Rank and
       FRAG_SIZE).
     - ``preempt`` (EXPRESS and FRAG_SIZE written while replays wait behind a bypassed
       frame); ``random`` on seeds 11 to 60
     - passes in ``tests/run_bench.sh`` and on seeds 11 to 60; see the fourth full pass in
       runs/
   * - R31
     - A 44-cell frame ends with 542 cells held and two one-cell frames granted. Its unused
       reservation comes back a cycle after its last cell, so the third grant, which must be
       made in the cycle that the controller sees that cell, finds room for only two whole
       frames. ``in_ready`` falls for 2 cycles (workload, seed 31), and one-cell frames back
       to back need five reservations at a time, which holds them to 300 cells stored.
     - medium
     - The reservation comes back in the cycle of the last cell, and that cycle's grant uses
       it. One-cell frames then run at full rate up to 588 cells stored (specification,
       section Admission).
     - ``full`` (20-cell frame and 40 one-cell frames behind it with 520 cells held);
       ``check-workload-seeds`` (seed 31); RTL assertions on the spare
     - passes in ``tests/run_bench.sh``, and seed 31 passes in the seed sweep; see the fourth
       full pass in runs/
   * - R32
     - A bypassed frame ends and the egress switches to 3 or 4 read-ahead cells of another
       class while a new frame starts at the ingress in the commit's slot. Its cells go to
       their banks, whose path is 6 slots, and the egress idles for 6 - L slots (workload
       seeds 21, 24, 27, 29, 34 and 40, ``rate_readahead``). An express frame of 3 cells
       that cuts the bypassed frame leaves 3 slots empty the same way (seeds 32, 37, 39),
       and a new frame behind a frame read from its banks leaves 1 (seed 28).
     - high
     - A cell that goes to its bank is read in the cycle after its own slot, for a bank
       path of 5 slots, and a line of 4 cells opens at every commit of up to 4 cells, at
       a cut and behind a lag, so every wait of 1 to 4 slots is held in the line and every
       longer one in the banks (specification, Egress and Rate at full load).
     - ``rate_readahead``; ``check-workload-seeds``
     - passes: 400 of 400 cells, and 21 of
       21 seeds (``tests/rate_phases.sh``,
       ``tests/workload_sweep.sh``)
   * - R33
     - One-cell frames back to back at 600 cells stored. Every grant reserves 144 cells
       for 3 cycles, so only 2 grants fit and every third frame start is refused
       (``rate_fill``: 105 of 200 taken).
     - high
     - The grant becomes a start permission for one cycle, given when 147 cells are free,
       since frames enter one after another and only the 3 cells in flight are unseen.
       One-cell frames run at full rate up to 873 cells stored (specification, Admission).
     - ``rate_fill``; the ``full`` run's one-cell frames up to 876 cells stored; controller
       assertions on the permission and the free count
     - passes: 200 of 200 frame starts
   * - R34
     - Two classes' NACKs wait for their frames' ends at once. The second finds the shared
       slot of NACK lengths held, and its express replay cuts the resumed frame before its
       first length is known. The read port stops for 4 slots (``rate_rewind``: 196 of
       200 sent).
     - medium
     - Two slots keep waiting NACKs' lengths, and a cut waits for the express frame's first
       length while the frame on the read track goes on (specification, Egress).
     - ``rate_rewind``; ``rewind_kept`` (kept slots); ``rate_rewind_moved`` (cut that waits)
     - passes: 200 of 200, 2 of 5 cycles,
       200 of 200
   * - R35
     - One-cell frames of class 0 go straight through at full load, and a NACK for an older
       frame of class 1 arrives. The replay outranks the bypass cell from the cycle its rewind
       applies, but its first read reaches the egress 4 slots later, so the egress idles for
       up to 4 slots at every such NACK (the interface allowed this).
     - high
     - A waiting or replaying frame takes its place in the order of service only once its
       first cells are in hand; until then new frames go on and the replay is read ahead
       behind them (specification, Egress; interface, ACK and NACK).
     - ``rate_nack_busy``
     - passes, on the RTL of release 1.0
       too, which already held new frames
       back only once the replay was read
   * - R36
     - Only class 0 sends, and a NACK for one of its own frames arrives while its frame is
       bypassed. Read-ahead stops at a frame end with a rewind pending, so the replay's first
       read is made after that end and slots e + 1 to e + 4 are empty.
     - high
     - A rewind that waits for its class's bypassed frame is read ahead from the class's
       oldest unacknowledged frame while that frame goes on (specification, Rate at full load,
       which lists the case as open).
     - ``rate_one_class``
     - open: 195 of 200. The fix was built
       and passes every run, but left the
       controller 32.2 ps short of B0, so
       it is not in the netlist
   * - R37
     - A NACK replays two one-cell frames, both read ahead, behind a bypassed frame, and a new
       frame starts in the commit's slot. "No other frame waits" fails for the second frame,
       so the new frame goes to its bank and 3 slots are empty. With no ingress cell in the
       commit's slot, no rule opens the line and a one-slot pause costs 4.
     - high
     - L counts every committed cell across the read-ahead class's frames, and the line
       opens at the first new frame's cell while the committed cells leave (specification,
       Egress).
     - ``rate_two_frames``; ``rate_pause`` (a pause at lag 0, and a second window
       behind a lag of 2)
     - two frames and the pause at lag 0
       pass; behind a lag of 2 open: 398
       of 400 with 1 allowed. The fix was
       built but cost the controller its
       routing, and is not in the netlist
   * - R38
     - Two classes' one-cell replays wait at one bypassed frame's end. Read-ahead held one
       class, so the second replay's first read is made after the end and 3 slots are empty.
     - medium
     - Read-ahead goes on into the next waiting frame in the order of service, up to 4 cells
       (specification, Rate at full load, which lists the case as open).
     - ``rate_two_classes``
     - open: 196 of 200, as R36
   * - R39
     - After one short replay into the line at full load the lag stays at 1, and "no cut
       while the line holds cells" keeps an express replay from cutting a 100-cell
       preemptable frame for the whole frame. Also, the plan did not say whether a frame on
       a lagged track ends when its last cell enters the line or leaves it; with the leaving
       time, a NACK of a class that sends frames back to back never applies.
     - high
     - On a lagged track a frame ends, a commit is made and a rewind applies in the slot in
       which the frame's last cell enters the line (specification, Egress). An express frame
       may cut a lagged frame after the line's cells (specification, Rate at full load, which
       lists the case as open).
     - ``express_lag`` (cuts at lags 1, 3 and 4); ``rewind_lag``
     - frame ends: pass (5 of 5 cycles).
       Cuts at a lag: open, 66 cycles
       against 18, as R37
