# Arklow-IWE

The iSER initiator write engine (`iwe`) of a dual-port 200 GbE RDMA storage
adapter, one engine per port. For each SCSI write it allocates a task, binds
the task's initiator task tag to a memory key over the host buffer, sends the
SCSI Command PDU with immediate data and the unsolicited Data-Out PDUs, then
serves the target's RDMA READ requests from host memory at the path MTU, in
request order per queue pair, until the SCSI Response retires the task. It is
one flat hard block on ASAP7 with the metal stack trimmed to M1 through M7,
with a 900 MHz core clock, a 100 MHz APB register clock and 13 SRAM macros,
on a die of 291.6 um by 146.88 um.

![Routed iwe, release 1.4 from run r32 (macros grey with their pin edge red, M7 straps green, cells blue, placement blockages yellow, pins magenta)](runs/r32_fresh_clone/routed_small.png)

Release 1.4 is commit bb09701, the commit that brought run r32 to the release
table below. Its design sources equal those of commit 72339fe,
which run r32 built with one `make signoff` from a fresh clone and an empty
build folder. r32 reached SIGNOFF PASS, and `signoff run --release` passed
on its results. Release 1.4 mends the APB bridge's
handling of the core reset, and its layout is release 1.3's, changed by a
functional ECO. Release 1.3 (commit fc14490, run r30), release 1.2 (commit
f9c2faa, run r24) and release 1.1 (commit 92ac380, run r16) stay buildable
from their commits. Release 1.3 answers a READ of length 0 with one empty
READ response (InfiniBand Architecture Specification, Volume 1, compliance
statement C9-88), and release 1.4 keeps that.

The RTL was frozen at commit 0a33467 with a die of 291.6 um by 146.88 um
(42,830 um²). A later RTL change needs a reason from a report, a review, a
failing test or a standard that the block must follow. Five have been made,
and the specification lists them with their reasons. Three are for the setup
of the segment walker's select stage: end offsets in the segment banks
(commit 84c2f41), the later segments' lengths from registers (commit
993a348), and the compares and differences as trees of kept carry steps
(commit ac48a23). The fourth serves a READ of length 0 (commit cb44554). The
fifth mends the APB bridge's handling of the core reset (commit 2b201f9), and
release 1.4 takes it (see Release 1.4).

## Targets and results

