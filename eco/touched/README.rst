Instances touched by the B0 rounds
==================================

These lists are generated: ``eco/count_touched.py`` writes them into
``build/flow_b0/LEVEL/touched/`` when ``make eco-b0 LEVEL=LEVEL`` runs, and the files here are
copies of the lists of release 1.1's B0 build at commit 3600dae, which runs 97 to 99 judged.
The present netlist's B0 rounds stop at the bank slice (run 111), so no lists of it are here.

Each file holds one round of one level, one instance to a line, with what the round did to it
(resized, swapped to another threshold voltage, added, moved or removed), its master before and
after, and how far it moved in um. The counts against the 3% limit are in the run record
"Release 1.1".
