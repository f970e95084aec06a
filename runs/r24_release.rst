r24: the run for release 1.2
============================

r24 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
a32e034 with an empty build folder, on 12 threads for the flow and for the
sign-off command. It ran every stage from synthesis to GDS, the ECO stage,
the hand-off views, the sign-off command on both modes at SS, TT and FF, and
the own checks. Its verdict is SIGNOFF PASS, with the pending list empty: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. ``signoff run signoff/iwe.toml --release`` on its results
gives SIGNOFF PASS, and r24 is release 1.2.

Release 1.2 recovers the area and power that hold repair spent on the scan
chains. RTL, outline, floorplan, power grid, margins and limits are those of
release 1.1. Against release 1.1 (run r16) the run carries five flow changes.

- The chains are stitched once the clock tree is built, along a walk down
  the tree, so that neighbours in a chain share a clock leaf wherever they
  can (commit 2e0a31a, runs/r18_scan_order.rst).
- The walk keeps its position at the last flop that it took (commit
  077939e, runs/r21_scan_walk.rst).
- The placement hook removes synthesis's buffers, except the 90 that drive
  ports, before it builds the fanout trees (commit e9e5f43,
  runs/r19_placement_buffers.rst).
- The ECO and its checks read the SDC after the extracted parasitics, so
  that the port budgets' reference register is the one sign-off picks
  (commit 38e599c, runs/r22_eco_reference.rst). r20 failed hold at FF by
  0.16 ps without it.
- Each clock leaf whose registers span at most 30 um is driven by a BUFx6f
  instead of a BUFx12 (commit 0a7552b, runs/r23_leaf_drivers.rst). r18 and
  r20 had missed the power target without it.

The tree stage's hold margin stays at 10 ps and the ECO's at 3 ps, as r18's
hold study set them (runs/r18_scan_order.rst).

.. code-block:: text

   cts_repair: 213 crowded or spread leaves split
   cts_repair: 1193 leaf buffers of at most 30 um resized to BUFx6f
   scan_stitch: 1420 of 14528 scan links join two clock leaves
   [INFO RSZ-0032] Inserted 3532 hold buffers.
   worst slack max 1.48
   [INFO GRT-0018] Total wirelength: 917506 um
   [INFO RSZ-0032] Inserted 236 hold buffers.
   eco: 19 macro clock pins with 5 ps more hold margin
   worst slack max 10.36
   worst slack min -2.65
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 20 new, 0 resized and 0 moved cells
   eco: 355 nets to reroute, 315 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 9.79
   worst slack min 3.86
   PASS  slack        45 of 45 items passed, 336 s
   PASS  power        4 of 4 items passed, 795 s
   PASS  clocks       16 of 16 items passed, 1784 s
   SIGNOFF PASS iwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - target
     - r20
     - r24, release 1.2
   * - hold buffers in the final database
     - 8,476
     - at most 3,900
     - 3,161
     - 3,788
   * - placed instances, fillers excluded
     - 97,658
     - at most 94,000
     - 92,214
     - 92,845
   * - power at TT on the workload
     - 108.3145 mW
     - below 108.3 mW
     - 108.3616 mW, missed
     - 105.9451 mW
   * - of it logic and clock tree
     - 26.49 mW
     - given
     - 26.55 mW
     - 24.13 mW
   * - of it clock, sequential, combinational
     - 11.30, 12.89, 2.29 mW
     - given
     - 11.39, 12.89, 2.26 mW
     - 8.95, 12.89, 2.29 mW
   * - sign-off, func and shift
     - SIGNOFF PASS
     - SIGNOFF PASS, same limits
     - SIGNOFF FAIL, hold at FF -0.16 ps
     - SIGNOFF PASS
   * - scan chains
     - 16, 964 or 965 flops on chains 0 to 14
     - 16, within 5%
     - 16, 964 or 965 flops (0.06%)
     - 16, 964 or 965 flops (0.06%)

Every target is met. The clock tree's internal power fell from 6.34 to
3.89 mW against r20, and the 627 more hold buffers cost 35.6 uW of it back
(runs/r24_release/r20_r24_power_by_cell.txt).

Hold buffers by the sink that each delays
-----------------------------------------

``make hold-buffers`` on r24's build folder follows each hold buffer down
its chain to the first pins that are not buffers. A buffer ahead of both a
scan input and a functional pin counts under scan input, and the number of
such buffers is given in brackets. The two buffers ahead of both a
functional pin and an SRAM input count under functional. Its lines are kept in
runs/r24_release/hold_buffers.txt.

.. list-table::
   :header-rows: 1

   * - database
     - r16, all
     - r20, all
     - r24, all
     - r24, scan input (with functional)
     - r24, functional only
     - r24, SRAM input
   * - after the tree, 4_cts
     - 7,801
     - 2,949
     - 3,532
     - 62 (5)
     - 3,006
     - 464
   * - after global route, 5_1_grt
     - 8,439
     - 3,086
     - 3,768
     - 80 (5)
     - 3,223
     - 465
   * - final, 6_final
     - 8,476
     - 3,161
     - 3,788
     - 80 (5)
     - 3,243
     - 465

