r18: hold buffers by cause, and scan chains along the clock tree
================================================================

r16 carries 8,476 hold buffers in its final database, all BUFx2_ASAP7_75t_L
and all named hold<N> by the resizer: 7,801 from the tree stage, 638 from
global route and 37 from the ECO. This record measures them by the sink that
each delays, finds the cause of most of them, and judges the fix on a copy of
r16's placed database. ``make hold-buffers`` and ``make hold-study``
(scripts/hold_study.mk) make the counts and slack tables below from a build
folder.

Hold buffers of r16
-------------------

Each buffer is followed down its chain to the first pins that are not
buffers. A buffer ahead of both a scan input and a functional pin counts
under scan input, and the number of such buffers is given in brackets.

.. list-table::
   :header-rows: 1

   * - database
     - all
     - scan input (with functional)
     - functional only
     - SRAM input
   * - after the tree, 4_cts
     - 7,801
     - 4,641 (233)
     - 2,844
     - 316
   * - after global route, 5_1_grt
     - 8,439
     - 5,164 (246)
     - 2,959
     - 316
   * - final, 6_final
     - 8,476
     - 5,169 (246)
     - 2,991
     - 316

The scan chains were stitched by location ahead of the tree, and the tree's
clustering then cut them wherever its leaves fell. Of the 14,528 links from
one scan flop to the next, 9,693 joined two clock leaves and 4,835 stayed in
one leaf. No link within a leaf carried a hold buffer, and 3,563 links between
leaves carried 4,628 hold buffers. A scan link has only the launching flop's
clock-to-output in its data path, so the skew between two leaves, with the
8 ps hold uncertainty of the constraints and the 10 ps repair margin, is
enough to need a buffer.

With every hold buffer taken out of r16's tree-stage database, on the same
placement estimate at FF, the sinks behind them stand as follows (ps).

.. list-table::
   :header-rows: 1

   * - sink
     - sinks
     - worst
     - median
     - below 0
     - below 10
   * - scan input
     - 3,569
     - -28.1
     - +2.9
     - 1,112
     - 3,553
   * - functional D pin
     - 520
     - -26.0
     - -16.5
     - 513
     - 520
   * - functional gate input
     - 2,043
     - -27.4
     - -6.1
     - 1,589
     - 1,995
   * - SRAM input
     - 328
     - -27.4
     - -2.3
     - 266
     - 328

Two thirds of the buffered scan inputs met hold without their buffers and
were buffered for the repair margin alone. The functional and SRAM sinks
mostly need their buffers.

Repair margin
-------------

The tree stage repairs hold on placement parasitics to a margin of 10 ps,
and the ECO repairs on extracted parasitics to 3 ps. The placement estimate
of each endpoint's hold slack at FF was set against the extracted slack of
r16's final database, endpoint by endpoint. Among the endpoints within 30 ps
of a miss the estimate read high as below (ps). Much of the error is clock
skew, since the estimate puts both ends of a path 18 to 22 ps late and
misses their difference by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean
     - 99th percentile
     - 99.9th percentile
   * - scan inputs
     - 14,098
     - -0.1
     - 5.9
     - 11.2
   * - functional
     - 3,362
     - -1.0
     - 5.7
     - 13.8
   * - SRAM inputs
     - 1,011
     - -0.7
     - 7.4
     - 15.6

A margin of 10 ps covers the 99th percentile of the scan and functional
endpoints with the ECO's 3 ps on top, and nearly that of the SRAM inputs,
and it leaves the tail to the ECO. The margin therefore stays at 10 ps. No
margin was changed to reach a count.

Scan chains along the tree
--------------------------

The chains are now stitched once the tree is built, in the tree stage's hook
ahead of timing repair (flow/scan_stitch.tcl, sourced by
flow/cts_repair.tcl). A walk starts at each clock port and passes through the
tree's buffers and clock gates. At every net it takes the nearest load to
where it stands, so the flops of one leaf follow each other and the leaves
of one driver follow each other too. The core_clk order is cut into 15
chains of equal length and the apb_clk order forms chain 15, as before, and
each chain still starts at its western end.

