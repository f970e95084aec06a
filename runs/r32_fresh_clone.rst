r32: release 1.4 in one make signoff from a fresh clone
=======================================================

r32 is ``make signoff`` in a fresh clone of commit 72339fe with an empty
build folder, on 12 threads for the flow and for the sign-off command. It
rebuilt release 1.3's final database from commit fc14490, whose own make
first rebuilt release 1.2's from commit f9c2faa, synthesized the new RTL,
patched it into the base's routed database, and ran the ECO stage, the
finishing stage, the views, the sign-off command with its [frozen] table
against release 1.3's final database and the own checks. It ran as one
command from 15:57:38 to 19:53:13 UTC on Dec 29, nothing else ran on the
machine meanwhile, and it ended with exit 0 and SIGNOFF PASS. The release
check followed on its results. Local build paths are left out of the
excerpts below.

Commit 72339fe differs from commit 34d07ef, which r31 built in four passes,
in two comments of the flow scripts, which no longer describe r31, and in
the comment on CI in the Makefile. Release 1.4's commit bb09701 differs from
72339fe only in documents and run records, and this command prints nothing.

.. code-block:: text

   git diff --stat 72339fe bb09701 -- rtl tb macros model constraints flow scripts signoff design.json Makefile

Time by stage
-------------

The times are those between the log files' last writes. The new RTL was
synthesized beside the base's first synthesis, and the patch ran beside the
base's finishing stage. r31's column gives the times of its passes, where
one pass ran the stage.

.. list-table::
   :header-rows: 1
   :widths: 46 16 19 19

   * - stage
     - ended (UTC)
     - r32
     - r31
   * - base: release 1.2's flow to the end of its ECO stage
     - 17:23:17
     - 1 h 25 min 39 s
     - 3 h 3 min
   * - base: release 1.3's synthesis, patch and ECO stage
     - 18:17:16
     - 53 min 59 s
     - 1 h 35 min, with its finishing stage
   * - base: release 1.3's finishing stage, beside the patch
     - 18:26:56
     - 9 min 40 s
     -
   * - synthesis of the new RTL, beside the base
     - 16:01:18
     - 3 min 40 s
     - 6 min
   * - patch
     - 18:35:25
     - 18 min 9 s
     - 23 min
   * - ECO stage
     - 19:05:41
     - 30 min 16 s
     - 45 min 37 s
   * - finishing stage
     - 19:15:19
     - 9 min 38 s
     - 9 min 10 s
   * - views
     - 19:23:33
     - 8 min 14 s
     - 8 min 14 s
   * - sign-off command, with the first own checks beside it
     - 19:51:56
     - 28 min 23 s
     - 37 min 42 s, with the own checks after it
   * - own checks after the sign-off command
     - 19:53:13
     - 1 min 17 s
     -
   * - in all
     -
     - 3 h 55 min 35 s
     - about 6 h 40 min as a sum of parts

The machine of r32 runs the flow a little faster than r30's. Release 1.2's
stages in the base took 3 min 44 s for synthesis, 10 min 9 s for placement,
10 min 40 s for global route, 31 min 59 s for detailed route and fill and
22 min 14 s for the ECO stage, where r30 took 4 min 23 s, 11 min 34 s,
12 min 8 s, 40 min 53 s and 29 min 44 s. r31 ran on a machine about as
fast as r28's.

Results
-------

.. code-block:: text

   patch: 112 claims, 112 proved
   patch: 60 sinks rewired, 101 new cells
   patch: 101 cells added, 137 removed
   patch: 508 nets to reroute, 268 of them for a wire cut on a pin
   eco: 29 new, 0 resized and 0 moved cells
   eco: 279 nets to reroute, 238 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.

- The base's patch list, which release 1.3's make wrote, equals
  runs/r28_release/patch.txt byte for byte.
- The patch of release 1.4 removed the 137 cells that signoff/iwe.toml
  excepts in [frozen], no more and no fewer. Its list of patched inputs and
  new cells is runs/r32_fresh_clone/patch.txt. r31 kept no copy of its list,
  so the two were compared only through the counts above, which are equal.
- Every line of the sign-off command equals r31's in
  runs/r31_release/signoff.txt, with the same figures line, but for the
  seconds and for the lock and record checks, which the next paragraph
  explains.
- The own checks' 57 lines, each broken input's failure included, equal
  r31's in runs/r31_release/own_checks.txt as a set. The checks ran side by
  side, so their order differs.
