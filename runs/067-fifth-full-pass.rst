Fifth full pass
===============

The RTL is that of the netlist freeze, commit 89a8c14. Runs 67 to 71 change the hold repair of
the bank slice and the top's port buffers, runs 72 to 74 try the 5-cell egress line a third
time, and runs 75 to 80 are the A0 and B0 sign-off runs of the layouts that commit c6c11ae
builds, made by ``make signoff`` and ``make signoff-b0``.

Hold repair of the bank slice
-----------------------------

The bank slice placed 15,407 cells against its corrected plan of 12,000 (at most 13,200), and
the whole design 136,178 against at most 134,750. ``make hold-need`` on the layouts of runs 61
to 63 counts 4,550 hold buffers in the slice, of which 1,684 could go while every timing, the
slice alone and flat, in all three modes at both corners, keeps 5 ps. The slice repaired hold
with 15 ps in hand at its SRAMs' clock pins, on top of the constraints' 8 ps, and padded every
end that already met its margin. Every chain into an SRAM but the inject input's kept 25.7 ps or
more at the fast corner, alone and flat, and the inject input's, which starts at a port, kept
0.5 ps.

The slice now pads only the ends that miss (``HOLD_MISSED_ONLY = 1``) and keeps 5 ps at its
SRAMs, as the controller does (``SRAM_HOLD_MARGIN = 5``). The B0 rounds read the same setting,
so they keep the A0 margin at the SRAMs. A first B0 trial on run 67 with the earlier 15 ps in
the rounds added 135 hold buffers on paths into the SRAMs in its second and third rounds and
touched 438 instances, 3.01%. Runs 68 and 69 rebuilt the slice with 10 and 8 ps at the SRAMs:

.. list-table:: Bank slice rebuilt from global routing on, by the flow's timing and the sign-off's slack check
   :header-rows: 1

   * - Run
     - SRAM margin
     - Placed cells
     - Setup / hold at A0 (ps)
     - B0 start, after 3 rounds (ps)
     - Touched at B0
   * - 61 (freeze)
     - 15 ps, every end padded
     - 15,407
     - +15.9 / +0.05 (sign-off)
     - -25.1, +9.6
     - 353, 2.29%
   * - 67
     - 5 ps
     - 14,534
     - +14.0 / +6.4 (sign-off)
     - -19.7, +9.9
     - 276, 1.90%
   * - 68
     - 10 ps
     - 15,038
     - met (flow)
     - -44.0, +1.9
     - 262, 1.74%
   * - 69
     - 8 ps
     - 14,453
     - met (flow)
     - -46.4, +1.0
     - 231, 1.60%

Runs 68 and 69 start the B0 rounds 24 to 27 ps further from 0.941 ns than run 67 and end with
less than 2 ps in hand, so the margin is 5 ps. On the layouts of runs 75 to 77, ``hold-need``
still counts 849 of the slice's 3,704 hold buffers as needed by no timing with 5 ps kept (1,684
of 4,550 on the fourth full pass's layouts). Taking all of them out would leave 13,685 cells,
still over 13,200, so hold repair alone cannot bring the slice to its plan. Of its cells, 7,088
come from synthesis, 2,179 are port buffers, 1,550 come from setup repair and 3,704 are hold
buffers (``make size-breakdown``).

Port buffers of the top
-----------------------

