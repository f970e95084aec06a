r20: the run for release 1.2
============================

r20 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
077939e with an empty build folder, on 12 threads for the flow and for the
sign-off command. It ran every stage from synthesis to GDS, the ECO stage,
the hand-off views, the sign-off command on both modes at SS, TT and FF, and
the own checks. Its verdict is SIGNOFF FAIL, with the pending list empty.
Hold at FF missed by 0.16 ps on two input port paths in both modes, and
every other check passed. Release 1.2 is therefore not made, and release
1.1 stays the release.

Release 1.2 is to recover the area and power that hold repair spent on the scan
chains. RTL, outline, floorplan, power grid, margins and limits are those of
release 1.1. Three flow changes went into this run after r16.

- The chains are stitched once the clock tree is built, along a walk down
  the tree, so that neighbours in a chain share a clock leaf wherever they
  can (commit 2e0a31a). In r16 the chains were stitched by location ahead of
  the tree, 9,693 of the 14,528 links joined two leaves, and 4,628 hold
  buffers sat on those links (runs/r18_scan_order.rst).
- The walk keeps its position at the last flop that it took, so each leaf
  is entered at the flop nearest the previous leaf's last (commit 077939e,
  runs/r21_scan_walk.rst). Without it, in r18, the new links between
  leaves added 31,700 um of wire, and power stayed within 9 uW of r16's.
- The placement hook removes synthesis's buffers, except the 90 that drive
  ports, before it builds the fanout trees (commit e9e5f43). Global
  placement's timing-driven iterations had spent most of their time
  rebuffering them (runs/r19_placement_buffers.rst).

The tree stage's hold margin stays at 10 ps and the ECO's at 3 ps. r18's
hold study set the placement estimate against r16's extraction and found
the 99th percentile of its error at 6 to 9 ps, which with the ECO's margin
needs the 10 ps (runs/r18_scan_order.rst).

