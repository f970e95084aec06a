Interface specification
=======================

The iwe block is the iSER initiator write engine of one adapter port. It takes
SCSI write commands from the host interface, sends their command and
unsolicited Data-Out PDUs to the transport engine, and answers the target's
RDMA READ requests with data that it reads from host memory. This document
specifies everything that can be seen at the block's ports and registers.
The block's structure, sizing and physical design are described in the
specification.


Conventions
-----------

All interfaces except the APB registers run on core_clk, and every one of them
except transmit uses valid and ready. A transfer takes place at a rising clock edge
at which both valid and ready are high. The block's ready outputs come from
flops and never depend on the valid input in the same cycle. Once the block
raises a valid output, it keeps valid and the data stable until the transfer.
The block samples input data only at a transfer.

Byte k of a packet, of a host read or of a byte field in a descriptor travels
in lane k of its beat, which is bits [8k+7:8k]. Packet byte k is therefore in
beat k / 32 (rounded down), lane k mod 32. Multi-byte header fields are
big-endian, as iSCSI and iSER require, so the most significant byte of a field
is at the lowest packet byte. Bit ranges in descriptors and events are given
as bit vectors of the beat. Lengths are in bytes.

Reserved input fields are ignored. Reserved output bits are 0.

The parameter NUM_QP sets the number of queue pairs (QPs) that the block
serves. It ranges from 32 to 128 and defaults to 32, the value chosen after
the first synthesis (see the specification). QP index fields are
7 bits wide on every interface, and an index at or above NUM_QP is dropped
where it enters the block.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 14 52

   * - name
     - width
     - direction
     - clock
     - description
   * - core_clk
     - 1
     - in
     -
     - core clock, 900 MHz
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - apb_clk
     - 1
     - in
     -
     - register clock, 100 MHz, asynchronous to core_clk
   * - apb_rst_n
     - 1
     - in
     - asynchronous
     - register interface reset, active low
   * - test_mode
     - 1
     - in
     - static
     - 1 in scan test, 0 in functional operation
   * - scan_en
     - 1
     - in
     - core_clk, apb_clk
     - scan shift enable
   * - scan_in
     - 16
     - in
     - core_clk, apb_clk
     - scan chain inputs, chain 15 on apb_clk
   * - scan_out
     - 16
     - out
     - core_clk, apb_clk
     - scan chain outputs, chain 15 on apb_clk
   * - cmd_valid
     - 1
     - in
     - core_clk
     - command descriptor beat valid
   * - cmd_ready
     - 1
     - out
     - core_clk
     - command descriptor beat ready
   * - cmd_data
     - 256
     - in
     - core_clk
     - command descriptor beat
   * - host_req_valid
     - 1
     - out
     - core_clk
     - host read request valid
   * - host_req_ready
     - 1
     - in
     - core_clk
     - host read request ready
   * - host_req_data
     - 128
     - out
     - core_clk
     - host read request
   * - host_rsp_valid
     - 1
     - in
     - core_clk
     - host read data beat valid
   * - host_rsp_ready
     - 1
     - out
     - core_clk
     - host read data beat ready
   * - host_rsp_data
     - 256
     - in
     - core_clk
     - host read data beat
   * - tx_valid
     - 1
     - out
     - core_clk
     - transmit beat valid, no ready
   * - tx_data
     - 256
     - out
     - core_clk
     - transmit beat
   * - tx_side
     - 64
     - out
     - core_clk
     - transmit sideband
   * - tx_credit
     - 1
     - in
     - core_clk
     - one beat of transmit credit per cycle in which it is high
   * - rx_valid
     - 1
     - in
     - core_clk
     - receive event beat valid
   * - rx_ready
     - 1
     - out
     - core_clk
     - receive event beat ready
   * - rx_data
     - 128
     - in
     - core_clk
     - receive event beat
   * - apb_psel
     - 1
     - in
     - apb_clk
     - APB select
   * - apb_penable
     - 1
     - in
     - apb_clk
     - APB enable
   * - apb_pwrite
     - 1
     - in
     - apb_clk
     - APB write
   * - apb_paddr
     - 12
     - in
     - apb_clk
     - APB byte address
   * - apb_pwdata
     - 32
     - in
     - apb_clk
     - APB write data
   * - apb_prdata
     - 32
     - out
     - apb_clk
     - APB read data
   * - apb_pready
     - 1
     - out
     - apb_clk
     - APB ready
   * - apb_pslverr
     - 1
     - out
     - apb_clk
     - APB slave error

