Top hold repair and the SRAM pins' margin
=========================================

Run 27 rebuilds the top from its floorplan with the hold repair changed as below, over the
partitions' routed views of runs 18 and 19, and runs the sign-off's ``slack`` and ``electrical``
checks on it. Run 28 rebuilds the bank slice with 5 ps in place of 15 ps of extra hold margin at
its SRAM pins. The commands were:

.. code-block:: sh

   make gds LEVEL=tridacna_rb THREADS=4
   signoff run signoff/tridacna_rb.toml --only slack,electrical --out build/sig_slack -j 4
   make check-flat
   make hold-need
   make b0-gap
   make gds views LEVEL=bank_slice THREADS=4
   signoff run signoff/bank_slice.toml --only slack,electrical --out build/sig_bank -j 4

The checks read the new top with the sign-off folders of runs 18 and 19 for the partitions.
Run 28's slice was not kept, so ``check-flat`` and ``hold-need`` read the slice of run 18.

Cause
-----

The global-routing stage was replayed on run 22's ``6_cts.odb`` with the stage's own commands, and
every end's hold slack was listed at each corner before and after the hold repair. The repair
starts from 2,620 failing ends (median -16.4 ps at FF) and has met hold at every end after 5,348
buffers. It then goes on padding ends that already meet its margin until they keep about 10 ps,
and stops at 9,012 buffers (``tools/logs/top_hold_repair.txt``). The ends that failed end at a
median of +56.0 ps at FF, a gain of 73.9 ps for a median need of 16.4 ps.

The other suspects were timed in the same replay and do not explain it:

* A session with the fast corner alone finds the same 2,620 ends within 4.2 ps (median 0.2 ps).
  The AXI ends on ``axi_clk`` agree within 0.8 ps, and the divider's gate is clocked at 241.1 ps
  alone against 241.9 ps with both corners, so the divided clock takes no slow latency here.
* The 25 ps input margin is paid on the inputs only. Repairing missed ends alone, the margin costs
  about 40 buffers a picosecond (3,453 buffers at 0 ps, 4,221 at 19 ps and 4,892 at 25 ps).
* The global-route estimates read the failing ends' hold 12.2 ps worse than extraction at FF
  (median, from -7.3 to +32.9 ps), because they time the clock tree slower (mean clock arrival
  231.3 ps against 204.7 ps). That costs about one buffer on most chains and is still in run 27.
* The clock tree stage added 36 of the 9,052 buffers, and setup repair resized 564 cells during
  hold repair. Neither adds padding.

Fix
---

The top sets ``HOLD_MISSED_ONLY = 1``, so that the hold repairs at global routing and in the ECO
pad only the ends that miss their margin. The input margin follows the flat timing. On run 22's
sign-off parasitics the flat timing counts the ``clk`` inputs from a reference 13.7 ps earlier at
FF (21.4 ps at SS) than the top alone does. The test modes time the AXI inputs on ``clk`` too,
whose mean comes 7 ps before that of ``axi_clk``. The repair hook therefore moves every input's
earliest change 19 ps before the mean of ``clk``: 13.7 ps for the flat timing and 5 ps for
extraction.

The first build of run 27 missed flat hold at FF by 1.8 and 0.7 ps on two scan inputs into the
egress, which the global routes had read up to 11 ps faster than extraction::

   FAIL flat timing func fast: setup WNS 223.4 ps, hold WNS -1.8 ps, 0 loaded nets without parasitics
   u_egress.out_data[182]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  242.24  240.46   -1.78 (VIOLATED)
   u_egress.g_entry[1].data[218]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  243.28  242.60   -0.68 (VIOLATED)

The ECO now counts its misses under the repair hook, so such ends are repaired on the extracted
wires (six ends, seven buffers), and then reads the real budgets again for its reports.

Results
-------

