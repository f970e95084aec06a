IWE specification
=================

Design
------

The iwe block is the iSER initiator write engine of one port of the dual-port
200 GbE RDMA storage adapter. The adapter carries one engine per port, so the
chip holds two instances of the block.

For each SCSI write command from the host, the block allocates a task and binds
the task's initiator task tag (ITT) to a memory key over the host buffer. It
sends the SCSI Command PDU with immediate data up to the first burst length,
followed by unsolicited Data-Out PDUs while first burst remains. The target
fetches the rest of the data with RDMA READ requests. For each READ the block
checks the key, offset and length against the binding and against the task's
burst account, walks the task's segment list to host addresses, issues host
reads in order and returns the data as READ response packets at the path MTU,
in request order per queue pair (QP). The target's SCSI Response retires the
task and invalidates its key.

The block is one flat hard block on ASAP7 with the metal stack trimmed to M1
through M7. Its core clock runs at 900 MHz. It is delivered to the adapter top
as GDS, LEF, Liberty, netlist, SPEF and SDC. Every data path moves one 32-byte
beat per cycle, which is 230.4 Gb/s at 900 MHz.

The ports, field layouts, packet formats and registers are specified in the
interface specification. This document describes how the block is built.


Data flow
---------

A command descriptor arrives on cmd in four beats. The command intake checks
it, allocates a task and writes everything the task needs in one cycle: the
task context, both key table words, the task's four segments and the PDU job
for the PDU builder. The intake sums the segment lengths into start and end
offsets at this point, so the segment walker later compares offsets and never
adds before its select.

The PDU builder turns each job into a SCSI Command PDU and its Data-Out PDUs,
and offers them one at a time to the segment walker as packet requests. The
read responder offers its READ response packets, NAKs and retire markers in the
same way. The segment walker picks the next packet, reads the task's segment
banks, selects the segment that holds each byte range and splits the packet's
data into host reads. The host read tracker reserves staging space for each
read before it issues it on host_req, and steers the returning host_rsp beats
to the byte aligner. The aligner shifts the data into place and writes it to
the response staging. The transmit framer sends each packet from the staging
under transmit credits, and adds the two header beats of a PDU.

A READ request arrives on rx and passes the check pipeline, which reads the
key table and task context, checks the request and updates the burst account.
An accepted READ joins its QP's list in the read responder, which cuts it into
packets of the QP's MTU. A rejected READ joins the list as a NAK. A SCSI
Response passes the same pipeline. When it is accepted it invalidates the key
at once and leaves a retire marker in its QP's list.


Transmit order
--------------

There is a single transmit order, and the segment walker sets it. The walker
alternates between the PDU builder's next PDU and the responder's next packet,
and takes the side that has work when only one side has. Host reads are issued
in the walker's order, the host returns their data in the same order, the
aligner fills the staging in that order and the framer sends the packets in
that order. Staging space is reserved before a read is issued, so returning
data always has a place and the PDU path and the response path cannot block
each other. READ responses of one QP leave in request order because the
responder keeps one ordered list per QP.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - unit
     - module
     - contents
   * - command intake and task allocator
     - iwe_cmd_intake
     - descriptor assembly, intake rules, free-task bitmap, ITT and R_Key,
       writes of task context, key table and segment banks, PDU jobs, task
       retirement
   * - key table and bounds check
     - iwe_key_check
     - check pipeline for READ requests and SCSI Responses, key table, task
       context and its port arbitration, burst account read-modify-write with
       forwarding, key valid flops
   * - segment walker
     - iwe_seg_walker
     - segment banks, choice of the next packet, per-packet walk (bank read,
       compare and select, address add, split into host reads)
   * - PDU builder
     - iwe_pdu_builder, iwe_byte_aligner
     - PDU sequencing, iSER header and BHS, 256-bit byte aligner, response
       staging, transmit framer and credit count
   * - read responder
     - iwe_read_responder
     - inbound READ queue, per-QP lists and head state for NUM_QP QPs,
       round-robin scheduler at the path MTU, NAKs, retire markers
   * - host read tracker
     - iwe_host_tracker
     - host read request port, staging reservation, FIFO of 16 outstanding
       reads that steers each returning beat
   * - registers
     - iwe_apb_bridge (apb_clk), iwe_regs (core_clk)
     - APB slave, four-phase level handshake into the core domain, per-QP
       MTU and enable, counters
   * - port buffers
     - iwe_skid_buffer
     - two-entry skid buffer behind every input interface
   * - wrappers
     - iwe_ram_1rw, iwe_ram_2p, iwe_clock_gate, iwe_sync, iwe_reset_sync
     - the only places where kit cells and macros appear

Every port is registered at the boundary. An input interface lands in a
two-entry skid buffer, so its ready output is a flop. An output interface is
driven from an output register, and its ready input drives only that
register's load enable.

