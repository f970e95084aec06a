r22: the ECO on sign-off's port reference
=========================================

r20 failed sign-off on hold at FF by 0.16 ps on two input port paths, which
its ECO had seen at +3.2 ps (runs/r20_release.rst). The constraints time the
inputs against the register whose clock arrival lies nearest the mean, and
that register is picked when the SDC is read. The ECO read the SDC before
the extracted parasitics, and so picked a register that arrives 3.3 ps
later at FF than sign-off's. The ECO and its checks now read the SDC after
the extracted parasitics (commit 38e599c).

Run r22 judged the fix on a copy of r20's build folder. It ran ``make
finish`` on 12 threads from a clone of commit 38e599c, which reran the ECO
stage and the finishing stage on r20's routed and filled database in 57
minutes, and then ``signoff run signoff/iwe.toml --only
parasitics,slack,corners,clocks,electrical,routing,power,drc,lvs`` with an
output folder of its own. The checks of the sources, of the netlists and of
the views were not run, although the ECO changed the final netlist, and the
own checks were not run either.

.. code-block:: text

   worst slack max 11.29
   worst slack min -3.51
   eco: 19 macro clock pins with 5 ps more hold margin
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 92 hold buffers.
   worst slack max 11.29
   worst slack min 3.00
   eco: 92 new, 0 resized and 0 moved cells
   eco: 518 nets to reroute, 334 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.83
   worst slack min 3.36
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 433 s
   PASS  electrical   13 of 13 items passed, 434 s
   PASS  slack        45 of 45 items passed, 437 s
   PASS  corners      11 of 11 items passed, 437 s
   PASS  power        4 of 4 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  routing      6 of 6 items passed, 1263 s
   PASS  clocks       16 of 16 items passed, 2081 s
   figures: wire_length_um=7.536e+05 power_mw=108.36 period_ns=1.111 setup_slack_ns=0.011829 hold_slack_ns=0.00329
   SIGNOFF PARTIAL iwe (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r22
   * - worst hold at FF before the ECO, as the ECO reads it
     - -3.19 ps
     - -3.51 ps
   * - ECO hold buffers
     - 75
     - 92
   * - worst hold at FF after the ECO, as the ECO reads it
     - +3.21 ps
     - +3.36 ps
   * - hold WNS at FF, sign-off, func / shift
     - -0.16 / -0.16 ps
     - +3.3 / +3.3 ps
   * - hold WNS at SS / TT, sign-off
     - +11.8 / +6.0 ps
     - +12.0 / +9.9 ps
   * - setup WNS at SS / TT / FF, sign-off
     - +11.8 / +198.4 / +265.7 ps
     - +11.8 / +198.8 / +265.7 ps
   * - hold buffers in the final database
     - 3,161
     - 3,178
   * - power at TT on the workload
     - 108.3616 mW
     - 108.3617 mW
   * - wire length
     - 753,598 um
     - 753,603 um

Read with the SDC after the extracted parasitics, the ECO saw the worst
hold at FF at -3.51 ps before repair, where r20's had seen -3.19 ps, and
inserted 92 hold buffers against 75. Sign-off then measured +3.3 ps of hold at FF in
both modes, against the ECO's own +3.36 ps, and every check that r22 ran
passed. Setup did not move.

What went unchecked. r22 is no release run. It started from r20's routed
database, and the sign-off command ran only the checks listed
above, so its verdict is partial. The bench, the gate-level simulation of
the new final netlist, the rtl and equivalence checks, the views and the
own checks were not run on r22's database. A fresh clone's ``make signoff``
with the fix, which would make release 1.2, has not been made.
