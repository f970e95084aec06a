Runs
====

Each row is one run of the flow on the full design. Timing is the func mode
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the macros' 10% derate
and 33 ps of setup uncertainty. Up to r05 it rests on placement parasitics
with ideal clocks, r06 and r07 on placement parasitics with the clock tree
propagated, and the routed runs on the sign-off run's extracted parasitics.
Hold is at the fast corner, and for the routed runs it is the worst of both
modes. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_QP
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01_synth_qp64
     - 64
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 107,188
     - 23,445
   * - r02_synth_qp32
     - 32
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 84,409
     - 20,500
   * - r03_place_qp64
     - 64
     - global placement, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04_place_qp32
     - 32
     - detailed placement
     - -118.1
     - -1,243
     - -16.8
     - -
     - -
     - 88,709
     - 21,886
   * - r05_place_repair
     - 32
     - setup repair after placement
     - 0.0
     - 0
     - -16.8
     - -
     - -
     - 88,707
     - 21,886
   * - r06_cts_first
     - 32
     - clock tree and repair
     - -0.1
     - -0.2
     - -29.0
     - -
     - -
     - 108,991
     - 23,415
   * - r07_cts
     - 32
     - clock tree and repair
     - -0.3
     - -0.3
     - 2.1
     - -
     - -
     - 98,624
     - 22,689
   * - r08_route
     - 32
     - GDS and sign-off
     - 7.0
     - 0
     - -54.0
     - 0
     - 1
     - 93,085
     - 22,750
   * - r09_route
     - 32
     - GDS and sign-off
     - 3.2
     - 0
     - -54.4
     - 0
     - 1
     - 93,057
     - 22,748
   * - r10_signoff
     - 32
     - make signoff from a clean checkout
     - -5.4
     - -8.6
     - -2.5
     - 0
     - 1
     - 92,892
     - 22,801
   * - r11_synth_names
     - 32
     - synthesis with the arrays mapped first
     - -
     - -
     - -
     - -
     - -
     - 86,936
     - 20,618
   * - r12_ir_grid
     - 32
     - new grid on a copy of r09, ir check only
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13_full
     - 32
     - the flow and make signoff, new floorplan, no ECO
     - -18.5
     - -193.8
     - -4.5
     - 0
     - 0
     - 95,260
     - 22,933
   * - r14_eco
     - 32
     - ECO stage on a copy of r13, re-extracted
     - -14.2
     - -
     - -2.2
     - -
     - 0
     - 95,329
     - -
   * - r15_release
     - 32
     - make signoff from a fresh clone, ECO inside
     - -6.9
     - -19.0
     - +2.1
     - 0
     - 0
     - 97,853
     - 23,151
   * - r16_closing
     - 32
     - make signoff from a fresh clone, SIGNOFF PASS
     - +12.3
     - 0
     - +2.9
     - 0
     - 0
     - 97,658
     - 23,154
   * - r17_reproduction
     - 32
     - make signoff from a fresh clone of e13ebe4 on a second machine, SIGNOFF PASS
     - +12.3
     - 0
     - +2.9
     - 0
     - 0
     - 97,658
     - 23,154
   * - r18_scan_order
     - 32
     - make signoff from r16's placement with the chains along the tree, 8 threads
     - +4.3
     - 0
     - +7.1
     - 0
     - 0
     - 92,793
     - 22,803
   * - r19_placement_buffers
     - 32
     - global route from r16's floorplan, synthesis buffers removed before placement
     - 0.0
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - r20_release
     - 32
     - make signoff from a fresh clone of 077939e, SIGNOFF FAIL on hold at FF
     - +11.8
     - 0
     - -0.2
     - 0
     - 0
     - 92,214
     - 22,744
   * - r21_scan_walk
     - 32
     - global route from r16's placement, the walk kept at the last flop, 3 threads
     - 0.0
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - r22_eco_reference
     - 32
     - ECO and finishing from r20's routed database, SDC read after the SPEF; timing checks only
     - +11.8
     - 0
     - +3.3
     - -
     - 0
     - -
     - -
   * - r23_leaf_drivers
     - 32
     - global route from r20's placement, BUFx6f leaf drivers, 3 threads
     - +0.1
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - r24_release
     - 32
     - make signoff from a fresh clone of a32e034, SIGNOFF PASS, release 1.2
     - +9.8
     - 0
     - +3.9
     - 0
     - 0
     - 92,845
     - 22,687
   * - r25_base_reproduction
     - 32
     - make base from a fresh clone of e6c453c, final database of release 1.2's commit, equal to r24's
     - +9.8
     - 0
     - +3.9
     - 0
     - 0
     - 92,845
     - 22,687
   * - r26_patch
     - 32
     - zero-length READ patch on a copy of r24's database; the ECO stage stops with EST-0104
     - +9.7
     - 0
     - +3.9
     - -
     - 0
     - 92,953
     - -
   * - r27_patch_signoff
     - 32
     - the proved patch, the ECO stage, finishing, views and sign-off on a copy of r24's database; SIGNOFF PASS
     - +9.6
     - 0
     - +3.9
     - -
     - 0
     - 92,953
     - 22,695
   * - r28_release
     - 32
     - make signoff in a fresh clone, base and functional ECO, release 1.3; SIGNOFF PASS, --release PASS
     - +9.6
     - 0
     - +3.9
     - -
     - 0
     - 92,953
     - 22,695
   * - r29_schedule
     - 32
     - make signoff with independent stages side by side, from r28's routed base; SIGNOFF PASS, results equal r28's
     - +9.6
     - 0
     - +3.9
     - -
     - 0
     - 92,953
     - 22,695
   * - r30_fresh_clone
     - 32
     - make signoff in a fresh clone as one command, base and functional ECO, release 1.3; SIGNOFF PASS, --release PASS
     - +9.6
     - 0
     - +3.9
     - -
     - 0
     - 92,953
     - 22,695
   * - r31_release
     - 32
     - functional ECO of the APB bridge's core reset mend on release 1.3's database, in four passes; SIGNOFF PASS
     - +9.7
     - 0
     - +4.4
     - -
     - 0
     - 92,946
     - 22,696
   * - r32_fresh_clone
     - 32
     - make signoff in a fresh clone as one command, two bases and functional ECO, release 1.4; SIGNOFF PASS, --release PASS, results equal r31's
     - +9.7
     - 0
     - +4.4
     - -
     - 0
     - 92,946
     - 22,696

Cells count every instance of the netlist or the database but the fillers,
with taps, buffers and the 13 macros included. Area is standard cells and
macros. Overflow is the global router's, and DRC counts the detailed router's
markers that remained. r25's database equals r24's, so its timing and counts
are r24's sign-off figures. r28's base equals r24's too, r29's and r30's sign-off figures equal r28's, and r32's equal r31's. r26's slacks are
from the ECO stage's own extraction of the patched database, at the flow's
corners, since sign-off did not run on it. The sign-off command's excerpts under runs/ give
no local build path.