NUM_QP, the number of QPs that the responder tracks, is a parameter of iwe
from 32 to 128. The plan was 64, and the value was fixed after the first
synthesis at the one whose instance count comes nearest 50,000. Synthesis
gave 107,188 cells at 64 and 84,409 at 32 (runs r01 and r02), so NUM_QP is
32. Throughput does not depend on it, because the responder serves one packet
per turn whatever the number of QPs.

The plan's estimate of about 50,000 instances is corrected to the
synthesized count at NUM_QP = 32, about 85,000 cells. The estimate did not
allow for the 14,500 flops and their enable multiplexers, since ASAP7 has no
enable flop and each held register bit costs an OA211 or AO22 cell. The
responder's per-QP head state takes about 710 cells a QP, and the PDU
builder's header and job queues and the command intake's assembly registers
hold about 3,200 flops together. Placement adds taps and repair buffers,
about 9% more instances.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - memory
     - macro
     - count
     - word
   * - task contexts
     - fakeram_256x128
     - 1
     - host tag, QP, EDTL, burst account, unsolicited length U
   * - key table
     - fakeram_256x64
     - 2
     - word 0 key tag and bound length, word 1 tagged base address
   * - segment lists
     - fakeram_256x128
     - 4
     - bank b at address t holds segment b of task t (host address,
       end offset, start offset)
   * - inbound READ queue
     - fakeregfile_128x64
     - 2
     - 128 list entries of 128 bits, linked per QP
   * - response staging
     - fakeregfile_64x64
     - 4
     - 64 beats of 256 bits

RAM contents are undefined after reset, so every valid bit that a decision
reads is a flop: the free-task bitmap, the key valid flops and the queue's
free list and list pointers. The kit's fakeregfile and fakeram7 models have
wrong or missing ports, so the project keeps its own simulation models of the
four macro types.

The single-port macros allow one access per cycle, and each has a fixed
priority.

.. list-table:: Port arbitration
   :header-rows: 1
   :widths: 30 70

   * - memory
     - users, highest priority first
   * - task context and key table
     - account write-back of the check pipeline, intake write, check read.
       A check read that loses waits one cycle, with its request held in the
       rx skid buffer.
   * - segment banks
     - intake write, walker read. A walker read that loses waits one cycle.
   * - inbound READ queue
     - two-port, appends on the write port and list advances on the read
       port. No arbitration is needed.
   * - response staging
     - two-port, aligner writes and framer reads. Reservation keeps the
       write from overtaking the read.

The intake writes only in a cycle in which no account write-back takes place.
In that cycle it writes the task context, both key table words and all four
segment banks at the new task index and sets the task's key valid flop, and
neither the check pipeline nor the walker reads those macros.


READ service pipeline
---------------------

Cycles are counted from the cycle in which the last beat of a READ request is
accepted on rx, which is cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - unit
     - work
   * - 1
     - key check
     - key table and task context read at t = R_Key[7:0]
   * - 2
     - key check
     - key valid, key tag, host tag and QP checks, offset = address minus
       tagged base address
   * - 3
     - key check
     - bounds and burst account, with the account forwarded from cycle 4 or
       5 when that stage holds an accepted non-repeat READ of the same task,
       the newer (cycle 4) first, else taken from the RAM word
   * - 4
     - key check, responder
     - account write-back for an accepted non-repeat READ, hand-off to the
       responder (append to the QP's list, or bypass into the QP's head
       state when the list is empty)
   * - 5
     - responder
     - scheduler picks the QP
   * - 6
     - walker
     - segment bank read
   * - 7
     - walker
     - segment compare and select
   * - 8
     - walker, tracker
     - host address add, piece length, staging reservation
   * - 9
     - tracker
     - host_req_valid rises, with the request in the host_req output
       register

The latency from cycle 0 to host_req_valid is 9 cycles, against the
specification's limit of 10. It holds without contention, which means that
nothing else is in the check pipeline, the responder and the walker are idle,
the staging is empty, credits are available and host_req_ready is high. The
compare and select stands in the cycle after the bank read, as the
requirements, section Requirements, fix it. It is the tightest stage. Each
bank word carries the segment's end offset beside its start offset, so the
bytes left in a segment are one difference (end offset less the packet's
offset), formed in parallel with the offset compares, and no three-operand sum
follows the bank read. The lengths of the later segments, which a walk needs
when it crosses into one, are formed in the cycle after the select from the
select's registers, because the first update of a walk comes two cycles after
its select. Offsets of 2\ :sup:`32` or more are stored as all
ones. Because the expected data transfer length is below 2\ :sup:`32`, no
packet offset reaches a saturated start, and a segment whose end saturates
always holds at least the bytes that remain in the transfer.

The burst account is a read-modify-write on the task context, and requests for
one task can follow each other before the previous update is written back. The
table shows how a second READ B of the same task obtains the account when it
enters the pipeline s cycles after READ A.

