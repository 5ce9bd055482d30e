Placed size, hold repair and the B0 gap
=======================================

This record reads the layouts of the second full pass (the bank slice of run 18, the
controller of run 19, the top of runs 20 and 22) and the sign-off folders of runs 18, 19 and
22. No layout was rebuilt. The figures come from the project's own scripts, run on those
databases:

.. code-block:: sh

   make size-breakdown
   make hold-need
   make b0-gap
   make check-targets

The controller's ``6_cts`` and ``7_global_route`` databases in that build were written again
after its ``8_detail_route``, so they belong to another run. ``size-breakdown`` leaves them out
and counts the controller's clock tree and global-routing cells together, as "clock tree to
detailed routing".

Placed cells by cause
---------------------

The whole design places 131,402 logic cells, against 80,837 at synthesis. Taps and end caps
(2,366 in a slice, 1,902 in the controller, 5,292 in the top) and fill are left out.

.. list-table::
   :header-rows: 1

   * - Cause
     - bank_slice (each)
     - replay_ctrl
     - tridacna_rb
     - Whole design
   * - Synthesized logic cells
     - 6,316
     - 45,986
     - 9,587
     - 80,837
   * - Synthesized cells taken out by repair
     - -70
     - -4,636
     - -34
     - -4,950
   * - Port buffers
     - +2,166
     - +472
     - +1,349
     - +10,485
   * - Clock tree, with SRAM and late-capture clock buffers
     - +70
     - +445
     - +241
     - +966
   * - Setup repair
     - +799
     - +14,628
     - +497
     - +18,321
   * - Slew, load and length repair
     - +3
     - +124
     - +97
     - +233
   * - Tie cells
     - 0
     - +43
     - +517
     - +560
   * - Hold repair and hold mends
     - +3,634
     - +1,362
     - +9,052
     - +24,950
   * - Placed and routed
     - 12,918
     - 58,424
     - 21,306
     - 131,402

Hold buffers (24,950, 2,036 um2) and port buffers (10,485) account for the growth over the plan.
The slice buffers every one of its 2,170 port bits. The controller's growth is setup repair on
its link loop and sequencer (14,628 cells added, 4,636 taken out). The top's own cells more than
double, and 9,052 of the 11,753 cells added are hold buffers.

Hold repair
-----------

Hold is repaired once at global routing, with no margin except 23 ps (8 ps of the constraints
and 15 ps more) at the SRAM clock pins, and again in the ECO on the extracted wires with 5 ps.
The top also times its inputs 25 ps early in repair (``INPUT_HOLD_MARGIN``). Each buffer was
followed to what it drives and back to what drives it in the final layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers (um2)
     - Added at
     - Chains end at
     - Chains start from
   * - bank_slice
     - 3,634 (298.3)
     - clock tree 46, global routing 2,593, ECO 930 and 65 mends
     - SRAM inputs 2,351, registers 838, ports 95, other 350
     - input ports 1,248, registers 227, other logic 2,159
   * - replay_ctrl
     - 1,362 (108.7)
     - global routing 1,150, ECO 212
     - SRAM inputs 185, registers 676, ports 9, other 492
     - input ports 91, registers 990, other logic 281
   * - tridacna_rb
     - 9,052 (734.3)
     - clock tree 36, global routing 9,016
     - registers 8,841, ports 101, other 110
     - input ports 3,924, partition pins 3,464, registers 744, other logic 920

``hold-need`` times every level alone and the whole design flat, in ``func``, ``shift`` and
``capture`` at FF and SS, on the sign-off's netlists and parasitics. Its worst figures are the
sign-off's (bank slice +1.2 ps, controller +8.2 ps, top +8.1 ps, flat +6.8 ps, all at FF), and FF
sets the slack behind every hold buffer. The slack below is the worst of the six timings of a
level alone or of the six flat ones:

