r12: power grid and feed points, judged on the r09 placement
=============================================================

r09 missed the static drop limit of 3% on both rails, with 8.36% (58.5 mV) on
VDD and 10.93% (76.5 mV) on VSS and a median of about 18 mV. Its voltage maps
showed two causes besides the grid's overall resistance.

- Each bump fed its M7 straps at one point, at the pad's centre. A strap of
  0.544 um carries about 0.74 ohm/um on M7, and 7 mA left each point, so
  the first microns of strap around each point took several millivolts.
- The worst drops lay at macros, at u_pdu_builder.u_staging_2 (VDD) and at
  u_read_responder.u_read_queue_0 in the north-east corner (VSS). A macro
  draws 5 to 6.6 mW in the analysis, through M4 supply pins that only the
  M5 straps reach. A register file is 8.36 um wide, so the logic's M5
  pairs every 5.4 um gave it one or two straps of each net.

The fixes are in flow/pdn.tcl and flow/bump_sources.py.

- Each pad feeds its straps at a point every 0.5 um along the 12 um that
  it covers, as the pad does, in place of one point at its centre.
- The macro grid draws its own M5 pairs, 0.216 um wide, every 2.16 um
  across each macro, with vias to M4 and M6.
- M6 pairs every 4.59 um instead of 5.4 um, and M7 pairs every 6.667 um
  instead of 10 um, six pairs to each 40 um of the bump grid, two straps of
  each net still under every pad. The layers allow no wider strap at these
  widths (M6 allows 0.288 um and then 0.416 um, M7 at most 0.544 um).

Each step was judged with ``signoff run --only ir`` on the r09 placement.
The grid was redrawn on a copy of r09's final database after its supply
wires and pins had been removed, with the signal wiring left in place, so
the analysis took r09's cells, power and extraction with the new grid. The
strap shares of that copy are those of the new floorplan.

.. code-block:: text

   fail drop/VDD: 6.641 % (at most 3), 46.5 mV at u_pdu_builder.u_staging_2.gen_64x64.u_ram (211.912, 35.04)
   fail drop/VSS: 9.4844 % (at most 3), 66.4 mV at u_read_responder.u_read_queue_0.gen_128x64.u_ram (286.34, 128.736)
   fail drop/VDD: 5.0693 % (at most 3), 35.5 mV at u_pdu_builder.u_staging_2.gen_64x64.u_ram (211.912, 35.04)
   fail drop/VSS: 6.4721 % (at most 3), 45.3 mV at u_read_responder.u_read_queue_0.gen_128x64.u_ram (286.34, 128.736)
   PASS M6 strap share: 18.7% of the tracks, limit 20%
   PASS M7 strap share: 21.9% of the tracks, limit 25%

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - feed points along the pads
     - and the new grid
   * - drop, VDD
     - 8.36% (58.5 mV)
     - 6.64% (46.5 mV)
     - 5.07% (35.5 mV)
   * - drop, VSS
     - 10.93% (76.5 mV)
     - 9.48% (66.4 mV)
     - 6.47% (45.3 mV)
   * - median drop, VDD / VSS
     - 18.0 / 19.7 mV
     - -
     - 8.3 / 9.3 mV
   * - M6 / M7 strap share
     - 15.7% / 14.2%
     - 15.7% / 14.2%
     - 18.7% / 21.9%

The median now lies well inside the 21 mV limit, but the macros still miss it.
The four staging register files sit together 21 um above the south edge,
between x = 177 and 238 um, and draw about 26 mW in the analysis, 26 um from
the nearest VDD bump. The two read queues draw 13 mW on the east edge from y =
79 um up to the north-east corner, about 60 um from the nearest VSS bumps. M7
runs north to south only, so the current reaches them sideways on M6, the one
horizontal strap layer, which the 20% share holds to about 6 ohm per square
for each net.

Two further steps were not taken in this run. The macros' analysed power is
their Liberty power (4.8 mW for a register file, 2.4 mW for a single-port
macro) plus the locked per-macro figures, where the requirement takes the
locked figures as the macros' whole power. At the requirement's figures the
staging cluster would draw 6 mW instead of 26 mW. That was not measured. And
the read queues could leave the north-east corner, which is a floorplan
change.
