r13: the floorplan for the static drop, end offsets and mapped arrays
=====================================================================

r13 ran the flow stage by stage in the working build folder, from synthesis to
detailed routing at commit 4475da5 (RTL of commit 84c2f41), and then
``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` at commit 3610568,
whose flow inputs are the same. It is a full run but not one from a clean
checkout. The flow stages ran on eight threads, sign-off on twelve. No ECO
stage ran.

Five changes went into this run after r10.

- The segment banks hold each segment's end offset in place of its length,
  so the walker's select forms the bytes left as one difference beside the
  compares (doc/specification.rst, READ service pipeline).
- memory_collect and memory_map end the synthesis canonicalize hook, so that
  the flops of the register arrays keep their RTL names.
- The six register files of the staging and the READ queue stand centred on
  bump columns, each between a VDD and a VSS site (flow/macro_place.tcl), in
  place of r10's group of four staging files near the south edge and the two
  queues in the north-east corner.
- Every pair of macros keeps a gap of 2 um. The two key tables abutted in
  r10, with a pin of one 0.048 um from the shared edge.
- flow.sdc sets a fanout limit of 32, which placement's repair meets.

.. code-block:: text

   84975 2.05E+04 cells
   [INFO RSZ-0032] Inserted 8099 hold buffers.
   Total          5069109       1280727           25.27%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Percentage drop  : 2.68 %
   Percentage drop  : 2.29 %
   note: not a full proof: 2 of 45657 compare points rest on 20000 random cycles (u_key_check.header_qp[5], u_key_check.header_qp[6])
   fail setup/func/SS: -0.018513 ns (at least 0), u_seg_walker.u_segment_bank_0.gen_256x128.u_ram/rd_out[96] to u_seg_walker.walk_segment_left[30]$_DFFE_PP_/D; 25 of 30171 endpoints miss
   fail hold/func/FF: -0.004533 ns (at least 0), u_cmd_intake.intake_write[200]$_SDFFCE_PP1P_/QN to u_seg_walker.u_segment_bank_1.gen_256x128.u_ram/wd_in[72]; 18 of 30167 endpoints miss
   fail slew/func/TT: 63.083 ps (at most 60), u_read_responder.gen_head[18].u_head.offset[30]$_DFF_P_/CLK; 4 of 14460 pins over
   SIGNOFF FAIL iwe (not signed off): 22 passed; failed: rtl, routing, ir, clocks, electrical; open: slack

The rtl, routing, ir and electrical checks failed only on pending rows that
had nothing left under them, which signoff reports until the rows are
removed. They are removed now. The static drop, the router marker, the
register names and the slew misses of r10 are fixed.

The static drop is 2.68% (18.8 mV) on VDD and 2.29% (16.1 mV) on VSS, both
under 3%. The worst VDD spot is over u_pdu_builder.u_staging_1 at (185.8,
93.4) um, the upper file of the staging's west pair. The worst VSS spot is
2.6 um from u_pdu_builder.u_staging_0. The analysed power is unchanged at
108.2 mW, 81.8 mW of it in the macros, so the fix is the floorplan alone.

The rtl check proves 45,655 of 45,657 compare points. The two left,
u_key_check.header_qp[5] and [6], rest on 20,000 random cycles, which the
check accepts.

The walker's select stage got worse. The RTL change removed a three-operand
sum, but the path that binds is the compare of the packet's offset with a
segment's start offset, which synthesis maps as a ripple of 14 MAJx2 cells.
The path also leaves the bank's read pin at (36.7, 89.5) um, runs 40 um south
below the macros to the compare at y = 49 to 56 um, and climbs back to the
select's registers in the channel at y = 86 to 91 um. Placement put the
compare beside its other inputs rather than beside the read pins.

.. list-table::
   :header-rows: 1

   * - walker select stage, SS
     - r10
     - r13
   * - after placement, ideal clocks
     - -146.8 ps
     - -156.3 ps
   * - after the tree, placement parasitics
     - -
     - -44.7 ps
   * - after routing, sign-off
     - -5.4 ps
     - -18.5 ps

A further RTL step, commit 993a348 and not in this run, takes the later
segments' lengths one cycle after the select from its own registers, which
removes the subtraction (end offset less start offset) that the change had
put behind the bank read for upcoming_length (-124.8 ps at placement). It
passed the bench (16 of 16).

The hold misses are SRAM write-data pins fed from the intake's registers, as
in r10. OpenROAD with r10's parasitics read for each corner gives -2.48 ps on
r10's miss, the same as sign-off, so the figure is not an artefact of the
extraction. The flow's last hold repair runs at global routing on estimated
parasitics with a 10 ps margin, and nothing repairs after detailed routing,
which is where the difference arises. The ECO stage is that repair.

The clock slew miss is new. Four sinks of one leaf of u_read_responder's
head 18 gated clock are over 60 ps at TT. The leaf's BUFx12 drives 19 sinks
spread over 28 um by 21 um, south of the READ queue's new column.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r13
   * - setup WNS, func, SS / TT / FF
     - -5.4 / +148.7 / +198.7 ps
     - -18.5 / +185.7 / +248.8 ps
   * - hold WNS, SS / TT / FF
     - +1.6 / +3.3 / -2.5 ps
     - +18.4 / +11.3 / -4.5 ps
   * - static drop, VDD / VSS
     - 5.07% / 6.48%
     - 2.68% / 2.29%
   * - router markers
     - 1
     - 0
   * - slew misses (FF, TT, SS)
     - 50, 5, 0
     - 0
   * - clock pin slew at TT
     - 54.9 ps
     - 63.1 ps
   * - rtl check
     - 2,072 registers differ
     - proved but 2 of 45,657 points, which pass 20,000 random cycles
   * - core_clk port skew, func, SS
     - 20.4 ps
     - 23.7 ps
   * - synthesized cells, placed instances
     - 84,396, 92,892
     - 84,975, 95,260
   * - hold buffers at the tree
     - 7,498
     - 8,099
   * - global route usage, overflow
     - 24.78%, 0
     - 25.27%, 0
   * - utilization of the core (own check)
     - 54.4%
     - 54.7%
   * - SLVT share of logic cells
     - 0.3%
     - 1.1%
   * - power
     - 108.1 mW
     - 108.2 mW
   * - mutants caught
     - 26 of 30
     - 28 of 30

Stage times on eight threads: synthesis 6 min, floorplan 4, placement 33 (23
of it global placement), clock tree 18, global route 30, detailed route 97,
finishing 12. Sign-off took 40 min on twelve threads, and every own check
passed with its broken input failing.

Not checked in this run: the ECO stage, CI on a fresh clone, and the
upcoming_length step above in a full run.