Every figure comes from run r32 on commit 72339fe, the run of release 1.4
(runs/r32_fresh_clone.rst), unless the table names another run. Figures that rest on
the macros' typical-only timing views are estimates at SS and FF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained transmit rate (bench_tx_gbps) on the workload traffic (specification, Staging, credits and sizing) | at least 225 Gb/s | 230.4 Gb/s | r32 | 72339fe |
| READ request to host read request (bench_read_latency_cycles) | at most 10 cycles | 9 cycles | r32 | 72339fe |
| bench runs on the RTL | all pass | 12 runs of 12, with the five zero-length READ tests and reset_after_release; the bench check passes 16 of 16 items, the 12 runs, the dut, 2 clocks and the reset | r32 | 72339fe |
| bench runs on the synthesized and final netlists (gatesim) | all pass | 24 of 24, the 12 runs on each | r32 | 72339fe |
| coverage of lines and branches | 90% | 99.8%, 99.5% | r32 | 72339fe |
| mutants caught (general, control) | 85%, 70% | 96.7% (29 of 30), 100% | r32 | 72339fe |
| stage-4 account forwarding serves no READ | proved | proved by k-induction, the false stage-5 claim fails | `make forwarding-proof` | 3610568 |
| every APB access ends, with each bridge, register and reset synchronizer flop free to take either value of a changing input | proved | proved by PDR within 11 apb_clk edges, with three claims on the core reset; release 1.3's bridge fails | `make reset-split-proof` | 238ffc1 |
| flops or macro inputs that an asynchronously asserting reset reaches through logic without resetting them | none | none; release 1.3's bridge and register block are named | `make reset-domains` | 2b201f9 |
| setup WNS, func, SS / TT / FF | met | +9.7 / +201.9 / +267.6 ps | r32 | 72339fe |
| hold WNS, both modes, SS / TT / FF | met | +7.6 / +8.8 / +4.4 ps | r32 | 72339fe |
| core_clk port registers to the mean arrival, func, SS | 30 ps (plan), 55.6 ps (sign-off) | 31.6 ps, over the plan | r32 | 72339fe |
| clock pin slew at TT | at most 60 ps | 49.4 ps | r32 | 72339fe |
| static IR drop, VDD / VSS | at most 3% | 2.65% / 2.25% | r32 | 72339fe |
| power at TT, the workload | below 108.3 mW (release 1.2) | 105.9 mW, of which 81.8 mW macros and 24.1 mW logic (clock 8.95, sequential 12.89, combinational 2.29 mW); release 1.1 108.3 mW with 26.5 mW logic | r32 | 72339fe |
| hold buffers in the final database | at most 3,900 (release 1.2) | 3,788 (3,532 at the tree, 236 at global route, 20 in the ECO), by `make hold-buffers` on release 1.2; release 1.3's patch and ECO stage added none, and release 1.4's ECO stage adds 3; release 1.1 8,476 | r24, r32 | a32e034, 72339fe |
| placed instances, fillers excluded | at most 94,000 (release 1.2) | 92,946, release 1.3's 92,953 with 130 cells added and 137 removed; release 1.1 97,658 | r32 | 72339fe |
| DRC, LVS | clean | pass (DRC on 90 of 450 windows) | r32 | 72339fe |
| router markers after the ECO | none | 0 | r32 | 72339fe |
| RTL against the final netlist (rtl check) | proved | 45,943 of 45,945 points proved, 2 pass 20,000 random cycles | r32 | 72339fe |
| slew, capacitance and fanout | within Liberty and the SDC | met | r32 | 72339fe |
| views against the final database | equal | equal, insertion within 0.1 ps at every corner | r32 | 72339fe |
| M6 / M7 strap share | at most 20% / 25% of tracks | 18.7% / 21.9% | r32 own check | 72339fe |
| no shape above M7, signals on M2 to M7 | none | none | r32 own check | 72339fe |
| SLVT share | at most 32% of instances | 0.5% of logic cells | r32 own check | 72339fe |
| scan chains | 16, core chains within 5% | 16, 964 or 965 flops, 0.06% | r32 own check | 72339fe |
| unknown control outputs after reset | none | none | r32 own check | 72339fe |
| reset port to gated handshake output, SS | one core period with the output budget | 116.2 ps slack, worst (core_rst_n to host_rsp_ready); r24 139.2 ps, lower since release 1.3's patch loads the core reset synchronizer's output inverter | r32 own check | 72339fe |
| utilization of the core | 52% at the floorplan | 54.2% routed (54.7% with taps) | r32 own check | 72339fe |
| synthesized cells, NUM_QP = 32 | about 85,000 (corrected estimate), at most 150,000 | 87,719 synthesized; release 1.3 87,829 | r32 | 72339fe |

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 615d916 | r15 | SIGNOFF FAIL, also with `--release` | first hand-off; two rows stayed open, setup at SS (-6.9 ps on 7 endpoints) and clock pin slew at TT (66.7 ps against 60 ps) |
| 1.1 | 92ac380 | r16, reproduced by r17 | SIGNOFF PASS, also with `--release` | the ECO repairs to the sign-off limits only (commit cd66cd7), which took setup at SS to +12.3 ps, and a clock leaf whose registers span more than 45 um is split (commit f8e8f8f), which took clock pin slew at TT to 47.9 ps |
| 1.2 | f9c2faa | r24 | SIGNOFF PASS, also with `--release` | the same RTL, outline, floorplan, power grid, margins and limits as 1.1; scan chains stitched along the clock tree, synthesis buffers removed before global placement, the ECO on sign-off's port reference and BUFx6f leaf drivers took the hold buffers from 8,476 to 3,788, the placed instances from 97,658 to 92,845 and power at TT from 108.3 to 105.9 mW |
| 1.3 | fc14490 | r30, first r28 at commit e83dc3a | SIGNOFF PASS, also with `--release` | a READ of length 0 is answered with one empty READ response and not counted in READ_REJECTED (commit cb44554); the layout is release 1.2's with a functional ECO of 110 cells added and 2 removed, 540 nets rerouted and no start cell moved or resized, the same limits and [frozen] against release 1.2's final database |
| 1.4 | bb09701 | r32, first r31 at commit 34d07ef | SIGNOFF PASS, also with `--release` | the APB bridge takes the core reset only from its own synchronizer, and the handshake synchronizers have no reset (commit 2b201f9); the layout is release 1.3's with a functional ECO of 130 cells added and 137 removed, 563 nets rerouted and no start cell moved or resized, the same limits and [frozen] against release 1.3's final database |

