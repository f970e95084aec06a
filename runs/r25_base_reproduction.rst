r25: release 1.2's final database rebuilt from its commit
=========================================================

r25 is ``make base`` from a fresh clone of commit e6c453c with an empty build
folder, on 12 threads. The target extracts release 1.2's commit f9c2faa into
build/base/source and runs that commit's own ``make finish`` there, so it
builds every stage from synthesis to the final database and GDS, the ECO
stage included, and stops there. It writes no views and runs neither the
sign-off command nor the own checks. The database is the start of release
1.3's functional ECO.

Its flow figures, its ECO stage and its final files were compared with those
of r24, the run that made release 1.2, by ``scripts/compare_builds.py`` (``make
base-compare reference=FOLDER``). Every one is equal, so r25 reproduces release
1.2, which no second run had done before.

.. code-block:: text

   stage metrics: 441 figures compared, 0 differ
   ECO stage: 10 lines compared, equal
   6_final.v: equal
   6_final.def: equal
   6_final.spef: equal
   compare_builds: equal

The stage metrics are every figure that the flow writes for each stage (cell
counts and areas, hold and setup buffers, worst slacks, wire lengths and
warning counts). The ECO stage writes no metrics, so its lines of worst slack,
hold endpoints and inserted buffers are compared. The final netlist, DEF and
SPEF are compared byte for byte, the SPEF's date line aside.

.. list-table:: Flow figures, r24 and r25 (equal in each row)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - r24 and r25
   * - worst setup slack, global placement and resizing
     - -109.6 ps
   * - worst setup / hold slack, detailed placement
     - -111.5 / -16.6 ps
   * - hold buffers, clock tree stage
     - 3,532
   * - worst setup / hold slack, global route
     - +0.12 / +4.33 ps
   * - hold buffers, global route
     - 236
   * - global route wire length
     - 918,476 um
   * - detailed route wire length
     - 754,391 um
   * - ECO stage: hold endpoints found, hold buffers inserted
     - 20, 20
   * - ECO stage: worst setup / hold before and after
     - +10.36 / -2.65 ps, +10.36 / +3.01 ps
   * - final report: worst setup slack, instances, instance area
     - +9.79 ps, 99,615, 22,883.1 um\ :sup:`2`

The slacks are the flow's own, on its estimates and at its corners. Sign-off's
figures for this database are r24's, since the database is the same.

The run took 12,111 s (3 h 22 min). The flow stages took 9,103 s
(runs/r25_base_reproduction/stage_times.txt) and the ECO stage's three steps
2,976 s. Other work shared the machine: a detailed route on 3 and then 4
threads ran beside r25's detailed route, which took 4,539 s against r24's
3,352 s. The time is therefore not that of an idle machine.

The comparison script was seen to fail on a different build: r20's results
against r24's give 88 differing stage figures, different ECO lines and
different final files, ``compare_builds: 92 differences``, exit 1.

Not checked: the GDS, which carries its own time stamps, was not compared,
and neither was the database file itself. Both follow from the DEF and the
netlist, which are equal.
