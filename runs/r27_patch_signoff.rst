r27: the zero-length READ patch through sign-off on a copy of release 1.2
========================================================================

r27 carries r26's patch on the copy of r24's build through the ECO stage,
the finishing stage, the views and the sign-off command. It ran in the same
build folder as r26, on 12 threads for the flow. Two faults stopped or broke
the patch on the way, and each has its fix in the flow. Local build paths are
left out of the excerpts below.

The ECO stage and EST-0104
--------------------------

r26 found that repair_design and repair_timing stop with EST-0104
(inconsistent parasitics state) on every database that had been through the
ECO stage's session, and run on the one that the flow's detailed route and
fill wrote. OpenROAD's incremental parasitics guard raises that error when a
net's parasitics were marked invalid by an edit of the database after the
estimate. flow/eco.tcl removed the fillers after estimate_parasitics, and
the databases differ in exactly that respect.

.. code-block:: text

   r24 5_3_fillcell.odb fillers 134733 connected_pins 0
   r24 5_route.odb fillers 134739 connected_pins 269478

The flow's fill stage places the fillers with no supply pins connected. The
ECO stage and the patch run global_connect after their own filler placement,
which ties each filler's VDD and VSS pins to the supply nets. Removing such a
filler after the estimate marks both supply nets invalid, and the next
repair stops. The ECO stage now removes the fillers and records the layout
before it estimates the parasitics (commit a716abe). On the patched database
repair_design and repair_timing then ran, and had nothing to repair.

.. code-block:: text

   eco: 19 macro clock pins with 5 ps more hold margin
   worst slack max 9.73
   worst slack min 3.04
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 new, 0 resized and 0 moved cells
   eco: 268 nets to reroute, 268 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.

The worst hold slack that the ECO prints includes the 5 ps of extra margin
on the macros' clock pins. The 268 rerouted nets carry a stored wire that is
cut on a pin of their own, left by the patch's reroute, and the ECO stage
reroutes them so that a later detailed route does not stop with DRT-1231.

A patch that simulation accepted and the bench refused
------------------------------------------------------

With the ECO stage through, the finishing stage and the views ran, and the
sign-off command was started on the result. Its activity run, the workload
test on the final netlist, stopped.

.. code-block:: text

   ERROR at 852.692 ns: last beat of a packet with 0 valid bytes, which only a one-beat READ response may have
   ERROR at 852.692 ns: READ response on QP 14 PSN 51bc2c has 4064 bytes, expected 4096

The run was stopped there. r26's patch had rebuilt bit 5 of the last-beat
byte count of frame queue entries 1 and 2 as the old function and the
inverse of the and of two nodes. On all 16,384 simulated patterns that and
equalled a zero length, but one of its nodes was the entry's own register,
and for a 4,096-byte response, whose length is also 0 in its low bits, the
patched entry counted 0 bytes where it must count 32. The simulation had
never combined that length with that register state.

flow/patch_cones.py now proves what it takes from simulation (commit
d1a142c). Each reuse of a base node for a new node, and each rectification
of a changed register input, becomes a claim that two functions of the
registers and ports are equal. The claims are written as Verilog modules and
proved with yosys ``sat``. A refuted or undecided claim is banned, and the
selection is made again until every claim holds. Building from the new
synthesis's cells needs no claim, so the loop ends. On the copy it took seven
rounds.

.. code-block:: text

   proof round 1: 77 claims, 75 proved
   refuted: rectification of pin u_pdu_builder.u_tx_framer.frame_entries[1][5] D
   refuted: rectification of pin u_pdu_builder.u_tx_framer.frame_entries[2][5] D
   ...
   proof round 6: 75 claims, 74 proved
   refuted: rectification of pin u_pdu_builder.u_tx_framer.frame_entries[1][5] D
   proof round 7: 75 claims, 75 proved
   patch: 8 sinks rewired, 110 new cells
   patch: 110 cells added, 2 removed
   patch: 462 nets to reroute, 270 of them for a wire cut on a pin

The patch keeps its size, 110 cells added and 2 removed. Entries 1 and 2 now
combine two other gates of the base in place of their own register. Before the ECO stage ran
again, the sign-off command's equiv and gatesim checks were run alone on the
patched database, with their own output folder.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 623 s

Sign-off on the copy
--------------------

The ECO stage then ran again on the proved patch, with the same lines as
above and no router marker left. The finishing stage and the views followed,
and the sign-off command ran on 10 threads with an output folder of its own.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 344 s
   PASS  frozen       7 of 7 items passed, 516 s
           note: placement: frozen.except allows 2 changes
   PASS  gatesim      24 of 24 items passed, 1277 s
   PASS  rtl          7 of 7 items passed, 2278 s
   SIGNOFF PASS iwe: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: r24 and the patched copy, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24, release 1.2
     - r27
   * - setup WNS at SS / TT / FF
     - +9.79 / +202.05 / +267.42 ps
     - +9.64 / +202.29 / +267.72 ps
   * - hold WNS at SS / TT / FF
     - +7.09 / +8.73 / +3.86 ps
     - +7.59 / +8.97 / +3.86 ps
   * - cells added, removed, resized, moved ([frozen])
     - none
     - 110, 2, 0, 0
   * - nets rerouted ([frozen])
     - none
     - 540
   * - placed instances, fillers excluded
     - 92,845
     - 92,953
   * - power at TT on the workload
     - 105.945 mW
     - 105.946 mW
   * - static drop on VDD
     - 2.64%
     - 2.64%
   * - lines, branches, mutants caught
     - 99.8%, 99.5%, 28 of 30 and 20 of 20
     - 99.80%, 99.53%, 28 of 30 and 20 of 20

The own checks ran on the copy too, with an output folder of their own:
scan shift, the four-state check, the layout checks, the reset paths and
their broken inputs passed. The views' broken-input check was not run.

``make patch-moves`` compared every endpoint of r24's final database with
the patched one on the flow's extraction. 684 endpoint checks moved by more
than 2 ps, and the worst setup slack at SS went from +9.79 to +9.64 ps, on
the same endpoint (u_read_responder.gen_head[26].u_head.remaining[28]),
whose path the patch did not touch. Most moves come from three sources. The
patch added loads to the core reset synchronizer's inverter _109053_, whose
net _051246_ was rerouted, which slowed the reset-derived enables by up to
25 ps on paths with more than 14 ps of slack. The port budgets' reference
register changed from u_read_responder.next_entry[43][4] to [43][2], which
moved the port paths by about 1 ps. Nets that the patch left alone changed
their extracted load by up to 4.9 fF, which moved 90 untouched endpoint
checks by more than 2 ps (the largest +18.9 and -11.3 ps, both with more than
180 ps of slack). The fresh-clone run repeats this comparison on its own
results.

The files in runs/r27_patch_signoff/ are copied from the build: patch.txt,
written by flow/patch_cones.py with its proof rounds, signoff.txt, the
sign-off command's verdict lines, and moves.txt, written by
scripts/endpoint_moves.py from the two layouts' endpoint reports.

What was not run
----------------

The load changes on untouched nets were not traced net by net. Coupling to
rerouted neighbours and the density fill that the finishing stage draws
again are the likely causes, but neither was separated. The views'
broken-input check was not run on the copy, and the r27 database is not the
release: the release's figures come from its own run.
