Instances touched by the B0 rounds
==================================

These lists are generated: ``eco/count_touched.py`` writes them into
``build/flow_b0/LEVEL/touched/`` when ``make eco-b0 LEVEL=LEVEL`` runs. The files here are
copies of the lists of release 1.4's B0 build at commit 2be8576, which runs 149 to 151 judged.
``release-1.3/`` keeps those of release 1.3's B0 build (the partitions' at commit 03a5a0d, runs
137 and 138, and the top's at commit c1667c9, run 140), ``release-1.2/`` those of release 1.2's
at commit f0d4e00 (runs 129 to 131) and ``release-1.1/`` those of release 1.1's at commit
3600dae (runs 97 to 99), which each of those commits' rounds write again.

Each file holds one round of one level, one instance to a line, with what the round did to it
(resized, swapped to another threshold voltage, added, moved or removed), its master before and
after, and how far it moved in um. Release 1.4's rounds touched 29 instances of the bank
slice, 1,648 of the controller and 25 of the top; the counts against the 3% limit are in the run
record "Release 1.4: the cut repair", release 1.3's in "Release 1.3: the replay repairs", release
1.2's in "Closure of the repaired netlist" and release 1.1's in "Release 1.1".
