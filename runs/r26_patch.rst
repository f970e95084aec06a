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
parasitics state). The same script on r24's own databases passed on the
routed database that the ECO stage reads and failed in the same way on r24's
final database, with or without the SPEF, and with the global router's or
the placement estimate. So the failure follows from a database that the
finishing stage has written, and the patch now starts from the base's routed
database (commit 758013e). The finishing stage only renames the nets that
share a cell's name, and the same renaming runs again on the patched
database. The cause inside OpenROAD was not found.
