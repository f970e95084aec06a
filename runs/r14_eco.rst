r14: the ECO stage on r13's routed database
===========================================

The ECO stage (flow/eco.mk, flow/eco_extract.tcl and flow/eco.tcl) ran once
on a copy of r13's routed and filled database, 5_3_fillcell.odb, on eight
threads, outside ``make signoff``, with the hold margin of 3 ps that
flow/eco.mk now sets. It extracts the parasitics in a session of its own,
because extract_parasitics drops the router's patches from the database that
it reads. It then reads them for each corner, repairs slew, capacitance,
setup and hold at both corners with the functional constraints, legalizes
only the new and resized cells, and routes again the nets whose pins or
cells changed. A last extraction reports the result.

Earlier attempts on r10's database stopped in detailed routing with
DRT-1231, a pin without an access point, on nets that the ECO had not
touched. The router stores a wire in pieces where its work areas meet, on
the global routing grid. Where such a cut lies on a pin of the wire's own
net, the next detailed route takes the cut for a connection, and the area
on the near side then holds the pin but none of its access points. The stage
now finds every net with a cut on one of its pins and routes it afresh with
the touched nets. On r13 that added 346 nets to the 253 that the repair
touched, and detailed routing did not stop.

.. code-block:: text

   worst slack max -18.51
   worst slack min -4.53
   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   worst slack max -18.08
   worst slack min 3.02
   eco: 69 new, 19 resized and 0 moved cells
   eco: 599 nets to reroute, 346 of them for a wire cut on a pin

The first extraction gives sign-off's figures to the picosecond (-18.51 ps
of setup at SS and -4.53 ps of hold at FF, against -18.5 and -4.5 in r13's
sign-off run). Hold is repaired with 19 buffers. The setup misses are not:
they lie in the walker's ripple compare, which sizing and buffering cannot
shorten enough, so that stage needs its fix in synthesis or placement
(runs/r13_full.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - before (r13)
     - after the repair, its own estimate
   * - setup WNS, SS
     - -18.5 ps
     - -18.1 ps
   * - hold WNS, FF
     - -4.5 ps
     - +3.0 ps
   * - slew and capacitance misses
     - 0
     - 0

On a copy of r10's database, an earlier version of the stage fell from -5.4
to -29.7 ps of setup after routing. A net that the repair changed lost its
extracted parasitics and was timed without its wire, so a new BUFx24 on the
126-load net drove 103 fF that the repair never saw. The committed stage
loads the global-route estimate first and reads the extracted parasitics over
it, so changed nets keep an estimate. With that version and 3 ps of hold
margin, r10's copy ended at -3.5 ps of setup at SS on 2 walker endpoints and
+3.0 ps of hold at FF in sign-off (slack, electrical and routing groups only),
with no slew miss and no new router marker. With a 10 ps margin the repair
added over 1,000 hold buffers against 129, which is why the stage keeps 3 ps.

Detailed routing ended with no marker, and the whole stage took 74 minutes
on eight threads. The last extraction gives:

.. code-block:: text

   worst slack max -14.23
   worst slack min -2.24
   u_seg_walker.u_segment_bank_1.gen_256x128.u_ram/wd_in[93] (fakeram_256x128)  293.78  291.54   -2.24 (VIOLATED)
   slew violations 0
   capacitance violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - after the ECO, re-extracted
   * - setup WNS, SS
     - -18.5 ps
     - -14.2 ps
   * - hold WNS, FF
     - -4.5 ps
     - -2.2 ps
   * - router markers
     - 0
     - 0

Hold does not close in one round. The repair judged its 19 buffers on the
old wires and expected +3.0 ps. After the reroute, the worst hold endpoint,
an SRAM write-data pin, reads 5.3 ps less than that. A second round, or a
margin that covers the reroute, is the next step.

The stage is included in flow/flow.mk, after detailed routing and before the
finishing stage, and writes 5_route.odb, which the finishing stage and
sign-off read. It has not yet run inside ``make signoff``, and the
sign-off command has not been run on its result.
