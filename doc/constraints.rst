Timing constraints
==================

Each level has its constraints in ``constraints/LEVEL/``, one file for each mode
(``func.sdc``, ``shift.sdc`` and ``capture.sdc``). A mode file sets the period of
``clk`` and its case analysis, and sources the files that every mode shares:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``clocks.sdc``
     - ``clk``, its uncertainty and the on-chip variation derates
   * - ``interfaces.sdc``
     - loads, port budgets by interface and, at the top, the raw resets
   * - ``drivers.sdc``
     - the driving cell of every input, clocks included

All times are in ps and all loads in fF. The flow and sign-off read the same files.
Synthesis and layout use ``func.sdc``, and sign-off times every mode at the slow and
fast corners.

Clocks
------

``clk`` has a period of 980 ps in ``func`` and 5,000 ps in ``shift`` and
``capture``. At the top, ``axi_clk`` is generated in ``func`` at the output of the
divider's clock gate (``u_clock_divider.u_gate.u_icg/GCLK``). The gate passes every
other pulse of ``clk``, so ``axi_clk`` follows edges 1, 2 and 5 of ``clk`` and has a
period of 1,960 ps. In the test modes ``test_mode`` holds the gate open, its flops run
on ``clk``, and ``axi_clk`` is not defined.

Every clock has an uncertainty of 30 ps for setup and 8 ps for hold in every mode.
Cells and nets are derated by 5% early and late. The SRAMs have a typical view only,
so their cell delays are derated by 10% at every corner. The top derates the SRAM masters
whenever their Liberty is loaded, which is the case when the whole design is timed flat. The
top's own sign-off reads the partitions' timing views instead, and those carry the SRAMs' 10%
in their read arcs (section Timing views).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - ``func``
     - 980 ps
     - 0
     - 0
     - operation, with ``axi_clk`` from the divider
   * - ``shift``
     - 5,000 ps
     - 1
     - 1
     - the scan chains, with every clock gate open
   * - ``capture``
     - 5,000 ps
     - free
     - 1
     - the logic into the scan flops, with every clock gate open, and ``scan_en`` into
       every scan flop

The tester drops ``scan_en`` after the last shift pulse, and its fall must reach the scan-enable
pins of all 83 chains before the capture pulse. ``capture`` therefore holds only ``test_mode`` by
case analysis and times ``scan_en`` as an input with its port budget (section Top-level ports),
which also times the logic's and the chains' paths into the scan flops. ``test_mode`` blocks
``scan_en``'s path into the clock gates' test enable.

The flow repairs in ``func``. It frees ``scan_en`` after reading ``func.sdc``
(``unset_case_analysis``), so that the shift paths and ``scan_en``'s own tree get hold repair,
and leaves the tree's setup to ``capture`` (``set_false_path -setup`` from ``scan_en``, in the
flow only). Setup at the functional period would ask the tree for far more than the 5,000 ps
period of ``capture``, and the tree that the flow builds for fanout and slew meets ``capture``
with hundreds of picoseconds to spare.

Top-level ports
---------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. A port
budget is the share of the period that is spent outside the block, and it counts from
the mean clock arrival at the block's registers (``at_mean_arrival``). Minimum delays
are 0, so the block meets hold at its ports on its own.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock in ``func``
     - Share in ``func``
     - Share in the test modes
   * - cells in, west
     - ``in_*``
     - ``clk``
     - 40%
     - 50%
   * - cells out, east
     - ``out_*``
     - ``clk``
     - 45%
     - 50%
   * - ACK/NACK, north
     - ``ack_*``
     - ``clk``
     - 55%
     - 50%
   * - registers, north
     - ``s_axi_*``
     - ``axi_clk``
     - 50%
     - 50% of ``clk``
   * - phase and test, north
     - ``axi_phase``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 50%
     - 50%

The shares are those of the interface specification, section Ports. ``s_axi_*`` is
timed against ``axi_clk``, because the register master runs on a clock of the same
phase.

Raw resets
~~~~~~~~~~

``rst_n`` and ``s_axi_aresetn`` are asynchronous. They reach only the clear and set pins
of two-stage synchronizers: each domain's own, and the divider's, which takes both
resets through an OR gate. Each synchronizer releases its reset on its own clock.

The raw resets get no input delay. Instead, a maximum delay of half a period of ``clk``
(``-ignore_clock_latency``) bounds their wires from the north pins to the
synchronizers, and a false path for hold drops their removal checks, which the
synchronizers make safe. The sign-off configuration lists them as crossings of the
scheme ``reset`` in ``func``. In the test modes the tester holds both resets released,
so they are listed as ``static`` there.

Partition budgets
-----------------