Of the 14,528 scan links, 1,420 join two clock leaves as stitched, and 60
of them carry 66 hold buffers in the final database. No link within a leaf
carries one. The BUFx6f leaves cost 583 hold buffers at the tree stage
against r20, because their registers see the clock earlier than those of
the wide leaves, which keep the BUFx12 (runs/r23_leaf_drivers.rst).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r20
     - r24
   * - setup WNS, SS / TT / FF
     - +12.3 / +205.0 / +268.0 ps
     - +11.8 / +198.4 / +265.7 ps
     - +9.8 / +202.1 / +267.4 ps
   * - hold WNS, both modes, SS / TT / FF
     - +13.8 / +8.7 / +2.9 ps
     - +11.8 / +6.0 / -0.16 ps
     - +7.1 / +8.7 / +3.9 ps
   * - clock pin slew at TT
     - 47.9 ps
     - 51.2 ps
     - 49.3 ps
   * - core_clk port registers to the mean arrival, func, SS
     - 24.9 ps
     - 35.8 ps
     - 31.0 ps
   * - static drop, VDD / VSS
     - 2.66% / 2.40%
     - 2.69% / 2.29%
     - 2.64% / 2.25%
   * - cell area
     - 13,228.9 um2
     - 12,818.6 um2
     - 12,761.1 um2
   * - utilization with taps
     - 55.7%
     - 54.8%
     - 54.6%
   * - wire length
     - 757,010 um
     - 753,598 um
     - 754,433 um
   * - ECO cells
     - 37 new, 0 resized
     - 75 new, 0 resized
     - 20 new, 0 resized
   * - router markers after the ECO
     - 0
     - 0
     - 0
   * - mutants caught (general)
     - 28 of 30
     - 28 of 30
     - 28 of 30

The core_clk port registers lie 31.0 ps from the mean arrival at SS, within
sign-off's 55.6 ps and 1.0 ps over the plan's 30 ps. Setup at SS has 9.8 ps
of margin, 2.5 ps less than in r16.

Run time
--------

The copies of run r23 on 3 threads and a few single-thread studies shared
the machine with r24 up to its global route.

.. list-table::
   :header-rows: 1

   * - part, in minutes
     - r16
     - r20
     - r24
   * - synthesis, with the platform
     - 7
     - 8
     - 9
   * - floorplan
     - 4
     - 5
     - 4
   * - placement (global placement)
     - 32 (24)
     - 27 (16)
     - 23 (14)
   * - clock tree
     - 16
     - 13
     - 11
   * - global route
     - 29
     - 22
     - 19
   * - detailed route
     - 76
     - 75
     - 56
   * - ECO with its two extractions
     - 52
     - 42
     - 35
   * - finishing
     - 14
     - 10
     - 9
   * - views
     - 19
     - 10
     - 12
   * - sign-off command
     - 43
     - 46
     - 30
   * - own checks
     - 27
     - 23
     - 25
   * - make signoff in all
     - 320
     - 281
     - 233

Own checks
----------

Every own check passed on r24's final database, and each failed on its
broken input: the scan shift through all 16 chains (964 or 965 flops on
chains 0 to 14, 75 on chain 15), the four-state reset, the SLVT share (0.5%
of the logic cells), the strap shares (18.7% of the M6 and 21.9% of the M7
tracks), no shape above M7, no signal wire on M1, the utilization (54.2%),
the IR record, the reset paths (139.2 ps of slack at SS, worst, at
host_rsp_ready) and the views check, with every model's insertion equal to
the routed tree's to 0.1 ps.

The sign-off lines are kept in runs/r24_release/signoff.txt, the own
checks' lines in own_checks.txt and the hold buffer counts in
hold_buffers.txt. The pictures routed.png and routed_small.png were drawn
from the final database by scripts/layout_picture.py at 3 and 1.5 pixels
per um.

Release verdict
---------------

The run recorded its figures into its clone's runs/signoff.csv, as --record
does, and that file is committed with this record. ``signoff run
signoff/iwe.toml -j 12 --release --out build/signoff/release``, from r24's
clone with that file, on r24's results, gives SIGNOFF PASS in 39 min 9 s, 29
checks passed with record among them (17 of 17 figures equal to the
record). Its lines are kept in runs/r24_release/release.txt. It ran beside
the own checks.

What went unchecked
-------------------

r24 was built once, and no second run reproduced it. The DRC deck ran on 90
of the die's 450 windows, as sign-off samples them. The two rtl points
u_key_check.header_qp[5] and [6] rest on 20,000 random cycles. The rtl check
compares with scan_en at 0 only. Mutants 11 and 22 survive. Timing through
the SRAMs rests on their typical-only views at SS and FF, and their power on
the locked per-macro figures. Hold at the chip's top, with the block's views
or flat, was not analysed. Power is the sign-off command's estimate on the
workload run's activity, without glitches.