.. list-table:: Account hazard
   :header-rows: 1
   :widths: 10 90

   * - s
     - account seen by B
   * - 1
     - B reads the RAM in cycle 2, before A's write-back. In cycle 4 B is in
       cycle 3 of its own pipeline and A in cycle 4, so B takes A's account
       from the cycle 4 stage.
   * - 2
     - B reads in cycle 3. In cycle 5 B checks while A is in cycle 5, so B
       takes A's account from the cycle 5 stage.
   * - 3
     - B's read in cycle 4 meets A's write-back. The write-back wins, B waits
       one cycle and reads the updated word.
   * - 4
     - B reads in cycle 5, after A's write-back.

Two-beat READs are at least two cycles apart on rx, and they stay at least
two cycles apart in the pipeline. A READ issues its check read on its last
beat, and a READ that waits for the port, behind an intake write or a
write-back (row s = 3), holds that beat in the rx skid buffer with the next
READ's first beat behind it, so the next READ's read issues at least two
cycles after the delayed one. Rows s = 2 to 4 therefore occur, also after a
READ that waited, and row s = 1 does not occur in the RTL: the check-pipeline
model (see `Model checking`_) takes an event in one cycle and reaches it, and
its rule that forwarding takes the newer cycle 4 stage first is kept, but the
cycle 4 stage never holds a write-back while cycle 3 holds a READ, so that
forwarding serves no READ. A READ that was rejected, has the repeat bit set or
has length 0 changes nothing and is never forwarded. Two READs of one task at
any spacing therefore give exactly the account that processing them one after
the other would give.

A READ of length 0 is served without checks, as the interface specification
states in section READ requests. The bounds check of cycle 3 still fails it,
so the account write-back and the forwarding, which take only a READ that
passes every check, leave it out and it writes no task context. This must stay
so, because the write-back takes its QP from the request and would move the
task to the READ's QP, and a READ of length 0 with a stale key can name a task
that the intake is filling. Only two results of cycle 4 differ for it. The
check hands it to the responder as a READ, and READ_REJECTED is not pulsed.
The responder gives it one packet of length 0 with both marks, and the walker
reads no segment bank and issues no host read for that packet.


Burst account and retire rules
------------------------------

The burst account of a task lives in its task context word. The intake sets it
to the unsolicited length U, because the target never reads the unsolicited
part. Each accepted READ with the repeat bit clear adds its length, and the
check refuses a READ that would take the account beyond EDTL. The account never
decreases. A READ with the repeat bit set is a retransmission by the transport
engine, from the missing PSN or from the start of the request, so it is checked
against the key, QP and bounds only, and neither tests nor changes the
account. Without this rule a retransmitted READ would count twice and draw a
NAK.

The key valid flop of a task is set by the intake write and cleared in the
check pipeline by an accepted SCSI Response, so every READ behind the Response
in the pipeline finds the key invalid. The Response leaves a retire marker in
its QP's list behind every READ of the task that was accepted earlier, because
a READ of nonzero length is only accepted on the task's own QP. When the
walker takes the marker in its turn it reports it to the intake, and it
produces no packet. The walker also reports the task's final PDU once it has
read that PDU's segments. The intake frees the task when both reports have
arrived. At that point every packet of the task has had its segment bank read
and carries its own copy of the segment data, so a new command can reuse the
task index and overwrite the segments at once.

A READ whose QP differs from its task's QP is rejected in cycle 2. Without
this check such a READ could queue on a QP that the Response does not pass
through, and be served after the task was freed and reused. A READ of length 0
is served on any QP, which is safe because its packet reads nothing of the
task.


Read responder
--------------

The responder keeps one list per QP in the inbound READ queue, with next
pointers, the free list and each QP's head and tail in flops. A request for a
QP whose list is empty bypasses the queue into the QP's head state in cycle 4,
so the scheduler can pick it in cycle 5. The head state holds the current
offset, the remaining length, the PSN, the first-packet flag, the kind and the
task, and sits behind one clock gate per QP.

The scheduler picks round-robin among the QPs that have work and are enabled,
one packet per turn. A READ is cut into packets of min(MTU, remaining) bytes
with PSNs counting up from the request's PSN. A NAK and a retire marker take
one turn each. After a request's last packet the QP advances to its next list
entry, which costs a queue read during which that QP is not picked.

The check pipeline admits an rx event only while the events that it holds or
has in flight are fewer than the free queue entries that the responder
reports, so an accepted event always finds a place.


Segment walker
--------------

The walker takes one packet at a time, alternating between the PDU builder
and the responder as `Transmit order`_ describes. For a packet with data it
reads the task's four segment banks, compares and selects in the next cycle,
and then walks the packet's data in pieces, each ending at the nearest of 512
bytes on, the end of its segment and the end of the packet. A walk offers a
piece to the host read tracker, and in the cycle after the tracker takes it,
updates its position and length, so it offers a piece every other cycle. The
tracker takes a piece only while its host_req output register is empty, which
with host_req_ready high it is again one cycle after the register is loaded.
The host read requests of one packet therefore leave on host_req every other
cycle, not on consecutive cycles, while host_req_ready is high, the staging
has room for each piece's beats and fewer than 16 reads are outstanding.

