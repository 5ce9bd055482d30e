The controller's setup margin for 0.941 ns
==========================================

Runs 29 to 33 lay the controller out again with the link budgets of run 23. They aim to meet
0.980 ns and to leave the repairs with most of the 39 ps that the 0.941 ns clock takes in hand.
Run 34 is sign-off's timing of run 33. The constraints changed, so synthesis ran again, and every
run but 30 starts from the same new netlist of 46,033 cells. Its placement misses by 43.3 ps (run
19's netlist by 13.5 ps). Each run is ``make gds LEVEL=replay_ctrl THREADS=8`` on the branch's
working tree with the change in the table, and runs 32 and 33 are alike up to the ECO. The figures at 0.980 and 0.941 ns come
from the flow's timer on ``final.odb`` with the final SPEF files at both corners and the functional
constraints, once as committed and once with ``clk_period`` set to 941. Hold is the worst slack in
that mode at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 0.980 ns WNS, TNS
     - 0.941 ns WNS, TNS
     - Ends under 0 at 0.941 ns
     - Hold SS, FF (ps)
     - SLVT
     - Cells
   * - 29
     - 30 ps of setup margin after the tree, at global routing and in the ECO, SLVT back to 32%
     - -21.5 ps, -1.04 ns
     - -48.8 ps, -31.9 ns
     - 1,528
     - +19.4, +7.3
     - 27.0%
     - 58,163
   * - 30
     - as 29, synthesis at high effort and setup repair of every end within reach
     - -65.0 ps, -18.0 ns
     - -92.3 ps, -58.4 ns
     - 1,862
     - +23.4, +8.4
     - 27.0%
     - 61,725
   * - 31
     - as 29, setup repair of every end within reach
     - -41.5 ps, -2.12 ns
     - not timed
     - not timed
     - met, by the flow
     - 34.3%, over the limit
     - 61,458
   * - 32
     - as 29, at most 10 ps of margin at global routing
     - -20.6 ps, -0.44 ns
     - -47.9 ps, -17.2 ns
     - 1,440
     - +18.8, +7.1
     - 27.0%
     - 58,509
   * - 33
     - as 32, SLVT recovery in batches of 300
     - -20.6 ps, -0.44 ns
     - -47.9 ps, -15.3 ns
     - 1,339
     - +18.8, +7.1
     - 27.0%
     - 58,509

None of these layouts meets 0.980 ns. Run 33 is the best of them and is the one that its commit
describes.

Where the controller misses
---------------------------

In run 33, 65 of the 86 ends that miss at 0.980 ns are on the ACK inputs. Twelve are outputs to the
slices (``sl_lk_*`` and ``sl_dr_index``), and the rest are descriptor SRAM reads into the
sequencer's ``position_first``. ``ack_valid`` and ``ack_data`` reach the descriptor writer's
``slot_valid`` (-20.6 ps), the ACK engine's ``drop_flags`` and ``entry_seq``, the sequencer's
``spare_seq`` and ``flight_depth`` and the descriptor ports' ``read_source`` through about 20
gates, all SLVT, within the 70% of the period that the ACK budget leaves. The worst path of run 29
shows that these paths are logic, not wire::

    294.00  544.97 v input external delay
     20.90  571.08 v input8308/Y (BUFx12f_ASAP7_75t_SL)
     ... 19 gates of the ACK engine and the descriptor writer
     37.88 1171.97 v _082807_/Y (AO33x2_ASAP7_75t_SL)
                    -21.49   slack (VIOLATED)

Repair cannot shorten these paths further, and it stops at the worst end. The ends behind it
therefore keep less than the 30 ps that it aims for. At 0.980 ns, 1,021 ends of run 33 are within
30 ps and 297 within 10 ps. At 0.941 ns the classes with the largest total negative slack are:

.. list-table:: Run 33 at 0.941 ns
   :header-rows: 1

   * - From
     - To
     - Ends
     - Worst (ps)
     - TNS (ns)
   * - ``u_sequencer.unsent_q``
     - ``u_sequencer.length_value``
     - 450
     - -32.7
     - -4.88
   * - ``ack_data``
     - ``u_ack.entry_seq``
     - 90
     - -37.8
     - -1.45
   * - ``u_free.tail_second``
     - ``u_pools.entry``
     - 125
     - -19.4
     - -0.76
   * - ``ing_class``
     - ``u_sequencer.length_value``
     - 58
     - -23.6
     - -0.74
   * - ``ack_data``, ``ack_valid``
     - ``g_desc[k].u_port.sram_addr``, ``read_source``
     - 72
     - -37.6
     - -1.46
   * - descriptor SRAMs (``rd_out``)
     - ``u_sequencer.position_first``
     - 7
     - -45.6
     - -0.22
   * - ``g_link[k].u_port.lk_wdata``, ``lk_addr``, ``lk_en``
     - ``sl_lk_*`` outputs
     - 69
     - -21.9
     - not summed

The worst end at 0.941 ns is ``ack_valid`` into ``u_desc_write.slot_valid`` (-47.9 ps), and 61
ends miss by more than 30 ps. A timing ECO that touches 3% of the cells (about 1,750) cannot
close this. The ACK paths need a shorter logic depth or a larger share of the period.

Margin at global routing
------------------------

Run 29 kept 30 ps at every repair after the tree. The global routes read setup 18 to 30 ps slower
than the extracted wires of the same run (run 29: -55.3 against -36.8 ps, run 31: -77.6 against
-47.5 ps, run 32: -47.3 against -25.4 ps), so 30 ps more on top of that had repair chase paths
that meet once routed. Run 32 keeps at most 10 ps at global routing and 30 ps after the tree and
in the ECO. That about halved the total negative slack at both periods, for 0.6% more cells.

Tries that were not kept
------------------------

Run 30 synthesized at high effort, which met 0.980 ns by 3 ps in synthesis's own estimate with
1,483 fewer cells, and let setup repair go on past an end that it cannot close, to close the
others within reach. Its placement missed by 61.5 ps on the ACK paths into ``flight_depth``, and
the routed layout by 65.0 ps, with the sequencer's ``length_value`` registers missing from the
ingress inputs. Run 31 kept the first netlist and only the repair of every end within reach. It
left 34.3% SLVT, over the specification's limit, and 41.5 ps of setup missed, so its final stage
stopped. The same repair setting in the ECO alone, tried on the routed database of run 32,
changed nothing, and the ECO resized the same 49 cells as without it.

SLVT recovery
-------------

The repairs after placement raise the SLVT share to 35.9%. The ECO brings it down by
swapping cells with at least 45 ps of setup slack to LVT, most slack first. Each try below reran
the ECO and final stages on the routed database of run 32:

.. list-table::
   :header-rows: 1

   * - Recovery
     - SLVT
     - 0.980 ns WNS, TNS
     - 0.941 ns TNS
   * - none
     - 35.9%
     - -20.3 ps, -0.39 ns
     - -13.9 ns
   * - to 32%, batches of 2000
     - 27.0%
     - -20.6 ps, -0.44 ns
     - -17.2 ns
   * - to 32%, batches of 300, stopping at the first undone batch
     - 28.2%
     - -20.5 ps, -0.44 ns
     - -14.5 ns
   * - to 32%, batches of 300, an undone batch kept SLVT and halved
     - 27.0%
     - -20.6 ps, -0.44 ns
     - -15.3 ns
   * - to 30%, batches of 2000
     - 25.0%
     - -20.6 ps, -0.49 ns
     - -23.3 ns

The worst slack at 0.980 ns hardly moves, because every swapped cell keeps 45 ps there. The cost
shows at 0.941 ns. A batch takes its cells by their slack before the batch, so where several
cells of one path are swapped at once, each counts on the whole slack of that path. Batches of
300 see it shrink and cost 1.4 ns against 3.3 ns for the same share. A raised margin of 60 ps
took the same cells as 45 ps, since the batches start with the cells that have the most slack.
Below 27% the swaps cost more, and 30% took 6.1 ns more than 27% at 0.941 ns.

Useful skew
-----------

The cts stage already clocks registers that capture late inputs behind one more buffer, and no
further buffer was added to the tree in these runs. The link ports gain nothing from skew. Their
output paths to the slices' ``sl_lk_wdata``, ``sl_lk_addr`` and ``sl_lk_en`` pins miss by up to
10.2 ps at 0.980 ns, and the capture of ``sl_lk_rdata`` into ``lk_addr`` keeps 8.1 ps, so neither
a later nor an earlier clock pays.

The ACK ends are different. The routed database of run 33 was queried for each register that
misses at 0.980 ns: its clock arrival against the mean at SS, and the setup slack of the paths
that it launches. Of the 71 registers, 53 could meet with a later clock that leaves 30 ps on
their own paths and stays within 47 ps (5% of 0.941 ns) of the mean. Four of the other 18:

.. list-table::
   :header-rows: 1

   * - Register
     - Slack (ps)
     - Own paths (ps)
     - Clock after the mean (ps)
   * - ``u_desc_write.slot_valid[1]``
     - -20.6
     - +47.5
     - +15.6
   * - ``u_ack.drop_flags[2]``
     - -19.7
     - +305.8
     - +42.7
   * - ``u_sequencer.flight_depth[3][0]``
     - -9.8
     - +52.4
     - +47.6
   * - ``u_sequencer.spare_seq[5]``
     - -6.3
     - +750.0
     - +55.0

A later clock on the 53 and on ``slot_valid`` would therefore leave ``drop_flags[2]`` at about
-15 ps. This was not tried. Note that ``spare_seq``, ``spare_class`` and ``look_request_seq`` already stand 53 to 55 ps
after the mean by this timer, past 5% of the period. The clocks check, which judges that, has no
verdict on these layouts (below).

Sign-off
--------

Run 34 is ``signoff run signoff/replay_ctrl.toml --only slack,electrical --out build/sig_slack -j 4``
on the final DEF of run 33, at commit e128be3. The electrical checks pass (19 of 19). Slack passes
53 of 54 items, and setup at SS in ``func`` misses by 20.2 ps on 59 of 14,850 ends, 0.227 ns in
all. The worst are the ACK paths above::

    fail setup/func/SS: -0.02025 ns (at least 0), ack_data[0] to u_ack.drop_flags[2]$_DFF_P_/D;
         59 of 14850 endpoints miss, by 0.227 ns in all

The next ends are ``ack_valid`` into ``u_desc_write.slot_valid[0]`` and ``[1]`` (-17.3 and
-16.9 ps). Hold meets by 7.1 ps at FF and 19.1 ps at SS. Sign-off reads the worst end 0.4 ps
better than the flow, and counts 59 ends under 0 where the flow counts 86.

Not checked
-----------

No picture of the placed or routed level was drawn for these runs. The controller's views for the
top were not written, the bank slice was only placed again for its abstract, and the top was
neither laid out again nor timed flat. No timing ECO at 0.941 ns was tried. The whole sign-off was
not run. The figures at 0.941 ns come from the flow's timer, not from sign-off. The clocks check
(``signoff run signoff/replay_ctrl.toml --only clocks --out build/sig_clocks -j 4``) was started on
run 33 and stopped after 15 minutes without a verdict, so the registers' offsets from the mean
arrival are unchecked.

What followed
-------------

These runs kept the ACK/NACK word's and the ingress cell's input share at 30%. Flat timing of
runs 19 and 22 then showed the top delivering those inputs at most 232 ps after the
controller's mean clock arrival, so the shares were cut to 25% (constraints guide, section
Port budgets). With the changes of that guide and the SLVT recovery in halving batches, the
controller met 0.980 ns in the flow at 28.0% SLVT, and its gap at 0.941 ns fell to -10.2 ps
(the third full pass). The settings of these runs (a 30 ps margin, a 27% target in batches of
300) were not kept.
