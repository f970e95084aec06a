r19: synthesis buffers out ahead of global placement
=====================================================

Global placement took 1,289 s of r16's 32 minutes of placement on 12
threads, and 1,411 s of CI's 2,171 s. Its time goes into the resizer and not
into the placer. Timestamps on the lines of its log, on a rerun of r16's
placement on 4 threads, put 842 s into the first timing-driven iteration
(setup 47 s, repair_design 59 s, a first pass of 181 s and 548 s of
rebuffering over 81,468 pins), 159 s into the second, and about 180 s into
the Nesterov and routability steps. The net weights that the timing-driven
mode sets do little here. What it delivers is the netlist that the
rebuffering leaves behind.

The first rebuffering is slow because synthesis leaves 8,311 buffers, most
of them in chains of BUFx2 on nets of high fanout. Without the rebuffering
the worst path runs through 12 of them in series. The placement hook now
removes them, except the 90 that drive a port, before it builds the fanout
trees (flow/fanout_trees.tcl). The port buffers stay because the scan
stitching takes the buffer on each scan_out as its chain's end, and a first
try that removed them too stopped at the tree stage for that reason.

Six settings were tried on r16's floorplan, on 4 threads, two runs at a
time. Times are wall seconds, and setup is at SS on the placed database with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - setting
     - global placement
     - placement in all
     - placed instances
     - setup WNS
   * - r16, -timing_driven
     - 1,196
     - 1,960
     - 86,962
     - -126.9 ps
   * - resizer virtual throughout (-keep_resize_below_overflow 0)
     - 2,160
     - 2,804
     - 92,232
     - -599.8 ps
   * - no timing-driven placement
     - 136
     - 787
     - 92,225
     - -458.3 ps
   * - one timing-driven iteration (reweight at overflow 64 only)
     - 1,146
     - 1,893
     - 87,374
     - -234.4 ps
   * - synthesis buffers removed, no timing-driven placement
     - 343
     - 1,376
     - 88,389
     - -967.8 ps
   * - synthesis buffers removed, port buffers kept, -timing_driven
     - 718
     - 1,434
     - 86,786
     - -111.5 ps

The resizer made virtual does its work anyway and then undoes it, so it only
costs time. Without timing-driven placement, or with one iteration, setup
at placement is 107 to 840 ps worse. Only the removal of the synthesis
buffers with both iterations kept saves time and keeps the placed result,
and it is the change taken (commit e9e5f43). The same setting, taken
through the tree stage of r16's flow with its chains by location, met setup
at +0.25 ps with 7,315 hold buffers, against r16's +0.52 ps and 7,801.

Run r19 took the change with the chains stitched along the tree (r18) from
r16's floorplan through global route, on 4 threads, in a copy of r16's build
folder. It did not go on to detailed routing or sign-off.

.. code-block:: text

   fanout_trees: 90 port buffers kept
   Took 867 seconds: global_placement -density 0.6 ... -timing_driven
   scan_stitch: 1421 of 14528 scan links join two clock leaves
   [INFO RSZ-0032] Inserted 2879 hold buffers.
   worst slack max 0.20
   worst slack min 9.71
   [INFO RSZ-0032] Inserted 178 hold buffers.
   Total          5068600       1317366           25.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 929403 um

.. list-table::
   :header-rows: 1

   * - figure, on 4 threads
     - r16's flow
     - r18's tree stage
     - r19
   * - global placement
     - 1,196 s
     - 1,196 s
     - 867 s
   * - setup WNS at SS, placed
     - -126.9 ps
     - -126.9 ps
     - -111.5 ps
   * - setup WNS at SS after the tree stage
     - +0.52 ps
     - +0.32 ps
     - +0.20 ps
   * - hold buffers after the tree / after global route
     - 7,801 / 8,439
     - 3,345 / 3,494
     - 2,879 / 3,057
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
     - 929,403 um

r19's global placement ran beside r18's detailed routing and sign-off, so
its 867 s is high against the 718 s of the same setting alone. In CI on a
fresh clone, on 6 threads, placement to the end of global placement took
977 s with the change (commit e9e5f43) against 1,435 s without it (commit
ead1f6e).

What went unchecked. r19 stops at global route. Its detailed routing, ECO,
hold at sign-off and power were not run, and neither were the net weight
settings of timing-driven placement (-timing_driven_net_weight_max,
-timing_driven_nets_percentage). The apb input ports read -4 ns of driver
slack in global placement's net weighting, which spreads the weights
from that figure and leaves little weight for the real paths. That was not
changed.