The walker takes the next packet, when one is offered and the framer has room
for its frame, in the cycle after the tracker takes the previous packet's last
piece, so that the new packet's bank read overlaps the last update of the walk
before. The first host read request of that packet then follows the last
request of the packet before by three cycles. The framer's queue holds four
packets besides the one that it sends. An intake write to the segment banks
delays a packet's bank read by one cycle.

The compare of the packet's offset with each segment's start, the order of the
four starts and the bytes left in each segment are formed in the cycle after
the bank read. Each is a tree of carry steps (iwe_carry_step), the usual prefix
combine of a generate and a propagate pair. The compares use a binary
tree of 31 steps and the differences a Sklansky prefix of 80 steps, so that
each result is five steps deep behind the bank outputs. Synthesis keeps every
step as a module of its own, because the mapper sees no delay on the bank
outputs and would otherwise fold a tree into a ripple of majority gates,
14 deep in run r13.


Staging, credits and sizing
---------------------------

The staging holds 64 beats. A READ response's data byte j is at staging byte
position j. A PDU's data byte j is at position 12 + j, because staging beat 0
of a PDU is packet beat 2, whose lanes 0 to 11 the framer fills with header
bytes 64 to 75. The host read tracker accepts a read only when the staging has
room for the beats that the read starts, and reserves them at that moment. The
framer frees a beat when it hands it to transmit.

Full rate needs enough staging to cover the time from a reservation to the
release of the same beats. That time is the host read latency, plus about
12 cycles of the block's own path (request register, return skid buffer,
tracker, aligner, staging write and read, framer and transmit register), plus
one read of up to 17 beats, because a 512-byte read that starts in mid-beat
spans 17 beats.

.. list-table:: Main sizes and margins
   :header-rows: 1
   :widths: 28 42 30

   * - quantity
     - derivation
     - margin
   * - staging, 64 beats
     - 64 - 12 - 17 = 35 cycles of host latency at full rate
     - the bench's host answers in 24 to 32 cycles, at least 3 cycles
       spare
   * - READ latency, 9 cycles
     - nine pipeline cycles in the table above
     - 1 cycle against the limit of 10
   * - transmit rate
     - 256 bits at 900 MHz is 230.4 Gb/s, PDU header beats included
     - the workload run must reach 225 Gb/s, counted as 256 bits for every
       tx beat, header beats included, over the 12,000 core_clk cycles that
       it measures. Its traffic is commands on 24 QPs with EDTLs of 32 to
       64 KB, first bursts of 8 or 16 KB and Data-Out PDUs of up to 8 KB,
       and READs of 16 KB for the rest of each buffer at an MTU of 4,096.
       The host answers in 24 to 32 cycles and the transport engine returns
       a credit in every cycle. The backpressure run holds the same target
       at an MTU of 256 with 32 cycles of host latency.
   * - credit count, 10 bits
     - at most 1,023 beats of credit outstanding
     - none needed, the transport engine never exceeds it
   * - inbound READ queue, 128 entries
     - common to all QPs' READs, NAKs and markers
     - rx is held off when full, nothing is lost
   * - host read, at most 512 bytes
     - 17 staging beats in the worst alignment
     - included in the staging figure

The aligner can need two staging writes in one cycle. This happens when a PDU's
data, which starts at lane 12, ends in a partial beat and the next packet's
data follows at once. The aligner then holds host_rsp off for that one cycle
with host_rsp_ready low. Host data returns in transmit order, so the stall
cannot deadlock.

A NAK and a READ response of length 0 have no staging beats. The framer sends
each as one beat in its NAK phase, with 0 valid bytes. Its body phase ends only
at a packet's last staging beat, so a READ response without staging beats that
entered it would send the next packet's staged beats as its own.


Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock (SDC name)
     - port
     - func
     - shift
   * - core_clk
     - core_clk
     - 1.111 ns (900 MHz)
     - 10 ns
   * - apb_clk
     - apb_clk
     - 10 ns, asynchronous to core_clk
     - 10 ns

There are two modes, each with its own SDC. The func SDC holds test_mode and
scan_en at 0. The shift SDC holds only test_mode at 1 and gives scan_en an
input delay, so the clock gates' test enable is timed and the gated flops keep
a clock in the timer. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF,
and power and IR drop at TT, all with 5% OCV. The uncertainty is 33 ps for
setup and 8 ps for hold in both modes. The SRAM views are typical only, so the
macros get a 10% derate and every figure that rests on them is an estimate.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 50 50

   * - interface
     - budget
   * - cmd, host_rsp (host interface across a channel)
     - 555 ps
   * - host_req
     - 500 ps
   * - rx, tx (transport engine abutted)
     - 445 ps
   * - APB
     - 4 ns each way

