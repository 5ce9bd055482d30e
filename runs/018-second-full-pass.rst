Second full pass
================

Runs 18 to 20 took every level through a whole ``signoff run`` on the RTL of commit a04ea7e,
which gives one class's one-cell frames a cell a cycle through a replay (run record 013), with
the testbench that answers the controller's mutants (commit 59af98b). The bank slice's layout
is that of run 10; the controller and the top were laid out again. Each run was made in a
clean checkout of its commit with ``--record``. The excerpts are in ``018-signoff/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
     - Open or failing checks
   * - 18
     - bank_slice
     - ddbe7b0
     - SIGNOFF OPEN, 25 passed
     - mutants (19 of 30 caught)
   * - 19
     - replay_ctrl
     - 114032c
     - SIGNOFF OPEN, 25 passed
     - slack (setup -27.0 ps at SS in ``func``, 96 link-loop ends)
   * - 20
     - tridacna_rb
     - ddbe7b0
     - SIGNOFF OPEN, 26 passed
     - mutants (24 of 30 caught), levels; its ir item is not valid (below)
   * - 21
     - tridacna_rb
     - ddbe7b0
     - SIGNOFF FAIL (power and ir alone)
     - ir: 4.97% on VDD and 3.99% on VSS at the controller, against 2%
   * - 22
     - tridacna_rb
     - 3b99ea4
     - SIGNOFF OPEN, 25 passed
     - mutants (24 of 30 caught), ir (4.97% and 3.99%, a ``tool:`` row), levels

Run 22 repeated the whole run of the top on the same layout once the pending list named the
top's drop as a ``tool:`` row, and its verdict stands for the top. Run 20 ran while runs 18 and 19
rewrote their folders, so its power and IR analysis found no
partition's power and counted the top's own 9.6 mW alone (0.45% and 0.61%). Run 21 repeated
those two checks on the same layout once both partition runs were in place, with 32.0 mW for
each slice and 45.0 mW for the controller (183 mW in all). The analysis gives each partition's
power to one node joined to the centre of each of its supply straps, so the controller's
current enters the top's grid at the mid-points of nine 373.7 um straps. The project's
``check-ir`` spreads each partition cell's current along its strap on the same grid and reads
1.57% and 1.68%, within the 2% limit. The top's M8 straps, 2.0 um every 6 um since commit
5e45ef7, took that figure from 7.0% (runs 10 to 12) to 1.6%.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / FF (``func``)
     - Hold SS / FF
     - Shift and capture setup at SS
     - Power at TT
     - Cells placed
     - Die (um)
   * - bank_slice
     - +0.9 / +55.1 ps
     - +21.4 / +1.0 ps
     - +804.9 ps
     - 32.0 mW
     - 12,918
     - 89.9 x 170.6
   * - replay_ctrl
     - -27.0 / +81.9 ps
     - +21.2 / +8.2 ps
     - +1,216.2 ps
     - 45.0 mW
     - 58,424
     - 375.9 x 50.8
   * - tridacna_rb
     - +66.5 / +227.2 ps
     - +35.6 / +8.1 ps
     - +1,841.6 ps
     - 9.6 mW (own cells)
     - 21,306
     - 516.2 x 234.6

The project's checks (``make checks``) ran on the layouts and runs 18 to 20, with run 21's
partition powers for ``check-ir``. Flat timing of the whole design meets setup and hold in
every mode and corner: setup +13.1 ps at SS in ``func`` and hold +6.8 ps at FF. So the
controller's link loop, which misses by 27 ps against the port shares that its own run must
use, meets across the levels, where the slices' link words arrive earlier than their share
allows. The scan shift passes on 8, 32 and 80 chains (18,044 flops at the top, the longest
280), and the four-state reset check passes. The targets check meets 16 of 17 targets and misses
the placed cells: 131,402 against 112,000 and a bound of 123,200.

The placed cells of these layouts by cause, the hold repair of each level, the gap to the B0
clock and the evidence for the top's IR row are in `placed size, hold repair and the B0 gap
<018-size-hold-b0.rst>`_.
