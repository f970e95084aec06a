r30: release 1.3 in one make signoff from a fresh clone
=======================================================

r30 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
a022521 with an empty build folder, on 12 threads for the flow and for the
sign-off command, with the stages side by side as r29 ran them. It rebuilt
release 1.2's final database from commit f9c2faa, synthesized the new RTL,
patched it into the base's routed database, and ran the ECO stage, the
finishing stage, the views, the sign-off command with its [frozen] table and
the own checks. It ran as one command from 02:10:05 to 05:28:04 UTC, nothing
else ran on the machine meanwhile, and it ended with exit 0 and SIGNOFF PASS.
Local build paths are left out of the excerpts below.

The design sources of commit a022521 differ from those of commit 893a4e6,
from which r28 built release 1.3, only in the schedule of ``make signoff``
and in the report target ``make patch-loads``, as this command shows.

.. code-block:: text

   git diff --stat 893a4e6 a022521 -- rtl tb macros model constraints flow scripts signoff design.json Makefile

Time by stage
-------------

The times are those between the log files' last writes. Stages in one row
of the second group ran beside the stage named with them.

.. list-table::
   :header-rows: 1
   :widths: 46 16 19 19

   * - stage
     - ended (UTC)
     - r30
     - r28
   * - base: synthesis, beside the synthesis of the new RTL
     - 02:14:28
     - 4 min 23 s
     - 8 min 16 s
   * - base: floorplan, macros, taps, power grid
     - 02:16:42
     - 2 min 14 s
     - 3 min 20 s
   * - base: placement
     - 02:28:16
     - 11 min 34 s
     - 24 min 4 s
   * - base: clock tree
     - 02:33:32
     - 5 min 16 s
     - 10 min 22 s
   * - base: global route
     - 02:45:40
     - 12 min 8 s
     - 23 min 48 s
   * - base: detailed route and fill
     - 03:26:33
     - 40 min 53 s
     - 1 h 26 min 54 s
   * - base: ECO stage
     - 03:56:17
     - 29 min 44 s
     - 38 min 44 s
   * - flattening and patch, beside the base's finishing stage
     - 04:20:45
     - 24 min 28 s
     - 31 min 59 s, after 8 min 10 s of flattening and new synthesis
   * - ECO stage
     - 04:53:06
     - 32 min 21 s
     - 47 min 46 s
   * - finishing stage
     - 04:59:53
     - 6 min 47 s
     - 11 min 45 s
   * - views
     - 05:06:14
     - 6 min 21 s
     - 15 min 59 s
   * - sign-off command, with the first own checks beside it
     - 05:27:03
     - 20 min 49 s
     - 41 min 50 s
   * - own checks after the sign-off command
     - 05:28:04
     - 1 min 1 s
     - 28 min 16 s
   * - in all
     -
     - 3 h 17 min 59 s
     - 6 h 32 min 24 s, its stop left out

In r28 the base's finishing stage (10 min 51 s), the flattening and the
synthesis of the new RTL ran on their own, one after another.
The machine of r30 runs the flow faster than those of the earlier runs. The
base's stages did the same work in r25 and in r30, and the flow's own stage
times (runs/r30_fresh_clone/stage_times.txt against
runs/r25_base_reproduction/stage_times.txt) give 5,182 s against 9,103 s in
all, global placement 418 s against 910 s and detailed route 2,431 s
against 4,539 s. r25 shared its machine with other runs, so part of that
ratio is load. r29 measured the schedule on one machine, where the stages
after the base's ECO stage took 2 h 36 min against r28's 3 h 16 min.
Adding those 2 h 36 min to the time in which r24's base reached the end of
its ECO stage, 2 h 37 min, gives about 5 h 13 min for this commit on r24's
machine, and adding them to r28's 3 h 15 min gives 5 h 51 min. Both are
sums of measured parts, not runs.

Results
-------

The run's results equal r28's wherever r28 kept them. Its build folder did
not survive the machine's replacement, so the comparison rests on r28's
excerpts under runs/ and on runs/signoff.csv.