Each domain has its own reset, core_rst_n and apb_rst_n, active low. Assertion
is asynchronous, and the release passes through a two-stage reset synchronizer
(iwe_reset_sync) in the domain's clock. Every other flop takes the synchronized
reset synchronously, because the kit's scan flop has no asynchronous reset, or
has no reset. The two-flop synchronizers of the APB handshake and of the core
reset in the APB domain (iwe_sync) have no reset. In test_mode the reset
synchronizers are bypassed so that the ports drive the resets. The five
handshake outputs of the core domain and apb_pready are ANDed with the
asynchronously asserted synchronized reset, so that no transfer completes at
the first edge after assertion. The path from each reset port to these outputs
has a set_max_delay.

A synchronized reset falls between two clock edges, and no timing check orders
its arrival at different flops. It therefore reaches only the flops that it
resets, the handshake outputs and, for the core reset in the APB domain, the
first stage of the bridge's synchronizer. A flop that a reset does not reset
never sees that reset's assertion before a synchronizer has sampled it, so all
flops act on one value of it.

core_rst_n alone resets every core-domain state including the registers. It is
the port's core reset, so the host interface's command sender and return path
and the transport engine's receive side and credit count are reset with it.
apb_rst_n alone resets the APB bridge, and the core registers keep their
values. What each reset does at the ports is specified in the interface
specification, section Resets at the ports.

The APB bridge crosses into the core domain with a four-phase level handshake
(request up, acknowledge up, request down, acknowledge down). The bridge holds
address, direction and data stable while the request is high, so the core side
samples them without synchronizers once its synchronized request is high.
After its own reset each side waits until the other side's synchronized
handshake signal is low before it starts, so a reset of either side can never
turn a stale level into a new request. The core reset reaches the bridge
through a third reset synchronizer in apb_clk, whose output the bridge samples
with a two-flop synchronizer of its own. The bridge takes the assertion from
the second flop and the release, which rises on an apb_clk edge, from the
first. While the core is seen in reset, the bridge ends every access with
PSLVERR without waiting for the core side, and drops its request. An access
that is set up in a core reset right after an APB reset can instead wait for
the core reset to end, as the interface specification, section APB reset,
describes. After a core reset the core side ignores the request until its
synchronizer has refilled and shown the request low, so an access from before
the reset is never performed.

Both resets have a minimum length of 8 apb_clk periods (80 ns). A core reset
must last until the handshake is idle in both directions, so that the first
access after the reset finds it idle. The sum below takes the worst phase of
each clock.

.. list-table:: Core reset length
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - the core reset passes the bridge's two-flop synchronizer
     - 2 apb_clk periods
   * - bridge ends the access with PSLVERR and drops its request
     - 1 apb_clk period
   * - request low crosses the core side's two-stage synchronizer
     - 3 core_clk periods (3.3 ns)
   * - acknowledge low crosses the bridge's two-stage synchronizer
     - 3 apb_clk periods
   * - total
     - about 6.3 apb_clk periods

The 8 periods (72 core_clk periods) leave more than one and a half apb_clk
periods of margin over this sum.

An APB reset must last until the core side has finished or dropped the access
it had been handed and lowered its acknowledge, so that the bridge finds the
handshake idle when it leaves reset.

.. list-table:: APB reset length
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - bridge's request falls at its first apb_clk edge in reset
     - 1 apb_clk period
   * - request low crosses the core side's two-stage synchronizer
     - 3 core_clk periods (3.3 ns)
   * - core side completes a handed-over write and drops acknowledge
     - 2 core_clk periods (2.2 ns)
   * - acknowledge low crosses the bridge's two-stage synchronizer
     - 3 apb_clk periods
   * - total
     - about 4.6 apb_clk periods

The 8 periods leave more than three apb_clk periods of margin.


Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, sized at 52%
utilization (standard cells and macros over the core) of the netlist with scan
flops swapped in, and fixed at RTL freeze. The plan's estimate was about
265 um by 132 um. The synthesized netlist at NUM_QP = 32 has 11,814 um\ :sup:`2`
of standard cells after the scan swap, and the 13 macros take
9,925 um\ :sup:`2`, so the core is (11,814 + 9,925) / 0.52 = 41,805 um\ :sup:`2`,
289.44 um by 144.72 um on whole rows and sites. The die adds 1.08 um on each
side, 291.6 um by 146.88 um. The outline is sized on the netlist with scan
flops, because the scan swap adds area that would otherwise raise the
starting utilization above 52%. ``make outline`` prints this derivation.

The RTL is frozen at commit 0a33467, the last commit that changed rtl/ or
macros/, with this outline: a die of 291.6 um by 146.88 um
(42,830 um\ :sup:`2`) and a core of 289.44 um by 144.72 um. A later RTL
change needs a reason from a report, a review, a failing test or a standard
that the block must follow.

