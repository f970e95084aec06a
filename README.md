# Arklow-IWE

The iSER initiator write engine (`iwe`) of a dual-port 200 GbE RDMA storage
adapter, one engine per port. For each SCSI write it allocates a task, binds
the task's initiator task tag to a memory key over the host buffer, sends the
SCSI Command PDU with immediate data and the unsolicited Data-Out PDUs, then
serves the target's RDMA READ requests from host memory at the path MTU, in
request order per queue pair, until the SCSI Response retires the task. It is
one flat hard block on ASAP7 with the metal stack trimmed to M1 through M7,
with a 900 MHz core clock, a 100 MHz APB register clock and 13 SRAM macros.

![Routed iwe, run r13 (macros grey with their pin edge red, M7 straps green, cells blue, placement blockages yellow, pins magenta)](runs/r13_full/routed.png)

The block is not signed off. Run r13 built the flow from the RTL to GDS and
the hand-off views, ran the sign-off command on both modes at SS, TT and FF,
and ran the project's own checks. Three misses remain, each in
signoff/pending with its figure: setup at SS in the segment walker's select
stage, hold at FF on SRAM write-data pins, and the clock pin slew at TT on one
gated-clock leaf. The ECO stage that repairs the routed database ran once on
a copy of r13's database (runs/r14_eco.rst) and is now a stage of the flow
between detailed routing and finishing, but no `make signoff` has yet run
with it.

The RTL was frozen at commit 0a33467 with a die of 291.6 um by 146.88 um
(42,830 um²). A later RTL change needs a reason from a report, a review or a
failing test. Two have been made, both for the setup miss in the walker's
select stage: the segment banks hold end offsets in place of lengths
(commit 84c2f41, after r10), and the later segments' lengths come from
registers a cycle after the select (commit 993a348, after r13).

## Targets and results

Sign-off figures come from run r13, the flow at commit 4475da5 (RTL of
commit 84c2f41) and `make signoff` at commit 3610568, in a working build
folder rather than a clean checkout. Own-check figures come from the same
run.

| target | limit | measured | run |
|---|---|---|---|
| sustained transmit rate (bench_tx_gbps) | at least 225 Gb/s | 230.4 Gb/s | r13 |
| READ request to host read request (bench_read_latency_cycles) | at most 10 cycles | 9 cycles | r13 |
| bench runs on the RTL, synthesized and final netlists | all pass | 16 of 16, gatesim 24 of 24 | r13 |
| coverage of lines and branches | 90% | 99.8%, 99.5% | r13 |
| mutants caught (general, control) | 85%, 70% | 93.3% (28 of 30), 100% | r13 |
| stage-4 account forwarding serves no READ | proved | proved by k-induction, the false stage-5 claim fails | `make forwarding-proof` |
| setup WNS, func, SS / TT / FF | met | -18.5 / +185.7 / +248.8 ps | r13 |
| hold WNS, both modes, SS / TT / FF | met | +18.4 / +11.3 / -4.5 ps | r13 |
| core_clk port registers to the mean arrival, func, SS | 30 ps (plan), 55.6 ps (sign-off) | 23.7 ps | r13 |
| clock pin slew at TT | at most 60 ps | 63.1 ps | r13 |
| reset port to gated handshake output, SS | one core period with the output budget | 156.4 ps slack, worst | r13 own check |
| static IR drop, VDD / VSS | at most 3% | 2.68% / 2.29% | r13 |
| power at TT, the workload | a record | 108.2 mW, of which 81.8 mW macros | r13 |
| DRC, LVS | clean | pass (DRC on 90 of 450 windows) | r13 |
| router markers | none | 0 | r13 |
| RTL against the final netlist (rtl check) | proved | 45,655 of 45,657 points proved, 2 pass 20,000 random cycles | r13 |
| slew and capacitance | within Liberty | met | r13 |
| M6 / M7 strap share | at most 20% / 25% of tracks | 18.7% / 21.9% | r13 own check |
| no shape above M7, signals on M2 to M7 | none | none | r13 own check |
| SLVT share | at most 32% of instances | 1.1% of logic cells | r13 own check |
| scan chains | 16, core chains within 5% | 16, 958 or 959 flops, 0.08% | r13 own check |
| unknown control outputs after reset | none | none | r13 own check |
| utilization of the core | 52% at the floorplan | 54.7% routed | r13 own check |
| synthesized cells, NUM_QP = 32 | about 85,000 (corrected estimate), at most 150,000 | 84,975 synthesized, 95,260 placed | r13 |

