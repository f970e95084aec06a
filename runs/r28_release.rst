r28: the run for release 1.3
============================

r28 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
a716abe with an empty build folder, on 12 threads for the flow and for the
sign-off command. It rebuilt release 1.2's final database from commit
f9c2faa (``make base``), synthesized the new RTL, patched it into the base's
routed database, and ran the ECO stage, the finishing stage, the views, the
sign-off command with its [frozen] table and the own checks. Local build
paths are left out of the excerpts below.

The run was not one uninterrupted command on one commit. Two faults of the
flow came to light while it ran, on the copy of r27 and in the run itself,
and the clone was brought forward three times.

.. list-table:: Course of the run
   :header-rows: 1
   :widths: 14 16 70

   * - time (UTC)
     - commit
     - event
   * - 14:59
     - a716abe
     - ``make signoff`` starts in the fresh clone
   * - 16:18
     - d1a142c
     - the clone is fast-forwarded while the base is in detailed routing.
       The commit changes flow/patch_cones.py alone, which no stage had
       read yet (runs/r27_patch_signoff.rst)
   * - 18:26
     - d1a142c
     - make stops with exit 2 when it flattens the base's synthesis,
       because the trimmed platform whose Liberty files that step reads did
       not exist yet in the fresh build folder
   * - 18:43
     - 44e172b
     - the clone is fast-forwarded to the commit that makes the flattening
       wait for the platform, bringing with it commit 9084184, which adds
       the ``make patch-moves`` target and its scripts, and ``make signoff
       SIGNOFF_ARGS=--record`` is
       started again in the same build folder. The base's stages are up to
       date by their stamps and do not run again
   * - 19:08
     - 893a4e6
     - the clone is fast-forwarded during the patch stage. The commit
       changes scripts/endpoint_moves.py, a report script that ``make
       signoff`` does not run, and the run records
   * - 21:49
     - 893a4e6
     - ``make signoff`` ends with exit 0

No stage read a file that changed after the stage ran, so the build folder
holds what a single run of commit 893a4e6 builds. That was reasoned from the
commits' file lists and not shown by a second run.

Time by stage
-------------

The times are those between the log files' last writes, on 12 pinned
threads. During the base's stages the machine was shared with the runs of
r27 on a copy of the build, so the base took longer than r25's 3 h 22 min.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - ended (UTC)
     - time
   * - base: synthesis of release 1.2's RTL
     - 15:07:51
     - 8 min 16 s
   * - base: floorplan, macros, taps, power grid
     - 15:11:11
     - 3 min 20 s
   * - base: placement
     - 15:35:15
     - 24 min 4 s
   * - base: clock tree
     - 15:45:37
     - 10 min 22 s
   * - base: global route
     - 16:09:25
     - 23 min 48 s
   * - base: detailed route and fill
     - 17:36:19
     - 1 h 26 min 54 s
   * - base: ECO stage
     - 18:15:03
     - 38 min 44 s
   * - base: finishing stage
     - 18:25:54
     - 10 min 51 s
   * - stop at the flattening, and the restart
     - 18:43:46
     - 17 min 52 s, left out of the total
   * - flattening of both syntheses, synthesis of the new RTL
     - 18:51:56
     - 8 min 10 s
   * - patch, with its proof and reroute
     - 19:23:55
     - 31 min 59 s
   * - ECO stage
     - 20:11:41
     - 47 min 46 s
   * - finishing stage
     - 20:23:26
     - 11 min 45 s
   * - views
     - 20:39:25
     - 15 min 59 s
   * - sign-off command
     - 21:21:15
     - 41 min 50 s
   * - own checks
     - 21:49:31
     - 28 min 16 s
   * - in all, the stop left out
     - 
     - 6 h 32 min 24 s

The base part (3 h 26 min) and the ECO part (3 h 5 min 45 s) together give the
run's time. CI on a fresh clone and the ``--release`` run shared the machine
from 21:11 and 21:23, during the sign-off command's last checks and the own
checks. The base's detailed route took 86 min against r25's 76 min. r27's sign-off
shared the machine until 19:00, and after that nothing else of weight ran.

The base
--------

The base that the run built from commit f9c2faa equals r24's, as r25's did.

.. code-block:: text

   stage metrics: 441 figures compared, 0 differ
   ECO stage: 10 lines compared, equal
   6_final.v: equal
   6_final.def: equal
   6_final.spef: equal
   compare_builds: equal

The patch and the ECO stage
---------------------------

The patch generator took seven proof rounds and wrote the same edits as on
r27's copy, byte for byte. Its list of patched inputs and new cells, with
the proof rounds, is in runs/r28_release/patch.txt. The ECO stage found
nothing to repair.