Five changes have been made since the freeze. The first three are for the
segment walker's select stage (segment bank read data to walk_segment_left),
which had had no setup margin since run r04. The fourth serves a READ of
length 0, and the layout takes it as a functional ECO on release 1.2's routed
database. The fifth mends the APB bridge's handling of the core reset, and the
layout takes it as a functional ECO on release 1.3's routed database. The
pipeline's stages and its latency are unchanged by each.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - reason
     - change
   * - 84c2f41
     - run r10's sign-off report, -5.4 ps of setup at SS on three endpoints
     - the segment banks hold end offsets in place of lengths, as
       `READ service pipeline`_ describes
   * - 993a348
     - run r13's placement, -124.8 ps on a subtraction that the first change
       put behind the bank read
     - the later segments' lengths are formed from the select's registers a
       cycle after the select
   * - ac48a23
     - run r13's sign-off report, -18.5 ps of setup at SS on 25 endpoints,
       and -74.6 ps on the synthesized netlist
     - the compares and differences after the bank read are prefix trees of
       kept carry steps, as `Segment walker`_ describes
   * - cb44554
     - compliance statement C9-88 of the InfiniBand Architecture
       Specification, Volume 1, under which a responder on a reliable
       connection executes a zero-length RDMA READ without validating its
       R_Key
     - a READ of length 0 is handed to the responder as a READ and is not
       counted in READ_REJECTED, and the framer sends a READ response with
       no staging beats in its one-beat NAK phase, as
       `READ service pipeline`_ and `Staging, credits and sizing`_ describe
   * - 2b201f9
     - a core reset asserted within two apb_clk cycles of a core reset
       release could leave the APB bridge with its request high and no access
       pending, so that every later access waited without end, because the
       asynchronously asserted reset reached several bridge flops that it does
       not reset between two edges
     - the bridge takes the core reset only from its own two-flop
       synchronizer, and the handshake synchronizers have no reset, so that no
       reset assertion reaches a flop that the reset does not reset, as
       `Clocks, modes and resets`_ describes

.. list-table:: Macro sizes
   :header-rows: 1
   :widths: 30 25 15 30

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 5
     - 7,022
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 1,404
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 562
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 4
     - 936

Macros are R0 or MY and face their pin edge (west in R0) to a channel of
logic. The 84 um macros and the key tables lie flush with the north edge or
stacked under one that is. The six register files of the response staging and
the inbound READ queue stand on the chip's bump columns instead, each centred
on a column in the span between two rows of bump sites, so that one VDD and
one VSS site lie 20 um above and below its centre and the M7 straps of both
nets run over it. No two macros abut: every pair keeps a gap of at least 2 um,
the width of one halo. The columns follow the data flow from the west strip to
the transmit pins.

.. list-table:: Columns as placed
   :header-rows: 1
   :widths: 14 44 42

   * - x (um)
     - macros
     - logic
   * - 0 to 20
     - none
     - APB bridge, synchronizers, clock entry, every west pin
   * - 20 to 117
     - segment banks as two mirrored pairs on the north edge, bank 0 (MY)
       facing bank 1 (R0) across the channel at x 36.7 to 50.7, bank 2 (MY)
       facing bank 3 (R0) across the channel at x 86.2 to 100.2, banks 1
       and 2 back to back 2 um apart
     - compare and select in the channels, walker and host read tracker
       below
   * - 117 to 167
     - task context (MY) on the north edge facing the two key table macros
       (R0) across the channel at x 135.6 to 149.6, the tables stacked from
       the north edge 2 um apart
     - check pipeline in the channel, intake below
   * - 167 to 240
     - response staging as a square of four register files on the bump
       columns at x 185.8 (MY) and 225.8 (R0), at y 39.5 to 67.5 and 79.4
       to 107.4, facing each other across the channel at x 190.0 to 221.6
     - aligner and framer in the channel and below it, between the host_rsp
       and tx pins
   * - 240 to 291.6
     - inbound READ queue, two register files on the bump column at x 265.8
       (R0), at y 36.7 to 70.3 and 76.7 to 110.3, pins west
     - read responder state and scheduler

Every 84 um macro ends at y = 61.8 um. The south band holds the port
registers under their pins, the intake under the cmd pins, the aligner between
the host_rsp pins and the staging, and the framer and credit count between the
staging and the tx pins. The staging's lower pair stands 18 um and its upper
pair 58 um higher than the row of four that run r10 placed 20 um above the
south edge, so the aligner's write data and the framer's read data run that
much further. Soft blockages keep the mouths of the 14 um
channels free of logic, and rows narrower than 14 um beside macros are
avoided.

Every wide interface leaves on the south edge, alternating M3 and M5, in the
neighbours' port order from west to east: cmd, host_req and host_rsp (the host
interface), then tx and rx (the transport engine). Each bus runs with bit 0
westmost and its handshake pins beside it. The two 256-bit streams that meet in
the staging, host_rsp in and tx out, therefore sit side by side in the middle
of the edge.

.. list-table:: South edge pins
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - pins
     - ports
   * - cmd
     - 258
     - cmd_valid, cmd_ready, cmd_data
   * - host_req
     - 130
     - host_req_valid, host_req_ready, host_req_data
   * - host_rsp
     - 258
     - host_rsp_valid, host_rsp_ready, host_rsp_data
   * - tx
     - 322
     - tx_valid, tx_data, tx_side, tx_credit
   * - rx
     - 130
     - rx_valid, rx_ready, rx_data
   * - total
     - 1,098
     -