The design sources of each release equal those of the commit that its run
built. These commands compare them and print nothing.

    git diff --stat 54aa0e4 92ac380 -- rtl tb macros model constraints flow scripts signoff design.json Makefile
    git diff --stat a32e034 f9c2faa -- rtl tb macros model constraints flow scripts signoff design.json Makefile
    git diff --stat 893a4e6 e83dc3a -- rtl tb macros model constraints flow scripts signoff design.json Makefile
    git diff --stat a022521 fc14490 -- rtl tb macros model constraints flow scripts signoff design.json Makefile
    git diff --stat 72339fe bb09701 -- rtl tb macros model constraints flow scripts signoff design.json Makefile

CI's side-by-side halves came after release 1.1, in commit ead1f6e, and
change no stage of the flow.

A release is rebuilt by checking out its commit and running `make signoff`
from an empty build folder. Releases 1.1 and 1.2 stay buildable from their
commits. On 12 threads r16 took 5 h 20 min, r17 2 h 45 min on a second
machine of the same kind, r24 3 h 53 min, r28, base and ECO together,
6 h 32 min with its stop left out, r30, base and ECO together with the
stages side by side, 3 h 18 min on a faster machine, and r32, release 1.4
with its two bases, 3 h 56 min on a machine a little faster than r30's. `make base` rebuilds release 1.2's final
database from commit f9c2faa alone, without views or sign-off, and took
3 h 22 min in r25 on a shared machine. r28's base equals r24's in every
stage figure, the ECO stage and the final netlist, DEF and SPEF, the second
reproduction of release 1.2. The records are runs/r15_release.rst,
runs/r16_closing.rst, runs/r17_reproduction.rst, runs/r24_release.rst,
runs/r28_release.rst, runs/r30_fresh_clone.rst, runs/r31_release.rst and
runs/r32_fresh_clone.rst.
The runs that led to release 1.2 are recorded in runs/r18_scan_order.rst to
runs/r23_leaf_drivers.rst.

## Release 1.4

Release 1.4 mends the APB bridge's handling of the core reset. In release
1.3 a core reset asserted within two apb_clk cycles of a core reset release
could leave the bridge with its request high and no access pending, and
every later access then waited without end. The bridge now takes the core
reset only from its own two-flop synchronizer, and the synchronizers of the
APB handshake have no reset, so that no asynchronously asserted reset
reaches a flop that it does not reset (specification, Clocks, modes and
resets). Its layout is release 1.3's, changed by a functional ECO, and
`make signoff` makes it in these steps.

1. `make base` extracts commit fc14490 into build/base/source and runs its
   own make to the final database, without views or sign-off. That make
   builds release 1.2's database from commit f9c2faa in build/base/base and
   patches release 1.3's RTL into it.
2. The new RTL is synthesized with the release's synthesis script.
3. `make patch` writes the netlist of the base's routed database and
   flattens it and the new synthesis. flow/patch_cones.py simulates both on
   16,384 biased patterns, finds the register inputs whose function changed,
   and rebuilds each from logic that the base already computes and the new
   synthesis's cells, as the old function combined with one node by one gate
   where that is smaller. Each reuse of a base node and each such combination
   is proved by SAT (yosys `sat`) over the registers and ports, and one that
   is refuted is banned and the selection made again. A register whose
   asynchronous clear the new RTL dropped keeps its cell, and its clear pin is
   tied high from the tie cell on its set pin. flow/patch.tcl applies the
   edits to the base's routed database, removes the cells left without loads,
   places the new cells beside their loads with every other cell locked, and
   reroutes the nets that it touched and those whose stored wire is cut on a
   pin.
4. The ECO stage, the finishing stage, the views, the sign-off command with
   its [frozen] table against the base's final database, and the own checks
   run as for release 1.3.

Every script of the earlier releases' ECOs still runs in this build. Release
1.3's patch runs from its own commit fc14490 inside `make base`, and release
1.2's ECO stage from commit f9c2faa inside that, so none is kept outside the
build.