The scan ports take effect only once the scan chains are stitched in the
layout. In functional operation test_mode and scan_en are 0 and scan_out has
no meaning.


Command descriptors
-------------------

A command descriptor is four beats on cmd. The beats are transferred in order,
beat 0 first, and may be separated by idle cycles. The host interface's command
sender is reset with core_rst_n, so the first beat after a core reset is always
beat 0 of a descriptor.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [6:0]
     - qp, the QP on which the command's PDUs are sent
   * - [7]
     - reserved
   * - [10:8]
     - attributes, copied to the ATTR field of the SCSI Command PDU
   * - [23:11]
     - reserved
   * - [47:24]
     - host tag (24 bits)
   * - [63:48]
     - reserved
   * - [127:64]
     - LUN, 8 bytes. Byte k at bits [64+8k+7:64+8k] is BHS byte 8+k.
   * - [255:128]
     - CDB, 16 bytes. Byte k at bits [128+8k+7:128+8k] is BHS byte 32+k.

.. list-table:: Beat 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - expected data transfer length (EDTL)
   * - [63:32]
     - CmdSN
   * - [95:64]
     - ExpStatSN
   * - [119:96]
     - first burst length (24 bits)
   * - [127:120]
     - reserved
   * - [151:128]
     - maximum data segment length, MDSL (24 bits)
   * - [159:152]
     - reserved
   * - [223:160]
     - tagged base address (64 bits), the virtual address at which the
       target addresses buffer offset 0 in its RDMA READs
   * - [255:224]
     - reserved

Beats 2 and 3 carry four segments. Segment 2i is in bits [127:0] and segment
2i+1 in bits [255:128] of beat 2+i.

.. list-table:: Segment, relative to its 128-bit half
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:0]
     - host address
   * - [95:64]
     - length
   * - [127:96]
     - reserved

The segments describe the host buffer in order. The start offset of segment b
is the sum of the lengths of segments 0 to b-1. Buffer offset o with
start(b) <= o < start(b) + length(b) is at host address
address(b) + o - start(b). A segment of length 0 and every segment after it
are unused.

Intake rules
~~~~~~~~~~~~

The descriptor is checked once its fourth beat has been accepted. The first
rule that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - rule
     - condition
     - outcome
   * - 1
     - qp >= NUM_QP
     - dropped, QP_DROPPED + 1
   * - 2
     - host tag = 0xFFFFFF
     - refused, CMD_REFUSED + 1
   * - 3
     - sum of the used segment lengths < EDTL
     - refused, CMD_REFUSED + 1
   * - 4
     - U > 0 and MDSL = 0
     - refused, CMD_REFUSED + 1
   * - none
     -
     - accepted

U is the unsolicited length, the smaller of the first burst length and EDTL.
The segment sum in rule 3 is computed at full width, so it cannot wrap.
Rule 2 exists because host tag 0xFFFFFF could form the reserved ITT
0xFFFFFFFF. A dropped or refused descriptor has no other effect. In particular
it takes no task, does not advance the key tag counter and produces no PDU.

An accepted command takes the lowest free task index t of the 256 tasks.
Its tags are formed as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tag
     - value
   * - ITT
     - {host tag, t}, host tag in ITT[31:8] and t in ITT[7:0]
   * - key tag
     - value of a 24-bit allocation counter, which is 0 after core reset,
       advances by one for every accepted command and wraps to 0 after
       0xFFFFFF
   * - R_Key
     - {key tag, t}, key tag in R_Key[31:8] and t in R_Key[7:0]

The task's key is valid from the acceptance of the command until its SCSI
Response is accepted. The task stays allocated until it is retired (see
`SCSI Responses and task retirement`_). When no task is free, the intake waits
with the checked descriptor, and cmd_ready falls once the descriptor beats
behind it fill the port's buffer. No descriptor is lost.


Transmitted PDUs
----------------