Figures that rest on the macros' typical-only views are estimates.

## Open items

Every miss of r13 stands in signoff/pending with its figure.

- Setup misses by 18.5 ps at SS on 25 endpoints, from a segment bank's read
  data to u_seg_walker.walk_segment_left (r10: 5.4 ps on 3). The binding
  path is the compare of the packet's offset with a segment's start offset,
  which synthesis maps as a ripple of 14 MAJx2 cells, and placement put that
  compare 40 um south of the banks' read pins. The end-offset change removed
  a three-operand sum that was not the binding path. Commit 993a348 takes
  the later segments' lengths from registers one cycle after the select,
  which removes a subtraction that the change had put behind the bank read.
  It passed the bench but has not run through the flow (runs/r13_full.rst).
  The ECO stage cannot repair this stage (runs/r14_eco.rst).
- Hold misses by 4.5 ps at FF on 18 SRAM write-data pins fed from the
  intake. The flow's last hold repair runs at global routing on estimated
  parasitics. On a copy of r13's database one round of the ECO stage took
  hold to -2.2 ps and setup to -14.2 ps, re-extracted, with no router
  marker (runs/r14_eco.rst). After the reroute the worst write-data pin read
  5.3 ps less than the repair had judged, so one round does not close hold. Sign-off
  has not been run on an ECO result.
- Four clock pins of one gated-clock leaf in the read responder reach 63.1 ps
  of slew at TT against 60 ps. Their BUFx12 drives 19 sinks spread over
  28 um by 21 um south of the READ queue's new column. r10 had 54.9 ps.
- The locked [power] macro_mw values are added by signoff to the macros'
  own Liberty power, so the static drop analysis takes 81.8 mW of macro power
  where the requirement takes 34 mW for the macros in all. The analysis is
  therefore the harder case, and r13 passes under it.
- The mutants check catches 28 of 30. Mutant 11 arms the register side before
  its synchronizer has refilled, which shows only with a core reset shorter
  than the specified 80 ns minimum. Mutant 19 leaves the bridge's core-reset
  synchronizer output without reset, which a two-copy k-induction of the
  bridge proves equivalent, because the bridge's reset always spans two
  apb_clk edges. No test from the specification kills either.
- The stage-4 account forwarding is never reached by a READ, because two
  READs always issue at least two cycles apart in the key check.
  `make forwarding-proof` proves it, and test=forwarding forces the wait
  that was thought to reach it. Branch coverage counted that branch as hit
  only because its condition does not test that stage 3 holds a READ.
- CI now stops at global placement. Its time on a fresh clone has not been
  measured since the change; r10's CI, which ran the whole placement, took
  about 52 minutes. A whole `make signoff` takes about four and a half hours.

## Tools

The project needs the machine's installed `signoff` command, which is the
sign-off of this block, and OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`), KLayout with its Python module, Verilator, Icarus Verilog,
SymbiYosys with Yices, Python 3 and the ASAP7 platform of the flow. `make model` also needs rumur
(Debian package `rumur`), which it does not install. Only SIGNOFF PASS from
`signoff run signoff/iwe.toml` signs the block off.

## Use

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, design, bench, coverage and mutants checks, the
reference model on the workload run's transcript, the forwarding proof with
its false claim, the flow through global placement, and the early sign-off
run and the floorplan check (with its expected failure on a broken copy) on
the globally placed database. Before legalization the floorplan check does
not judge the macro halos, and says so.

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs on the RTL; a run may name several tests, as `+test=read_hazards,forwarding` does |
| `make forwarding-proof` | the k-induction proof that no READ meets the stage-4 account forwarding, and `forwarding-proof-bad`, its false stage-5 claim |
| `make model` | the two Murphi models, each under five minutes |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each saved as a database under build/iwe; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views under build/views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/iwe.toml` and the own checks; about 4 h 27 min from a clean checkout on eight threads (r10) |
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
| flow/ | the stack-trimming script, the flow settings by stage, its hooks and the views |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and a record of each deciding run |
| tests/cases/ | inputs that the project's own checks use, broken copies among them |
| tests/formal/ | the forwarding proof's claims and its free-data RAM model |