A partition is timed alone against budgets at its pins, and the top is timed with the
partitions' timing views. Every path that runs from one partition through the top into
another must fit in one period, so the two partitions' shares and the top's wire add up
to 100%. The budgets count from each partition's mean clock arrival, and the top's
tree delivers ``clk`` to every partition pin with the same latency, so the shares can be
added.

The shares follow from the floorplan. The slices abut across channels of at most
12 um, in which the top only joins facing pins. The write bus is registered at each
slice's west edge and crosses the slice to its east pins. The read stream crosses the
slice from its west pins to the merge and is registered at the east edge. Requests run
from the controller's registers straight to the SRAM pins, with no register in the
slice, and the link SRAM's read data returns straight to the controller's registers.
The request wires of ``u_slice0`` and ``u_slice3`` run about 60 um sideways through the
north top-logic strips, so requests and link data get a larger top share than the
channels between slices.

.. list-table:: Paths through two partitions (share of the period)
   :header-rows: 1

   * - Path
     - Sending partition
     - Top wire
     - Receiving partition
   * - write bus, slice k to slice k + 1
     - 45% (west register across the slice to the east pins)
     - 10%
     - 45% (west pins to the west register)
   * - write valid, slice k to slice k + 1
     - 50% (valid register to the east pin)
     - 10%
     - 40% (west pin to the enable of the write data's clock gate)
   * - read stream, slice k to slice k + 1
     - 20% (east register to the east pins)
     - 10%
     - 70% (west pins across the slice, merge, east register)
   * - requests, controller to slice
     - 30% (request register to the south pins)
     - 15%
     - 55% (north pins to the SRAM pins, SRAM setup)
   * - link read data, slice to controller
     - 42% (link SRAM read, about 240 ps with its derate, to the north pins)
     - 5%
     - 53% (south pins to the link ports' address registers)

The write bus first gave the sending slice 70% and the receiving slice 20%. Flat timing of
the layouts of runs 18 to 22 at the slow corner shows the word at the next slice's west
pins 252 to 330 ps after the sending register's clock (slice 2 to slice 3), and at slice
0's pins about 260 ps after its mean arrival from the top's ingress register. The
receiving slice, whose input registers need hold buffers behind the pins, met its 20% by
under 1 ps. The split is now 45%, 10% and 45%, which leaves the sending side more than
100 ps over what it uses.

The write valid enables the clock gate in front of the west data register. Once the
tree is built, that gate's clock arrives ahead of the registers' mean, so the valid gets
40% inside the receiving slice, where the data's 20% would leave its enable short by
about 60 ps. The valid's register drives only the east pin, so the sending slice needs
little of its 50%. The request share of 55% covers the farthest data
SRAM, about 150 um south of the request pins, with five SRAMs on each address bit.

The link read data closes the controller's two-cycle loop through a slice's link SRAM,
which cannot be pipelined. The slice's word leaves the SRAM pins late, because the SRAM's
clock buffer comes about 80 ps after the slice's mean arrival, and it must then reach the
address registers of all four link ports, which span the whole 376 um controller. The
wire between the partitions is the 10.8 um channel straight up, so its 15% was moved to
the controller. The slice's share follows from its routed database (run 23): its link word
needs 387 ps from the clock reference with the uncertainty, which is 39.5% of 0.980 ns
and 41.1% of 0.941 ns, so 42% leaves 25 ps and 9 ps. The controller's share is the rest,
53%, which leaves 5% (47 ps at 0.941 ns) for the channel. The controller's registers are
clocked about 60 ps after the slice's at the slow corner, so the flat path has that much
more than the channel's share. This was reasoned from the two levels' mean arrivals, not
timed flat again.

The ingress cell and the ACK/NACK word come from the top's input registers, which stand
beside the controller's west and north pins. Their paths end deep in the controller: an
ACK reaches the class lookups, the descriptor SRAMs' addresses and the read sequencer's
flight state in the same cycle. Flat timing of the layouts of runs 19 and 22 at the slow
corner has them at the controller's pins 196 ps (``ack_valid``), 232 ps (``ack_data``) and
210 ps (``ing_valid``) after the controller's mean clock arrival. The top's registers are
clocked about 60 ps after the controller's, their clock-to-output takes about 95 ps, and
the rest is the inverter and the short wire to the pin. The shares were therefore cut from
30% to 25% (245 ps at 0.980 ns, 235 ps at 0.941 ns), which gives the controller 49 ps more
and leaves the top 13 ps over the slowest pin at A0. The top's own sign-off times these
paths against the controller's view, so the top repairs them if its side grows.

At B0 the top's side of these paths takes the same time in ps, so their share of the shorter
period grows, while a share left at 25% would give the controller 10 ps less than at A0. Flat
timing of the B0 layouts at the slow corner (runs 43 to 45, and again on runs 46 to 48) has the
pins 140 ps (``ack_valid``), 197 ps (``ack_data``) and 133 to 163 ps (the ingress inputs) after
the controller's mean clock arrival, which is 14.8%, 21.0% and 14.1 to 17.3% of 0.941 ns. The controller's B0 constraints therefore give ``ack_data`` a share of 23% (216 ps),
which leaves the top 19 ps over its slowest pin and gives the controller 19 ps more than at 25%.
The other inputs keep A0's shares, which their pins meet with 7% or more to spare. The B0
sign-off configuration of the controller has the same budget, and the top's B0 sign-off times
these paths against the controller's B0 view as at A0. Flat timing of the B0 layouts of the fifth full
pass (runs 78 to 80) meets every mode with these budgets, with 11.6 ps of setup in hand.

Ports that meet the top's own logic get the shares below. The top's logic has the rest
of the period. Scan ports allow 50% for the top's port budget and 10% for its wire. The
injection position runs from the register file, near the AXI pins over the west strip, to
all four slices, up to about 400 um to the north pins of ``u_slice3``. It ends at a register
just behind the slice's pins, so the slice keeps 30% and the top gets 70%.

.. list-table:: Bank slice ports
   :header-rows: 1

   * - Ports
     - Side
     - Share outside the slice
   * - ``wr_in_data``
     - west
     - 55%
   * - ``wr_in_valid``
     - west
     - 60%
   * - ``wr_out_data``
     - east
     - 55%
   * - ``wr_out_valid``
     - east
     - 50%
   * - ``rd_in_*``
     - west
     - 30%
   * - ``rd_out_*``
     - east
     - 80%
   * - ``dw_*``, ``dr_*``, ``lk_en``, ``lk_we``, ``lk_addr``, ``lk_wdata``
     - north
     - 45%
   * - ``lk_rdata``
     - north
     - 58%
   * - ``ecc_single``, ``ecc_double``
     - north
     - 50%
   * - ``cfg_inject_word``, ``cfg_inject_bit``
     - north
     - 70%
   * - ``rst_n`` (synchronized in the top)
     - north
     - 40%
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 60%

.. list-table:: Replay controller ports
   :header-rows: 1

   * - Ports
     - Source or destination
     - Share outside the controller
   * - ``ing_valid``, ``ing_sop``, ``ing_eop``, ``ing_bytes``, ``ing_class``
     - west input register
     - 25%
   * - ``ing_grant``
     - west top logic
     - 50%
   * - ``ack_valid``, ``ack_data``
     - ACK input register
     - 25%
   * - ``credit_return``
     - east top logic
     - 40%
   * - ``cfg_*``, ``chains_ready``, ``ack_dropped``, ``free_cells``, ``lk_parity_error``
     - register file and its event counters
     - 50%
   * - ``sl_dw_*``, ``sl_dr_*``, ``sl_lk_en``, ``sl_lk_we``, ``sl_lk_addr``, ``sl_lk_wdata``
     - slices
     - 70%
   * - ``sl_lk_rdata``
     - slices
     - 47%
   * - ``eg_*``
     - east egress unit
     - 60%
   * - ``rst_n`` (synchronized in the top)
     - top
     - 40%
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - top
     - 60%

The test modes use the same shares of their 5,000 ps period, because capture times the
same paths as ``func``. Each partition's sign-off configuration holds its SDC to these
shares.

Timing views
------------

A partition's timing views must not count a driving cell into their arcs, or the top
reads hold from the partition about 25 ps better than flat timing does. Set the environment
variable ``SDC_FOR_VIEWS=1`` when you read a mode file to write views, and
``drivers.sdc`` is left out.

The views are written from ``func.sdc`` with ``scan_en`` freed, so that they carry its checks into
the top's ``capture``. They carry no derate, since the top derates each view by 5% as one of its
cells. The SRAMs' read arcs get their delays times 1.10/1.05 (late) and 0.90/0.95 (early), so that
the top's derate times them at 10%, as the partition does.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - all, ``func`` and ``shift``
     - selects the mode's paths (section Modes)
   * - ``set_case_analysis`` on ``test_mode``
     - all, every mode
     - selects the mode's paths and holds the clock gates open in the test modes
   * - ``create_generated_clock axi_clk``
     - top, ``func``
     - the divider's clock gate makes ``axi_clk``
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n``, ``s_axi_aresetn``
     - top, all modes
     - bounds the raw resets' wires to their synchronizers
   * - ``set_false_path -hold`` from ``rst_n``, ``s_axi_aresetn``
     - top, all modes
     - the synchronizers release the resets on their own clock

There is no multicycle path and no false path between registers of one clock.