For each accepted command the block sends one SCSI Command PDU, followed by
Data-Out PDUs while unsolicited data remains. The immediate length I is the
smaller of U and MDSL.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - PDU
     - buffer offsets of its data
     - F bit
   * - SCSI Command
     - [0, I)
     - set if I = U
   * - Data-Out n (DataSN n = 0, 1, ...)
     - [I + n * MDSL, min(U, I + (n+1) * MDSL))
     - set on the last Data-Out

There are ceil((U - I) / MDSL) Data-Out PDUs. A command with U = 0 sends its
SCSI Command PDU only, with F set and no data. For example, EDTL 65,536,
first burst 8,192 and MDSL 4,096 give a SCSI Command PDU with 4,096 bytes of
immediate data and F clear, then Data-Out 0 at buffer offset 4,096 with
4,096 bytes and F set.

Every PDU is one transmit packet of kind SEND, which the transport engine sends
as one RDMA SEND. The packet holds a 28-byte iSER header, a 48-byte BHS and the
PDU's data, so data byte j is packet byte 76 + j and the packet is
76 + data length bytes long. BHS byte k is packet byte 28 + k. The PDUs of one
command leave in the order above. The PDUs of different commands leave in the
order in which the commands were accepted, and all PDUs of a command leave
before the first PDU of the next.

.. list-table:: iSER header, packet bytes 0 to 27
   :header-rows: 1
   :widths: 16 28 28 28

   * - packet bytes
     - field
     - SCSI Command
     - Data-Out
   * - 0
     - flags
     - 0x18
     - 0x10
   * - 1 to 3
     - reserved
     - 0
     - 0
   * - 4 to 7
     - write STag
     - R_Key
     - 0
   * - 8 to 15
     - write base offset
     - tagged base address
     - 0
   * - 16 to 27
     - read STag and read base offset
     - 0
     - 0

The flags byte holds the iSER opcode in bits 7:4 (1, iSCSI control) and the
write STag valid bit in bit 3.

.. list-table:: SCSI Command BHS
   :header-rows: 1
   :widths: 14 14 72

   * - BHS bytes
     - packet bytes
     - contents
   * - 0
     - 28
     - 0x01 (opcode)
   * - 1
     - 29
     - 0x80 (F) if I = U, OR 0x20 (W), OR attributes in bits 2:0
   * - 2, 3
     - 30, 31
     - 0
   * - 4
     - 32
     - 0 (TotalAHSLength)
   * - 5 to 7
     - 33 to 35
     - DataSegmentLength = I
   * - 8 to 15
     - 36 to 43
     - LUN, as given in the descriptor
   * - 16 to 19
     - 44 to 47
     - ITT
   * - 20 to 23
     - 48 to 51
     - EDTL
   * - 24 to 27
     - 52 to 55
     - CmdSN
   * - 28 to 31
     - 56 to 59
     - ExpStatSN
   * - 32 to 47
     - 60 to 75
     - CDB, as given in the descriptor

.. list-table:: SCSI Data-Out BHS
   :header-rows: 1
   :widths: 14 14 72

   * - BHS bytes
     - packet bytes
     - contents
   * - 0
     - 28
     - 0x05 (opcode)
   * - 1
     - 29
     - 0x80 (F) on the last Data-Out, else 0
   * - 2 to 4
     - 30 to 32
     - 0
   * - 5 to 7
     - 33 to 35
     - DataSegmentLength, the PDU's data length
   * - 8 to 15
     - 36 to 43
     - LUN
   * - 16 to 19
     - 44 to 47
     - ITT
   * - 20 to 23
     - 48 to 51
     - Target Transfer Tag, 0xFFFFFFFF
   * - 24 to 27
     - 52 to 55
     - 0
   * - 28 to 31
     - 56 to 59
     - ExpStatSN, as in the command
   * - 32 to 35
     - 60 to 63
     - 0
   * - 36 to 39
     - 64 to 67
     - DataSN
   * - 40 to 43
     - 68 to 71
     - Buffer Offset, the buffer offset of the PDU's first data byte
   * - 44 to 47
     - 72 to 75
     - 0


Receive events
--------------

The transport engine passes RDMA READ requests and SCSI Responses to the block
as events on rx. Every event starts with a beat that holds its type in
bits [3:0] and its QP in bits [14:8]. The transport engine's receive side is
reset with core_rst_n, so the first rx beat after a core reset is always
beat 0 of an event.

