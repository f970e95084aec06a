Integration notes
=================

The iwe block is handed to the adapter top as a hard macro, one instance for
each port of the adapter. This document gives what the top needs in order to
place, connect, power, clock and time it. What the block does at its ports is
specified in the interface specification, and how it is built in the
specification.


Outline and placement
---------------------

The block is a rectangle 291.6 um wide and 146.88 um high, with its long edge
south. Its origin is the lower left corner of the outline, at (0, 0) in the
LEF and the GDS. The standard-cell rows fill the core from (1.08, 1.08) to
(290.52, 145.8) um. The outline is fixed, and later runs do not change it.

The block is placed in orientation R0, with its wide interfaces facing south
towards the host interface and the transport engine. Its signal pins lie on
the kit's track plan from the block's origin (M3 at x = 0.009 + 0.036 k um,
M4 at y = 0.012 + 0.048 k um and M5 at x = 0.012 + 0.048 k um). With the
origin placed on a multiple of 0.144 um from the top's origin, every pin
stands on a track of the top's plan. A copy mirrored about the vertical axis
cannot have both its M3 and its M5 pins on the top's tracks, because no single
origin meets both track plans from the east edge.

The supply straps are drawn for one position on the chip's bump grid, given in
`Power grid and bumps`_. That rule and the track rule together fix the
origin.


Pins
----

Every signal pin is a rectangle on the outline edge, to be reached from
outside the outline on its own layer. M3 pins are 0.018 um wide and 0.038 um
deep. M4 and M5 pins are 0.024 um wide and 0.084 um deep.

The 1,098 pins of the wide interfaces stand on the south edge, about 0.24 um
apart, in the port order of the neighbours from west to east. Each interface
starts with its valid pin, followed by its ready or credit pin and then its
buses from bit 0 upwards. The pins alternate between M3 and M5 along the
edge, starting with M3, and each interface has an even number of pins. Every
valid pin and every even bus bit is therefore on M3, and every ready or credit
pin and every odd bus bit on M5, with pins of one layer about 0.48 um apart.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 16 44 10 15 15

   * - interface
     - pins in order
     - count
     - first x (um)
     - last x (um)
   * - cmd
     - cmd_valid, cmd_ready, cmd_data[0] to cmd_data[255]
     - 258
     - 14.157
     - 75.852
   * - host_req
     - host_req_valid, host_req_ready, host_req_data[0] to
       host_req_data[127]
     - 130
     - 76.077
     - 107.052
   * - host_rsp
     - host_rsp_valid, host_rsp_ready, host_rsp_data[0] to
       host_rsp_data[255]
     - 258
     - 107.289
     - 168.972
   * - tx
     - tx_valid, tx_credit, tx_data[0] to tx_data[255], tx_side[0] to
       tx_side[63]
     - 322
     - 169.209
     - 246.252
   * - rx
     - rx_valid, rx_ready, rx_data[0] to rx_data[127]
     - 130
     - 246.465
     - 277.452

The 119 pins of the west edge are all on M4, 1.152 um apart, from south to
north in the order of the table.

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - group
     - pins in order
     - count
     - first y (um)
     - last y (um)
   * - scan
     - scan_out[0] to scan_out[15], scan_in[0] to scan_in[15], scan_en,
       test_mode
     - 34
     - 5.484
     - 43.500
   * - clocks and resets
     - core_rst_n, core_clk, apb_clk, apb_rst_n
     - 4
     - 44.652
     - 48.108
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to apb_paddr[11],
       apb_pwdata[0] to apb_pwdata[31], apb_prdata[0] to apb_prdata[31],
       apb_pready, apb_pslverr
     - 81
     - 49.260
     - 141.420

The coordinates are pin centres. The abstract holds the exact shapes.