| item | state |
|---|---|
| RTL change | commit 2b201f9, listed in the specification's RTL changes after the freeze |
| bench on the RTL | 12 runs pass, with the test reset_after_release, which asserts a second core reset in each of the first apb_clk cycles after a release with an access in flight; mutants 29 of 30 and 20 of 20; lines 99.803%, branches 99.527% |
| proofs | `make reset-split-proof` proves that every APB access ends with each flop free to take either value of a changing input, and finds the hang on release 1.3's bridge; `make reset-domains` finds no flop that an asynchronously asserting reset reaches without resetting it, and names release 1.3's bridge and register block |
| reference model | the workload and zero-length transcripts match (320 and 1,155 packets) |
| base | release 1.3's final database rebuilt from commit fc14490 in r31 and r32; its patch list equals r28's byte for byte in both, and in r31 its final database gave r30's setup and hold slack at sign-off (+9.637 / +3.855 ps) |
| patch | 60 register inputs, 101 cells added, 137 removed, 508 nets rerouted, 0 router markers |
| ECO stage | 29 cells added, 26 of them buffers on the 9 nets whose slew it repaired and 3 hold buffers, none resized or moved; register cells are left out of its choices on a patched database |
| first run | r31 (runs/r31_release.rst), in four passes in one build folder after three faults of the patch and ECO stages, which commits 1c13a48, 031b036 and 34d07ef mend |
| release run | r32 (runs/r32_fresh_clone.rst), one `make signoff` from a fresh clone of commit 72339fe in 3 h 56 min: SIGNOFF PASS with the same limits and [frozen], 130 cells added, 137 removed, 0 resized, 0 moved, 563 nets rerouted; setup at SS +9.70 ps, hold at FF +4.39 ps; `--release` PASS; every sign-off figure, own check line and the layout picture equal r31's |

## Release 1.3

Release 1.3 changes the function once: a READ request of length 0 is
accepted whatever its R_Key, address, QP binding, offset, repeat bit and
burst account, and is answered in its QP's order with one READ response
with no data. Its layout is release 1.2's, changed by a functional ECO, and
`make signoff` makes it in these steps.

1. `make base` extracts commit f9c2faa into build/base/source and runs its
   own flow to the final database, without views or sign-off.
2. The new RTL is synthesized with the release's synthesis script.
3. `make patch` flattens both syntheses. flow/patch_cones.py simulates them
   on 16,384 biased patterns, finds the register inputs whose function
   changed, and rebuilds each from logic that the base already computes and
   the new synthesis's cells, as the old function combined with one node by
   one gate where that is smaller. Each reuse of a base node and each such
   combination is proved by SAT (yosys `sat`) over the registers and ports,
   and one that is refuted is banned and the selection made again.
   flow/patch.tcl applies the edits to the base's routed database, removes
   the cells left without loads, places the new cells beside their loads
   with every other cell locked, and reroutes the nets that it touched and
   those whose stored wire is cut on a pin. The detailed router's repair
   also changes the wires of some nets near them (227 in r28, 46 of them
   clock nets, found by `make patch-loads`).
4. The ECO stage, the finishing stage, the views, the sign-off command with
   its [frozen] table against the base's final database, and the own checks
   run as for release 1.2.

| item | state |
|---|---|
| RTL change | commit cb44554, listed in the specification's RTL changes after the freeze |
| bench on the RTL | 12 runs pass, with the five zero_length tests; mutants 28 of 30 and 20 of 20; lines 99.804%, branches 99.529% (`make function`) |
| old RTL against the new tests | each zero_length test fails on release 1.2's key check and framer |
| reference model | the workload and zero-length transcripts match (320 and 1,155 packets) |
| base | r25 reproduces r24 exactly (runs/r25_base_reproduction.rst) |
| patch on a copy of r24's database | run r26 (runs/r26_patch.rst): 8 register inputs, 110 cells added, 2 removed, 464 nets rerouted, 0 router markers; the ECO stage stopped with EST-0104 |
| ECO stage, sign-off on the copy | run r27 (runs/r27_patch_signoff.rst): the fillers are removed before the parasitics estimate (commit a716abe), and the patch proves its reuses by SAT (commit d1a142c); SIGNOFF PASS, [frozen] 110 cells added, 2 removed, 0 resized, 0 moved, 540 nets rerouted; setup at SS +9.64 ps, hold at FF +3.86 ps |
| base in the release run | r28's base equals r24's (`make base-compare`); r30's base was not compared file by file, and its patch, ECO stage and sign-off lines equal r28's |
| stages side by side | run r29 (runs/r29_schedule.rst) on a copy of r28's routed base: results equal r28's, 2 h 36 min after the base's ECO stage against 3 h 16 min |
| release run | r30 (runs/r30_fresh_clone.rst), one command from a fresh clone: SIGNOFF PASS, `--release` PASS; r28 (runs/r28_release.rst) first |

