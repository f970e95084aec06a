r21: a shorter walk between clock leaves
========================================

The chains stitched along the clock tree (r18) cut the scan links between
leaves from 9,693 to 1,459 and the hold buffers from 8,476 to 3,597, but
r18's wire length rose by 31,700 um and its power did not fall. The cause
was in the walk. When it went down through a clock buffer or a clock gate,
it moved its position to that cell, so the next leaf began at the register
nearest the leaf's driver and not at the one nearest the register it had
just left. Each step from one leaf to the next crossed the leaf once more.

The walk now keeps its position at the last register that it took, and only
registers move it (commit 077939e). The leaves are still visited in the
same order, so the links between leaves stay where they were.
runs/r21_scan_walk/walk_distance.tcl takes the walk of each stitching
script given and sums the distance from each register to the next one in
its chain, on one tree-stage database. It reproduces the table below with

.. code-block:: text

   git show 2e0a31a:flow/scan_stitch.tcl > build/scan_stitch_2e0a31a.tcl
   WALK_DATABASE=build/iwe/4_cts.odb WALK_SCRIPTS="build/scan_stitch_2e0a31a.tcl flow/scan_stitch.tcl" \
       openroad -no_splash -exit runs/r21_scan_walk/walk_distance.tcl

.. list-table::
   :header-rows: 1

   * - tree
     - walk
     - links between leaves
     - distance, all links
     - distance, links between leaves
   * - r16
     - position at each clock cell (2e0a31a)
     - 1,459
     - 65,314 um
     - 26,114 um
   * - r16
     - position at the last register (077939e)
     - 1,460
     - 49,886 um
     - 13,532 um
   * - r20
     - position at each clock cell (2e0a31a)
     - 1,421
     - 64,312 um
     - 25,181 um
   * - r20
     - position at the last register (077939e)
     - 1,419
     - 50,294 um
     - 13,593 um

The links inside a leaf shortened too, from 39,200 to 36,354 um on r16's
tree, because a leaf is now entered at its edge nearest the previous leaf.
The counts on r20's tree differ by one link from the stitching's own count,
because the tree-stage database has the registers where hold repair's
legalization left them.

Run r21 judged the change on a copy of r16's build folder, from r16's placed
database through global route, on 3 threads, beside the release run r20. It
ran the flow of commit 077939e from the tree stage on. The placement is
r16's, made before the synthesis buffers were removed (commit e9e5f43), so
r21 compares with r18 and differs from it in the walk and the thread count.

.. code-block:: text

   scan_stitch: 1460 of 14528 scan links join two clock leaves
   [INFO RSZ-0032] Inserted 3395 hold buffers.
   worst slack max -0.60
   worst slack min 9.82
   [INFO RSZ-0032] Inserted 162 hold buffers.
   Total          5068360       1331750           26.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 939215 um

.. list-table::
   :header-rows: 1

   * - figure, from r16's placement
     - r16
     - r18
     - r21
   * - scan links between two leaves
     - 9,693
     - 1,459
     - 1,460
   * - hold buffers after the tree / after global route
     - 7,801 / 8,439
     - 3,345 / 3,494
     - 3,395 / 3,557
   * - hold buffers ahead of a scan input, after the tree
     - 4,641
     - 15
     - 55
   * - setup WNS at SS after the tree stage
     - +0.52 ps
     - +0.32 ps
     - -0.60 ps
   * - setup WNS at SS after global route
     - -2.1 ps
     - -2.7 ps
     - 0.0 ps
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route wire length
     - 926,269 um
     - 953,360 um
     - 939,215 um

The shorter walk took 14,145 um off the global route's wire, half of what
r18 had added over r16. It costs 40 more hold buffers on scan inputs. A leaf
is now entered at the register nearest the previous leaf, which is likely to
lie farther from the leaf's driver, and so to be clocked later, than the
register that the old walk took first. That was not measured. The tree and
repair steps ran on 3 threads here and on 8 in r18, so the counts that do
not come from the walk can differ by a few tens between the two runs.

What went unchecked. r21 stops at global route. Its detailed routing, ECO,
sign-off and power were not run. The change went through all of them in
the release run r20. The order in which the walk visits the leaves was not
changed, and no shorter order of leaves was tried.
