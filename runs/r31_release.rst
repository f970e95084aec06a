r31: the run for release 1.4
============================

r31 builds release 1.4, the APB bridge's core reset mend of commit 2b201f9,
as a functional ECO on release 1.3's final database, on 12 threads for the
flow and for the sign-off command. It rebuilt release 1.3's final database
from commit fc14490, whose own make first rebuilt release 1.2's from commit
f9c2faa, synthesized the new RTL, patched it into the base's routed
database, and ran the ECO stage, the finishing stage, the views, the
sign-off command with its [frozen] table against release 1.3's final
database and the own checks. It was not one uninterrupted command. Three
faults of the flow's patch and ECO stages came to light in it, each was
mended at its cause, and the stages from the one that changed ran again in
the same build folder. Local build paths are left out of the
excerpts below.

.. list-table:: Course of the run
   :header-rows: 1
   :widths: 16 14 70

   * - time (UTC)
     - commit
     - event
   * - Dec 28, 18:35
     - 2fd504d and the RTL of 2b201f9, uncommitted
     - the commands of the ``make base`` rule that commit 528d2cf holds
       start in build/base. They extract commit fc14490 and run its own
       make, which reads nothing of the working tree, and the new RTL is
       synthesized beside them
   * - 21:38
     -
     - release 1.2's base reaches the end of its ECO stage, and release
       1.3's synthesis and patch follow in build/base
   * - 23:13
     - dcc9648
     - release 1.3's final database is written. The patch of release 1.4
       stops in OpenROAD with a double free, when it removes the cells that
       the rewired pins left without loads
   * - Dec 29, 03:14
     - 1c13a48
     - the patch runs again after commit 1c13a48, which finds those cells by
       net name, and ends at 03:39
   * - 03:40
     - 1c13a48
     - first pass: ``make signoff SIGNOFF_ARGS=--record`` runs the ECO
       stage, the finishing stage, the views and the sign-off command,
       which ends at 05:13 with SIGNOFF FAIL on one capacitance item
   * - 05:16
     - 031b036
     - second pass: the patch places each new cell between the drivers of
       its inputs and the loads of its outputs, and ``make signoff`` runs
       again from the patch. It was stopped at 06:57, once [frozen] had
       failed on three moved registers
   * - 06:59
     - 9443a19
     - third pass: the ECO stage marks the base's cells do-not-touch, and
       repair stops at 07:10 with RSZ-3006, since it cannot put a buffer
       before a do-not-touch load
   * - 07:12
     - 34d07ef
     - fourth pass: the ECO stage leaves the register cells out of repair's
       choices on a patched database, and ``make signoff`` runs again from
       the ECO stage to the own checks, which end with exit 0 at 08:53

The synthesis of the new RTL ran once, at 18:47 on Dec 28, and its stamp
matched the RTL of each later commit, so every pass patched the netlist
that commit 34d07ef synthesizes. The base's stages ran once. No stage read a
file that changed after the stage ran, which the stamps of the content of
each stage's inputs show.

Faults and fixes
----------------

The patch rewires 60 register inputs, among them the request, address and
data registers of the APB bridge, the read data and response flops, and
the clear pins of the six handshake synchronizer flops, which the new RTL
builds without reset. Several rewired pins left the same net. The removal
of cells without loads kept a queue of database handles, so a net that two
pins had left was read again after it was destroyed, and OpenROAD stopped
with a double free twice in the same place. Commit 1c13a48 keeps the queue
by net name and skips a name that no longer exists.

In the first pass the sign-off command failed its electrical check on one
pin, the output of patch14_66, the new next-state gate of
u_apb_bridge.request_address[10], with 23.06 fF at TT and 23.12 fF at FF
against the AOI21x1's limit of 23.04 fF. The patch had placed the gate at
the mean place of every cell on its nets. One of its inputs is the new
control net patch14_60_Y, which reaches the next-state gates of all the
bridge's address and data registers over 140 um, and the gate was drawn
toward that net's far loads, 110 um from its only load. The ECO stage's
extraction put the net just under the limit. Commit 031b036 places each new
cell at the mean of the drivers of its inputs and the loads of its outputs
only. The gate then stands 70 um from its load, since the driver of its
control input still lies between the registers.

In the second pass the capacitance item passed, but [frozen] failed on
placement. The ECO stage's repair had resized three u_regs.response_data
registers, which now drive the rebuilt apb_prdata logic over longer wires,
and legalization moved them because the larger cells did not fit in their
sites. The ECO stage of a patched database must keep every start cell in
place. A first fix marked every base cell do-not-touch, and repair stopped
with RSZ-3006 because it cannot put a buffer before a do-not-touch load.
Commit 34d07ef leaves the register cells out of repair's choices on a
patched database instead, so repair buffers the registers' nets.

.. code-block:: text

   first pass
   FAIL  electrical   9 of 13 items passed, 671 s
           fail capacitance/func/FF: 1 pins over; worst patch14_66/Y 23.12 fF (at most 23.04)
   second pass
   eco: 20 new, 5 resized and 0 moved cells
   FAIL  frozen       6 of 7 items passed, 576 s
           fail placement: 3 changes: u_regs.response_data[24]$_SDFFCE_PP0P_ (was 193.428 110.16 R0, is 193.428 109.62 R0), ...
   third pass
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _007364_
   fourth pass
   eco: 29 new, 0 resized and 0 moved cells

