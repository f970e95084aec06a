r17: release 1.1 reproduced on a second machine
================================================

r17 is ``make signoff`` from a fresh clone of commit e13ebe4 with an empty
build folder, on 12 threads, on a second machine of the same kind as r16's.
Commit e13ebe4 has the same design sources as 54aa0e4, the commit of r16, and
differs from it only in the README, the documents and the run records. The
clone was built as a new user would build it, with no other preparation. The
run ended with exit status 0 after 2 h 45 min of wall time, against 5 h 20 min
for r16 on the first machine. The difference comes with the machine, and the
flow and its settings are the same.

.. code-block:: text

   worst slack max 12.35
   worst slack min 2.90
   eco: 37 new, 0 resized and 0 moved cells
   eco: 421 nets to reroute, 347 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   figures: bench_tx_gbps=230.4 bench_read_latency_cycles=9 synth_cells=87772 die_area_um2=42830 core_area_um2=41888 cell_area_um2=13229 wire_length_um=7.5701e+05 power_mw=108.31 period_ns=1.111 setup_slack_ns=0.012345 hold_slack_ns=0.002903 timed_endpoints=76187 exceptions=17 excepted_endpoints=33738 max_delays_ns=11.111
   SIGNOFF PASS iwe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal r16's. The tree stage inserted 7,801 hold buffers, as in
r16, and the ECO the same 37. The lock check had nothing to judge, because
that clone had no locked limits beside it. The record check passed on the
runs/signoff.csv that r16 recorded, with 17 of 17 figures within their
bounds.

Every own check passed, and every broken input failed as it must.

.. list-table::
   :header-rows: 1

   * - own check
     - r17
   * - scan shift
     - 16 chains, 964 or 965 flops on each core chain
   * - four-state reset
     - no unknown control output
   * - SLVT share
     - 0.5% of the logic cells
   * - strap shares, M6 / M7
     - 18.7% / 21.9% of the tracks
   * - shapes above M7
     - none
   * - signal wires on M1
     - none
   * - reset paths, worst slack
     - 168.8 ps at rx_ready
   * - views against the final database
     - equal

What went unchecked. The logs of r17 are not in the repository, and the lines
above are all that is kept of it. Its verdict stands for the design sources
of 54aa0e4 and not for a later change of the flow.