The top over run 67's views (run 70) failed the sign-off's ``electrical`` check on one item,
``port_buffers``: the input ``out_credit`` met an ``AND3`` with no buffer between. Placement's
setup repair had taken the port's buffer off in every layout of the top, the freeze's too, and
there a hold buffer at global routing stood between the port and its logic. With the new
views that input needed no hold buffer. The top now keeps each port's buffer through repair
(``KEEP_PORT_BUFFERS = 1``), as the controller does. Run 71 passes ``slack`` and
``electrical`` with setup +49.8 ps and hold +6.3 ps, and places 17,216 cells. Its B0 rounds
find nothing to repair (+30.0 ps at 0.941 ns by the flow's timing).

The 5-cell egress line, third attempt
-------------------------------------

Runs 56 and 57 laid out the 5-cell line of commit 3d97b42 and missed 0.980 ns at the
controller by 54.1 and 69.1 ps, on the unchanged ACK engine, which flat synthesis had rebuilt
slower. The line was applied again on the current RTL (3a65c7a), once with the ACK engine kept
as a module through synthesis and once flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at 0.980 ns
     - Placed cells
     - B0 after 3 rounds
   * - 72
     - controller, ACK engine kept as a module
     - -27.3 ps, -6.66 ns (flow)
     - 61,588
     - -48.6 ps, 2.49% touched
   * - 73
     - controller, flat
     - +13.1 ps, hold +8.3 ps (sign-off's slack check)
     - 58,548
     - -3.9 ps on 8 ends, 1.44% touched
   * - 74
     - top over run 73
     - met (flow)
     - 21,295
     - not run

Keeping the module did not stop the change: synthesis still maps a kept module against the
whole controller's timing, and the ACK engine's netlist differed with and without the line
(5,469 and 5,451 cells). Its misses spread over 815 ends, ``lk_wdata`` to ``sl_lk_wdata`` and
``ack_data`` to ``u_ack/drop_flags`` the worst. Flat, the line now meets 0.980 ns, since the
read sequencer's restructuring of the freeze took its length and lookup paths off the critical
set. Its B0 rounds end 3.9 ps short on ``u_sequencer.main_hot`` to ``position_first`` and
``length_value`` and on ``ack_valid`` to ``spare_taken``, where the freeze's rounds end at
-1.5 ps and its sign-off passes. The line adds about 4,080 cells to the top (21,295 against at
most 18,590), and the sweep still loses a cell on seeds 32, 34, 37 and 39 (17 of 21 pass, against
10 without it). It was not taken, and its commits stay in the history through a merge that
takes none of their changes (76ea291).

Sign-off
--------

Runs 75 to 80 were made in two clones of commit c6c11ae, each with an empty build folder. In
the first, ``make signoff SIGNOFF_FLAGS=--record`` built each level at 8 threads and ran the
sign-off command on the bank slice, the controller and the top, then the project's checks. In
the second, ``make gds views`` and ``make gds`` built the same layouts at 8 threads (the same
DEFs, by SHA-256), ``make b0-configs`` wrote the B0 configurations again without a change, and
``make signoff-b0 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` ran the B0 rounds and sign-off on
each level and the flat timing of the B0 layouts. Before the top's runs both clones were
brought to commit fb1d03a, which adds the B0 top's two ``tool:`` rows to ``signoff/pending``
and changes nothing else. The controller's A0 and B0 DEFs equal those of runs 62 and 65, byte
for byte. Excerpts of the logs are in ``067-signoff/``.

.. list-table:: A0 at 0.980 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Shift and capture setup SS / hold FF
     - SLVT
     - Placed cells
     - Power at TT
   * - bank_slice (75)
     - SIGNOFF PASS, 28 passed
     - +14.0 / +74.8
     - +23.1 / +6.4
     - +837.8 / +6.4
     - 15.6%
     - 14,534
     - 32.6 mW
   * - replay_ctrl (76)
     - SIGNOFF PASS, 28 passed
     - +12.9 / +111.7
     - +11.0 / +6.7
     - +1,244.6 / +6.7
     - 28.0%
     - 57,335
     - 45.1 mW
   * - tridacna_rb (77)
     - SIGNOFF OPEN, 28 passed; open: ir (``tool:`` row)
     - +49.8 / +216.9
     - +21.9 / +6.3
     - +1,799.8 / +6.3
     - 0.2%
     - 17,216
     - 184.2 mW (whole design)

The top's ``ir`` item reads 5.02% on VDD and 3.77% on VSS at the controller's lumped node,
against 2%, as in runs 63 and 41: the ``tool:`` row stands, and ``check-ir`` reads 1.57% and
1.68%. Its ``levels`` check passes on both partitions' runs, and its ``electrical`` check on the
kept port buffers. The mutant check catches 30 of 30 and 17 of 20 at the bank slice, 29 of 30
and 20 of 20 at the controller (17 of 20 in run 62) and 26 of 30 and 20 of 20 at the top (18 of
20 in run 63), with the testbench's new phases (tests guide, Mutants). ``make b0-gap`` on these
runs reads -8.8 ps at the bank slice (``dw_inject`` into the data SRAMs), -16.9 ps at the
controller, +31.8 ps at the top and -7.6 ps flat.

The project's checks ran as the last step of ``make signoff``. Scan shift through every chain
(80 chains, 18,379 flops, longest 282) and the four-state reset pass. Flat timing passes every
mode and corner, with setup +31.4 ps at SS in ``func`` and hold +0.6 ps at FF, from the top's
input ``scan_in[7]`` to the scan input of ``u_egress.g_entry[1].data[175]``, where the fourth
full pass kept +3.7 ps on another egress scan input. The top's own sign-off reads its worst hold
at +6.3 ps, since the input budgets count from the mean clock arrival of the top's own
registers, which the flat timing places earlier (flow guide, Routing). Inside the slices the
flat hold is +5.8 ps at the SRAMs' data inputs. ``check-ir`` reads 1.57% and 1.68%.
``targets`` meets 17 of 20 items: the whole design's placed cells (132,687 against at most
134,750) now meet it, and the bank slice's (14,534 against 13,200) and the two IR items miss.
``check-workload-seeds`` fails on the same 11 of 21 seeds as before. ``make signoff`` took 87
minutes and exits 1 on these two checks.

B0 rounds
---------

``make eco-b0`` on each level, three rounds at 4 threads, as in the run record "B0 closure".
Setup at the slow corner by the flow's extracted timing, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 0.941 ns before (WNS)
     - After round 1, 2, 3
     - Touched per round (resized, swapped, added, moved)
     - Sum against 3%
     - SLVT after
   * - bank_slice
     - -19.7
     - +9.5, +9.9, +9.9
     - 262 (61, 186, 3, 48); 13 (4, 2, 5, 2); 1 (0, 0, 1, 0)
     - 276, 1.90% of 14,534
     - 16.6%
   * - replay_ctrl
     - -18.9
     - met, met, met
     - 1,230 (603, 618, 2, 195); 2 (2, 0, 0, 1); 0
     - 1,232, 2.15% of 57,335
     - 28.6%
   * - tridacna_rb
     - +30.0
     - +30.0, +30.0, +30.0
     - 0; 0; 0
     - 0
     - 0.2%

The controller's rounds and lists are those of the fourth full pass, byte for byte. The bank
slice's first round swapped the threshold of 186 cells and resized 61, and its rounds added 9
hold buffers on paths into SRAM data inputs and scan inputs. The top meets 0.941 ns over the partitions' B0
views, so its rounds change nothing and its B0 DEF equals its A0 DEF. The lists are in
``eco/touched/``.

.. list-table:: B0 at 0.941 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``b0/func`` SS / FF
     - Hold ``b0/func`` SS / FF
     - Shift and capture setup SS / hold FF
     - Touched (sign-off's count, goal)
     - Power at TT
   * - bank_slice (78)
     - SIGNOFF PASS, 29 passed
     - +18.6 / +57.5
     - +23.0 / +6.8
     - +847.0 / +6.8
     - 312 (at most 436)
     - 33.6 mW
   * - replay_ctrl (79)
     - SIGNOFF PASS, 29 passed
     - +12.0 / +102.0
     - +11.0 / +5.2
     - +1,247.8 / +5.2
     - 1,419 (at most 1,720)
     - 46.6 mW
   * - tridacna_rb (80)
     - SIGNOFF OPEN, 27 passed; open: frozen, ir, goals (``tool:`` rows)
     - +32.2 / +199.4
     - +21.9 / +6.3
     - +1,799.8 / +6.3
     - open (``tool:`` row; 0 by ``eco/count_touched.py``)
     - 190.0 mW (whole design)

The top's B0 run reads its ``ir`` item at 5.19% on VDD and 3.89% on VSS at the controller's
lumped node, and its ``frozen`` check stops with "frozen.start is the final layout itself", so
that the touched-cell goal, which reads that check's figures, has none. These are the three
``tool:`` rows in ``signoff/pending``, and its 27 other checks pass. The top's B0 hand-off views
are written from the unchanged layout with the B0 constraints. The sign-off's count of touched
cells counts a cell that was both resized and moved twice, so it reads more than
``eco/count_touched.py``.

Flat timing of the B0 layouts, the last step of ``make signoff-b0``, passes every mode and
corner with setup +11.6 ps at SS in ``b0/func`` and hold +1.0 ps at FF in the test modes (+1.6
ps in ``b0/func``). ``check-ir`` with the B0 runs' power and the partitions' B0 DEFs (``make
check-ir SIGNOFF_REPORTS=build/signoff_b0`` with ``CHECK_DEF_*`` set to the B0 DEFs) reads
1.61% and 1.73%. ``make handoff`` in the first clone, with the second clone's B0 databases and
runs copied into its build folder, built nothing again and wrote the views of both revisions,
and each manifest names the run that judged its files (PASS for the partitions, OPEN for the
top). The manifests name commit fb1d03a with changes, since the runs' ``--record`` had
rewritten ``runs/signoff.csv`` in the clones.

What stays open
---------------

* The top's ``ir`` item at A0 and B0 is a ``tool:`` row, so neither revision is signed off as a
  whole. ``check-ir`` stands in.
* The B0 top needs no ECO change, so its B0 layout is its A0 layout, and the sign-off's
  ``frozen`` check and touched-cell goal stop on it (``tool:`` rows, as in runs 48 and 55).
  ``eco/count_touched.py`` stands in with 0 touched instances.
* ``targets``: the bank slice's placed cells. Three settings of its hold repair (runs 28, 67 to
  69) and the count of buffers that no timing needs put its floor at 13,685 without a change of
  logic, over the band's 13,200.
* The workload's lost slots behind a short read-ahead: the 5-cell line was tried three times
  (runs 56, 57 and 72 to 74) and not taken, and seeds 32, 34, 37 and 39 would miss even with it.
* Flat hold at FF is +0.6 ps, on the top's scan input into the egress. It passes, with less in
  hand than the fourth full pass's +3.7 ps.