.. list-table:: READ request (type 1), beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [3:0]
     - type, 1
   * - [4]
     - repeat, set by the transport engine on a retransmitted request
   * - [7:5]
     - reserved
   * - [14:8]
     - qp
   * - [15]
     - reserved
   * - [39:16]
     - PSN (24 bits)
   * - [71:40]
     - R_Key
   * - [103:72]
     - DMA length
   * - [127:104]
     - reserved

.. list-table:: READ request (type 1), beat 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:0]
     - virtual address
   * - [127:64]
     - reserved

The two beats of a READ request may be separated by idle cycles.

.. list-table:: SCSI Response (type 2), one beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [3:0]
     - type, 2
   * - [14:8]
     - qp
   * - [71:40]
     - ITT
   * - [79:72]
     - status, not used by the block
   * - other bits
     - reserved

An event of any other type is one beat long. It is dropped and counted in
EVENT_DROPPED. An event whose qp is at or above NUM_QP is dropped with all its
beats (two for a READ request, one otherwise) and counted in QP_DROPPED,
whatever its type. This check comes first, so
such an event is never counted in EVENT_DROPPED, READ_REJECTED or
RESPONSE_DROPPED and never answered.

Events are checked in the order in which they are accepted on rx.


READ requests
-------------

A READ request names its task by R_Key. The task index is t = R_Key[7:0] and
the key tag k = R_Key[31:8]. The request's offset is its virtual address minus
the task's tagged base address. A READ request of nonzero length is accepted
when every condition below holds, and rejected otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - check
     - condition
   * - a
     - The key of task t is valid and its key tag equals k.
   * - b
     - qp equals the task's QP.
   * - c
     - address >= tagged base address and offset + length <= EDTL, both
       computed at full width without wrapping.
   * - d
     - offset >= U. The target never reads unsolicited data.
   * - e
     - Only if the repeat bit is clear: burst account + length <= EDTL.

Each task has a burst account, which is set to U when the command is accepted.
An accepted READ whose repeat bit is clear adds its length to the account. A
READ with the repeat bit set is checked by a to d only, and neither tests nor
changes the account. A rejected READ never changes the account. For example,
with EDTL 65,536 and U = 8,192, READs that sum to 57,344 bytes pass, and any
READ that would take the sum beyond that is rejected.

Every READ request is answered on its own QP, in the order of that QP's
requests. An accepted READ is answered with READ response packets and a
rejected READ with one NAK packet. READ_REJECTED counts the rejected READs.

A READ request of length 0 is accepted without checks a to e, so its R_Key,
address, QP binding, offset, repeat bit and burst account are not tested. This
follows compliance statement C9-88 of the InfiniBand Architecture
Specification, Volume 1, under which a responder on a reliable connection
executes a zero-length RDMA READ without validating its R_Key. The READ is
answered in its QP's order with one READ response packet with no data. It
issues no host read, changes no task, key or burst account, and is not counted
in READ_REJECTED. It takes its place in its QP's list, waits while the QP is
disabled, has its turn in the round-robin and needs room in the inbound READ
queue as any other READ does.

READ response packets
~~~~~~~~~~~~~~~~~~~~~

An accepted READ of length L > 0 at offset o is answered by ceil(L / MTU)
packets, where MTU is the path MTU of its QP (register QP_CONFIG). Packet i
covers buffer offsets o + i * MTU onwards for min(MTU, L - i * MTU) bytes and
carries PSN = request PSN + i modulo 2^24. The first packet is marked first,
the last is marked last, and a READ of one packet has both marks. The packet's
data is the host buffer at those offsets (see `Host reads`_), with no header.
The transport engine adds the RDMA headers. A READ of length 0 is answered by
one packet with no data, which carries the request's PSN and both marks.

A NAK packet carries the syndrome 0x62 (remote access error) and the PSN of the
rejected request.

Each QP keeps a list of its accepted READs, NAKs and retire markers in the
order of arrival. The QPs that have work and are enabled are served
round-robin, one packet, one NAK or one retire marker per turn. A QP whose
QP_CONFIG enable bit is 0 is skipped and keeps its list. The lists share an
inbound READ queue of 128 entries. Besides the 128 queue entries, each QP's
head state holds one request and the rx port buffer one event. When an event
cannot be stored, rx_ready stays low until there is room, so no accepted event
is lost. The entries of a disabled QP stay in the queue, so a disabled QP with
queued requests can fill it and hold rx for every QP.