Hold slack is the worst of the three modes, from ``hold-need`` (the partitions alone and flat)
and from the sign-off (the top alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 18 to 22)
     - After (run 27)
   * - Hold WNS at FF / SS, bank_slice
     - +1.2 / +21.4 ps
     - unchanged layout
   * - Hold WNS at FF / SS, replay_ctrl
     - +8.2 / +21.2 ps
     - unchanged layout
   * - Hold WNS at FF / SS, tridacna_rb
     - +8.1 / +35.6 ps
     - +6.5 / +35.1 ps
   * - Hold WNS at FF / SS, flat
     - +6.8 / +21.2 ps
     - +6.5 / +21.2 ps
   * - Top's hold buffers
     - 9,052 (clock tree 36, global routing 9,016)
     - 4,587 (clock tree 12, global routing 4,568, ECO 7)
   * - Top's hold buffers that no timing needs, 5 ps kept
     - 4,360
     - 1,207
   * - Top's placed cells (plan 16,900, band 15,210 to 18,590)
     - 21,306
     - 16,814
   * - Whole design's placed cells (plan 122,500)
     - 131,402
     - 126,910
   * - Top's setup WNS at SS in ``func``
     - +66.5 ps
     - +24.9 ps
   * - Top's setup WNS at the B0 period (``b0-gap``)
     - +27.3 ps
     - +6.9 ps

The sign-off passes ``slack`` (63 of 63 items) and ``electrical`` (19 of 19) on run 27, and
``check-flat`` passes in every mode at both corners. The top's worst hold is now a scan path in
the egress (``u_egress.line_data[0][387]`` to ``u_egress.g_entry[1].data[387]``, +6.5 ps at FF),
and the same path sets the flat figure.
The setup WNS fell because hold buffers now sit behind the ACK multiplexer, on the path from
``ack_valid`` to ``ack_data_q`` (+24.9 ps at SS). It still meets at the B0 period, by 6.9 ps.

The 1,207 buffers that ``hold-need`` still counts as spare come mostly from the estimates' slower
clock tree and from the step of one buffer (12 to 16 ps at FF). They are not taken out.

SRAM pins' margin
-----------------

Hold repair keeps ``SRAM_HOLD_MARGIN`` (15 ps by default) beyond the constraints' 8 ps at every
SRAM clock pin. In run 18 the slice's chains into its SRAMs kept 20.9 ps or more alone and 24.2 ps
flat, and the controller's 33.7 ps, so ``hold-need`` supports 5 ps. The slice was rebuilt at
several values from the same netlist. At 15 ps the rebuild gives run 18's layout exactly.

.. list-table::
   :header-rows: 1

   * - Slice's SRAM margin
     - Placed cells
     - Setup WNS at SS
     - Hold WNS at FF
     - Timed by
   * - 15 ps (run 18)
     - 12,918
     - +0.9 ps
     - +1.0 ps
     - sign-off
   * - 12 ps
     - 12,359
     - -3.7 ps
     - met
     - flow
   * - 10 ps
     - 12,209
     - -9.0 ps
     - met
     - flow
   * - 8 ps
     - 12,122
     - -6.8 ps
     - met
     - flow
   * - 5 ps (run 28)
     - 12,630
     - -9.8 ps
     - -1.3 ps
     - sign-off

Every lower margin misses setup on the write bus inputs (``wr_in_data`` to
``u_write.write_data``), which run 18 met by 0.9 ps. The hold padding there costs about 45 ps at SS
for each buffer, and the changed placement of the SRAM chains moves it. Run 28 misses hold on the
same class by 1.3 ps on 6 ends, and setup by 9.8 ps on 27. The slice therefore keeps 15 ps until the
write bus inputs have setup to spare. ``HOLD_MISSED_ONLY = 1`` at 12 ps and at 5 ps gave setup
misses of 4.2 and 9.5 ps as well.

For the controller, 5 ps at its SRAM pins and ``HOLD_MISSED_ONLY = 1`` are recommended. Its repair
at global routing ended at +6.4 ps after 1,120 buffers for 178 failing ends, and its ECO added 212
buffers for 2 ends, both signs of the padding past the margin that the top had.

Not checked
-----------

Only ``slack`` and ``electrical`` of the sign-off ran on the new top, so DRC, LVS, power, IR and
the rest stand as in run 22. The top was not rebuilt over a new slice. ``check-targets`` was not run
again, since it needs the whole sign-off folder, so ``signoff/pending``, the README and the
specification still give the placed cells of run 20. The replay read run 22's databases before
run 27 replaced them, and its scripts are not in the repository.