A neighbour reaches a south pin from below the outline on the pin's own layer,
M3 or M5, with a vertical wire on that layer's track. Because the layers
alternate, a neighbour's bus arrives on both layers, each bit on the layer of
its pin, at a pitch of about 0.48 um on each layer. The top must keep the
channel south of the block free of other M3 and M5 wires over the span of
the pins. West pins are reached the same way on M4, with horizontal wires.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - clock
     - port
     - functional mode
     - scan shift mode
   * - core_clk
     - core_clk
     - 1.111 ns (900 MHz)
     - 10 ns
   * - apb_clk
     - apb_clk
     - 10 ns, asynchronous to core_clk
     - 10 ns

Each clock has a tree of its own inside the block, with the clock gates in
it, and the block contains no clock divider or generated clock. The Liberty
models give each clock's insertion delay from its port to the block's
registers and SRAMs as the min_clock_tree_path and max_clock_tree_path arcs
of the clock pin, and ``make views`` prints them. The values of the current
layout are listed in `Figures of the layout`_.

The port budgets count from the mean clock arrival at the block's registers,
and the tree is built to put the south-edge port registers within 30 ps of
that mean. The top therefore meets the budgets when its tree delivers
core_clk to the neighbours' port registers at the block's insertion delay,
within the skew that the top's own timing allows. Measured from the block's
clock pin instead, the inputs need a hold time of about the insertion delay
less the short path from pin to register, and the outputs change late by the
insertion delay. The models carry both, so the top's timing shows whether its
tree is balanced.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - port
     - active
     - minimum time low
     - reaches
   * - core_rst_n
     - low
     - 80 ns (8 apb_clk periods)
     - every core_clk flop, the register map included, and the APB bridge
       through a synchronizer in apb_clk
   * - apb_rst_n
     - low
     - 80 ns (8 apb_clk periods)
     - the APB bridge

Assertion takes effect at once and may be asynchronous to both clocks. The
release passes a two-stage synchronizer in the domain's clock inside the
block, so the top needs no synchronizer of its own. The minimum times count
clock periods, so both clocks must run while a reset is low.

core_rst_n is the port's core reset and is shared with the block's
neighbours. The interface specification, section Resets at the ports,
requires that the same reset restarts the host interface's command sender at
beat 0 of a descriptor and makes its return path discard the data of every
read outstanding at the reset. It also restarts the transport engine's
receive side at beat 0 of an event and returns its credit count towards the
block to 0. After the reset the transport engine returns its first credit
only once it has sampled rx_ready high. The top must therefore drive the host
interface's command sender and return path and the transport engine's
receive side and credit count from the same core_rst_n as the block.


Power grid and bumps
--------------------

The block has one supply, VDD, and one ground, VSS. Both are pins on M7 only.
The grid underneath uses M1 and M2 rails and M5 and M6 straps, and no shape
lies above M7.

The M7 straps run north to south over the core, from y = 1.071 um to
145.809 um, in pairs of one VDD and one VSS strap. Each strap is 0.544 um
wide, and the two straps of a pair are 0.6 um apart with VDD on the west. The
44 pairs are centred at x = 2.459 um to 289.140 um in steps of 6.667 um, so
that a pair is centred 3.333 um either side of every multiple of 40 um from
the outline's centre line at x = 145.8 um.

The chip's bumps sit on a 40 um grid with VDD and VSS alternating in a
checkerboard, and each bump feeds every M7 strap of its net under its 12 um
pad. The block must be placed with a VDD bump site at the centre of its
outline, at (145.8, 73.44) um in block coordinates, within 1.8 um in x. Seven
columns of three sites then fall on the block, and each pad covers the two
pairs 3.333 um either side of its centre with 1.82 um to spare on each side,
which gives every site two straps of its own net. This is the placement for
which the static IR drop was analysed. A placement off this rule can leave a
site with one strap of its net or none.

.. list-table:: Bump sites over the block, in block coordinates
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - y (um)
     - x 25.8
     - x 65.8
     - x 105.8
     - x 145.8
     - x 185.8
     - x 225.8
     - x 265.8
   * - 113.44
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 73.44
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 33.44
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The static IR analysis feeds each site's straps at points 0.5 um apart over
the 12 um of its pad, and flow/bump_sources.py writes those points from the
database. A top that places the block elsewhere on the grid must analyse the
drop again.