SCSI Responses and task retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SCSI Response is accepted when the key of task t = ITT[7:0] is valid,
ITT[31:8] equals the task's host tag and qp equals the task's QP. Otherwise it
is dropped and counted in RESPONSE_DROPPED. The status byte is not checked.
A SCSI Response produces no transmit packet.

An accepted Response makes the task's key invalid at once, so every READ of
nonzero length for the task that is accepted on rx after the Response is
rejected. It also places a retire marker in its QP's list, behind every READ of
the task that was accepted earlier. The task is freed once the marker has had
its turn and every PDU of the task has been taken for transmit. Only then can
its task index be given to a new command. A retired task is free at the latest
when its last PDU and a packet that its QP sends after the retire marker have
both left on tx. A marker on a disabled QP waits until the QP is enabled again.


Host reads
----------

The block fetches the data of every packet with host reads, which it issues in
transmit order. All reads of one packet are issued before the first read of
the next packet.

.. list-table:: host_req_data
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:0]
     - host address
   * - [73:64]
     - length, 1 to 512
   * - [127:74]
     - 0

The reads of a packet cover its data bytes in order. The first read starts at
the packet's first data byte, and each read ends at the smallest of its start
plus 512, the end of its segment and the end of the packet. The next read
starts where the previous one ended. The host address of a read is the host
address of its first byte under the segment mapping of the task. A read
therefore never crosses a segment or a packet and is at most 512 bytes long.
A packet with no data (a NAK, a READ response to a READ of length 0, or a SCSI
Command PDU with I = 0) issues no read.

The host returns the data of each read in request order as ceil(length / 32)
beats on host_rsp. The read's first byte is in lane 0 of its first beat, and
the bytes beyond the length in its last beat are ignored. The host interface's
return path is reset with core_rst_n, so no data of a read issued before a core
reset arrives after it.

host_req_ready may change in any cycle. host_rsp_ready is normally high. It
can fall for single cycles while the block writes the final partial beat of a
packet, and the host must then hold the beat until it is accepted. Both
host_req_valid and host_rsp_ready are low during core reset.


Transmit
--------

The transmit interface has no ready. It is flow-controlled by credits. The
block keeps a 10-bit credit count, which is 0 after core reset, rises by one in
every cycle in which tx_credit is high and falls by one for every beat sent.
The block sends a beat only when the count is nonzero before that beat, so up
to any edge the number of beats sent never exceeds the number of cycles in
which tx_credit was high before that edge. The transport engine never has more
than 1,023 beats of credit outstanding. Its credit count towards the block is
reset with core_rst_n, and after a core reset it returns its first credit only
after it has sampled rx_ready high, so no credit is lost while the block leaves
reset.

.. list-table:: tx_side
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [0]
     - start of packet, on the first beat
   * - [1]
     - end of packet, on the last beat
   * - [7:2]
     - valid bytes in this beat, 32 on every beat but the last, 0 for a NAK
       and for a READ response with no data
   * - [14:8]
     - qp
   * - [15]
     - reserved
   * - [18:16]
     - kind, 1 SEND (PDU), 2 READ response, 3 NAK
   * - [19]
     - first packet of a READ response, 0 for SEND and NAK
   * - [20]
     - last packet of a READ response, 0 for SEND and NAK
   * - [23:21]
     - reserved
   * - [47:24]
     - PSN for a READ response or a NAK, 0 for SEND
   * - [55:48]
     - syndrome, 0x62 for a NAK, 0 otherwise
   * - [63:56]
     - reserved

tx_side is constant over a packet except bits [7:0]. A packet is sent as
consecutive beats of tx, which may be separated by cycles with tx_valid low
(for lack of credit or host data). Packets never interleave. A one-beat packet
has both start and end set.

.. list-table:: Packet formats
   :header-rows: 1
   :widths: 18 42 40

   * - kind
     - contents
     - beats
   * - SEND
     - iSER header, BHS, then L data bytes
     - ceil((76 + L) / 32)
   * - READ response
     - L data bytes
     - ceil(L / 32), and 1 for L = 0
   * - NAK
     - tx_data all zero
     - 1