The targets of release 1.3 against release 1.2 are these, from r28 unless
another run is named.

| figure | release 1.2 (r24) | release 1.3 (r28) |
|---|---|---|
| READ of length 0 | NAK, counted in READ_REJECTED | one empty READ response, not counted |
| cells added and removed by the patch | none | 110 added (95 for the framer's phase, 12 for the frame entries, 3 for the key check, 6 of them fanout buffers) and 2 removed; the timing ECO added none |
| [frozen]: cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted | none | 110, 2, 0, 0, 540 |
| ports, pins, pin order, outline, placement, clock tree | | kept, by [frozen] against release 1.2's final database, with the 2 removed cells excepted |
| sign-off | SIGNOFF PASS, func and shift, SS/TT/FF | SIGNOFF PASS with the same limits and [frozen]; `--release` PASS |
| setup SS / hold FF | +9.8 / +3.9 ps | +9.6 / +3.9 ps (+9.64 / +3.86); on the flow's extraction the worst setup endpoint is r24's, 0.15 ps lower |
| endpoints moved by more than 2 ps | | 684 of 90,756 endpoint checks; 594 on paths through a new cell or rerouted net, 90 untouched, each named with its cause in runs/r28_release/moves.txt |
| bench | 12 runs pass | 12 runs pass on the RTL and on both netlists (24 of 24 gatesim runs) |
| mutants, coverage | 28 of 30, 20 of 20; 99.8% / 99.5% | 28 of 30, 20 of 20; 99.8% / 99.5% |
| base reproduction | built once | r25 and r28 equal r24 |
| `make signoff`, fresh clone, 12 threads | 3 h 53 min | 3 h 18 min in r30, one command, on a machine that ran the base's stages in 5,182 s where r25 took 9,103 s; on r24's and r28's machines the measured parts sum to 5 h 13 min and 5 h 51 min; r28 took 6 h 32 min with its stop left out |
| CI on a fresh clone | 1,537 s | 911 s for commit ddfd466 on r30's machine, where release 1.2's commit 6371db0 took 1,033 s; 2,198 s for commit bb65ffd on an earlier machine; each with an empty HOME and nothing else running |

## Open items

Release 1.4 has no open sign-off row, and signoff/pending is empty. What
stays open or unchecked is listed here.

- In r32 the lock check was not applicable inside `make signoff`, because
  the fresh clone stood where the sign-off command found no original of the
  locked limits to compare. The release check on r32's results compared
  them and passed.
- `make patch-moves` and `make patch-loads` were not run for release 1.4,
  so the endpoints that moved between releases 1.3 and 1.4 are not listed.
- Release 1.3's final database as rebuilt in r31 and r32 was compared with
  r30's only through its patch list and, in r31, its sign-off slack
  figures, not file by file. r32's final GDS, DEF, SPEF and views were not
  compared file by file with r31's.

- r30's results were compared with r28's through r28's excerpts under
  runs/ and runs/signoff.csv, since r28's build folder was no longer at
  hand. The patch's list, every sign-off line but for its seconds, every own
  check line, the 15 recorded figures, the layout picture and the reports
  of `make patch-moves` and `make patch-loads` are equal. r30's final GDS,
  DEF, SPEF and views were not compared file by file with r28's, nor its
  base with r24's.
- `make signoff` met its aim of 6 h in r30 (3 h 18 min) and for release 1.4
  in r32 (3 h 56 min), on machines that run the flow about twice as fast as
  those of r24, r28 and r31. On those machines its time is a sum of measured
  parts (5 h 13 min with r24's base, 5 h 51 min with r28's for release 1.3,
  about 6 h 40 min in r31 for release 1.4, over the aim) and was not run as
  one command.
- 90 endpoint checks whose paths the patch touched neither before nor after
  moved by more than 2 ps in r27 and r28, the largest by +18.9 and -11.3 ps,
  all with more than 79 ps of slack left. `make patch-loads` traced their
  load changes on r28. 19 of the 24 nets keep their routes and gained or
  lost coupling to a rerouted neighbour, and 5 were rerouted by the detailed
  router's repair without being listed, as were 222 other nets, 46 of them
  clock nets. The clock nets' part in the launch clock's 1 ps was not timed
  net by net, and whether the density fill enters the extraction was not
  checked (runs/r28_release.rst).
- flow/patch_cones.py finds the changed register inputs by simulation. A
  changed input that the patterns do not reach would be left unpatched, and
  only sign-off's equiv check of the final netlist against the new synthesis
  would find it. The nodes that it reuses and its rectifications are proved.
- In r32 the core_clk port registers lie 31.6 ps from the mean arrival at
  SS, within sign-off's 55.6 ps and 1.6 ps over the plan's 30 ps (r16
  24.9 ps, r20 35.8 ps, r24 and r28 31.0 ps).
- Setup at SS has 9.7 ps of margin in r32, 0.1 ps less than in release 1.2
  and 2.6 ps less than in release 1.1.
- Hold at FF has 4.4 ps of margin inside the block (r32). Hold at the chip's
  top, with the block's views or flat, was not analysed.
- The BUFx6f leaf drivers cost 583 hold buffers at the tree stage, because
  their registers see the clock earlier than those of the wide leaves, which
  keep the BUFx12 (runs/r23_leaf_drivers.rst). That cost was not recovered,
  the cause was reasoned from the buffers' input capacitance and not measured
  level by level, and the BUFx4 was not run through the flow.
- Release 1.2's final database was rebuilt from its commit by r25 and by
  r28 (`make base`), and its stage figures, ECO stage and final netlist, DEF
  and SPEF equal r24's (runs/r25_base_reproduction.rst). The views, the
  sign-off command and the own checks were not run again on it.
- The walk's order of leaves was not optimised, and 1,420 scan links still
  join two clock leaves.
- The locked [power] macro_mw values are added by signoff to the macros'
  own Liberty power, so the static drop analysis takes 81.8 mW of macro power
  where the requirement takes 34 mW for the macros in all. The analysis is
  therefore the harder case, and r32 passes under it.
- Mutant 11 arms the register side before its synchronizer has refilled,
  which shows only with a core reset shorter than the specified 80 ns minimum.
  No test from the specification kills it.
- `make reset-split-proof` lets every flop of the APB bridge, the register
  block and the reset synchronizers take either value of an input that
  changed in the global step before its edge, and proves by PDR that every
  APB access ends within 11 apb_clk edges, that a core reset ends an access
  in progress within 5, that an access set up in a core reset is refused, and
  that a write ending without error sets QP_CONFIG[0]'s enable bit. Its
  model runs core_clk 2 to 3.5 times as fast as apb_clk, against 9 times in
  the clock plan, with NUM_QP = 2. The block needs the faster core_clk,
  because after a core reset the core side must arm before the bridge's
  first request crosses, and with clocks of equal speed an access can hang.
  The model does not check read data, the absence of effect of a refused
  access, or the APB reset's rules. A metastable flop settles within one
  global step.
- The bridge's core reset synchronizer feeds its first stage to logic, for
  the release, which rises on an apb_clk edge. On an assertion within two
  cycles of a release that stage can go metastable, and it then has one
  apb_clk period, less its load path, to settle. The resolution time was not
  computed for the kit's flop.
- The interface's bounds on when an event is counted and when a retired task
  is free were derived from the RTL and not measured in the bench.
- In each of the walker's four end-offset subtractions the five carry steps
  of bit 31 feed nothing, since the difference uses the carries into bits 0
  to 30 only. Synthesis keeps them as modules, and a mutant in them cannot be
  caught.
- The stage-4 account forwarding is never reached by a READ, because two
  READs always issue at least two cycles apart in the key check.
  `make forwarding-proof` proves it.
- The rtl check proves all but two compare points, u_key_check.header_qp[5]
  and [6], which pass 20,000 random cycles.
- CI meets its aim of 20 minutes only on the machines of r30 and r32. On
  r30's it took 911 s (15 min) for commit ddfd466 and 1,033 s for release
  1.2's commit 6371db0, and on r32's 841 s (14 min) for commit 72339fe,
  whose source half holds the reset proofs. On the earlier machines it took 1,537 s (26 min) for commit
  6371db0 and 2,198 s (37 min) for commit bb65ffd, idle and with an empty
  HOME. The flow half alone sets that time, and global placement is its
  largest part. Release 1.3's netlist takes 15 routability iterations there
  where release 1.2's takes 11, which the 12 threads of commit 94e7751 more
  than made up for on r30's machine (placement to the end of global
  placement 437 s against 514 s). CI of a release
  1.3 commit was not timed on the earlier machines with these threads.