Time by stage
-------------

The times are those between the log files' last writes, on 12 pinned
threads, with nothing else of weight on the machine but the passes
themselves. The machine ran the flow at about the speed of r28's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - ended (UTC)
     - time
   * - base: release 1.2's flow to the end of its ECO stage
     - Dec 28, 21:38
     - 3 h 3 min
   * - base: release 1.3's synthesis, patch, ECO stage and finishing stage
     - 23:13
     - 1 h 35 min
   * - synthesis of the new RTL, beside the base
     - 18:53
     - 6 min
   * - patch, second pass
     - Dec 29, 05:40
     - 23 min
   * - ECO stage, fourth pass
     - 07:58:20
     - 45 min 37 s
   * - finishing stage
     - 08:07:30
     - 9 min 10 s
   * - views
     - 08:15:44
     - 8 min 14 s
   * - sign-off command, with the first own checks beside it, and the own
       checks after it
     - 08:53:26
     - 37 min 42 s

The fourth pass took 1 h 40 min 43 s from the ECO stage to the end. A single
``make signoff`` of release 1.4 from an empty build folder was not run, so
its time is not known. On this machine the parts above sum to about 6 h 40
min.

Results
-------

.. code-block:: text

   patch: 112 claims, 112 proved
   patch: 60 sinks rewired, 101 new cells
   patch: 101 cells added, 137 removed
   patch: 508 nets to reroute, 268 of them for a wire cut on a pin
   eco: 29 new, 0 resized and 0 moved cells
   eco: 279 nets to reroute, 238 of them for a wire cut on a pin
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 9.70
   worst slack min 4.36

The patch's list of register inputs and its removed cells were the same in
every pass. The 60 inputs are the bridge's request, address, data, pending,
ready, error and read data registers, whose next state the mend changes, and
the clear pins of the six handshake synchronizer flops, which are tied high
from the tie cell on their set pins. The ECO stage added 26 buffers on the
9 nets whose slew it repaired and 3 hold buffers.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 287 s
   PASS  frozen       7 of 7 items passed, 487 s
   PASS  electrical   13 of 13 items passed, 538 s
   PASS  rtl          7 of 7 items passed, 1771 s
   SIGNOFF PASS iwe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All the verdict lines are in runs/r31_release/signoff.txt and the own
checks' lines, each broken input's failure included, in
runs/r31_release/own_checks.txt. [frozen] found no change of ports, pins,
pin order, outline, placement or clock tree but the 137 removed cells that
signoff/iwe.toml excepts, and its figures are 130 cells added, 137 removed,
0 resized, 0 moved and 563 nets rerouted.

The slack check has 42 items where release 1.3 had 45. The three that went
are the removal checks in func mode at SS, TT and FF, whose worst path ran
from u_apb_reset_sync to the clear pin of u_apb_bridge.u_acknowledge_sync.
Those synchronizer flops have no reset now. This was found by
``signoff run --only slack`` with its own output folder on the base's final
database, which gave 45 items and r30's +9.637 ps of setup and +3.855 ps of
hold.

.. list-table:: Release 1.3 and release 1.4, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r30, release 1.3
     - r31, release 1.4
   * - core reset asserted within two apb_clk cycles of a release
     - can leave the register port without an answer
     - every later access ends (``make reset-split-proof``)
   * - setup WNS at SS / TT / FF
     - +9.64 / +202.3 / +267.7 ps
     - +9.70 / +201.9 / +267.6 ps
   * - hold WNS at SS / TT / FF
     - +7.6 / +9.0 / +3.86 ps
     - +7.56 / +8.84 / +4.39 ps
   * - bench runs on the RTL, gatesim runs
     - 12, 24
     - 12 with the test reset_after_release, 24
   * - lines, branches
     - 99.80%, 99.53%
     - 99.80%, 99.53%
   * - mutants caught, general and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - placed instances, fillers excluded
     - 92,953
     - 92,946
   * - synthesized cells
     - 87,829
     - 87,719
   * - power at TT on the workload
     - 105.95 mW
     - 105.95 mW
   * - static drop on VDD / VSS
     - 2.64% / 2.25%
     - 2.65% / 2.25%
   * - core_clk port registers from the mean arrival, SS
     - 31.0 ps
     - 31.6 ps
   * - clock pin slew at TT
     - 49.3 ps
     - 49.4 ps
   * - wire length
     - 755,530 um
     - 758,706 um

The layout picture that scripts/layout_picture.py draws from the final
database at 1.5 pixels per um is runs/r31_release/routed_small.png.

Failed or unchecked
-------------------

- ``signoff run signoff/iwe.toml --release`` was not run on r31's results.
- ``make patch-moves`` and ``make patch-loads`` were not run, so the
  endpoints that moved between release 1.3 and release 1.4 are not listed.
- The base's final database was compared with release 1.3's only through
  the patch list, which equals runs/r28_release/patch.txt byte for byte, and
  the slack check's figures. Its GDS, DEF and SPEF were not compared file
  by file.
- The comment on the first places in flow/patch.tcl was corrected after the
  run. Release 1.4's commit differs from commit 34d07ef in that comment
  alone, and a ``make signoff`` in r31's build folder would run the patch
  again because its stamp covers that file.
- The core_clk port registers lie 31.6 ps from the mean arrival at SS, 1.6 ps
  over the plan's 30 ps and within sign-off's 55.6 ps.
