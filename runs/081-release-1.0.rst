Release 1.0
===========

Release 1.0 is netlist freeze 89a8c14 in the layouts that commit c4a3827 builds. That commit
changes no RTL, constraint or layout setting from the fifth full pass. It has the targets'
IR items add ``check-ir``'s top drop to the larger partition drop, holds the bank slice to its
plan of 13,700 cells at this freeze (specification, Levels), and adds ``make ir-lumped``. Since
these change what ``make signoff`` reads, both revisions were built again in clean clones of
c4a3827 with empty build folders and without ``--record``, so that the sign-off's record check
compared every level with ``runs/signoff.csv``.

The runs
--------

The A0 clone ran ``make signoff``. The B0 clone first built each level's layout and the
partitions' views with ``make gds views LEVEL=L`` at 8 threads, as ``make signoff`` does, wrote
the B0 configurations again with ``make b0-configs``, which left them unchanged, and then ran
``make signoff-b0 SIGNOFF_THREADS=6``. The two clones ran side by side on 15 cores.

.. list-table::
   :header-rows: 1

   * - Clone
     - Command
     - Time
     - Exit
   * - A0
     - ``make signoff``
     - 82 minutes
     - 2, from ``check-workload-seeds`` alone
   * - B0
     - layouts and views, ``make b0-configs``, ``make signoff-b0 SIGNOFF_THREADS=6``
     - 6 minutes, then 115 minutes
     - 0

Every level's final DEF in both clones is byte for byte that of the fifth full pass (runs 75
to 77), and so is every B0 round's DEF (runs 78 to 80). The top's IR voltage and current files
of run 83 equal those of run 77. Each sign-off run's ``record`` check passes, with every main
figure within 2% of ``runs/signoff.csv``, and the figures below are those of runs 75 to 80 to
the last digit.

.. list-table:: A0 at 0.980 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``func`` SS / FF
     - Hold ``func`` SS / FF
     - Shift and capture setup SS / hold FF
     - SLVT
     - Placed cells
   * - bank_slice (81)
     - SIGNOFF PASS, 29 passed
     - +14.0 / +74.8
     - +23.1 / +6.4
     - +837.8 / +6.4
     - 15.6%
     - 14,534
   * - replay_ctrl (82)
     - SIGNOFF PASS, 29 passed
     - +12.9 / +111.7
     - +11.0 / +6.7
     - +1,244.6 / +6.7
     - 28.0%
     - 57,335
   * - tridacna_rb (83)
     - SIGNOFF OPEN, 29 passed; open: ir (``tool:`` row)
     - +49.8 / +216.9
     - +21.9 / +6.3
     - +1,799.8 / +6.3
     - 0.2%
     - 17,216

.. list-table:: B0 at 0.941 ns, worst slack in ps
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup ``b0/func`` SS / FF
     - Hold ``b0/func`` SS / FF
     - Shift and capture setup SS / hold FF
     - Touched (``eco/count_touched.py``; sign-off's count, goal)
   * - bank_slice (84)
     - SIGNOFF PASS, 30 passed
     - +18.6 / +57.5
     - +23.0 / +6.8
     - +847.0 / +6.8
     - 276, 1.90% (312, at most 436)
   * - replay_ctrl (85)
     - SIGNOFF PASS, 30 passed
     - +12.0 / +102.0
     - +11.0 / +5.2
     - +1,247.8 / +5.2
     - 1,232, 2.15% (1,419, at most 1,720)
   * - tridacna_rb (86)
     - SIGNOFF OPEN, 28 passed; open: ir, frozen, goals (``tool:`` rows)
     - +32.2 / +199.4
     - +21.9 / +6.3
     - +1,799.8 / +6.3
     - 0 (open, ``tool:`` row)

Project checks
--------------

``make checks`` ran as the last step of ``make signoff`` (runs/081-signoff, ``checks.txt``):

.. code-block:: text

   PASS scan shift: tridacna_rb, 80 chains, 18379 of 18379 scan flops shifted, longest 282
   PASS four-state reset: tridacna_rb, 9 control outputs over 400 cycles after the release in cycle 8, none unknown
   PASS top IR drop: VDD 1.57%, VSS 1.68%, limit 2.0%
   targets: static IR drop on VDD: 2.35% (bank_slice 0.78%, top 1.57% by check-ir) (at most 3%) pass
   targets: static IR drop on VSS: 2.53% (bank_slice 0.85%, top 1.68% by check-ir) (at most 3%) pass
   PASS targets: 20 of 20 met
   PASS flat timing func slow: setup WNS 31.4 ps, hold WNS 14.2 ps, 0 loaded nets without parasitics
   PASS flat timing func fast: setup WNS 236.7 ps, hold WNS 0.6 ps, 0 loaded nets without parasitics
   FAIL workload seeds: 11 of 21 seeds miss 1,000 cells in and out per 1,000 cycles (seeds 21 24 27 28 29 32 34 36 37 39 40, ...)

With the bank slice held to 13,700 (12,330 to 15,070) and the IR items reading ``check-ir``,
the targets meet all 20 items, where the fifth full pass met 17 on the same layouts. The
sweep fails on the same 11 seeds as before, which is the only failing step, and ``make``
exits 2. ``make b0-gap`` on the A0 runs reads -8.8 ps at the bank slice, -16.9 ps at the
controller, +31.8 ps at the top and -7.6 ps flat. The B0 clone's flat timing passes every mode
and corner, with setup +11.6 ps at SS in ``b0/func`` and hold +1.0 ps at FF, and ``check-ir`` on
the B0 runs reads 1.61% and 1.73%.

``make handoff-a0`` in the A0 clone and ``make handoff-b0`` in the B0 clone built nothing again
and wrote the views of each revision. Every manifest names commit c4a3827 with no changes and
the run that judged its files, PASS for the partitions and OPEN for the top. The manifests are
in runs/081-signoff/handoff, as ``scripts/handoff.py`` wrote them.

What stays open
---------------

* The top's ``ir`` item at A0 and B0, a ``tool:`` row. Run 83 reads 5.02% and 3.77% at the
  controller's node, as run 77 did, and the checks guide (Static IR drop of the top) shows on
  that layout, from the command's own current file, that the controller's whole current
  enters its straps at their centres. ``check-ir`` stands in.
* The B0 top's ``frozen`` check and ``goals:cells_touched``, ``tool:`` rows on a top that the
  rounds leave unchanged. ``eco/count_touched.py`` stands in.
* The workload seed sweep, 11 of 21 seeds.
* Flat hold at FF of +0.6 ps at A0, on the top's ``scan_in[7]`` into the egress, passes with
  little in hand.
