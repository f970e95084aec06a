r15: the release run
====================

r15 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
615d916 with an empty build folder, on 12 threads for the flow and for the
sign-off command. It ran every stage from synthesis to GDS, the ECO stage
inside the flow for the first time, the hand-off views, the sign-off command
on both modes at SS, TT and FF, and the own checks. The flow and the views took 3 h 48 min on 12 threads, and the sign-off command 40 minutes.

Three changes went into this run after r13, each at the cause of one of r13's
misses.

- The walker's compares and differences after the segment bank read are
  prefix trees of carry steps that synthesis keeps as modules
  (specification, Segment walker). ABC saw no delay on the bank outputs and
  had folded the compare tree into a ripple of 14 MAJx2 gates. On the
  synthesized netlist with ideal clocks the walker's bank paths went from
  -74.6 ps to +154.7 ps. The later segments' lengths also come from the
  select's registers a cycle after the select (commit 993a348), which r13
  did not yet carry.
- Every clock leaf of more than 12 registers is split in two after the tree
  is built (flow/cts_repair.tcl). The tree builder had given each read
  responder head's gated clock eight leaves of up to 20 registers, and one
  of them missed the clock slew limit at TT in r13. r15 split 121 leaves.
- The ECO stage asks for 5 ps more hold margin at the macros' clock pins
  than the 3 ps it keeps elsewhere, because the reroute of its own nets took
  5.3 ps from SRAM write-data pins in r14.