The valid byte count of a packet's last beat is its length minus 32 times the
number of earlier beats. Bytes beyond the valid count are undefined, except in
a NAK, whose tx_data is all zero.

The block sends packets in a single transmit order. It takes its next packet
alternately from the PDUs and from the READ response packets and NAKs, and when
only one side has work it takes that side. READ response packets and NAKs of
one QP leave in request order. The order between QPs, and between PDUs and READ
responses, follows from timing and is not specified further.


APB registers
-------------

The registers are reached through an APB slave on apb_clk with a 12-bit byte
address and 32-bit data. The slave follows the APB protocol with wait states
and error response. It has no byte strobes, so every write writes a whole
register. An access has a setup phase of one cycle and an access phase that
lasts until apb_pready is high for one cycle. apb_prdata is defined only in the
cycle in which apb_pready is high for a read that ends without error.

The registers are in the core domain. Every access crosses into it with a
four-phase level handshake, so an access takes several apb_clk cycles, and its
length varies with the phase of the two clocks. A master must not assume a
fixed number of wait states.

An access ends with apb_pslverr = 1 and has no effect when its address is not
mapped, when it writes a read-only register, or when the core is in reset (see
`Resets at the ports`_). Unmapped addresses are those that are not word aligned
(apb_paddr[1:0] nonzero), 0x024 to 0x3FC, and QP_CONFIG addresses of QPs at or
above NUM_QP.

.. list-table::
   :header-rows: 1
   :widths: 20 20 9 15 36

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x49574501
     - constant
   * - 0x004
     - CONFIG
     - RO
     - NUM_QP
     - [7:0] NUM_QP
   * - 0x008
     - STATUS
     - RO
     - 0
     - [8:0] tasks in use
   * - 0x00C
     - CREDITS
     - RO
     - 0
     - [9:0] transmit credit count
   * - 0x010
     - CMD_REFUSED
     - WC
     - 0
     - count
   * - 0x014
     - QP_DROPPED
     - WC
     - 0
     - count
   * - 0x018
     - READ_REJECTED
     - WC
     - 0
     - count
   * - 0x01C
     - RESPONSE_DROPPED
     - WC
     - 0
     - count
   * - 0x020
     - EVENT_DROPPED
     - WC
     - 0
     - count
   * - 0x400 + 4q, q < NUM_QP
     - QP_CONFIG[q]
     - RW
     - 0x00000105
     - [2:0] MTU code, [8] enable

RO registers can only be read. A write to a WC register clears it, whatever
the written value. Bits not listed read as 0.

STATUS counts the tasks that are allocated, from the acceptance of a command
until its task is freed. CREDITS holds the credit count described in
`Transmit`_. The block takes a beat's credit when it commits the beat, up to
three cycles before the beat appears on tx, and counts a returned credit one
cycle after tx_credit is high. While beats are leaving, CREDITS can therefore
read up to four below the count seen at the ports. With tx idle for four
cycles it equals the credits returned minus the beats sent.

QP_CONFIG[q] sets the path MTU of QP q's READ responses and enables their
service. Bits [2:0] and [8] read back as written, and the other bits are
ignored on write. The enable bit affects only READ responses, NAKs and retire
markers. PDUs of commands on a disabled QP are sent as usual.

.. list-table:: MTU codes
   :header-rows: 1
   :widths: 30 70

   * - code
     - MTU in bytes
   * - 1
     - 256
   * - 2
     - 512
   * - 3
     - 1,024
   * - 4
     - 2,048
   * - 5
     - 4,096
   * - 0, 6, 7
     - 4,096

Each packet uses the MTU and enable in force when its QP is picked for that
packet, so a write to QP_CONFIG while the QP has a READ in service takes
effect from its next packet.

The five counters are 32 bits wide and saturate at 0xFFFFFFFF.

.. list-table:: Counters
   :header-rows: 1
   :widths: 26 74

   * - counter
     - counts
   * - CMD_REFUSED
     - descriptors refused by intake rules 2 to 4
   * - QP_DROPPED
     - descriptors dropped by intake rule 1, and rx events whose qp is at or
       above NUM_QP
   * - READ_REJECTED
     - READ requests of nonzero length rejected by checks a to e
   * - RESPONSE_DROPPED
     - SCSI Responses that are not accepted
   * - EVENT_DROPPED
     - rx events of a type other than 1 and 2