## Tools

The project needs the machine's installed `signoff` command, which is the
sign-off of this block, and OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`), KLayout with its Python module, Verilator, Icarus Verilog,
SymbiYosys with Yices, Python 3 and the ASAP7 platform of the flow. `make model`
also needs rumur (Debian package `rumur`), which it does not install. Only
SIGNOFF PASS from `signoff run signoff/iwe.toml` signs the block off.

## Use

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`. CI runs two halves side by side, each on a pinned thread count of
its own, and fails if either half fails. The source half, on 8 threads, runs
the lock, design, bench, coverage and mutants checks, the reference model on
the transcripts of the workload run and of the run with the READs of length 0,
the forwarding proof and the reset split proof, each with its false claim,
and the reset domain check with its expected failure on release 1.3's
bridge. The flow half, on 12 threads, runs
synthesis, the floorplan and global placement, then the early sign-off run
and the floorplan check (with its expected failure on a broken copy) side
by side on the globally placed database. Synthesis runs on one thread. The
source half outlasts it, so the source half's last checks, the reset split
proof's three solver tasks among them, run beside the flow half's floorplan
and the start of global placement on 12 threads. Before legalization the
floorplan check does not judge the macro halos, and says so.

`bash .ci/run` was timed on fresh clones with an empty build folder and an
empty HOME. Other runs shared the machine at the first two timings, with a
load average of 7 to 11 on its 15 cores, and nothing else ran at the third.
The next two were timed one after the other on the machine of run r30,
which runs the flow about twice as fast, with nothing else running. Commit
6371db0 is release 1.2's, with the flow half on 6 threads, and commit
ddfd466 has the flow half on 12 threads. Commit 72339fe, whose source half
holds the reset split proof and the reset domain check, was timed alone on
the machine of run r32 (runs/r32_fresh_clone.rst). The parts leave out the
3 s in which `.ci/run` checks its packages. The flow half sets the time, and global placement
is the largest part of it. Commit e9e5f43 removes synthesis's buffers ahead
of global placement (runs/r19_placement_buffers.rst), which took 8 minutes
off it.