.. code-block:: text

   patch: 75 claims, 75 proved
   patch: 8 sinks rewired, 110 new cells
   patch: 110 cells added, 2 removed
   patch: 462 nets to reroute, 270 of them for a wire cut on a pin
   eco: 0 new, 0 resized and 0 moved cells
   eco: 268 nets to reroute, 268 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 9.64
   worst slack min 3.86

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 329 s
   PASS  frozen       7 of 7 items passed, 557 s
           note: placement: frozen.except allows 2 changes
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  rtl          7 of 7 items passed, 2412 s
   SIGNOFF PASS iwe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All the verdict lines are in runs/r28_release/signoff.txt. [frozen] found no
change of ports, pins, pin order, outline, placement or clock tree, and its
figures are 110 cells added, 2 removed, 0 resized, 0 moved and 540 nets
rerouted. The patch listed 462 nets for rerouting and the ECO stage 268, all
of which are among the patch's 462. The detailed router changed the wires of
more nets than those, as the section on load changes below gives, so the
540 are not the lists' nets alone.

.. list-table:: Release 1.2 and release 1.3, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24, release 1.2
     - r28, release 1.3
   * - READ of length 0
     - NAK, counted in READ_REJECTED
     - one empty READ response, not counted
   * - setup WNS at SS / TT / FF
     - +9.79 / +202.05 / +267.42 ps
     - +9.64 / +202.29 / +267.72 ps
   * - hold WNS at SS / TT / FF
     - +7.09 / +8.73 / +3.86 ps
     - +7.59 / +8.97 / +3.86 ps
   * - bench runs on the RTL, gatesim runs
     - 12, 24
     - 12 with the five zero-length READ tests, 24
   * - lines, branches
     - 99.80%, 99.52%
     - 99.80%, 99.53%
   * - mutants caught, general and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - placed instances, fillers excluded
     - 92,845
     - 92,953
   * - synthesized cells
     - 87,772
     - 87,829
   * - power at TT on the workload
     - 105.945 mW
     - 105.946 mW
   * - static drop on VDD / VSS
     - 2.64% / 2.25%
     - 2.64% / 2.25%
   * - core_clk port registers from the mean arrival, SS
     - 31.0 ps
     - 31.0 ps
   * - clock pin slew at TT
     - 49.3 ps
     - 49.3 ps
   * - wire length
     - 754,433 um
     - 755,526 um

On the flow's extraction the worst setup endpoint at SS is
u_read_responder.gen_head[26].u_head.remaining[28] in both, 0.15 ps lower
after the patch.

Endpoint moves
--------------

The commands of ``make patch-moves`` were run by hand in the release's build
folder, two sessions side by side, because ``make signoff`` was still running
in it. Every endpoint of the base's and of the patched final database was
timed on the flow's extraction, setup at SS and hold at FF, and the full
paths of those that moved by more than 2 ps were compared. The result equals
r27's byte for byte (runs/r28_release/moves.txt).

.. code-block:: text

   setup: worst slack 9.79 ps in the base, 9.64 ps in the new layout
   hold: worst slack 3.86 ps in the base, 3.86 ps in the new layout
   endpoints that moved by more than 2.0 ps: 684

Of the 684, 594 have a path that runs, before or after the patch, through a
new cell or a rerouted net, and every one of them keeps at least 10.3 ps of
slack. Most pass the core reset synchronizer's inverter _109053_, whose net
_051246_ gained loads and was rerouted (up to -25.4 ps), or the framer's
gate _148019_, whose load rose from 8.1 to 24.5 fF with the rebuilt phase
logic (up to -118.3 ps, on paths that keep more than 250 ps). The largest
move, -219.8 ps, is that of phase[2] itself, whose input the patch rebuilt,
and it keeps 141.4 ps. 90 are untouched, 87
for setup and 3 for hold. Their named causes are of three kinds, each given
in the file for each endpoint.

- The port budgets' reference register changed from
  u_read_responder.next_entry[43][4] to [43][2], and the launch clock
  arrived about 1 ps later, which moved port paths such as tx_data[140] by
  2 to 4 ps.
- A net that was not rerouted changed its extracted load, and the next
  stage's delay followed its slew. u_pdu_builder.header_entries[0][506] and
  [1][506] lost 11.3 ps because net13079 rose from 19.90 to 24.76 fF, and
  the read responder's head offsets changed by about 8 ps after _098753_'s
  load fell by 0.64 fF.
- The worst path moved to another route of the same endpoint, as for
  u_seg_walker.walk_segment_left[18], +18.9 ps, whose new worst path runs
  through 4 pins that the old one did not.

Every untouched endpoint keeps more than 79 ps of slack.

Load changes on untouched paths
-------------------------------