.. list-table::
   :header-rows: 1

   * - Level and chains
     - Buffers
     - Slack alone, least / median (ps)
     - Slack flat, least / median (ps)
   * - bank_slice, from input ports
     - 1,248
     - 1.1 / 14.2
     - 47.2 / 106.0
   * - bank_slice, ending at SRAM inputs
     - 2,351
     - 20.9 / 48.8
     - 24.2 / 49.6
   * - replay_ctrl, ending at SRAM inputs
     - 185
     - 33.7 / 59.7
     - 33.7 / 59.7
   * - replay_ctrl, from registers
     - 990
     - 14.3 / 38.4
     - 14.3 / 38.4
   * - tridacna_rb, from input ports
     - 3,924
     - 33.1 / 69.9
     - 19.4 / 56.3
   * - tridacna_rb, from partition pins
     - 3,464
     - 61.6 / 67.4
     - 58.3 / 66.8

One hold buffer adds about 12 to 16 ps at FF (median of its own delay). Most chains therefore hold
three or four buffers more than any timing needs. The slice's input-port buffers are the
exception: its own sign-off needs them, since each input's earliest change is due at the
registers' mean clock arrival, while the whole design has 47 ps or more to spare there.

The margins do not explain the excess. The top's repair at global routing starts from -67.6 ps
on 2,620 ends (the worst at a scan input of the AXI read registers) and stops after 9,012 buffers
at +10.1 ps by its own count (``tools/logs/top_hold_repair.txt``).
Yet ``7_global_route.odb``, timed afterwards on the same global-route estimates with both
corners loaded, shows a median of 56.7 ps behind the top's hold buffers (12.9 ps at least), and
the extracted layout 69.0 ps. Repair buffers far past its own target. The cause was not found in
this pass. Loading the partitions' views of both corners in one session, as the flow does, gives
the same worst hold at each corner as one corner alone (36.0 ps at SS and 8.4 ps at FF on the
top's final layout), so a mixed-up view is not the cause.

``hold-need`` walks each chain from its driver's end and takes out every buffer whose removal
keeps all twelve timings at or above a given slack. The counts are estimates, because taking a
buffer out also changes its neighbours' loads:

.. list-table::
   :header-rows: 1

   * - Level
     - Needed by no timing at 0 ps kept
     - At 5 ps kept
     - Recommended margin
   * - bank_slice
     - 1,178 (95.1 um2)
     - 880 (72.6 um2)
     - SRAM pins 13 ps (8 + 5) instead of 23 ps, since the SRAM chains end at 20.9 ps or more
   * - replay_ctrl
     - 910 (73.5 um2)
     - 803 (64.8 um2)
     - SRAM pins 13 ps, since the SRAM chains end at 33.7 ps or more; ECO 5 ps as it is
   * - tridacna_rb
     - 4,722 (384.4 um2)
     - 4,360 (354.0 um2)
     - ``INPUT_HOLD_MARGIN`` 12 ps instead of 25 ps, since the input chains keep 19.4 ps flat

With 5 ps kept, 8,683 cells of the whole design (4 x 880 + 803 + 4,360) could go. The margins
alone recover only part of that, because most of the excess is the global-routing repair's
overshoot. The recommended margins are not yet tried on a layout.

Planned size
------------

The specification's plan (112,000 placed cells) came from estimates at each level. The
corrected plan takes each level's placed cells less the hold buffers that no timing needs with
5 ps kept, rounded to a hundred: bank slice 12,000, controller 57,600 and top 16,900, so 122,500
for the whole design. ``check-targets`` now holds each level and the whole design to that plan
within 10%:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Plan (band)
     - Verdict
   * - bank_slice
     - 12,918
     - 12,000 (10,800 to 13,200)
     - pass
   * - replay_ctrl
     - 58,424
     - 57,600 (51,840 to 63,360)
     - pass
   * - tridacna_rb
     - 21,306
     - 16,900 (15,210 to 18,590)
     - fail
   * - whole design
     - 131,402
     - 122,500 (110,250 to 134,750)
     - pass

The same run of ``check-targets`` also misses the static IR items (5.60% on VDD and 4.98% on VSS),
since it adds the partitions' drops to the top's 4.97% and 3.99% from run 22's report, the
lumped figure that ``signoff/pending`` lists as a ``tool:`` row.

B0 gap
------

``make b0-gap`` times the A0 layouts at 0.941 ns, at SS in ``func``. With the period left at
0.980 ns the same script reads the sign-off's figures (bank slice +1.4 ps, controller -26.9 ps,
top +66.3 ps, flat +13.1 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ns)
     - Failing ends
     - Classes that set it
   * - bank_slice
     - -13.8
     - -0.424
     - 76
     - SRAM read to ``lk_rdata`` (32 ends, -13.8 ps), ``wr_in_data`` to the write registers (39,
       -6.4 ps), write registers and ``dw_index`` to the SRAMs (-8.2 ps)
   * - replay_ctrl
     - -44.5
     - -8.137
     - 747
     - ``sl_lk_rdata`` to the link ports' ``read_addr`` and ``lk_addr`` (64 ends, -44.5 ps),
       ``sl_lk_rdata`` to the walkers, ``ing_valid`` to the sequencer (-40.2 ps), the sequencer
       to the egress ports
   * - tridacna_rb
     - +27.3
     - 0
     - 0
     - none
   * - whole design, flat
     - -25.9
     - -2.389
     - 342
     - 338 inside the controller: the sequencer's ``fill_pending`` and ``suspended_valid`` to its
       position and length registers (-25.9 to -15.4 ps, 149 ends into ``length_value``), the
       walkers' counts to the link ports (-20.2 ps); 4 in the slices (write registers to the
       check SRAM, -8.1 ps)