.. code-block:: text

   fanout_trees: 90 port buffers kept
   scan_stitch: 1420 of 14528 scan links join two clock leaves
   [INFO RSZ-0032] Inserted 2949 hold buffers.
   worst slack max -0.28
   Total          5068584       1296290           25.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 917078 um
   [INFO RSZ-0032] Inserted 137 hold buffers.
   worst slack max 0.03
   [INFO DRT-0199]   Number of violations = 0.
   eco: 19 macro clock pins with 5 ps more hold margin
   worst slack max 11.29
   worst slack min -3.19
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco: 75 new, 0 resized and 0 moved cells
   eco: 484 nets to reroute, 334 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.83
   worst slack min 3.21
   FAIL  slack        43 of 45 items passed, 476 s
           fail hold/func/FF: -0.00016 ns (at least 0), rx_data[53] to u_key_check.u_rx_buffer.entry_data[1][53]$_DFFE_PP_/D; 2 of 30359 endpoints miss, by 0.000173 ns in all
           fail hold/shift/FF: -0.00016 ns (at least 0), rx_data[53] to u_key_check.u_rx_buffer.entry_data[1][53]$_DFFE_PP_/D; 2 of 44935 endpoints miss, by 0.000173 ns in all
   SIGNOFF FAIL iwe (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold miss
-------------

The ECO's last extraction saw the worst hold at FF at +3.21 ps, and
sign-off measured -0.16 ps on rx_data[53] to
u_key_check.u_rx_buffer.entry_data[1][53], with one more endpoint below 0.
On that path both tools give the same cell and wire delays and the same
capture clock, 226.8 ps. They differ in the input delay. The constraints
time every input against the register whose clock arrival lies nearest the
mean, and the helper that sets the budgets picks that register when the SDC
is read. The ECO and its checks read the SDC right after the database, with
no parasitics loaded, and the register they picked then arrives at 199.3 ps
at FF once the extracted parasitics are read. Sign-off reads the SDC after
them and picks one at 196.0 ps. Every input hold path therefore looked
3.3 ps better to the ECO than to sign-off, and the ECO repaired it to its
3 ps margin on the wrong reference.

The ECO and its checks now read the SDC after the extracted parasitics
(commit 38e599c). Read so on r20's routed database, OpenROAD gives this path
-0.09 ps, against sign-off's -0.16 ps, where it had given +3.21 ps. Run r22
takes the fix from r20's routed database (runs/r22_eco_reference.rst). r16's
ECO had the same fault, and its input paths kept enough slack for it not to
show.
Hold buffers by the sink that each delays
-----------------------------------------

``make hold-buffers`` on r20's build folder follows each hold buffer down
its chain to the first pins that are not buffers, as for r16 in
runs/r18_scan_order.rst. A buffer ahead of both a scan input and a
functional pin counts under scan input, and the number of such buffers is
given in brackets. Its lines are kept in runs/r20_release/hold_buffers.txt.

.. list-table::
   :header-rows: 1

   * - database
     - r16, all
     - r20, all
     - r20, scan input (with functional)
     - r20, functional only
     - r20, SRAM input
   * - after the tree, 4_cts
     - 7,801
     - 2,949
     - 51 (4)
     - 2,510
     - 388
   * - after global route, 5_1_grt
     - 8,439
     - 3,086
     - 75 (5)
     - 2,623
     - 388
   * - final, 6_final
     - 8,476
     - 3,161
     - 76 (5)
     - 2,697
     - 388

Of r20's 14,528 scan links, 1,420 join two clock leaves as stitched, and 59
of them carry 63 hold buffers in the final database. No link within a leaf
carries one. The functional hold buffers fell from 2,991 to 2,697 and the
SRAM inputs' rose from 316 to 388, on the new placement and tree. Their
causes were not studied.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - target
     - r20, release 1.2
   * - hold buffers in the final database
     - 8,476
     - at most 3,900
     - 3,161
   * - placed instances, fillers excluded
     - 97,658
     - at most 94,000
     - 92,214
   * - power at TT on the workload
     - 108.3145 mW
     - below 108.3 mW
     - 108.3616 mW, missed
   * - of it logic and clock tree
     - 26.49 mW
     - given
     - 26.55 mW
   * - of it clock, sequential, combinational
     - 11.30, 12.89, 2.29 mW
     - given
     - 11.39, 12.89, 2.26 mW
   * - sign-off, func and shift
     - SIGNOFF PASS
     - SIGNOFF PASS, same limits
     - SIGNOFF FAIL, hold at FF -0.16 ps
   * - scan chains
     - 16, 964 or 965 flops on chains 0 to 14
     - 16, within 5%
     - 16, 964 or 965 flops on chains 0 to 14 (0.06%)

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r20
   * - setup WNS, SS / TT / FF
     - +12.3 / +205.0 / +268.0 ps
     - +11.8 / +198.4 / +265.7 ps
   * - hold WNS, both modes, SS / TT / FF
     - +13.8 / +8.7 / +2.9 ps
     - +11.8 / +6.0 / -0.16 ps
   * - clock pin slew at TT
     - 47.9 ps
     - 51.2 ps
   * - core_clk port registers to the mean arrival, func, SS
     - 24.9 ps
     - 35.8 ps
   * - static drop, VDD / VSS
     - 2.66% / 2.40%
     - 2.69% / 2.29%
   * - cell area
     - 13,228.9 um2
     - 12,818.6 um2
   * - utilization with taps
     - 55.7%
     - 54.8%
   * - wire length
     - 757,010 um
     - 753,598 um
   * - ECO cells
     - 37 new, 0 resized
     - 75 new, 0 resized
   * - router markers after the ECO
     - 0
     - 0
   * - mutants caught (general)
     - 28 of 30
     - 28 of 30

Power rose by 47 uW over r16's, though the combinational power fell by
30 uW with the hold buffers. The clock tree took 84 uW more. It has 2,065
clock buffers and loads against r16's 2,073, so the count is not the cause.
Its clock pin slew at TT rose from 47.9 to 51.2 ps, which points to longer
leaf wires on the new placement, and the core_clk port registers lie
35.8 ps from the mean arrival at SS, within sign-off's 55.6 ps but over the
plan's 30 ps. The clock nets' wire was not measured in this run, and the
power target stays missed.

With the walk kept at the last flop and the new placement, the wire length
is 3,412 um below r16's, where r18 had added 31,700 um. Global route gave
917,078 um against r16's 926,269 um. The two changes were not separated in
this run.

Run time
--------

.. list-table::
   :header-rows: 1

   * - part, in minutes
     - r16
     - r20
   * - synthesis, with the platform
     - 7
     - 8
   * - floorplan
     - 4
     - 5
   * - placement (global placement)
     - 32 (24)
     - 27 (16)
   * - clock tree
     - 16
     - 13
   * - global route
     - 29
     - 22
   * - detailed route
     - 76
     - 75
   * - ECO with its two extractions
     - 52
     - 42
   * - finishing
     - 14
     - 10
   * - views
     - 19
     - 10
   * - sign-off command
     - 43
     - 46
   * - own checks
     - 27
     - 23
   * - make signoff in all
     - 320
     - 281

Every own check passed on r20's final database, and each failed on its
broken input: the scan shift through all 16 chains (964 or 965 flops on
chains 0 to 14, 75 on chain 15), the four-state reset, the SLVT share (0.5%
of the logic cells), the strap shares (18.7% of the M6 and 21.9% of the M7
tracks), no shape above M7, no signal wire on M1, the utilization (54.3%),
the IR record, the reset paths (143.3 ps of slack at SS, worst, at
host_rsp_ready) and the views check, with every model's insertion equal to
the routed tree's to 0.1 ps.

The sign-off lines are kept in runs/r20_release/signoff.txt, the own
checks' lines in own_checks.txt and the hold buffer counts in
hold_buffers.txt. The pictures routed.png and routed_small.png were drawn
from the final database by scripts/layout_picture.py at 3 and 1.5 pixels
per um.

The run recorded its figures into its clone's runs/signoff.csv, as
--record does. They are not committed, because r20 is not a release, and
runs/signoff.csv keeps r16's. The release verdict,
``signoff run signoff/iwe.toml --release``, was not run on r20's results,
since the sign-off verdict had already failed.

What went unchecked. The DRC deck ran on 90 of the die's 450 windows, as
sign-off samples them. The two rtl points u_key_check.header_qp[5] and [6]
rest on 20,000 random cycles. The rtl check compares with scan_en at 0 only.
Mutants 11 and 22 survive. Timing through the SRAMs rests on their
typical-only views at SS and FF, and their power on the locked per-macro
figures. Hold at the chip's top, with the block's views or flat, was not
analysed. Power is the sign-off command's estimate on the workload run's
activity, without glitches.
