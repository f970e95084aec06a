r10: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit
bcf1ad1 with an empty build folder. It ran the trimmed platform, synthesis,
floorplan, placement, scan stitching and the clock tree, global and detailed
routing, filler cells, the finishing stage and GDS, the hand-off views,
``signoff run signoff/iwe.toml`` in both modes at SS, TT and FF, and the
project's own checks with their broken inputs. Every stage ran on eight
threads.

Three changes went into this run after r09. The functional constraints give
the scan ports a budget, so the flow repairs the hold paths from scan_in, and
the stitcher puts a port buffer on each scan_in. Repair keeps 20% under the
slew and capacitance limits (SLEW_MARGIN and CAP_MARGIN). The power grid is
that of r12, with M6 pairs every 4.59 um, M7 pairs every 6.667 um and the
macros' own M5 pairs, and each bump feeds its straps along the whole pad.

.. code-block:: text

   scan_stitch: chain 0 has 961 flops
   [INFO RSZ-0032] Inserted 7498 hold buffers.
   [INFO GRT-0096] Final congestion report: Total 5077934 1258106 24.78% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 1.
   FAIL  electrical   9 of 15 items passed, 576 s
   FAIL  slack        42 of 45 items passed, 595 s
   OPEN  ir           0 of 2 items passed, 1800 s
   OPEN  routing      5 of 6 items passed, 2226 s
   OPEN  rtl          5 of 6 items passed, 2397 s
   SIGNOFF FAIL iwe (not signed off): 23 passed; failed: slack, electrical; open: rtl, routing, ir

The hold misses on the scan_in paths, the 64 slew misses at SS, the
capacitance miss and the 13 unbuffered scan inputs of r09 are gone. The two
pending rows for capacitance and port buffers had nothing left under them,
which signoff reports as a failure of the electrical check until they are
removed. They are removed now.

What remains is listed in signoff/pending.

- Setup misses by 5.4 ps at SS on three endpoints, from a segment bank's read
  data to u_seg_walker.walk_segment_left. That is the walker's
  compare-and-select stage after the bank read, which has had no margin
  since r04. r09 met it by 3.2 ps.
- Hold misses by 2.5 ps at FF on one SRAM write-data pin. The macros have a
  typical view only, which every corner reads.
- 50 pins at FF and 5 at TT exceed the 320 ps slew limit, none at SS. All are
  loads of one net that a BUFx24 drives to 126 pins. The flow's repair met
  the limit with 20% to spare on its own estimate, and the extracted wire
  puts the far loads over it at FF.
- The routing marker is that of r08 and r09. The two key tables are stacked
  with no gap, and u_key_check.u_key_table_0's rd_out[0] lies 0.048 um above
  their shared edge, so the wire that reaches it runs too close to
  u_key_table_1. A gap between the tables is a floorplan change.
- The static drop is 5.07% on VDD and 6.48% on VSS, as r12 predicted on the
  r09 placement. The causes are given in r12.
- The rtl check fails as in r09 (2,072 registers), for the cause found in
  r11. The fix was not in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup WNS, func, SS / TT / FF
     - +3.2 / +174.2 / +231.6 ps
     - -5.4 / +148.7 / +198.7 ps
   * - hold WNS, both modes, SS / TT / FF
     - -54.4 / -43.4 / -38.8 ps
     - +1.6 / +3.3 / -2.5 ps
   * - slew misses, SS / TT / FF
     - 64 / 10 or fewer / 10 or fewer
     - 0 / 5 / 50
   * - capacitance misses
     - 1
     - 0
   * - core_clk port registers to the mean arrival, func, SS
     - 16.0 ps
     - 20.4 ps
   * - core_clk mean arrival, SS
     - 328.0 ps
     - 327.3 ps
   * - clock pin slew, worst at TT
     - 56.5 ps
     - 54.9 ps
   * - static drop, VDD / VSS
     - 8.36% / 10.93%
     - 5.07% / 6.48%
   * - power at TT, of which macros
     - 108.1 mW, 81.8 mW
     - 108.1 mW, 81.8 mW
   * - hold buffers after the tree
     - 8,126 (r07)
     - 7,498
   * - global route usage, overflow
     - 24%, 0
     - 24.8%, 0
   * - detailed routing time, markers left
     - 1 h 47 min, 1
     - 1 h 38 min, 1
   * - instances placed
     - 93,057
     - 92,892
   * - utilization (signoff's figure)
     - 54.7%
     - 54.9%

The whole target took 4 h 27 min, of which placement took 37 min, the clock
tree 12 min, global routing 26 min, detailed routing 1 h 38 min, the
finishing stage 16 min and the sign-off run 48 min. make returned 2 because
the sign-off run failed. Every own check passed and failed its broken input
as it must: scan shift through all 16 chains (961 or 962 flops, chain 15
with 75), the four-state reset, SLVT at 0.3% of the logic cells, straps at
18.7% of the M6 and 21.9% of the M7 tracks, no shape above M7, no signal wire
on M1, and 54.4% utilization.

The reset-path check was added while this run was under way, so ``make
signoff`` did not run it. ``make reset-paths reset-paths-bad`` ran on the r10
layout afterwards. All six paths meet their bound at SS and FF, the tightest
being core_rst_n to host_rsp_ready at SS (422.4 ps against 556.0 ps), and a
200 ps bound fails as it must.

``make views`` built the GDS, LEF abstract, netlist, SPEF, SDC and the SS, FF
and TT timing models, each model in a session with its corner alone. Its check found every view
present, the abstract at 291.6 um by 146.88 um with 1,219 pins, and core_clk
insertion from 260.7 to 337.0 ps at SS and from 168.6 to 221.7 ps at FF.

Not checked in this run: DRC ran on 90 of the 450 windows that signoff
samples; the Liberty views of the macros are typical only, so every path
through a macro is an estimate at SS and FF.