Flat, the link loop from the slices' link words no longer sets the gap: the slices' words
arrive earlier than the port budget assumes, and the controller's own sequencer paths do. Alone,
the controller misses by 44.5 ps against budgets that shrink with the period.

The top's static drop
---------------------

The pending row says that the sign-off gives each partition's whole power to one node joined to
the centre of each of its supply pin shapes. The command's own script and output in
``tridacna_rb/ir/`` of run 22 bear it out. The script gives each instance, the partitions
included, one power figure:

.. code-block:: tcl

   set ::so::watts [list ... "u_ctrl" "0.04500614712709343" ... "u_slice0" "0.03202598781399818" ...
   foreach inst [$block getInsts] {
       set name [string map {\\ {}} [$inst getName]]
       if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
   }

The voltage file has one node for each partition and net (``VDD.voltage.csv``)::

   u_ctrl,VDD,M1,258.0750,206.1690,0.665204
   u_slice0,VDD,M1,115.0830,86.8290,0.690913

The controller stands at x = 70.128 um and its abstract has nine VDD straps on M6 from
x = 1.08 to 374.814 um, so each strap's centre lies at x = 258.075 um. In ``VDD.current.csv``
the current of every strap changes only at that point::

   M6,247.7880,184.5690,M6,258.0750,184.5690,1.267e-03
   M6,258.0750,184.5690,M6,258.5880,184.5690,9.272e-03
   ...
   M6,247.7880,227.7690,M6,258.0750,227.7690,1.208e-03
   M6,258.0750,227.7690,M6,258.5880,227.7690,7.861e-03

The 18 strap segments at the nine centres carry 64.295 mA in all, which is the controller's
45.0 mW at 0.70 V (64.294 mA). The 64 segments at the centres of a slice's 32 straps carry
45.752 mA, its 32.0 mW at 0.70 V. So each partition's whole current enters the grid at the
centres of its straps and nowhere else, and the lumped node is at the mean of those centres. The
row stands, with nine straps where it said eight. ``check-ir`` stays the stand-in.

Timing views
------------

``make views`` writes each corner's view of a partition in a session of its own
(``abstract.tcl`` reads one corner's libraries, then the final database and that corner's
parasitics). The logs of the build read one corner each: ``views_fast.log`` of the controller
reads only the ``_FF_`` libraries and ``final_fast.spef``, and writes ``replay_ctrl_fast.lib``.
The views differ as the corners do: the controller's first clock-to-output arc starts at
483.45 ps in the slow view, 352.32 ps in the typical one and 276.36 ps in the fast one. The fast
view carries fast delays, so the flow needs no change here.

Not checked
-----------

The recovery counts are estimates on the final layouts, with loads and wires left as they are.
No layout was rebuilt with the recommended margins, and the cause of the global-routing repair's
overshoot is still open. The flat and per-level timings read the sign-off's parasitics of one
extraction for all corners, as the sign-off does. The stage split of the controller's clock tree
and global-routing cells is missing, because those two databases came from another run.