.. code-block:: text

   87772 synthesized cells (synth_cells), 79459 logic cells
   cts_repair: 121 leaves of more than 12 registers split
   [INFO RSZ-0032] Inserted 7918 hold buffers.
   Total          5068358       1301646           25.68%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 796 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 19 macro clock pins with 5 ps more hold margin
   worst slack max 11.40
   worst slack min -3.90
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0038] Inserted 18 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   eco: 70 new, 7 resized and 0 moved cells
   eco: 481 nets to reroute, 334 of them for a wire cut on a pin
   worst slack max -6.90
   worst slack min 2.08
   fail setup/func/SS: -0.006902 ns (at least 0), u_seg_walker.walk_segment[0]$_DFFE_PP_/QN to u_host_tracker.request_address[59]$_DFFE_PP_/D; 7 of 30363 endpoints miss, by 0.01904 ns in all
   fail pending/hold/*: nothing fails under the pending row iwe:slack:hold/*: remove the row
   fail slew/func/TT: 66.66 ps (at most 60), u_read_responder.gen_head[5].u_head.kind[1]$_DFFE_PP_/CLK; 3 of 14556 pins over
   drop/VDD pass 2.6577 % (at most 3), 18.6 mV at u_pdu_builder.u_staging_1.gen_64x64.u_ram (185.8, 93.36)
   drop/VSS pass 2.4011 % (at most 3), 16.8 mV at clkbuf_5_25_0_core_clk_regs (179.064, 100.44)
   SIGNOFF FAIL iwe (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The walker's stage is fixed at its cause. Its worst endpoint had +43.2 ps at
placement (r13: -156.3 ps), and after the tree every path of the design was
within 0.2 ps of meeting its setup on the estimate. Global routing's repair
ended at +0.3 ps, and the routed design, extracted, had +11.4 ps of setup at
SS and -3.9 ps of hold at FF, on one scan input, before the ECO.

The ECO then cost setup. Its design repair, with the flow's 20% slew and
capacitance margins and the flow's own fanout limit of 32, buffered the
walker's walk_segment select net, which had 33 loads. The new BUFx6f drove 32
loads over a 31 ps wire, the host read address paths behind it fell to
-104 ps on the estimate, and timing repair brought them back to +0.65 ps by
sizing. After the reroute they read -6.9 ps on 7 endpoints. Hold came out at
+2.1 ps at FF, with 52 buffers. On a copy of r15's routed database, the repair
with the fanout limit lifted and no margins inserts no design buffer, keeps
+11.4 ps of setup and repairs hold to +3.0 ps on the estimate (commit
cd66cd7). That change has not run through detailed routing or sign-off.

The clock slew at TT is not fixed. Splitting the crowded leaves removed r13's
worst leaf, but the new worst, 66.7 ps on three pins of a leaf of
u_read_responder.gen_head[5]'s gated clock, has only 12 registers and a dummy
load. They lie over 34 um by 26 um around the staging column, and the BUFx12
at (232.7, 50.1) um reaches the farthest register over about 32 um of wire.
The leaf's span and not its count sets the slew, so the next fix is a split
by span, or a stronger leaf driver, judged at the tree stage.

The verdict is SIGNOFF FAIL rather than OPEN because the hold row of r13 was
still listed and nothing failed under it. The pending list is brought up to
date after this run (commit 4115f3d and a60fa77).

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup WNS, SS
     - -18.5 ps, 25 endpoints
     - -6.9 ps, 7 endpoints
   * - setup WNS, TT / FF
     - +185.7 / +248.8 ps
     - +203.9 / +267.3 ps
   * - hold WNS, SS / TT / FF
     - +18.4 / +11.3 / -4.5 ps
     - +14.2 / +8.2 / +2.1 ps
   * - clock pin slew at TT
     - 63.1 ps
     - 66.7 ps
   * - static drop, VDD / VSS
     - 2.68% / 2.29%
     - 2.66% / 2.40%
   * - power at TT, workload
     - 108.2 mW
     - 108.3 mW
   * - synthesized cells
     - 84,975
     - 87,772
   * - placed instances
     - 95,260
     - 97,853
   * - utilization
     - 54.7%
     - 55.7%
   * - router markers, after the ECO
     - 0 (no ECO)
     - 0
   * - rtl check
     - 45,655 of 45,657 points proved
     - 45,943 of 45,945 points proved

.. list-table:: Stage times on 12 threads
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 8
   * - floorplan
     - 4
   * - placement (global placement 23)
     - 31
   * - clock tree
     - 12
   * - global route
     - 28
   * - detailed route
     - 66
   * - ECO with its two extractions
     - 51
   * - finishing
     - 14
   * - views
     - 14
   * - sign-off command
     - 40

Every own check passed on r15's final database, and each failed on its broken
input: the scan shift through all 16 chains (964 or 965 flops on chains 0 to
14, 75 on chain 15), the four-state reset, the SLVT share (0.5% of the logic
cells), the strap shares (18.7% of the M6 and 21.9% of the M7 tracks), no
shape above M7, no signal wire on M1, the utilization (55.3%), the IR record
and the reset paths (181.0 ps of slack at SS, worst). The release run's own
``make views`` ran the views check of 615d916, which compares the pin count
of the abstract and the models and prints the insertion. The newer check of
commit 0877a85 ran afterwards on r15's views and final database and passed,
with every model's insertion equal to the routed tree's within 0.1 ps, and
``make views-bad`` failed both of its broken copies as it must. The sign-off
and own-check lines are kept in runs/r15_release/signoff.txt and
own_checks.txt, and the pictures routed.png and routed_small.png
were drawn from the final database by scripts/layout_picture.py at 3 and 1.5
pixels per um. The whole ``make signoff`` took 17,132 s (4 h 46 min).

What went unchecked. The DRC deck ran on 90 of the die's 450 windows, as
sign-off samples them. The two rtl points u_key_check.header_qp[5] and [6]
rest on 20,000 random cycles. The mutants check caught 27 of 30 in this run,
whose bench did not yet have test=large_segments; survivor 15 in the walker's
subtraction is caught by that test (commit 41eaa9e), and survivors 11 and 22
are those of r13 (a reset shorter than the specified minimum, and the
bridge's reset synchronizer output without reset). The ECO with the lifted
fanout limit and the span-based leaf split have not run through a whole
flow.

The release verdict, ``signoff run signoff/iwe.toml --release`` on r15's
results, from commit a60fa77 whose pending list and runs/signoff.csv carry
r15's figures, is SIGNOFF FAIL in 2,326 s: 27 checks passed, record among them
with every main figure within 2% of runs/signoff.csv, and slack and clocks
failed on the two open rows, which the release bars do not allow. Its lines
are kept in runs/r15_release/release.txt.
