Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The first
fourteen rows are the faults that the review showed. The next five rows are
cases found on a second reading of the plan. The last four rows come from the
review of the plan for release 1.3, a functional ECO on release 1.2 that
serves a READ of length 0, which read that plan against the requirements and
the design as built. Every fix is part of the specification, and each row
names the bench run, sign-off check, model or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 36 9 30 25

   * - failing case
     - severity
     - fix or reason for none
     - test or run
   * - Two READs for one task enter two cycles apart (EDTL 64 KiB, first
       burst 8 KiB, both 32 KiB at offset 8 KiB). The second reads the task
       context before the first writes its account back, both pass, and
       72 KiB is fetched against 56 KiB. Three cycles apart, the second read
       meets the write-back on the single port.
     - serious
     - Write-back has priority on the port and a losing read waits one cycle.
       The account check forwards from cycles 4 and 5, the newer first.
     - ``make model`` (check pipeline, spacings 1 to 4), test=read_hazards
       (READs at every spacing the rx port allows, and an over-fetch that
       must be refused), test=forwarding (READs at spacings 2 to 4 behind a
       READ that waited for an intake write)
   * - Task T belongs to QP 5. A READ with T's valid R_Key arrives on QP 9
       and queues there. T's Response retires T through QP 5's empty list, T
       is reused, and QP 9 later sends the new task's host data.
     - serious
     - A READ whose QP differs from its task's QP is rejected in cycle 2.
     - ``make model`` (messages), test=read_hazards (READ on the wrong QP,
       then reuse of the task), test=errors
   * - An APB reset after a completed access returns a toggled request to 0,
       and the core takes it for a new request. A core reset during a write
       answers PSLVERR, yet the write is performed after the release.
     - serious
     - Four-phase level handshake. After its own reset each side waits for
       the other side's synchronized signal to be low. Both resets last at
       least 8 apb_clk periods.
     - test=apb_reset, test=core_reset (each reset alone in mid-access, both
       together, an access in the first cycle after each reset ends)
   * - Host reads are outstanding when core_rst_n falls. After the release,
       old host data is taken as the next command's immediate data, a packet
       is cut short and the credit count no longer matches the transport
       engine's buffer.
     - serious
     - core_rst_n also resets the host's return path and the transport
       engine's receive side and credit count. Credits start at zero.
     - test=core_reset (reads outstanding and a packet half sent, host and
       transport models reset with the block)
   * - The shift SDC holds scan_en at 1, so every clock gate's test enable is
       constant and the timer gives the gated flops no clock. Their shift
       paths are neither timed nor hold-repaired, and hold fails at FF.
     - serious
     - func holds test_mode and scan_en at 0. shift holds only test_mode at
       1 and gives scan_en an input delay. Hold repair covers shift.
     - signoff timing (shift at SS and FF), the scan shift simulation
       through every chain
   * - The 84 um north macros end 47 um above the south edge, and staging
       placed 20 um above the south edge under the task context and key
       table spans y = 20 to 48 um. They overlap.
     - serious
     - The staging moves east of the north macro row to x = 170 to 232 um,
       over the tx pins. Every column has an x budget.
     - the floorplan check (overlaps, halos, pin sides, orientations)
   * - With about 54 mW (34 mW in macros), one feed point per bump and a bump
       row 31 um short of the north edge, a sheet model gives 5.0% drop on
       one rail and 4.0% on the other, against 3%. The macros alone give
       4.1%.
     - serious
     - Bump grid centred on the block. Each bump feeds every M7 strap of its
       net within its 12 um pad, with at least two per site. The 4 mW macros
       stay clear of the corners.
     - signoff ir (point sources on the routed grid, strap share measured
       from the same database)
   * - A ready or valid output stays high for one edge after its reset is
       asserted, so the neighbour counts a transfer that the block drops.
     - minor
     - The five core handshake outputs and apb_pready are gated by the
       asynchronously asserted reset, with a set_max_delay from each reset
       port.
     - test=core_reset, test=apb_reset (reset asserted in a cycle with a
       transfer pending)
   * - A READ for QP 100 with NUM_QP = 64 has no list for its NAK, and a
       truncated index would queue it on QP 36.
     - minor
     - Descriptors and events with an index at or above NUM_QP are dropped
       where they enter and counted in QP_DROPPED.
     - test=errors
   * - With host_req_ready registered inside the block, the block cannot
       know at the edge whether its request was taken, so a request is sent
       twice or lost.
     - minor
     - A ready input drives only the load enable of its output register.
       Input interfaces use two-entry skid buffers, so their ready is a flop.
     - test=backpressure (host_req_ready toggling every cycle)
   * - Host tag 0xFFFFFF with task index 255 forms ITT 0xFFFFFFFF, which
       iSCSI reserves.
     - minor
     - The intake refuses host tag 0xFFFFFF and counts it in CMD_REFUSED.
     - test=errors
   * - Swapping about 14,000 flops for scan flops adds about 1,000 um\ :sup:`2`, so an
       outline sized on the plain netlist starts near 55% utilization.
     - minor
     - The outline is sized at 52% on the netlist with scan flops.
     - the floorplan check (utilization after global placement)
   * - A segment bank flush with the west edge covers the middle of that
       edge, and the clock pin lands on its M4 obstruction.
     - minor
     - A 20 um west strip holds every west pin, the APB bridge and the
       synchronizers.
     - the floorplan check (pin sides)
   * - A 512-byte read that starts in mid-beat spans 17 beats, so 64 beats of
       staging cover a host latency of 35 cycles, not 36.
     - minor
     - The specification states 35 cycles. The bench's host answers in 24 to
       32 cycles.
     - test=workload (host latency up to 32 cycles, tx rate measured)
   * - A retransmitted READ request is added to the burst account a second
       time, exceeds EDTL and draws a NAK, although the target is entitled to
       it.
     - serious
     - The transport engine sets a repeat bit on a retransmitted READ. A
       repeat READ passes the key, QP and bounds checks and neither tests nor
       changes the account.
     - test=read_hazards (repeat READ after the whole buffer was read),
       ``make model`` (messages)
   * - A core reset in the middle of a descriptor shifts the framing of every
       later descriptor, because cmd has no first or last marker.
     - serious
     - The host interface's command sender is reset with core_rst_n, so the
       first beat after a reset is beat 0. The interface specification states
       it.
     - test=core_reset (a core reset after each descriptor beat)
   * - The aligner needs two staging writes in one cycle when a PDU whose
       data starts at lane 12 ends in a partial beat and a READ response's
       data follows at once. With host_rsp never held off, a beat is lost.
     - serious
     - host_rsp_ready may fall for one cycle while the aligner writes a
       packet's final partial beat. Host data returns in transmit order, so
       this cannot deadlock.
     - test=pdus (a PDU with 512 data bytes followed at once by a 512-byte
       READ response)
   * - Credits that the transport engine returns while the block is still
       leaving reset are not counted, and the lost credits lower the transmit
       rate for good.
     - serious
     - The transport engine returns its first credit only after sampling
       rx_ready high. rx_ready and the credit count leave reset on the same
       synchronized reset.
     - test=core_reset (credits after reset, sustained rate afterwards)
   * - The APB crossing was described both as a four-phase level handshake
       and as a toggle handshake. A toggle implementation brings back the
       stale request after an APB reset.
     - minor
     - Four-phase level handshake everywhere.
     - test=apb_reset (APB reset alone after an odd and an even number of
       accesses, each followed by an access that must work)
   * - Accepting length 0 by widening the check's accept term also starts
       the task context write-back, which takes its QP from the request.
       Task 5 belongs to QP 1, and a READ of length 0 with its R_Key arrives
       on QP 3. The task's QP becomes 3, its SCSI Response on QP 1 fails
       check b, and the task is never retired. With a stale key the
       write-back overwrites a task that intake has just filled.
     - serious
     - Only the service kind handed to the responder and the READ_REJECTED
       pulse change. The task context write-back and the account forwarding
       keep the function of release 1.2, so a READ of length 0 writes no
       task context.
     - test=zero_length_wrong_qp (a READ of length 0 on another QP at rx
       gaps of 0 to 3 cycles, then the task's Response on its own QP, a READ
       that fills the EDTL exactly and reuse of the task index),
       test=zero_length_keys (forged keys, the stale key of a freed task,
       and the stale and the new key of the task that intake is filling, at
       14 delays behind its command)
   * - The framer counts no staging beats for a READ response of length 0
       and enters its body phase, which ends only at a count of 1. Behind
       another QP's 4 KiB response it sends that QP's staged beats as its own
       and the count wraps, so every later packet leaves inside one endless
       response. With staging empty, tx stops for good.
     - serious
     - A READ response with no staging beats takes the one-beat phase of a
       NAK, with 0 valid bytes.
     - test=zero_length_traffic in the run with test=random and seed 1
       (bursts of READs of length 0 back to back on rx for QPs 16 to 31
       behind the 4 KiB packets of aligned traffic on QPs 0 to 15, then in
       unaligned traffic with errors, with at least one empty response in
       the cycle after a 4 KiB packet of another QP), test=zero_length_order
       (READs of length 0 between data READs of one task at MTU 256 and
       4,096)
   * - Rebuilding the base with ``make signoff`` of release 1.2 adds its
       views, sign-off command and own checks (67 min in r24) before the
       ECO's own synthesis, patch, route, timing ECO, views, sign-off and own
       checks (about 2 h 20 min). A fresh-clone run then takes more than 6 h
       on a slower machine.
     - serious
     - The base stops at the final database and is compared with r24 on the
       flow's figures. The limit of 6 h is stated for 12 threads on the
       15-core machine.
     - the fresh-clone make signoff of release 1.3, with its time by stage
       in the run record
   * - The bench accepts a READ only if its length is not 0. The READs of
       length 0 that the traffic runs with errors send at random are judged
       by that rule too, so changing only the directed case leaves those
       runs failing.
     - minor
     - The scoreboard's acceptance rule and expected transmit stream follow
       the specification. A READ of length 0 is accepted whatever its key,
       QP, address and account, expects one READ response with both marks
       and 0 valid bytes in one beat, changes no account and is not counted
       in READ_REJECTED.
     - ``make bench``, all runs. test=errors, the five zero_length tests
       and every run with traffic errors send READs of length 0.

The review found no fault in the following. Each stage of the READ service
pipeline fits the 1,111 ps cycle at SS, with compare and select the tightest at
about 770 ps including a 240 ps derated macro read. The port budgets hold with
registered ports. The READ latency is 9 cycles. The south pin pitch fits the M3
and M5 tracks. The transmit order, the word widths, and the presence of every
unit, memory and interface at full size were also confirmed.