- The layout picture that scripts/layout_picture.py draws from the final
  database at 1.5 pixels per um equals runs/r31_release/routed_small.png
  byte for byte.
- The views check passed with every model's insertion equal to the routed
  tree's, and the insertion figures equal those that the integration notes
  gave for r31.
- The utilization check gives 54.2% of the core and 54.7% with the taps.
  The README and the specification gave 54.6% with the taps, a figure of
  r24's that was carried over, and now give r32's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 418 s
   PASS  electrical   13 of 13 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 1512 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iwe: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check was not applicable in the run. The sign-off command compares
the project's copy of the locked limits with their original, which it looks
for at a fixed place outside the checkout, and the fresh clone stood where
there was none. Its N/A line, which names that place, is left out of
runs/r32_fresh_clone/signoff.txt. The release check below compared the
limits. The record check compared the run's 15 main
figures with runs/signoff.csv, which holds r31's, and all lie within its 2%.
[frozen]'s figures are 130 cells added, 137 removed, 0 resized, 0 moved and
563 nets rerouted, as in r31. All the verdict lines are in
runs/r32_fresh_clone/signoff.txt and the own checks' lines in
runs/r32_fresh_clone/own_checks.txt.

.. list-table:: r31 and r32, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r31
     - r32
   * - setup WNS at SS / TT / FF
     - +9.70 / +201.9 / +267.6 ps
     - +9.70 / +201.9 / +267.6 ps
   * - hold WNS at SS / TT / FF
     - +7.56 / +8.84 / +4.39 ps
     - +7.56 / +8.84 / +4.39 ps
   * - [frozen]: added, removed, resized, moved, rerouted
     - 130, 137, 0, 0, 563
     - 130, 137, 0, 0, 563
   * - mutants caught, general and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - placed instances, fillers excluded
     - 92,946
     - 92,946
   * - power at TT on the workload
     - 105.95 mW
     - 105.95 mW
   * - static drop on VDD / VSS
     - 2.65% / 2.25%
     - 2.65% / 2.25%
   * - core_clk port registers from the mean arrival, SS
     - 31.6 ps
     - 31.6 ps
   * - clock pin slew at TT
     - 49.4 ps
     - 49.4 ps
   * - wire length
     - 758,706 um
     - 758,706 um

The release check
-----------------

``signoff run signoff/iwe.toml --release`` ran on r32's results on 12
threads, with an output folder of its own, from 19:58 to 20:24 UTC,
with only the drawing of the layout picture beside it. For this run the
original of the locked limits was made reachable from the clone, so that
the lock check compared them. Its lines are in runs/r32_fresh_clone/release.txt.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 347 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iwe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its lines equal those of r32's own sign-off run but for the seconds, the
lock check and the count of checks passed.

CI
--

``bash .ci/run`` of commit 72339fe was timed before r32 on the same machine,
with nothing else running, on a fresh clone with an empty build folder and
an empty HOME. It passed in 841 s, of which 3 s were the check of its
packages.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part, in seconds
     - commit 72339fe
   * - source half, all of it
     - 337
   * - source half: the reset split proof
     - 148
   * - source half: its broken case and the reset domain check with its
       broken case
     - 25
   * - flow half: platform and synthesis
     - 211
   * - flow half: floorplan
     - 108
   * - flow half: placement to the end of global placement
     - 443
   * - flow half: floorplan check, its broken copy and the early run
     - 76
   * - ``bash .ci/run`` in all
     - 841

The source half's function checks and transcripts ended at 162 s. Its
proofs then ran until 337 s, beside the flow half's floorplan from 211 s
and the first 18 s of its global placement, and the flow half set CI's time.

What failed or went unchecked
-----------------------------

- ``make patch-moves`` and ``make patch-loads`` were not run, so the
  endpoints that moved between releases 1.3 and 1.4 are not listed.
- The base's final database was compared with release 1.3's through the
  patch list and the sign-off figures alone, and r32's final GDS, DEF, SPEF
  and views were not compared file by file with r31's, whose build folder
  did not survive the machine's replacement.
- The lock check did not run inside ``make signoff``, for the reason given
  above, and ran in the release check only.
- The core_clk port registers lie 31.6 ps from the mean arrival at SS, 1.6 ps
  over the plan's 30 ps and within sign-off's 55.6 ps.