Run r18 judged the change on a copy of r16's build folder, from r16's placed
database, with the flow of commit 2e0a31a. It ran ``make signoff`` on 8
threads in that folder, so that the clock tree, global and detailed routing,
the ECO, the finishing stage, the views, the sign-off command and the own
checks all ran on the new chains. It is a judging run and not a release,
because it started from r16's placement and ran on 8 threads.

.. code-block:: text

   scan_stitch: 1459 of 14528 scan links join two clock leaves
   [INFO RSZ-0032] Inserted 3345 hold buffers.
   [INFO RSZ-0032] Inserted 149 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 4.33
   worst slack min 0.61
   [INFO RSZ-0032] Inserted 43 hold buffers.
   eco: 103 new, 0 resized and 0 moved cells
   worst slack max 4.32
   worst slack min 4.24
   hold_buffers: 6_final.odb: 3597 hold buffers in 2917 chains
   SIGNOFF FAIL iwe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed because cell area and wire length moved by more than
2% from the runs/signoff.csv of r16, which is the figure the change was
meant to move. The run was not made with --record. Every other applicable
check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r18
   * - scan links between two leaves
     - 9,693
     - 1,459
   * - hold buffers after the tree, global route, ECO
     - 7,801, 8,439, 8,476
     - 3,345, 3,494, 3,597
   * - hold buffers ahead of a scan input, final
     - 5,169
     - 26
   * - placed instances
     - 97,658
     - 92,793
   * - cell area
     - 13,228.9 um2
     - 12,877.7 um2
   * - utilization with taps
     - 55.7%
     - 54.9%
   * - wire length
     - 757,010 um
     - 788,697 um
   * - setup WNS at SS before the ECO / signed off
     - +12.5 / +12.3 ps
     - +4.3 / +4.3 ps
   * - hold WNS at FF before the ECO / signed off
     - -4.0 / +2.9 ps
     - +0.6 / +7.1 ps
   * - clock pin slew at TT
     - 47.9 ps
     - 44.4 ps
   * - core_clk port registers to the mean arrival, SS
     - 24.9 ps
     - 25.2 ps
   * - power at TT on the workload
     - 108.31 mW
     - 108.31 mW
   * - of it logic, then clock, sequential, combinational
     - 26.49, 11.30, 12.89, 2.29 mW
     - 26.48, 11.31, 12.90, 2.26 mW
   * - static drop, VDD
     - 2.66%
     - 2.66%

The hold buffers fell by 4,879 and the placed instances by 4,865. Power did
not follow. The workload's power moved by 9 uW, because a hold buffer on a
scan link switches only with its flop's output, into a small load, while
the chains' new links between leaves added 31,700 um of wire, and with it
switching power. The wire came from the walk's jumps from one leaf to the
next, which the order by location did not have.

Setup at SS came out 8 ps lower than r16's, on other paths, after routing.
The tree stage's estimate was +0.3 ps in both runs.

Every own check passed on r18's final database, and each failed on its
broken input. The scan shift ran through all 16 chains, with 964 or 965
flops on chains 0 to 14 and 75 on chain 15. The reset paths kept 164.6 ps
of slack at SS, worst, against 168.8 ps in r16. The views matched the
database.

The sign-off lines are kept in runs/r18_scan_order/signoff.txt and the own
checks' lines in own_checks.txt. routed_small.png was drawn from r18's final
database by scripts/layout_picture.py at 1.5 pixels per um.
runs/r18_scan_order/r16_hold_study.txt is written by ``make hold-study`` on
r16's build folder, and the first three sections take their tables from it.

What went unchecked. r18 started from r16's placement and not from a fresh
clone, and it ran on 8 threads, so it is no release. The walk between leaves
was not shortened, and the 31,700 um of new wire stands. Power was
estimated by the sign-off command alone, on the workload run's activity.
