r16: the closing run
====================

r16 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
54aa0e4 with an empty build folder, on 12 threads for the flow and for the
sign-off command. It ran every stage from synthesis to GDS, the ECO stage,
the hand-off views, the sign-off command on both modes at SS, TT and FF, and
the own checks. Its verdict is SIGNOFF PASS, with the pending list empty.

Two changes went into this run after r15, each at the cause of one of r15's
open rows.

- The ECO stage repairs to the sign-off limits only (commit cd66cd7). In r15
  its design repair, run with the flow's own fanout limit of 32 and 20%
  slew and capacitance margins, had buffered the walker's 33-load
  walk_segment select net, and the host read address paths behind the new
  buffer lost 18.3 ps.
- A clock leaf whose registers span more than 45 um in width and height
  together is cut in two after the tree is built, as a leaf of more than 12
  registers already was, and the halves are checked again (commit f8e8f8f).
  r15's worst leaf, on u_read_responder.gen_head[5]'s gated clock, had 12
  registers over 34 um by 26 um and 24 ps of slew at its driver, so its wire
  and not its load set the 66.7 ps at its far registers.

Synthesis, the floorplan and placement gave the same netlist and databases as
r15, byte for byte. From the clock tree on, the results differ.

.. code-block:: text

   cts_repair: 249 crowded or spread leaves split
   [INFO RSZ-0032] Inserted 7801 hold buffers.
   Total          5068360       1304551           25.74%             0 /  0 /  0
       final |       0 |     638 |            0 |    +0.2% |  10.001 |   0.000 | u_read_responder.gen_head[23].u_head.remaining[5]$_DFF_P_/SI
   [INFO DRT-0199]   Number of violations = 0.
   eco: 19 macro clock pins with 5 ps more hold margin
   worst slack max 12.48
   worst slack min -3.98
       final |     +0.0% |       0 |       0 |             0 |         0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 37 hold buffers.
   eco: 37 new, 0 resized and 0 moved cells
   eco: 421 nets to reroute, 347 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 12.35
   worst slack min 2.90
   PASS  slack        45 of 45 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 2583 s
   SIGNOFF PASS iwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The split by span cut 249 leaves, against 121 by count alone in r15. After
the tree's own timing repair, setup stood at +0.52 ps on the estimate
(r15 -0.16 ps) and 7,801 hold buffers were needed (r15 7,918). The routed
design, extracted, had +12.5 ps of setup at SS and -4.0 ps of hold at FF
before the ECO. The ECO's design repair found nothing to do, so the walker's
select net kept its one driver, and 37 hold buffers on scan inputs took hold
to +2.9 ps. Sign-off then measured +12.3 ps of setup at SS and +2.9 ps of
hold at FF. The worst setup path is now in the command intake
(u_cmd_intake.edtl_shortfall[1] to u_cmd_intake.tasks_in_use[0]), and the
walker's paths no longer bind.

The worst clock pin slew at TT fell from 66.7 ps to 47.9 ps, on
u_read_responder.gen_head[2].u_head.psn[21]. No clock pin of the 14,556 is
over the limit of 60 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - setup WNS, SS
     - -6.9 ps, 7 endpoints
     - +12.3 ps
   * - setup WNS, TT / FF
     - +203.9 / +267.3 ps
     - +205.0 / +268.0 ps
   * - hold WNS, SS / TT / FF
     - +14.2 / +8.2 / +2.1 ps
     - +13.8 / +8.7 / +2.9 ps
   * - clock pin slew at TT
     - 66.7 ps
     - 47.9 ps
   * - core_clk port registers to the mean arrival, func, SS
     - 23.7 ps
     - 24.9 ps
   * - static drop, VDD / VSS
     - 2.66% / 2.40%
     - 2.66% / 2.40%
   * - power at TT, workload
     - 108.3 mW
     - 108.3 mW
   * - placed instances
     - 97,853
     - 97,658
   * - wire length
     - 755,655 um
     - 757,010 um
   * - router markers after the ECO
     - 0
     - 0
   * - ECO cells
     - 70 new, 7 resized
     - 37 new, 0 resized
   * - mutants caught (general)
     - 27 of 30
     - 28 of 30

.. list-table:: Stage times on 12 threads
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 7
   * - floorplan
     - 4
   * - placement (global placement 24)
     - 32
   * - clock tree
     - 16
   * - global route
     - 29
   * - detailed route
     - 76
   * - ECO with its two extractions
     - 52
   * - finishing
     - 14
   * - views
     - 19
   * - sign-off command
     - 43
   * - own checks
     - 27

The whole ``make signoff`` took 19,221 s (5 h 20 min). Every own check passed
on r16's final database, and each failed on its broken input: the scan shift
through all 16 chains (964 or 965 flops on chains 0 to 14, 75 on chain 15),
the four-state reset, the SLVT share (0.5% of the logic cells), the strap
shares (18.7% of the M6 and 21.9% of the M7 tracks), no shape above M7, no
signal wire on M1, the utilization (55.3%), the IR record, the reset paths
(168.8 ps of slack at SS, worst) and the views check, with every model's
insertion equal to the routed tree's within 0.1 ps.

The sign-off lines are kept in runs/r16_closing/signoff.txt and the own
checks' lines in own_checks.txt. The pictures routed.png and routed_small.png
were drawn from the final database by scripts/layout_picture.py at 3 and 1.5
pixels per um.

What went unchecked. The DRC deck ran on 90 of the die's 450 windows, as
sign-off samples them. The two rtl points u_key_check.header_qp[5] and [6]
rest on 20,000 random cycles. The rtl check compares with scan_en at 0 only.
Mutants 11 and 22 survive. Timing through the SRAMs rests on their
typical-only views at SS and FF, and their power on the locked per-macro
figures. Hold at FF has 2.9 ps of margin inside the block alone. Hold at the
chip's top, with the block's views or flat, was not analysed.

The release verdict, ``signoff run signoff/iwe.toml --release`` on r16's
results from the same clone, with the runs/signoff.csv that r16 recorded, is
SIGNOFF PASS in about 42 minutes: 29 checks passed, record among them. Its
lines are kept in runs/r16_closing/release.txt.