.. code-block:: text

   patch: 8 sinks rewired, 110 new cells
   patch: 110 cells added, 2 removed
   patch: 462 nets to reroute, 270 of them for a wire cut on a pin
   eco: 0 new, 0 resized and 0 moved cells
   eco: 268 nets to reroute, 268 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 9.64
   worst slack min 3.86

- The patch's list of patched inputs, new cells and proof rounds equals
  runs/r28_release/patch.txt byte for byte.
- Every line of the sign-off command equals r28's in
  runs/r28_release/signoff.txt but for the seconds that each check took,
  and the 15 recorded figures left runs/signoff.csv unchanged.
- Every own check's line, each broken input's failure included, equals
  r28's in runs/r28_release/own_checks.txt.
- ``make patch-moves`` and ``make patch-loads``, run after the release
  check in r30's build folder, wrote reports equal byte for byte to
  runs/r28_release/moves.txt and runs/r28_release/loads.txt. The first
  times every endpoint of the base's and the patched final database, the
  second compares every net's wires between the two final DEFs and the
  loads of the moved paths in the two SPEFs.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 336 s
   PASS  rtl          7 of 7 items passed, 1112 s
   SIGNOFF PASS iwe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All the verdict lines are in runs/r30_fresh_clone/signoff.txt and the own
checks' lines in runs/r30_fresh_clone/own_checks.txt.

The layout picture that scripts/layout_picture.py draws from the final
database at 1.5 pixels per um, with every cell, macro, strap, blockage and
pin in it, equals runs/r28_release/routed_small.png byte for byte.

The views check passed with every model's insertion equal to the routed
tree's within 1 ps. Its insertion figures differ from those that the
integration notes and the specification gave for r28 by up to 0.3 ps
(core_clk at SS 271.3 to 345.6 ps against 271.6 to 345.8 ps). Those figures
equal r24's in runs/r24_release/own_checks.txt, so they were carried over
from release 1.2 and not read from r28's views. The integration notes gave
the mean core_clk arrival at the registers as 331.9 / 250.9 / 205.7 ps at
SS / TT / FF, and r30's clocks check gives 331.8 / 250.8 / 205.6 ps. Where
the earlier figures came from was not traced. Both documents now give
r30's figures.

The release check
-----------------

``signoff run signoff/iwe.toml --release`` ran on r30's results on 12
threads, with an output folder of its own, from 06:05 to 06:33 UTC, with
only the drawing of the layout picture beside it. Its lines equal those of
r28's release check but for the seconds, and its record check compared the
15 figures with runs/signoff.csv. Its lines are in
runs/r30_fresh_clone/release.txt.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iwe: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

CI was timed after r30, on the same machine with nothing else running, on
fresh clones with an empty HOME. Commit ddfd466 holds the schedule of r30
and CI's flow half on 12 threads. Commit 6371db0 is release 1.2's, whose
CI took 1,537 s on an earlier machine.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part, in seconds
     - commit 6371db0
     - commit ddfd466
   * - source half, all of it
     - 178
     - 190
   * - flow half: platform and synthesis
     - 273
     - 254
   * - flow half: floorplan
     - 129
     - 122
   * - flow half: placement to the end of global placement
     - 514
     - 437
   * - flow half: floorplan check, its broken copy and the early run
     - 114
     - 95
   * - ``bash .ci/run`` in all
     - 1,033
     - 911

The parts leave out the 3 s in which ``.ci/run`` checks its packages.
Global placement took 15 routability iterations on release 1.3's netlist
and 11 on release 1.2's, and still ended sooner on 12 threads (6 min 57 s)
than on 6 (8 min 17 s).

What failed or went unchecked
-----------------------------

r28's build folder did not survive the machine's replacement, so r30's
final GDS, DEF, SPEF and views were not compared file by file with r28's,
and its base was not compared with r24's by ``make base-compare``. The
comparison rests on the excerpts and reports named above.

The time of ``make signoff`` was measured on a machine that runs the flow
about twice as fast as those of r24 and r28. On those machines it was not
run as one command, and the figures of 5 h 13 min and 5 h 51 min are sums
of parts measured in r24, r28 and r29.

The hold buffer count was not measured with ``make hold-buffers`` on r30,
for the reason given in r28's record.
