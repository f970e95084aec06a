r23: clock leaf drivers sized to their leaves
=============================================

r20 missed the power target of release 1.2 by 62 uW, at 108.3616 mW against
below 108.3 mW. Set cell type by cell type against r16, from sign-off's power
of each instance at TT on the workload, the clock tree's BUFx12 cells drew
84.9 uW more although there were 29 fewer of them. The hold buffers saved
39.3 uW, and the 82 more flops of a larger size cost 5.1 uW net. The clock tree's nets carried less
capacitance at TT than in r16, 8.264 pF against 8.349 pF, so the extra power
lay in the buffers themselves, each with more load on the new placement.
Clock pin slew at TT rose from 47.9 to 51.2 ps.

The same figures show where the tree's power goes. Its buffers' internal
power is 6.34 mW and the switching power of its nets 5.00 mW. Every buffer of
the tree is a BUFx12, and a leaf buffer drives at most 12 registers within
30 um of each other, a load that a smaller buffer drives within the slew
limit. The study below gave each register leaf of r20's final database a
BUFx12, a BUFx6f and a BUFx4 in turn, on sign-off's TT parasitics and
workload activity, and grouped the leaves by the span of their registers,
width and height together.

.. code-block:: text

   leaf_drivers: 1423 register leaves
   leaf_drivers: block power, all leaves on one driver
   leaf_drivers:   BUFx12_ASAP7_75t_L     74.3616 mW
   leaf_drivers:   BUFx6f_ASAP7_75t_L     71.8406 mW
   leaf_drivers:   BUFx4_ASAP7_75t_L      70.7238 mW
   leaf_drivers: span limit, leaves, worst slew at TT and leaf buffer power saved against BUFx12
   leaf_drivers:    10 um  BUFx6f   701 leaves  19.5 ps  1.788 mW  BUFx4   701 leaves  28.4 ps  2.375 mW
   leaf_drivers:    20 um  BUFx6f  1013 leaves  32.5 ps  2.409 mW  BUFx4  1013 leaves  41.5 ps  3.203 mW
   leaf_drivers:    30 um  BUFx6f  1193 leaves  32.5 ps  2.457 mW  BUFx4  1193 leaves  41.5 ps  3.267 mW
   leaf_drivers:    40 um  BUFx6f  1362 leaves  57.1 ps  2.497 mW  BUFx4  1362 leaves  67.8 ps  3.322 mW
   leaf_drivers:    50 um  BUFx6f  1423 leaves  57.1 ps  2.518 mW  BUFx4  1423 leaves  67.8 ps  3.351 mW
   leaf_drivers: worst slew at TT with BUFx12 on every leaf 51.2 ps

Past 30 um the slew of a few read responder leaves comes near the 60 ps
limit with either smaller buffer, because there the leaf wire sets it. The
flow therefore gives a BUFx6f to each leaf whose registers span at most
30 um, after the leaves are split, and the wider leaves keep the BUFx12
(commit 0a7552b). The BUFx4 would save 0.8 mW more. It was not taken,
because it moves each leaf's delay further from the one that the tree
builder balanced, and the BUFx6f already saves 40 times the target's
shortfall.

Judged on a copy
----------------

The change ran on a copy of r20's build folder, from r20's placed database
through the tree stage and global route, with ``make grt`` on 3 threads. The
fresh-clone run of the change on 12 threads later gave the same counts
through global route. The power at the tree stage is taken on placement
parasitics with r20's workload activity, so the new hold buffers have the
default activity there.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r20's placement with the BUFx6f leaves
   * - leaves given a BUFx6f
     - none
     - 1,193 of 1,423
   * - block power at the tree stage, TT
     - 74.3995 mW
     - 71.9268 mW
   * - of it the clock tree, 2,066 cells
     - 11.4236 mW
     - 8.9412 mW
   * - hold buffers after the tree
     - 2,949
     - 3,532
   * - hold buffers after global route
     - 3,086
     - 3,768
   * - setup WNS after the tree stage's repair, SS
     - -0.28 ps
     - +1.48 ps
   * - setup WNS after global route, SS
     - +0.03 ps
     - +0.12 ps
   * - global route wire
     - 917,078 um
     - 917,506 um

The hold buffers rose by 583 at the tree, of them 494 on functional paths,
76 ahead of SRAM inputs and 10 ahead of scan inputs. A BUFx6f loads its
parent less than a BUFx12 does, and its leaves' registers now see the clock
earlier than those of the wide leaves, which keep the BUFx12. At TT on
placement parasitics the spread between leaves grew, as below, and hold
repair covers it.

.. code-block:: text

   r20, 4_cts.odb
   leaf_arrival: BUFx12   14556 registers, mean 343.8 ps, 10th percentile 329.2 ps, 90th 355.5 ps
   r20's placement with the BUFx6f leaves, 4_cts.odb
   leaf_arrival: BUFx12    1804 registers, mean 346.5 ps, 10th percentile 339.3 ps, 90th 354.4 ps
   leaf_arrival: BUFx6f   12752 registers, mean 339.2 ps, 10th percentile 324.7 ps, 90th 351.1 ps

One other form was judged at the tree stage on the same copy and not taken.
The tree builder was given the BUFx6f as its sink buffer
(``-sink_clustering_buffer``), so that it balanced the tree with the smaller
leaf buffers, and the wide leaves were given the BUFx12 afterwards. Hold
repair then inserted 3,632 buffers at the tree, 100 more than with the
change as committed.

Files
-----

runs/r23_leaf_drivers holds the scripts and their output. leaf_drivers.tcl
makes the study above from a sign-off folder (``LEAF_SIGNOFF``), and
r20_leaf_drivers.txt is its output on r20. power_by_cell.py sets two
sign-off power tables against each other by cell type
(r16_r20_power_by_cell.txt), and clock_net_cap.py sums the clock tree nets'
capacitance in a SPEF file (r16_r20_clock_net_cap.txt). tree_power.tcl and
leaf_arrival.tcl read a tree-stage database (``LEAF_DATABASE``, with
``LEAF_SDC`` and the platform's ``LEAF_RC``) and give tree_power.txt and
leaf_arrival.txt. hold_buffers.txt holds ``make hold-buffers`` on the copy.

Not checked
-----------

The copy stopped at global route. Detailed route, the ECO and sign-off on
the change are those of the fresh-clone run. The BUFx4 was not run through
the flow. The cost of the change in hold buffers was not recovered, and the
cause of the earlier arrival at the BUFx6f leaves was reasoned from the
buffers' input capacitance, not measured level by level.
