Instances touched by the B0 rounds
==================================

These lists are generated: ``eco/count_touched.py`` writes them into
``build/flow_b0/LEVEL/touched/`` when ``make eco-b0 LEVEL=LEVEL`` runs. The files here are
copies of the lists of release 1.2's B0 build at commit f0d4e00, which runs 129 to 131 judged,
and ``release-1.1/`` keeps those of release 1.1's B0 build at commit 3600dae (runs 97 to 99),
which that commit's rounds write again.

Each file holds one round of one level, one instance to a line, with what the round did to it
(resized, swapped to another threshold voltage, added, moved or removed), its master before and
after, and how far it moved in um. Release 1.2's rounds touched 29 instances of the bank slice, 662 of the controller and 12 of the top; the counts
against the 3% limit are in the run record "Closure of the repaired netlist", and release 1.1's
in the run record "Release 1.1".