The block is held to a static drop of at most 3% per rail at TT, measured
from the M7 feed points. It is the block's share of the chip's budget, so the
top's own drop from the bumps adds to it. The worst drop of each rail and its
place are listed in `Figures of the layout`_.

The straps take a share of the M6 and M7 tracks over the block, given in
`Figures of the layout`_, and the top must leave them and the block's own
signal wires on M7 alone. The top may route on M7 only in the gaps that the
abstract leaves open between the strap pairs, and must not add straps of its
own over the block, because the analysed drop rests on the grid as drawn.


Scan
----

The block has full scan with 16 chains, stitched in the layout. The chains of
release 1.1 follow the placement by location, and the flow after it stitches
them along the clock tree.
Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk flops. The
synchronizer flops and the SRAMs are not in any chain. The tester shifts both
clocks at 10 ns. Each chain runs from
scan_in[i] to scan_out[i] and links each flop's inverted output to the next
flop's scan input, so the data is inverted once for every flop that it passes.
The flow's report build/iwe/reports/scan_chains.txt lists the flops of each
chain in shift order from scan_in.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - test_mode
     - 1 during scan test, 0 in functional operation. It bypasses the reset
       synchronizers so that the reset ports reach the registers directly.
   * - scan_en
     - 1 while shifting. It opens every clock gate and selects the scan
       inputs of the flops of both clocks.
   * - scan_in, scan_out
     - chain ends, 4 ns outside the block in each direction at the 10 ns
       shift clock

.. list-table:: Test port values in each mode
   :header-rows: 1
   :widths: 28 18 18 36

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - core_clk 1.111 ns, apb_clk 10 ns
   * - scan shift
     - 1
     - 1
     - both 10 ns
   * - scan capture
     - 1
     - 0
     - both 10 ns

Capture has no constraints of its own. Its register-to-register paths are
those of the functional mode at a tenth of the core clock's rate, and the
resets are held still during it as during shift. The chain lengths of the
layout are listed in `Figures of the layout`_. The tester holds core_rst_n
and apb_rst_n still while it shifts. The shift
mode is timed with constraints/shift.sdc on the netlist and parasitics,
because the Liberty models hold the functional mode only.


Views
-----

``make views`` writes the hand-off views to build/views/ from the final
database, build/iwe/6_final.odb. The variable views_database selects another
database, and views_folder another folder. Only the final database has a GDS
beside it, and one before detailed routing gives no SPEF and has its models
built on the placement estimate of the wires, so the target fails there
after the other views are written (``make -k views``). The target then
holds the views to the database and fails on any difference.

- The abstract's size equals the database's outline, which starts at the
  origin.
- The abstract and the database have the same pins, each signal pin with the
  same shapes on the same layers, and each supply on the same layers.
- No shape of the abstract lies above M7.
- The netlist's ports have as many bits as the database has signal pins.
- Each Liberty file reads back with every pin of the abstract, at its
  corner's voltage and temperature.
- In a session of its own for each corner, the earliest and latest insertion
  of each clock at each edge that the model carries equals, within 1 ps, the
  earliest and latest arrival at the clocked pins of the routed tree, timed
  with the written SDC and SPEF and without derates.

``make views-bad`` runs the same checks on a copy with apb_clk's pin moved one
track in the abstract, and on a slow model whose latest core_clk insertion is
5 ps late, and passes only when both fail.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - file
     - contents
     - made by
   * - iwe.gds
     - layout of the block, top cell iwe
     - the flow's finishing stage, copied
   * - iwe.lef
     - abstract with the outline, the signal pins on their layers, the VDD
       and VSS straps as M7 pins and the obstructions
     - write_abstract_lef
   * - iwe.v
     - gate-level netlist, module iwe
     - write_verilog, without fillers, decaps and taps
   * - iwe_ss.lib, iwe_ff.lib, iwe_tt.lib
     - timing models, libraries iwe_ss, iwe_ff and iwe_tt with cell iwe, at
       SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C)
     - write_timing_model, each in a session that holds that corner's cells
       alone
   * - iwe_ss.spef, iwe_ff.spef
     - parasitics of every routed net
     - extract_parasitics with the kit's RCX rules
   * - iwe.sdc
     - functional constraints of the block, without drivers
     - write_sdc after constraints/func.sdc