``make patch-loads`` (scripts/load_changes.py) was run afterwards on r28's
build folder. For each stage of an untouched endpoint's path whose load
moved by 0.05 fF or more, it takes the driver's net from the base's and the
patched final SPEF and splits the change into ground capacitance and
coupling by neighbour. It also compares every net's wires between the two
final DEFs, as a set of segments with the taper mark left out, since the
writer orders a net's segments as they are stored. Its output is
runs/r28_release/loads.txt, and on an empty report it fails with ``FAIL load
changes: no untouched endpoint with a load change in the report``.

.. code-block:: text

   routes: 512 nets differ between the DEFs, 285 of them listed as rerouted, 227 not listed; 177 listed nets unchanged
   place13080:Y drives net13079: wire 18.804 -> 23.669 fF (+4.865), own route unchanged, 2 endpoints
       coupling to _081767_ 0.000 -> 6.714 fF (+6.714), new neighbour, listed as rerouted
   _098753_:Y drives _042986_: wire 22.877 -> 22.239 fF (-0.639), own route changed, not listed, 18 endpoints
   summary: 24 driver pins; own route unchanged on 19, changed on 5
   summary: coupling change +11.772 fF to nets listed as rerouted, -0.959 fF to nets rerouted without being listed, -2.906 fF to nets with unchanged routes, ground -1.432 fF

The loads moved for two reasons.

- On 19 of the 24 nets the route is unchanged, and the load moved because
  a rerouted net now runs beside it. net13079, which cost
  header_entries[0][506] and [1][506] 11.3 ps, gained 6.7 fF of coupling to
  _081767_, a net that the patch rerouted, and lost 1.8 fF to ground where
  the new wire took the place of ground coupling.
- On 5 nets the detailed router changed the wires although neither the
  patch nor the ECO stage listed them. _042986_, the net of _098753_ behind
  the read responder's head offsets, is one of them. The router's repair
  rips up nets in the regions around its violations, and 227 nets in all
  were rerouted that way, 46 of them clock nets. Their wire capacitance
  moved by -0.64 to +0.63 fF, on the clock nets by -0.18 to +0.63 fF. The
  clock nets' changes account for the launch clock's later arrival on the
  port paths, which was measured as about 1 ps and not traced net by net.

Each of the 19 nets with an unchanged route has at least one neighbour
whose route changed. Coupling to neighbours whose routes did not change
moved too (-2.9 fF in all), and so did ground capacitance (-1.4 fF), which
fits a new wire taking over part of the coupling between two old ones.
Whether the finishing stage's density fill enters the extraction was not
checked.

Own checks
----------

The own checks passed, and each one's broken input failed with its own
message, so ``make signoff`` ended with exit 0. Their lines are in
runs/r28_release/own_checks.txt.

.. code-block:: text

   PASS balance: core chains 964 to 965 flops, mean 964.6, worst 0.06% off
   PASS scan shift: 0 failed
   PASS four state: 0 failed
   PASS vt mix: SLVT 0.5% of logic cells, limit 32%
   PASS M6 strap share: 18.7% of the tracks, limit 20%
   PASS M7 strap share: 21.9% of the tracks, limit 25%
   PASS reset path: core_rst_n to host_rsp_ready at SS arrives at 439.8 ps, required 556.0 ps, slack 116.2 ps

The reset path from core_rst_n to host_rsp_ready has 116.2 ps of slack at
SS where r24 had 139.2 ps. It runs through the core reset synchronizer's
output inverter _109053_, whose net the patch loaded with new cells and
rerouted, which r27's endpoint comparison shows as +14.5 ps at that
inverter.

The release check
-----------------

``signoff run signoff/iwe.toml --release`` ran on r28's results on 12
threads, with an output folder of its own, from 21:23 to 22:11, while CI and
the own checks shared the machine. Its lines are in
runs/r28_release/release.txt.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2462 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iwe: 30 passed; not applicable: antenna, rebuilt, levels, faults

r28 is release 1.3. CI passed on a fresh clone of commit 893a4e6 with an
empty HOME in 2,326 s, beside the own checks and the release check, so that
time is not comparable with the 1,537 s of an idle machine.

What failed or went unchecked
-----------------------------

The run was not one uninterrupted command on one commit, as the course of
the run above gives. That no stage read a file changed after it ran rests on
the commits' file lists. A second run of commit 893a4e6 from an empty build
folder was not made.

The time of ``make signoff`` is 6 h 32 min 24 s with the stop left out, against
the aim of 6 h, on a machine that r27's runs shared during the base.

The load changes on nets that were not rerouted were traced afterwards
(``make patch-loads``). The 227 nets that the router rerouted without a
listing were found by comparing the DEFs, and the clock nets among them were
not timed one by one. The hold buffer count was not measured with ``make hold-buffers`` on
r28, since the patched build has no tree-stage database of its own. The
count follows from the base, which equals r24's with 3,788, and from the
patch's and the ECO stage's logs, which add none.