| part, in seconds | commit ead1f6e | commit e9e5f43 | commit e20cc7c, alone | commit 6371db0, r30's machine | commit ddfd466, r30's machine | commit 72339fe, r32's machine |
|---|---|---|---|---|---|---|
| source half, all of it | 260 | 282 | 271 | 178 | 190 | 337 |
| source half: the reset split proof | | | | | | 148 |
| source half: its broken case and the reset domain check with its broken case | | | | | | 25 |
| flow half: platform and synthesis | 430 | 523 | 521 | 273 | 254 | 211 |
| flow half: floorplan | 169 | 232 | 234 | 129 | 122 | 108 |
| flow half: placement to the end of global placement | 1,435 | 977 | 936 | 514 | 437 | 443 |
| flow half: floorplan check, its broken copy and the early run | 125 | 137 | 175 | 114 | 95 | 76 |
| CI in all, the halves side by side | 2,171 | 1,869 | 1,866 | 1,033 | 911 | 841 |

The whole block is built and judged with `make signoff` from a checkout with
an empty build folder. The flow and the sign-off command run on 12 threads.
Stages that do not depend on each other run side by side, at most three at a
time. The base's flow runs beside the new synthesis, the base's finishing
stage beside the patch, and the views' timing sessions beside each other. The
own checks that do not read the sign-off command's results run two at a time
beside that command, and `layout-ir-record` and `layout-checks-bad`, which
read its IR results, run after it.