The GDS holds the standard cells, the wires and the grid. The fakeram and
fakeregfile macros of the kit come as abstracts without layout, so their cells
in the GDS are empty, as they are in the kit.

The abstract obstructs each layer where the block has shapes on it, slightly
widened so that gaps too narrow for a wire are closed, and leaves the rest
open. The top can route across the block only through those openings, for
example in the 8.3 um between two M7 strap pairs where the block has no M7
wire of its own.

The netlist leaves out fillers, decaps and taps, which have no function, and
it has no supply ports. It serves timing and simulation, and the block's own
layout versus schematic check runs on the block's database. The abstract and
the models list VDD and VSS. In the models they are plain pins without arcs,
which the top connects as supplies and leaves out of its timing.

Setup at the top is timed with iwe_ss.lib and hold with iwe_ff.lib and also
iwe_ss.lib. iwe_tt.lib serves power and IR analysis. Each model holds the
functional mode (test_mode and scan_en at 0), so test_mode and scan_en carry
no arcs and the scan ports none either. The models hold nominal delays,
because write_timing_model sets the SDC's derates aside, so the block's 5% OCV
derate is not in them. The top covers it by derating the block's delay arcs
(set_timing_derate -cell_delay) and its setup and hold arcs (-cell_check).
Inside the block the SRAMs have a typical view only, which every model uses
at its own corner, so every figure that rests on an SRAM path is an estimate.
The block's own sign-off gives the SRAMs a 10% derate for this, which the
models do not carry either.

The kit's RCX rules hold a single extraction model, so the block has no
maximum and minimum RC corners. iwe_ss.spef and iwe_ff.spef hold the same
nominal extraction under the names that a slow and a fast scene read. For a
flat run, the netlist is linked under the block's instance and each SPEF is
read with read_spef -path and the instance's name.

iwe.sdc holds the functional constraints as the block was closed, written out
flat for the final layout. The port budgets in it count from the clock pin of
the register that the layout puts nearest the mean clock arrival. It has no
set_driving_cell, because the top supplies the real drivers. It serves a
standalone or flat analysis of the block, and the top's own constraints take
its place at the boundary.


What the top provides
---------------------

The block was closed against the drivers, loads and budgets below, in both
modes. The budget is the time outside the block, counted from the mean clock
arrival at the block's registers, for the neighbour's launch and wire on an
input and for the wire and the neighbour's capture on an output. The top
supplies drivers at least as strong and loads no larger, and meets the
budgets in its own timing.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 12 16

   * - ports
     - clock
     - driver
     - load on outputs (fF)
     - budget outside
   * - cmd, host_rsp
     - core_clk
     - BUFx2_ASAP7_75t_L
     - 10
     - 555 ps
   * - host_req
     - core_clk
     - BUFx2_ASAP7_75t_L
     - 10
     - 500 ps
   * - tx, rx
     - core_clk
     - BUFx2_ASAP7_75t_L
     - 4
     - 445 ps
   * - APB
     - apb_clk
     - BUFx2_ASAP7_75t_L
     - 4
     - 4 ns
   * - scan_in, scan_out, scan_en (shift mode)
     - core_clk, and apb_clk for chain 15 and scan_en
     - BUFx2_ASAP7_75t_L
     - 4
     - 4 ns
   * - core_clk, apb_clk, core_rst_n, apb_rst_n, test_mode
     - none
     - BUFx2_ASAP7_75t_L
     - no output
     - none

