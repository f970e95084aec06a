r26: the zero-length READ patch on a copy of release 1.2's database
===================================================================

r26 judges release 1.3's functional ECO before the fresh-clone run that
would make the release. It ran ``make finish`` on 12 threads in a build
folder whose base (build/base) is a copy of r24's build, which r25 showed to
be equal to a fresh build of release 1.2. The new RTL (commit cb44554) was
synthesized with the release's synthesis script, and the patch, the ECO
stage and the finishing stage ran on the copy. Local build paths are left
out of the excerpts below.

What the patch does
-------------------

flow/patch_cones.py flattens both syntheses and simulates them on 16,384
patterns in which each register bus and port takes a bias of its own in each
block, so that a field of all zeros on a valid stage occurs. It finds 8
register inputs whose function changed, all of them those that the RTL change
names.

.. code-block:: text

   sink pin u_key_check.read_rejected_event D: AND2
   sink pin u_key_check.service_request[103] D: AND2
   sink pin u_pdu_builder.u_tx_framer.frame_entries[0][5] D: AND2 inverted of two
   sink pin u_pdu_builder.u_tx_framer.frame_entries[1][5] D: AND2 inverted of two
   sink pin u_pdu_builder.u_tx_framer.frame_entries[2][5] D: AND2 inverted of two
   sink pin u_pdu_builder.u_tx_framer.frame_entries[3][5] D: AND2 inverted of two
   sink pin u_pdu_builder.u_tx_framer.phase[1] D: AND2 of two
   sink pin u_pdu_builder.u_tx_framer.phase[2] D: cone

service_request[103] is bit 0 of the service kind, the NAK bit, and the
READ_REJECTED pulse is read_rejected_event. Both become their old function
and the inverse of a zero length, which the base already computes. Bit 5 of
each frame queue entry's last-beat byte count is the one bit that changes
when a READ response of length 0 now counts 0 bytes where it counted 32.
Each becomes its old function and the inverse of the and of two nodes. The
framer's phase takes the NAK phase for a READ response with no staging
beats. The base has no node for the head entry's staging beat count, since
synthesis merged the queue's read multiplexer into the load of staging_left,
so the new synthesis's multiplexer and zero compare are built again.

.. code-block:: text

   new cells 110, by the registers whose inputs they feed:
       95  u_pdu_builder.u_tx_framer.phase
       12  u_pdu_builder.u_tx_framer.frame_entries
        1  u_key_check.read_rejected_event and u_key_check.service_request
        1  u_key_check.read_rejected_event
        1  u_key_check.service_request
   patch: 110 cells added, 2 removed
   patch: 110 new, 0 resized and 0 moved cells
   patch: 464 nets to reroute, 270 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.

Six of the 110 cells are BUFx4f fanout buffers. The two removed cells, an
AO21 and a NAND2, were the old next-phase logic of phase[2], left without
loads. Of the 464 rerouted nets, 194 are the patch's own and 270 have a
stored wire cut on a pin, which the router would otherwise stop on with
DRT-1231 (the ECO stage reroutes such nets for the same reason). The lists
are in runs/r26_patch/, copied from the build: patch.txt (patched inputs and
new cells with the new synthesis's cell that each comes from), written by
flow/patch_cones.py, removed.txt and rerouted.txt, written by flow/patch.tcl,
and cones.txt, written by scripts/patch_cones_report.py from the patch's
edits.

Cause and fix on the way
------------------------

The first patch went through the new synthesis's buffers, so the read
pointer's QN output took 40 new loads of the rebuilt multiplexer. At SS the
net's slew was 530.7 ps against 320 ps, and setup on phase[2] was -40.73 ps.
The patch now splits more than eight new loads on a reused net over BUFx4f
buffers of ten loads each (commit 1dc4b21). After that the ECO stage's
extraction found no slew, capacitance or fanout violation and setup at SS of
+9.73 ps.

The ECO stage then stopped in repair_design with EST-0104 (inconsistent
parasitics state), although its extraction had found no limit broken. The
first eight lines of flow/eco.tcl up to repair_design were run alone on
several databases to find which ones it accepts.

.. list-table:: repair_design in the ECO script's first steps
   :header-rows: 1
   :widths: 70 30

   * - database read
     - result
   * - r24's routed database from the flow's detailed route and fill stage
     - runs
   * - the same, read and written again in a plain session
     - runs
   * - r24's ECO stage result (5_route.odb)
     - EST-0104
   * - r24's final database (6_final.odb)
     - EST-0104
   * - the patch of r24's final database, and of its ECO stage result
     - EST-0104

On the patched database it also stopped without the SPEF, with the placement
estimate in place of the global router's, and with the global router out of
its incremental mode. Clearing the stored route guides only moved the stop to
EST-0005. With repair_design left out, repair_timing stopped with EST-0104
on the patched database as well, so no part of the timing ECO runs on it.
The patch was moved from the final database to the routed one
(commit 758013e) while the final database alone was suspected, and that did
not cure it. So repair_design stops on any database that has been through
the ECO stage's session, whatever it reads with it, and r24's ECO passed only
because it ran on the flow's own routed database. The cause inside OpenROAD
was not found. A database rebuilt from the patched DEF in a fresh session,
which carries only the layout and the connections, has no route guides, and
estimate_parasitics -global_routing stops on it with EST-0005, also after a
plain global_route, which returned in 10 s. Whether repair_design runs on
such a database was therefore not learnt.

Figures after the patch
-----------------------

The ECO stage's first step extracted the patched database and timed it at
both corners before it stopped.

.. code-block:: text

   worst slack max 9.73
   worst slack min 3.85
   slew violations 0
   capacitance violations 0
   fanout violations 0

.. list-table:: Before and after the patch, the flow's extraction and corners
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r24 after its ECO
     - r26 patch
   * - worst setup slack, SS
     - +9.79 ps
     - +9.73 ps
   * - worst hold slack, FF
     - +3.86 ps
     - +3.85 ps
   * - slew, capacitance and fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - router markers after the reroute
     - 0
     - 0

The r24 column is the ECO stage's last extraction of r24's result, the
database that the patch starts from. The worst setup endpoint after the patch,
u_read_responder.gen_head[26].u_head.remaining[28], is a path that the patch
did not touch. Against r24's extraction before its ECO it moved from +10.39
to +9.73 ps, and u_cmd_intake.task_state[198][0] from +10.36 to +10.07 ps,
both by less than the 2 ps that an untouched path may move. The cause of
those moves was not traced, and no endpoint-by-endpoint comparison of all
paths was made.

What was not run
----------------

The ECO stage's repair and reroute, the finishing stage, the views, the
sign-off command (so neither equiv nor rtl nor [frozen] has judged the
patch) and the own checks did not run on the patch. The patched database's
function rests so far on the patch generator's simulation alone.