| command | what it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL; a run may name several tests, as `+test=read_hazards,forwarding` does |
| `make forwarding-proof` | the k-induction proof that no READ meets the stage-4 account forwarding, and `forwarding-proof-bad`, its false stage-5 claim |
| `make reset-split-proof` | the proof by PDR that every APB access ends, and three claims on the core reset, with every flop of the bridge, the register block and the reset synchronizers free to take either value of an input that changed just before its edge; `reset-split-proof-bad` finds the access that never ends on release 1.3's bridge |
| `make reset-domains` | lists every flop or macro input that an asynchronously asserting reset reaches through logic without resetting it, and fails if there is one; `reset-domains-bad` must name release 1.3's bridge and register block |
| `make model` | the two Murphi models, each under five minutes |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each saved as a database under build/iwe; a stage reruns when the content of its inputs changes. From release 1.3, `route` is the patch on the base, the previous release's database, and `patch=0` routes the new synthesis through the whole flow instead |
| `make base` | release 1.3's final database, built from commit fc14490 in build/base on 12 threads, whose own make builds release 1.2's database from commit f9c2faa in build/base/base first |
| `make base-compare reference=FOLDER` | the base's stage figures, ECO stage and final netlist, DEF and SPEF against those of another build of the same release |
| `make patch` | the functional ECO on the base's routed database, with its list of patched register inputs, new and removed cells under build/iwe/patch and its rerouted nets in build/iwe/reports/patch_rerouted.txt |
| `make patch-moves` | every endpoint's worst setup slack at SS and hold slack at FF on the base's and the patched final database, with the paths of those that moved by more than 2 ps, in build/iwe/patch/moves/report.txt |
| `make patch-loads` | after `make patch-moves`, the load changes on the untouched endpoints' paths by ground and neighbour, and every net whose wires differ between the two final DEFs, in build/iwe/patch/moves/loads.txt |
| `make views` | the hand-off views under build/views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC) and their check against the final database |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/iwe.toml` and the own checks; from a fresh clone on 12 threads, 5 h 20 min in r16, 2 h 45 min in r17 on a second machine, 4 h 41 min in r20, 3 h 53 min in r24, 6 h 32 min in r28 with the base, on a shared machine, 3 h 18 min in r30 with the base and the stages side by side, on a faster machine, and 3 h 56 min in r32 for release 1.4 with its two bases |
| `make hold-buffers` | the hold buffers of the tree, global route and final databases by the sink that each delays, and the scan links that carry them |
| `make hold-study` | adds FF hold slack with and without the hold buffers, and the placement estimate against extraction, in build/hold/report.txt |
| `make own-checks` | the own checks on the final database, each with its broken-input case |
| `make check-floorplan` | the placed design against the floorplan and scan targets, among them the register files on the bump columns and a gap of 2 um between every pair of macros |
| `make early` | `signoff run --early` on the placed database |

The own checks cover what the sign-off command does not measure.

| target | check |
|---|---|
| `scan-shift` | traces the 16 chains in the final netlist, checks their clocks, balance and ends, and shifts a random sequence through every chain in Verilator |
| `four-state` | resets the final netlist in Icarus from an unknown state and fails on any unknown control output |
| `layout-vt-mix` | SLVT share of the logic cells, at most 32% |
| `layout-straps` | share of the M6 and M7 tracks under the power straps, at most 20% and 25% |
| `layout-gds-layers` | no shape above M7 in the GDS |
| `layout-signal-layers` | signal wires only on M2 to M7 |
| `layout-utilization` | utilization of the core, a record |
| `layout-ir-record` | where the sign-off run's worst static drop lies on each rail |
| `reset-paths` | each reset port to its gated handshake outputs, through the reset synchronizer's clear, within one core period at SS and FF |
| `views-bad` | the views check on an abstract with one pin moved and on a slow model 5 ps late, each of which must fail |

The registers on port paths, their skew and the clock insertion are judged
by the sign-off command's clocks check, which gives port_skew_ns and
clock_latency_ns, so no own script repeats it. The constraints set no
clock-path transition limit, so there is no own clock-slew script; the
sign-off command's clocks check holds the clock pins to 60 ps at the typical
corner.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog of the block, one module per file |
| macros/ | the project's simulation models of the four SRAM macros |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the Murphi models |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the stack-trimming script, the flow settings by stage, its hooks, the base build, the functional patch, the ECO stage and the views |
| scripts/ | the project's own checks, the layout picture, the hold buffer study and the build comparison |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and a record of each deciding run |
| tests/cases/ | inputs that the project's own checks use, broken copies among them |
| tests/formal/ | the forwarding proof's claims and its free-data RAM model, and the reset split model with its metastability pass |