Over 289 um the 1,098 pins are about 0.26 um apart. Each of M3 and M5 carries
every second pin, about 0.53 um apart, which is more than 14 M3 tracks (0.036 um
pitch) and 10 M5 tracks (0.048 um pitch). The west edge holds the 119 pins of
APB, scan, clocks and resets in the 20 um strip, which keeps them clear of the
segment banks' M4 obstructions.


Power grid and bump rule
------------------------

The grid uses M1 and M2 rails, M5 straps over the logic and across each
macro's M4 pins, M6 straps and M7 straps. Signals and the whole grid share M1
to M7, and nothing is drawn above M7. Power straps may take at most 20% of the
M6 tracks and 25% of the M7 tracks. With a 0.064 um pitch on both layers, the
outline has about 2,060 M6 tracks across its height and 4,140 M7 tracks across
its width, so the straps may take about 412 M6 tracks and 1,035 M7 tracks. The
shares are measured from the final database.

The chip's bumps sit on a 40 um grid, VDD and VSS alternating in a
checkerboard, and the block is placed with the grid centred on its outline.
With a site at the outline's centre, seven columns of three sites fall inside
the block. Each bump feeds every M7 strap of its net within its 12 um pad, so
the M7 straps are placed to put at least two straps of each net under every
site. The M7 straps run north to south, and the checkerboard alternates the
nets along each column, so every column needs at least two straps of each net
within its pad. A uniform pattern meets this wherever the sites fall when the
straps of one net repeat at less than 6 um, which at the 25% share still
leaves each strap about 11 tracks for its width and spacing.

The grid is drawn as follows. The M7 straps are the widest that the layer
allows, and M6 allows no width between 0.288 um and 0.416 um.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 34 50

   * - layer
     - straps
     - placement
   * - M1, M2
     - 0.018 um rails
     - on every row boundary
   * - M5
     - VDD and VSS pairs of 0.12 um, 0.072 um apart
     - every 5.4 um over the logic
   * - M5 over a macro
     - VDD and VSS pairs of 0.216 um, 0.072 um apart
     - every 2.16 um across each macro, over its M4 supply pins
   * - M6
     - VDD and VSS pairs of 0.288 um, 0.096 um apart
     - every 4.59 um (17 rows)
   * - M7
     - VDD and VSS pairs of 0.544 um, 0.6 um apart
     - every 6.667 um, six pairs to each 40 um of the bump grid, centred
       3.333 um either side of each bump column

Each macro draws 5 to 6.6 mW in the analysis (up to about 9 mA at 0.7 V), and
a register file is only 8.36 um wide, so its supply pins get their own M5
straps rather than the one or two that the logic's pitch would give them. Each pad is modelled as feeding
its straps at a point every 0.5 um along the 12 um that it covers.

The static drop is at most 3% per rail at TT, measured from the M7 feed points.
It is the block's share of the chip's budget, because the drops of the block
and the adapter top add. The analysis takes 4 mW per 256x128 macro, 2.5 mW per
256x64 macro and 1.5 mW per two-port macro, so the macros draw 34 mW. The
4 mW macros are kept clear of the block's corners, which lie furthest from a
site.


Clock tree
----------

core_clk enters on the west edge in the west strip. Its tree is built from
BUFx12 cells with the wires estimated on M5, in leaf clusters of at most 12
sinks within 30 um. apb_clk serves only the west strip. Clock gates (an ICG
behind iwe_clock_gate, test enable on scan_en) gate each QP's head state and
each idle wide pipeline stage. Flops and the clock tree use LVT cells.

The tree builder gives the gated clock of each read responder head eight
leaves whatever the head's size, and some of those took up to 20 registers
over 37 um. Others kept 12 registers but spread them around the staging
column, where the leaf wire alone set the slew. After the tree is built,
every leaf of more than 12 registers, or whose registers span more than
45 um in width and height together, is cut in two across its longer side.
Each half gets a BUFx12 at its middle, and the halves are checked again.

A BUFx12 is far stronger than a leaf of 12 registers needs, and the internal
power of the tree's buffers was more than half of the tree's power. Each leaf
whose registers span at most 30 um in width and height together is therefore
driven by a BUFx6f. Wider leaves keep the BUFx12, because there the leaf wire
and not the driver sets the slew.

The SRAM clock pins are kept out of the tree builder, which would otherwise
give them a tree of their own. After the tree is built, each SRAM gets a
clock buffer beside its clock pins, fed from two levels above the register
leaf nearest to it. The SRAM is then clocked a little ahead of its registers,
which shortens the hold fix on its inputs and gives the read path, the longer
one, more time. The port budgets count from the mean clock arrival at the
registers, so the constraints are read again once the tree is built, before
timing repair at the slow and fast corners. Sign-off holds the registers on
port paths to the mean arrival.

