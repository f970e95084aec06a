# Arklow-IWE

The iSER initiator write engine (`iwe`) of a dual-port 200 GbE RDMA storage
adapter, one engine per port. For each SCSI write it allocates a task, binds
the task's initiator task tag to a memory key over the host buffer, sends the
SCSI Command PDU with immediate data and the unsolicited Data-Out PDUs, then
serves the target's RDMA READ requests from host memory at the path MTU, in
request order per queue pair, until the SCSI Response retires the task. It is
one flat hard block on ASAP7 with the metal stack trimmed to M1 through M7,
with a 900 MHz core clock, a 100 MHz APB register clock and 13 SRAM macros.

![Routed iwe, run r10 (macros grey with their pin edge red, M7 straps green, cells blue, placement blockages yellow, pins magenta)](runs/r10_signoff/routed.png)

The block is not signed off. One `make signoff` from a clean checkout (run
r10) builds the flow from the RTL to GDS and the hand-off views, runs the
sign-off command on both modes at SS, TT and FF, and runs the project's own
checks. The misses that remain stand in signoff/pending, each with its
figure.

The RTL is frozen at commit 0a33467 with a die of 291.6 um by 146.88 um
(42,830 um²). A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Sign-off figures come from run r10, `make signoff` on a clean checkout of
commit bcf1ad1, whose RTL is that of commit 0a33467. The reset-path figures
come from `make reset-paths` on the r10 layout.

| target | limit | measured | run |
|---|---|---|---|
| sustained transmit rate (bench_tx_gbps) | at least 225 Gb/s | 230.4 Gb/s | r10 |
| READ request to host read request (bench_read_latency_cycles) | at most 10 cycles | 9 cycles | r10 |
| bench runs on the RTL, synthesized and final netlists | all pass | 16 of 16, gatesim 24 of 24 | r10 |
| coverage of lines and branches | 90% | 99.8%, 99.5% | r10 |
| mutants caught (general, control) | 85%, 70% | 86.7% (26 of 30), 100% | r10 |
| setup WNS, func, SS / TT / FF | met | -5.4 / +148.7 / +198.7 ps | r10 |
| hold WNS, both modes, SS / TT / FF | met | +1.6 / +3.3 / -2.5 ps | r10 |
| core_clk port registers to the mean arrival, func, SS | 30 ps (plan), 55.6 ps (sign-off) | 20.4 ps | r10 |
| clock pin slew at TT | at most 60 ps | 54.9 ps | r10 |
| reset port to gated handshake output, SS | one core period with the output budget | 133.6 ps slack, worst | r10 own check |
| static IR drop, VDD / VSS | at most 3% | 5.07% / 6.48% | r10 |
| power at TT, the workload | a record | 108.1 mW, of which 81.8 mW macros | r10 |
| DRC, LVS | clean | pass (DRC on 90 of 450 windows) | r10 |
| router markers | none | 1 | r10 |
| RTL against the final netlist (rtl check) | proved | 2,072 of 14,924 registers differ | r10 |
| RTL against the synthesized netlist, arrays mapped first | proved | 14,519 of 14,521 proved, 2 on random runs | r11 |
| slew and capacitance | within Liberty | 50 slew misses at FF, 5 at TT, none at SS | r10 |
| M6 / M7 strap share | at most 20% / 25% of tracks | 18.7% / 21.9% | r10 own check |
| no shape above M7, signals on M2 to M7 | none | none | r10 own check |
| SLVT share | at most 32% of instances | 0.3% of logic cells | r10 own check |
| scan chains | 16, core chains within 5% | 16, 961 or 962 flops, 0.06% | r10 own check |
| unknown control outputs after reset | none | none | r10 own check |
| utilization of the core | 52% at the floorplan | 54.4% routed | r10 own check |
| instances, NUM_QP = 32 | about 50,000 (estimate) | 84,396 synthesized, 92,892 placed | r10 |

Figures that rest on the macros' typical-only views are estimates.

## Open items

Every miss of r10 stands in signoff/pending with its figure.

- Static IR drop is 5.1% on VDD and 6.5% on VSS against 3%, with a median
  of about 9 mV (1.3%). The worst drops lie at the four staging register
  files, which sit together near the south edge, and at the read queues in
  the north-east corner, far from a bump of the ground net. Each needs its
  current carried sideways on M6, the one horizontal strap layer, which the
  20% share limits. The analysis takes 108 mW, and 82 mW of it is macro
  power: signoff adds the locked macro_mw values (34 mW in all, the
  requirement's figures) to the macros' own Liberty power (48 mW), while the
  requirement takes 34 mW for the macros in all (runs/r12_ir_grid.rst). The
  next steps are floorplan changes, spreading the staging files and moving
  the read queues off the corner.
- The rtl check finds 2,072 registers whose next state differs from the RTL.
  Synthesis renumbers the bits of the header array and widens the read
  responder's list arrays, so those flops carry other RTL bits' names
  (runs/r11_synth_names.rst). Mapping the arrays before synthesis proves the
  synthesized netlist. That change is not yet in the flow and needs a full
  run.
- Setup misses by 5.4 ps at SS on three paths from a segment bank's read data
  to the walker's compare-and-select stage, which has had no margin since the
  first placement. Hold misses by 2.5 ps at FF on one SRAM write-data pin.
- 50 pins at FF and 5 at TT exceed the 320 ps slew limit, all on one net that
  a BUFx24 drives to 126 loads.
- No ECO stage exists yet. The last timing and slew misses above are what it
  would repair on the routed database.
- One M4 spacing marker stays between the wire to u_key_table_0's rd_out[0]
  and u_key_table_1, because the two key tables abut and that pin lies
  0.048 um above their shared edge. It needs a gap between them.
- The block is about 1.9 times the planned instance count, with NUM_QP at its
  lowest accepted value of 32 (runs/r02_synth_qp32.rst).
- The mutants check passes at exactly its bar (26 of 30). Of the four
  survivors, three change the bridge's and the registers' behaviour only
  inside a reset shorter than the specified minimum or where the interface
  allows either outcome (an access in flight at a core reset may end with an
  error or complete), and one delays the walker by a cycle only while it is
  busy, which no rate or latency target covers. No test from the
  specification kills them.
- CI takes about 52 minutes on this machine, against the aim of 20, most of
  it in timing-driven global placement. A whole `make signoff` takes about
  4 h 27 min, of which detailed routing is 1 h 38 min.
- The stage-4 account forwarding is reached only after a READ waited on the
  task context port, which no bench run forces. The check pipeline model
  covers it.

## Tools

The project needs the machine's installed `signoff` command, which is the
sign-off of this block, and OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`), KLayout with its Python module, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform of the flow. `make model` also needs rumur
(Debian package `rumur`), which it does not install. Only SIGNOFF PASS from
`signoff run signoff/iwe.toml` signs the block off.

## Use

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the lock, design, bench, coverage and mutants checks, the
reference model on the workload run's transcript, the flow through
placement, the early sign-off run on the placed database and the floorplan
check (with its expected failure on a broken copy).

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs on the RTL |
| `make model` | the two Murphi models, each under five minutes |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each saved as a database under build/iwe; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views under build/views: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/iwe.toml` and the own checks; about 4 h 27 min from a clean checkout on eight threads (r10) |
| `make own-checks` | the own checks on the final database, each with its broken-input case |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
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