The counters count in the core domain. A read returns the value at the moment
the core side handles the access, which lies between the start of the access
and apb_pready. When a descriptor and an rx event are both dropped for their
QP in one cycle, QP_DROPPED rises by two. When a clear and an increment meet
in one core cycle, the clear wins and the increment is lost.

An event is counted within 6 core_clk cycles after the transfer of its last
beat. If the event had to wait in its port's buffer, the bound counts from the
cycle in which it leaves the buffer. A descriptor waits there while the intake
still holds the accepted descriptor before it, for lack of a free task for
example, and an rx event waits while the inbound READ queue has no room for
it.


Resets at the ports
-------------------

Each domain has its own reset, active low. Assertion takes effect at once, and
the release passes through a two-stage reset synchronizer in the domain's
clock, so the logic leaves reset two or three clock edges after the port rises.
Both resets can be asserted at any time, in any cycle, alone or together.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 80

   * - reset
     - minimum time low
   * - core_rst_n
     - 8 apb_clk periods (80 ns, 72 core_clk periods)
   * - apb_rst_n
     - 8 apb_clk periods (80 ns)

No port accepts a transfer while the logic behind it is in reset. The handshake
outputs fall in the same instant as their reset is asserted and stay low until
the synchronized release.

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 24 20 56

   * - output
     - reset
     - value in reset
   * - cmd_ready
     - core_rst_n
     - 0
   * - rx_ready
     - core_rst_n
     - 0
   * - host_rsp_ready
     - core_rst_n
     - 0
   * - host_req_valid
     - core_rst_n
     - 0
   * - tx_valid
     - core_rst_n
     - 0
   * - apb_pready
     - apb_rst_n
     - 0
   * - apb_pslverr
     - apb_rst_n
     - 0 from the first apb_clk edge in reset
   * - host_req_data, tx_data, tx_side, apb_prdata
     - none
     - undefined while their valid or ready qualifier is low

Core reset
~~~~~~~~~~

core_rst_n resets every core-domain state, including the registers, which
return to the values in the register map. All tasks are freed and the key tag
counter returns to 0.

core_rst_n is the port's core reset, so the neighbours are reset with it. The
host interface's command sender restarts at beat 0 of a descriptor, and its
return path discards the data of every read outstanding at the reset. The
transport engine's receive side restarts at beat 0 of an event, and its credit
count towards the block returns to 0. After the reset the transport engine
returns its credits only once it has sampled rx_ready high. The block's credit
count and rx_ready leave reset on the same synchronized reset.

An APB access whose setup phase is sampled while core_rst_n is low ends with
apb_pslverr = 1 and has no effect, unless it follows an APB reset as `APB
reset`_ describes. For an access in progress when core_rst_n is asserted, the
assertion reaches the APB side through a two-flop synchronizer, and the apb_clk
edge on which the access ends fixes its outcome. Counting the first rising
apb_clk edge after the assertion as edge 1:

- An access that ends on edge 1, 2 or 3 completes normally: the core side had
  performed it before the reset. It has apb_pslverr = 1 only for an unmapped
  address or a write to a read-only register, and a read returns the value
  from before the reset. The core reset then returns the register to its
  reset value.
- Every other access in progress ends on edge 4 with apb_pslverr = 1, and
  leaves the registers at their reset values.

This holds when both resets ended at least six apb_clk periods before the
assertion. After a shorter interval the APB side may not yet have taken in
the end of the previous reset, and an access in progress can also end with
apb_pslverr = 1 on an earlier edge. An assertion in the same instant as an
apb_clk edge can count from either edge. In silicon the synchronizer can take
one more edge when the assertion falls close to an edge, and an access can
then also complete normally on edge 4 and end with the error on edge 5. The
access ends without waiting for the core reset to end, and keeps its error
when the core reset ends before it does. An access whose setup phase begins
after core_rst_n has risen is performed normally, also when it starts in the
first apb_clk cycle after the release. The slave may hold it with wait states
until the core side has left reset. An access whose setup phase contains the
release can end either way. Note that in silicon the release can reach the APB
side one apb_clk cycle late when it falls close to an edge, so a master that
must never see an error waits one further cycle.

APB reset
~~~~~~~~~

