r29: the stages of make signoff side by side
=============================================

r28 ran its stages one after another, although several of them do not
depend on each other. Commit 65af501 lets ``make signoff`` run up to three
independent stages at a time. The base's flow runs beside the synthesis of
the new RTL, and the base's finishing stage beside the patch, which needs
only the base's routed database. The views' timing sessions run beside each
other. The own checks that read neither the sign-off command's results nor
its IR figures run two at a time beside the sign-off command, and
``layout-ir-record`` and ``layout-checks-bad`` run after it. The flow's own
make is held to one job, so that the thread count of each stage stays at 12.

The same commit stops ``views-bad`` from running the views check a second
time, which cost r28 7 min, and moves the log of ``reset-paths-bad`` out of
the folder that ``layout-checks-bad`` clears, since the two can now run in
either order.

The run
-------

r29 is ``make signoff`` of commit 65af501 on a copy of r28's build folder,
on 12 threads for the flow and for the sign-off command. The base's routed
database and its ECO stage were kept. The new synthesis, both flattened
netlists, the patch's results, the base's finishing results, the views, the
sign-off command's results and the own checks' results were deleted first,
so that every stage after the base's ECO stage ran again under the new
schedule. The run ended with exit 0 and SIGNOFF PASS.

.. list-table:: Time by stage, r28 against r29
   :header-rows: 1
   :widths: 52 24 24

   * - stage
     - r28
     - r29
   * - base: finishing stage
     - 10 min 51 s
     - 10 min 23 s, beside the next two
   * - flattening, synthesis of the new RTL
     - 8 min 10 s
     - 7 min 2 s
   * - patch, with its proof and reroute
     - 31 min 59 s
     - 38 min 52 s
   * - ECO stage
     - 47 min 46 s
     - 47 min 15 s
   * - finishing stage
     - 11 min 45 s
     - 12 min 7 s
   * - views
     - 15 min 59 s
     - 9 min 47 s
   * - sign-off command
     - 41 min 50 s
     - 39 min 4 s, with 11 min 2 s of own checks beside it
   * - own checks after the sign-off command
     - 28 min 16 s
     - 2 min 4 s
   * - in all
     - 3 h 16 min 36 s
     - 2 h 36 min 11 s

The schedule saved 40 min 25 s on these stages. Most of it comes from the
own checks (26 min), the views (6 min) and the base's finishing stage, which
no longer delays the patch (10 min). The patch took 6 min 53 s longer than
in r28, for the same work. Its detailed router used 3 h 55 min of CPU time
against r28's 3 h 24 min, with the same violation counts in every
iteration, so the machine ran about 15% slower than r28's. The base's
finishing stage shared the machine with the patch for its first 3 min only.

Results
-------

The results are the same as r28's. The synthesized netlist, both flattened
netlists, the patch's edits and its list of rerouted nets, the base's and
the final netlist, DEF and SPEF (the SPEF past its date line), and the
views' LEF, netlist, SDC, Liberty files and SPEF (their dates aside) are
equal byte for byte. The sign-off command passed 30 checks, with antenna,
rebuilt, levels and faults not applicable, and its record check passed
against r28's recorded figures. Of the figures that the sign-off command
reports, only the RTL simulation's time differs.

What went unchecked
-------------------

r29 started from r28's routed base and did not run the base's flow, so the
time of ``make signoff`` from a fresh clone was not measured by it. The base
to its ECO stage took 2 h 37 min in r24's stages and 3 h 15 min in r28's,
which would put a fresh-clone run of commit 65af501 between about 5 h 13 min
and 5 h 52 min. The run's build folder and log were lost when the machine
was replaced, so no excerpts of it are kept under runs/.
