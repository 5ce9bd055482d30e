First full pass to GDS and sign-off
===================================

Every level was taken from synthesis through placement, clock tree, routing, the ECO stage
and the final database to GDS, and the partitions to their routed LEF and Liberty views,
with ``make signoff-level SIGNOFF_LEVEL=L`` in a checkout of commit 0f3961d (8 threads):
the bank slice first, then the controller, then the top with the partitions' routed views.
Each run then ran the whole ``signoff run``. The RTL is that of commit 5bd252d, the RTL
freeze of this pass. The stages of every level came from earlier builds of the same inputs,
which make's content stamps kept, so the runs read the layouts that those builds made.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Checks passed
     - Open
   * - 10
     - bank_slice
     - SIGNOFF OPEN
     - 22
     - bench, coverage, mutants, gatesim, record
   * - 11
     - replay_ctrl
     - SIGNOFF OPEN
     - 21
     - bench, coverage, mutants, gatesim, slack, record
   * - 12
     - tridacna_rb
     - SIGNOFF OPEN
     - 22
     - bench, coverage, mutants, gatesim, ir, levels, record

Every open item is in ``signoff/pending``, and runs/010-signoff/ holds each check's verdict line
and failing items from the three logs. The testbench items are open at every level,
because the runs ``one_class`` and ``rotate`` fail on the RTL, and coverage, mutants and the
gate-level runs are judged only once every run passes. The gate-level runs of the other ten
runs pass on the synthesized and the final netlists from three random starts and from all
ones (20 of 24 items at each level).

Timing
------

Slack in ps from the sign-off, each mode at the slow (SS) and fast (FF) corner. The shift and
capture modes run at 5.0 ns and read alike.

.. list-table::
   :header-rows: 1

   * - Level
     - func setup SS
     - func setup FF
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - bank_slice
     - +0.9
     - +55.1
     - +21.4
     - +1.0
     - +804.9
     - +1.0
   * - replay_ctrl
     - -9.0
     - +103.1
     - +21.6
     - +8.9
     - +1,228.2
     - +8.9
   * - tridacna_rb
     - +92.6
     - +246.9
     - +23.8
     - +6.1
     - +1,931.2
     - +5.8

The controller misses setup on 38 of 12,644 endpoints, by 0.18 ns in all, all on the link
loop: ``sl_lk_rdata[19]`` to ``g_link[0].u_port.lk_addr[4]`` is the worst at -9.0 ps. Each
slice's link word reaches all four link ports across the 362 um controller through 8 to 9
gates, already SLVT, in the 45% of the period that the port budget leaves. The flow reads
these paths 9 to 11 ps better than the sign-off. A later clock on the capturing registers
(the clock tree stage now gives one where their own paths have room) closed the other
input paths, but the address registers of link ports 0 and 1 also drive slice pins 250 um
west with 20 to 35 ps of slack, so they cannot take one. Closing the loop needs the RTL or the
partition budgets to change.

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Placed cells
     - Utilization
     - Wire (mm)
     - Router violations, DRC
     - Clock latency, skew (ps)
   * - bank_slice
     - 89.9 x 170.6
     - 50.2 x 168.5
     - 12,918
     - 99.9% with fill
     - 198.7
     - 0, 0
     - 195, 35
   * - replay_ctrl
     - 363.9 x 45.9
     - 361.7 x 43.7
     - 44,769
     - 57.4%
     - 432.8
     - 0, 0
     - 209, 57
   * - tridacna_rb
     - 505.5 x 229.8
     - 503.4 x 227.6
     - 22,729
     - 71.0%
     - 183.8
     - 0, 0
     - 336, 29

Global routing overflowed nowhere, and detailed routing left no violation at any level. The
top's tree feeds the four slices' clock pins within 3 ps of each other and balances the top's
own registers against the partitions' insertion delay of about 240 ps.

Power and IR drop
-----------------

At the typical corner over the workload's window, the bank slice draws 32.0 mW, 25.3 mW of
it in its SRAMs, and the controller 43.9 mW. Their static drops are 0.99% (VSS) and 0.46%
against the partitions' 1%. The top draws 181.6 mW with the four slices and the
controller, and its drop reads 15.2% on VDD and 13.9% on VSS at the controller, against 2%. The analysis draws the
controller's whole power at one node near its middle (its voltage report lists one node for
``u_ctrl``), while the top's strips read 2 to 10 mV. Whether the top's straps over the
controller or that single node set the figure is not found yet.

Flat timing
-----------

``make check-flat`` timed the whole design flat from the sign-off's netlists and parasitics
of runs 10 to 12. Setup is met in every mode: func +22.7 ps at SS and +264.0 ps at FF. Hold
misses in every mode, by 1.8 ps at SS and 9.0 ps at FF in func, on six paths from input ports
into the top's registers: five from the scan inputs into the first flops of the top's chains
in the egress unit (``scan_in[6]`` to ``u_egress.line_data[1][344]``, -9.0 ps at FF) and one
from ``ack_data[26]`` (-2.5 ps). In the flat design the port budget of ``scan_in[6]`` counts
from a clock arrival of 175 ps, taken inside the controller, where the flop behind an egress
clock gate gets its clock at 220 ps. The top's own sign-off, which sees the
partitions as views, reads its hold at +5.8 ps.