apb_rst_n resets the APB slave only. Registers and core state keep their
values. The APB master is reset with it, so an access in progress is abandoned.
The core side finishes or drops the access it had seen. At most the one access
that had already been handed to the core side is performed, so a write in
progress at the reset either takes full effect or none.

An access that starts in the first apb_clk cycle after apb_rst_n rises is
performed normally. The slave holds it with wait states until it has left
reset and the core side's handshake is idle.

If core_rst_n is still low then, an access whose setup phase is sampled in the
core reset can end either way. When core_rst_n rises at most one apb_clk
period after apb_rst_n, the slave holds the access with wait states and
performs it normally after the core reset. When core_rst_n rises four or more
periods after apb_rst_n, the access ends with apb_pslverr = 1 and has no
effect. In between, the outcome depends on where the two releases fall against
the apb_clk edges, because in silicon each can reach the APB side one edge
late.


Contention and ordering
-----------------------

The table gives the outcome wherever requests meet on one task, register or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Two READs for one task, any spacing
     - The result equals processing in rx order. The second READ sees the
       first one's account update and is rejected if it would over-fetch.
       Two-beat READs are at least two cycles apart on rx and inside the
       block, also after a READ waited a cycle for an intake write, and the
       block gives the same result at every spacing.
   * - Repeat READ after the buffer has been fully read
     - Accepted if checks a to d pass. Served in full again, and the account
       is unchanged.
   * - READ and SCSI Response for one task
     - The one accepted first on rx is processed first. A READ accepted
       before the Response is served in full before the task is freed. A READ
       accepted after it is rejected.
   * - Second SCSI Response for one task
     - Dropped, RESPONSE_DROPPED + 1.
   * - READ with the key of a task that was freed and reused
     - Rejected by check a, because the key tag differs. Before reuse the
       key is invalid, so it is rejected too.
   * - READ on a QP other than its task's QP
     - Rejected with a NAK on the request's QP. The task is unaffected.
   * - READ of length 0 in any of the cases above
     - Answered on its own QP with one READ response with no data. The task,
       its key and its account are unaffected.
   * - Command while every task is allocated
     - The intake waits for a free task and cmd_ready falls. Nothing is lost.
   * - Command on a QP whose READs are in service
     - Independent. Its PDUs enter the transmit order by the alternation
       between PDUs and READ responses.
   * - PDUs against READ responses, and READ responses of different QPs
     - The order is free. Within one QP, responses and NAKs keep request
       order. PDUs keep command order.
   * - Command intake and READ check on the task context, segment writes
       against packet walking
     - Not visible at the ports except as a delay of one cycle. A READ's
       check or a packet's segment read waits for the intake's write.
   * - APB write to QP_CONFIG of a QP with a READ in service
     - Takes effect from the QP's next packet. Since the packet pick is not
       visible, the change can appear at any packet boundary between the start
       of the access and the first packet that the QP begins after
       apb_pready, and never within a packet.
   * - QP disabled with entries in its list
     - The entries wait. READs for other QPs go on until the common queue is
       full, then rx_ready stays low until the QP is enabled again.
   * - Host read outstanding at core reset
     - Its data is discarded by the host's return path. The block issues no
       request in reset.
   * - Core reset between command beats
     - The partial descriptor is discarded. The first beat after the reset is
       beat 0.
   * - host_rsp_ready low for one cycle
     - The host holds the beat. No beat is lost. This can happen when the
       final partial beat of a PDU is followed at once by a READ response's
       data.
   * - Credits at the end of core reset
     - The transport engine starts returning credits after it has sampled
       rx_ready high. Every credit from then on is counted.
   * - tx_credit high in a cycle in which a beat is sent
     - The count is unchanged.
   * - APB reset after an odd or an even number of completed accesses
     - The next access is performed normally. The handshake is level based,
       so the number of earlier accesses makes no difference.
   * - APB access during core reset
     - apb_pslverr = 1, no effect. An access set up right after an APB reset
       can instead be performed, as `APB reset`_ describes.
   * - Counter increment and write clear in one core cycle
     - The clear wins and the increment is lost. After a clearing access, a
       counter holds some of the events since the access started and every
       event after apb_pready.
   * - Descriptor and rx event dropped for their QP in one cycle
     - QP_DROPPED + 2.