Test
----

The block has full scan. An odb script swaps the flops for scan flops after
floorplan, and another stitches 16 chains once the clock tree is built, in the
order of a walk down the tree. The walk starts at each clock port and takes the
nearest load first at every net, measured from the last flop that it took, so
the flops of one clock leaf follow each other in a chain, leaves of one driver
follow each other too, and each leaf is entered at the flop nearest the
previous leaf's last. Two neighbours in a chain then see the same clock edge
wherever the chain does not change leaf, and their link has no clock skew to
cover. Each chain starts at its western end, next to the scan ports, behind a
port buffer on its scan_in. Chain 15 holds the apb_clk flops and chains 0 to 14
the core_clk flops, balanced within 5%. Synchronizer and reset synchronizer
flops and the macros are not scanned. The scan ports stand in the RTL with
their outputs tied low, and are listed as inserted. Both clocks shift at 10 ns.
In shift mode test_mode bypasses the reset synchronizers and scan_en opens
every clock gate. A shift simulation through every chain of the final netlist
is the project's own check, and so is a four-state simulation in which no
control output is unknown after reset.

SLVT cells enter only through timing repair, and stay at or below 32% of the
instances, measured by the project's own script.


Layout as built
---------------

Run r32 built the layout of release 1.4 from the sources of commit 72339fe,
as release 1.3's layout with a functional ECO, in one ``make signoff`` from
a fresh clone.
Its main figures against the targets of the sections above are these. The
margin is the target less the figure, so a negative margin is a miss.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - target
     - r32
     - margin
   * - utilization of the core
     - 52% at the floorplan
     - 54.7% routed, taps included
     - a record
   * - static drop, VDD / VSS, at TT
     - 3%
     - 2.65% / 2.25%
     - 0.35 / 0.75 points
   * - M6 / M7 tracks under the straps
     - 20% / 25%
     - 18.7% / 21.9%
     - 1.3 / 3.1 points
   * - core_clk insertion at SS, earliest to latest pin
     - none
     - 271.2 to 345.3 ps
     - none
   * - core_clk port registers from their mean arrival, SS
     - 30 ps
     - 31.6 ps
     - -1.6 ps
   * - clock pin slew at TT
     - 60 ps
     - 49.4 ps
     - 10.6 ps
   * - setup WNS at SS
     - 0
     - +9.7 ps
     - 9.7 ps
   * - hold WNS at FF
     - 0
     - +4.4 ps
     - 4.4 ps
   * - flops in scan chains 0 to 14, spread
     - 5%
     - 964 or 965, 0.1%
     - 4.9 points
   * - SLVT share of the logic cells
     - 32%
     - 0.5%
     - 31.5 points

The core_clk port registers miss the plan's 30 ps by 1.6 ps. Sign-off holds
them to 55.6 ps, which they meet.


Model checking
--------------

The READ and retirement rules and the check pipeline were model-checked in
Murphi before the RTL was written. ``make model`` runs both models outside CI.

model/messages.m models the messages between host, block and target at the
smallest size at which requests collide: two QPs, two tasks and three commands,
with lengths counted in packets (MTU and MDSL one unit, EDTL three units). It
covers commands and their PDUs, READs with and without the repeat bit on
either QP and also after the Response, SCSI Responses on the right and the
wrong QP, and task reuse. A message that a state
does not expect is an error. It checks that no READ is served from a freed or
reused task, that a task is freed only after its PDUs and its earlier READs,
that served data comes from the task that the key named, that each QP's
responses keep request order, and that no state deadlocks. It leaves out the
pipeline's timing (each event is checked in one step, in rx order), byte
arithmetic, the key tag wrap, QPs at or above NUM_QP, unknown events, the
counters, the registers, resets, credits and staging.

model/check_pipeline.m models the check pipeline cycle by cycle: cycles 1 to 5
of the READ service pipeline, the single task context port with write-back
before intake write before check read, the account forwarding from cycles 4
and 5 with the newer first, the key valid flops and their clearing by a
Response, and the retire markers. READs of one task arrive at spacings of one
to four cycles. It checks that the account always equals sequential processing
and that no over-fetch passes. It leaves out the responder beyond the hand-off,
the walker, the host side and the transmit path.

The models settled these rules, which the sections above state. A retire
marker leaves its QP's list when the walker takes it, so it never holds up
the QP's later entries, and the task is freed once both the marker and the
task's final PDU have been walked. Forwarding takes the account from cycle 4
before cycle 5, because with the older match first a third READ one cycle
behind two others over-fetches. The key valid flop is read live in cycle 2
and cleared at the end of an accepted Response's cycle 2, because clearing it
a cycle later lets a repeat READ right behind the Response pass. A READ whose
QP differs from its task's QP must be rejected, because otherwise a Response
on the task's QP frees the task while the READ still waits on the other QP.

The state counts, run times and counterexamples of both models are listed in
the run records.
