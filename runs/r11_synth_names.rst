r11: register arrays mapped before synthesis, rtl check on the netlist
======================================================================

The rtl check of r08 and r09 found 2,070 of 14,924 registers whose next
state differed from the RTL, while the bench passed on both netlists and
equiv proved the final netlist equal to the synthesized one. The check pairs
the netlist's flops with the RTL's registers by name. Reading the synthesis
log and tracing single flops in the netlist showed that the names, not the
logic, were wrong.

- Yosys's memory passes inside synthesis found the header array
  ``u_pdu_builder.header_entries`` to have 149 constant lanes (bits 4 to 31,
  128 to 223, 238 and 240 to 263 of each entry), removed them and numbered
  the 459 remaining lanes from 0. ``rename -wire`` then named each flop
  after the renumbered bit. The flop named ``header_entries[0][102]`` holds
  the entry's bit 226, and ``header_entries[0][200]`` holds bit 349.
- The per-QP arrays ``u_read_responder.list_head`` and ``list_tail`` are
  written at constant addresses only, so the memory passes widened them by a
  factor of 16 into two words of 112 bits. The flop named
  ``list_head[1][0]`` is QP 16's bit 0.

Each flop was therefore compared with another RTL bit ("differs"), and the
registers that read them, ``u_tx_framer.tx_data`` and the read responder's
``next_entry``, ``fetch_address`` and ``fetch_tail``, had inputs without a
partner ("unmatched").

.. code-block:: text

   header_entries: removing const-1 lane 4
   Widening base width of memory u_read_responder.list_head ... by factor 16
   FAIL  rtl          2070 of 14924 registers' next states differ from the RTL

The fix maps the register arrays to flops in the synthesis preparation step,
ahead of the memory passes, so that every flop keeps its array, entry and bit
in its name. It is two lines at the end of flow/synth_canonicalize.tcl,
``memory_collect`` and ``memory_map``. For this run they were applied in a
scratch checkout. Synthesis ran with NUM_QP = 32 on four threads, and the rtl
check judged the synthesized database (1_synth.odb) in a scratch
configuration that differed from signoff/iwe.toml only in its database.

.. code-block:: text

   PASS  registers    14519 of 14521 next states proved equal
   PASS  outputs      487 of 487
   PASS  clocks       14516 of 14516
   PASS  macros       1713 of 1713 macro inputs
   PASS  random       0 differences in 64 runs of 20,000 cycles

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - r11
   * - cells, synthesized (without macros)
     - 84,396
     - 86,923
   * - cell area
     - 20,480.0 um2
     - 20,617.9 um2
   * - flops
     - 14,511
     - 14,492
   * - rtl check, registers
     - 2,070 of 14,924 differ
     - 14,519 of 14,521 proved, 2 undecided

The 19 fewer flops are the 19 that had no name before. The two undecided
points, ``u_key_check.header_qp[5]`` and ``[6]``, rest on the random runs,
which found no difference. The change is not yet in the flow, because r10,
the full run from a clean checkout, was already past synthesis. It goes in
with the next full run, which must also measure the final netlist's rtl
check and the timing, size and area of a layout built from this synthesis.