Every output is driven from a register inside the block, and every input is
captured by a register, so the models hold no combinational arc. The reset
ports also reach the handshake outputs of their domain (cmd_ready, rx_ready,
host_rsp_ready, host_req_valid and tx_valid for core_rst_n, apb_pready for
apb_rst_n) through the reset synchronizers' asynchronous clear. The models do
not carry that path.


Changing to release 1.4
-----------------------

Release 1.4 mends the APB bridge's handling of the core reset. A core reset
asserted within two apb_clk cycles of a core reset release can no longer
leave the register port without an answer, and the interface
specification's Resets at the ports gives the outcome of every access near a
reset. No port, register or timing rule of the interface changes. The layout
is release 1.3's with a functional ECO. The outline, the pin shapes and their
order, the placement of every cell that release 1.3 placed and the clock tree
are unchanged, apart from the 137 cells that the patch removed, which the
sign-off command's comparison with release 1.3's final database shows. The
routing obstructions in the LEF, the netlist, the parasitics, the timing
models and the SDC's reference pins change, so a top built with release 1.3
must take every view of release 1.4 together.


Changing to release 1.3
-----------------------

Release 1.3 answers a READ request of length 0 with one READ response that
carries no data, where release 1.2 answered it with a NAK, as the interface
specification describes. Its layout is release 1.2's with a functional ECO.
The outline, the pin shapes and their order, the placement of every cell
that release 1.2 placed and the clock tree are unchanged, which the sign-off
command's comparison with release 1.2's final database shows. The routing
obstructions in the LEF, the netlist, the parasitics, the timing models and
the SDC's reference pins change, so a top built with release 1.2 must take
every view of release 1.3 together.


Figures of the layout
---------------------

These figures change with each run of the layout, and each names the run it
comes from. The insertion delays are those of the models, from the clock port
to the earliest and the latest clocked pin inside, at nominal delay, and the
views check holds them to the routed tree.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - figure
     - value
     - run
   * - core_clk insertion delay at SS
     - 271.2 to 345.3 ps
     - r32_fresh_clone
   * - core_clk insertion delay at FF
     - 174.6 to 227.9 ps
     - r32_fresh_clone
   * - core_clk insertion delay at TT
     - 210.4 to 270.2 ps
     - r32_fresh_clone
   * - apb_clk insertion delay at SS
     - 97.4 to 167.5 ps
     - r32_fresh_clone
   * - apb_clk insertion delay at FF
     - 62.9 to 116.5 ps
     - r32_fresh_clone
   * - apb_clk insertion delay at TT
     - 75.7 to 135.7 ps
     - r32_fresh_clone
   * - core_clk port registers from their mean arrival, SS / TT / FF
     - 31.6 / 26.3 / 23.5 ps
     - r32_fresh_clone
   * - mean core_clk arrival at the registers, SS / TT / FF
     - 331.7 / 250.8 / 205.6 ps
     - r32_fresh_clone
   * - power at TT on the workload
     - 105.9 mW
     - r32_fresh_clone
   * - of which the macros, as analysed
     - 81.8 mW
     - r32_fresh_clone
   * - of which the logic and clock tree
     - 24.1 mW
     - r32_fresh_clone
   * - worst static drop on VDD
     - 2.65% (18.5 mV) over u_pdu_builder.u_staging_1 at (185.8, 93.4) um
     - r32_fresh_clone
   * - worst static drop on VSS
     - 2.25% (15.8 mV) over u_pdu_builder.u_staging_2 at (225.8, 53.4) um
     - r32_fresh_clone
   * - M6 and M7 tracks under the straps
     - 18.7% / 21.9%
     - r32_fresh_clone
   * - cell area in the models, standard cells and macros
     - 22,487 um\ :sup:`2`
     - r32_fresh_clone
   * - placed instances, the 13 macros included
     - 92,946
     - r32_fresh_clone
   * - flops in each of scan chains 0 to 14
     - 964 or 965
     - r32_fresh_clone
   * - flops in scan chain 15
     - 75
     - r32_fresh_clone
