from collections import deque
from dataclasses import dataclass, field

HEADER_BYTES = 76
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

KIND_SEND = 1
KIND_READ_RESPONSE = 2
KIND_NAK = 3

EVENT_READ = 1
EVENT_RESPONSE = 2

NAK_REMOTE_ACCESS = 0x62
QP_CONFIG_RESET = 0x105
MTU_BY_CODE = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}

COUNTER_NAMES = ("CMD_REFUSED", "QP_DROPPED", "READ_REJECTED", "RESPONSE_DROPPED", "EVENT_DROPPED")


class Mismatch(Exception):
    pass


# host memory seen by the bench: byte a is the XOR of the eight bytes of a and 0x5A

_XOR_TABLES = [bytes(value ^ key for value in range(256)) for key in range(256)]


def fold_bytes(value):
    result = 0
    while value:
        result ^= value & 0xFF
        value >>= 8
    return result


def host_byte(address):
    return fold_bytes(address & ((1 << 64) - 1)) ^ 0x5A


def host_bytes(address, length):
    chunks = []
    while length > 0:
        low = address & 0xFF
        count = min(256 - low, length)
        key = fold_bytes((address >> 8) & ((1 << 56) - 1)) ^ 0x5A
        chunks.append(bytes(range(low, low + count)).translate(_XOR_TABLES[key]))
        address = (address + count) & ((1 << 64) - 1)
        length -= count
    return b"".join(chunks)


def field_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def lane_bytes(value, low_bit, count):
    return bytes(field_bits(value, low_bit + 8 * k, 8) for k in range(count))


def mtu_of(config):
    return MTU_BY_CODE.get(config & 0x7, 4096)


@dataclass
class Segment:
    address: int
    length: int
    start: int


@dataclass
class Pdu:
    index: int
    data_offset: int
    data_length: int
    final: bool


@dataclass
class Command:
    number: int
    qp: int
    attributes: int
    host_tag: int
    lun: bytes
    cdb: bytes
    edtl: int
    cmd_sn: int
    exp_stat_sn: int
    first_burst: int
    max_segment_length: int
    tagged_base: int
    segments: list
    key_tag: int
    unsolicited: int = 0
    immediate: int = 0
    pdus: list = field(default_factory=list)
    next_pdu: int = 0
    task: int | None = None
    account: int = 0
    key_valid: bool = True
    retire_queued: bool = False
    retired: bool = False

    def buffer_bytes(self, offset, length):
        chunks = []
        for segment in self.segments:
            if length == 0:
                break
            end = segment.start + segment.length
            if offset < segment.start or offset >= end:
                continue
            count = min(end - offset, length)
            chunks.append(host_bytes(segment.address + offset - segment.start, count))
            offset += count
            length -= count
        if length:
            raise Mismatch(f"buffer offset {offset} lies beyond the segments of command {self.number}")
        return b"".join(chunks)

    def itt(self):
        return (self.host_tag << 8) | self.task

    def r_key(self):
        return (self.key_tag << 8) | self.task

    def pdu_packet(self, pdu):
        iser = bytearray(28)
        bhs = bytearray(48)
        bhs[8:16] = self.lun
        bhs[16:20] = self.itt().to_bytes(4, "big")
        bhs[5:8] = pdu.data_length.to_bytes(3, "big")
        if pdu.index == 0:
            iser[0] = 0x18
            iser[4:8] = self.r_key().to_bytes(4, "big")
            iser[8:16] = self.tagged_base.to_bytes(8, "big")
            bhs[0] = 0x01
            bhs[1] = (0x80 if self.immediate == self.unsolicited else 0x00) | 0x20 | self.attributes
            bhs[20:24] = self.edtl.to_bytes(4, "big")
            bhs[24:28] = self.cmd_sn.to_bytes(4, "big")
            bhs[28:32] = self.exp_stat_sn.to_bytes(4, "big")
            bhs[32:48] = self.cdb
        else:
            iser[0] = 0x10
            bhs[0] = 0x05
            bhs[1] = 0x80 if pdu.final else 0x00
            bhs[20:24] = MASK32.to_bytes(4, "big")
            bhs[28:32] = self.exp_stat_sn.to_bytes(4, "big")
            bhs[36:40] = (pdu.index - 1).to_bytes(4, "big")
            bhs[40:44] = pdu.data_offset.to_bytes(4, "big")
        return bytes(iser) + bytes(bhs) + self.buffer_bytes(pdu.data_offset, pdu.data_length)


@dataclass
class ReadService:
    command: Command | None
    psn: int
    offset: int
    remaining: int
    source: str
    packet: int = 0
    earlier_mtus: list = field(default_factory=list)


@dataclass
class Nak:
    psn: int
    source: str


@dataclass
class Retire:
    command: Command


@dataclass
class Packet:
    qp: int
    kind: int
    psn: int
    first: int
    last: int
    syndrome: int
    data: bytes


PDU_FIELDS = (
    (0, 1, "iSER flags"), (1, 4, "iSER reserved"), (4, 8, "write STag"), (8, 16, "write base offset"),
    (16, 28, "iSER read fields"), (28, 29, "opcode"), (29, 30, "flags"), (30, 32, "BHS bytes 2..3"),
    (32, 33, "TotalAHSLength"), (33, 36, "DataSegmentLength"), (36, 44, "LUN"), (44, 48, "ITT"),
    (48, 52, "EDTL or Target Transfer Tag"), (52, 56, "CmdSN"), (56, 60, "ExpStatSN"),
    (60, 64, "CDB bytes 0..3 or reserved"), (64, 68, "CDB bytes 4..7 or DataSN"),
    (68, 72, "CDB bytes 8..11 or Buffer Offset"), (72, 76, "CDB bytes 12..15 or reserved"),
)


def pdu_field_name(byte):
    for start, end, name in PDU_FIELDS:
        if start <= byte < end:
            return name
    return f"data byte {byte - HEADER_BYTES}"


def first_difference(expected, observed):
    for position, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            return position
    return min(len(expected), len(observed))


class IweModel:
    def __init__(self, num_qp=32):
        self.num_qp = num_qp
        self.reset()

    def reset(self):
        self.commands = []
        self.holders = {}
        self.by_key_tag = {}
        self.key_tag = 0
        self.lists = [deque() for _ in range(self.num_qp)]
        self.qp_config = [QP_CONFIG_RESET] * self.num_qp
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, MASK32)

    # command intake

    def command(self, descriptor, source=""):
        beats = [field_bits(descriptor, 256 * k, 256) for k in range(4)]
        qp = field_bits(beats[0], 0, 7)
        host_tag = field_bits(beats[0], 24, 24)
        edtl = field_bits(beats[1], 0, 32)
        first_burst = field_bits(beats[1], 96, 24)
        max_segment_length = field_bits(beats[1], 128, 24)

        segments = []
        start = 0
        for index in range(4):
            word = field_bits(beats[2 + index // 2], 128 * (index % 2), 128)
            length = field_bits(word, 64, 32)
            if length == 0:
                break
            segments.append(Segment(field_bits(word, 0, 64), length, start))
            start += length
        unsolicited = min(first_burst, edtl)

        if qp >= self.num_qp:
            self.count("QP_DROPPED")
            return None
        if host_tag == MASK24:
            self.count("CMD_REFUSED")
            return None
        if start < edtl:
            self.count("CMD_REFUSED")
            return None
        if unsolicited > 0 and max_segment_length == 0:
            self.count("CMD_REFUSED")
            return None

        command = Command(
            number=len(self.commands),
            qp=qp,
            attributes=field_bits(beats[0], 8, 3),
            host_tag=host_tag,
            lun=lane_bytes(beats[0], 64, 8),
            cdb=lane_bytes(beats[0], 128, 16),
            edtl=edtl,
            cmd_sn=field_bits(beats[1], 32, 32),
            exp_stat_sn=field_bits(beats[1], 64, 32),
            first_burst=first_burst,
            max_segment_length=max_segment_length,
            tagged_base=field_bits(beats[1], 160, 64),
            segments=segments,
            key_tag=self.key_tag,
        )
        self.key_tag = (self.key_tag + 1) & MASK24
        self.by_key_tag[command.key_tag] = command

        # SCSI Command PDU with the immediate data, then Data-Out PDUs to the first burst
        command.unsolicited = unsolicited
        command.immediate = min(unsolicited, max_segment_length)
        command.account = unsolicited
        command.pdus.append(Pdu(0, 0, command.immediate, command.immediate == unsolicited))
        offset = command.immediate
        while offset < unsolicited:
            end = min(unsolicited, offset + max_segment_length)
            command.pdus.append(Pdu(len(command.pdus), offset, end - offset, end == unsolicited))
            offset = end
        self.commands.append(command)
        return command

    # receive events

    def receive(self, beat0, beat1, source=""):
        event_type = field_bits(beat0, 0, 4)
        qp = field_bits(beat0, 8, 7)
        if qp >= self.num_qp:
            self.count("QP_DROPPED")
        elif event_type == EVENT_READ:
            self.read_request(beat0, beat1, qp, source)
        elif event_type == EVENT_RESPONSE:
            self.scsi_response(beat0, qp, source)
        else:
            self.count("EVENT_DROPPED")

    def read_request(self, beat0, beat1, qp, source):
        repeat = field_bits(beat0, 4, 1)
        psn = field_bits(beat0, 16, 24)
        r_key = field_bits(beat0, 40, 32)
        length = field_bits(beat0, 72, 32)
        address = field_bits(beat1, 0, 64)

        # A READ of length 0 is answered with one empty READ response whatever
        # its key, QP, address and account (InfiniBand Architecture
        # Specification, Volume 1, C9-88), so the task that it names does not
        # matter and is left as it was.
        if length == 0:
            self.lists[qp].append(ReadService(None, psn, 0, 0, source))
            return

        named = self.by_key_tag.get(r_key >> 8)
        if named is not None and named.task is None and self.could_hold(named, r_key & 0xFF):
            raise Mismatch(f"{source}: READ names command {named.number} before its SCSI Command PDU was sent")
        command = self.holders.get(r_key & 0xFF)
        accept = command is not None and command.key_valid and command.key_tag == r_key >> 8
        if accept:
            offset = address - command.tagged_base
            accept = (
                qp == command.qp
                and offset >= 0
                and length > 0
                and offset + length <= command.edtl
                and offset >= command.unsolicited
            )
        if accept and not repeat:
            accept = command.account + length <= command.edtl
            if accept:
                command.account += length

        if accept:
            self.lists[qp].append(ReadService(command, psn, offset, length, source))
        else:
            self.count("READ_REJECTED")
            self.lists[qp].append(Nak(psn, source))

    def scsi_response(self, beat0, qp, source):
        itt = field_bits(beat0, 40, 32)
        for named in self.commands:
            if named.task is None and named.host_tag == itt >> 8 and self.could_hold(named, itt & 0xFF):
                raise Mismatch(f"{source}: SCSI Response names command {named.number} before its SCSI Command PDU was sent")
        command = self.holders.get(itt & 0xFF)
        if command is None or not command.key_valid or command.host_tag != itt >> 8 or command.qp != qp:
            self.count("RESPONSE_DROPPED")
            return
        command.key_valid = False
        command.retire_queued = True
        self.lists[qp].append(Retire(command))
        self.pop_markers(qp)

    # registers

    # The write is logged once it has landed, and packets of the READ in
    # service that were picked before then still carry the MTU it replaced.
    # Later READs of the QP see the new value only.

    def write_qp_config(self, qp, value):
        if qp >= self.num_qp:
            return
        replaced = mtu_of(self.qp_config[qp])
        self.qp_config[qp] = value & 0x107
        entries = self.lists[qp]
        if entries and isinstance(entries[0], ReadService) and replaced != mtu_of(value):
            entries[0].earlier_mtus.append(replaced)

    # transmit

    def pop_markers(self, qp):
        entries = self.lists[qp]
        while entries and isinstance(entries[0], Retire):
            command = entries.popleft().command
            command.retire_queued = False
            self.try_free(command)

    def try_free(self, command):
        if not command.key_valid and not command.retire_queued and command.next_pdu == len(command.pdus):
            command.retired = True

    def transmit(self, packet, source="", pending_config=None):
        if packet.kind == KIND_SEND:
            self.transmit_pdu(packet, source)
        elif packet.kind in (KIND_READ_RESPONSE, KIND_NAK):
            self.transmit_response(packet, source, pending_config)
        else:
            raise Mismatch(f"{source}: packet kind {packet.kind} is not defined")

    def transmit_response(self, packet, source, pending_config):
        qp = packet.qp
        if qp >= self.num_qp or not self.lists[qp]:
            raise Mismatch(f"{source}: QP {qp:02x} has no READ response or NAK to send")
        head = self.lists[qp][0]
        if isinstance(head, Nak):
            expected = Packet(qp, KIND_NAK, head.psn, 0, 0, NAK_REMOTE_ACCESS, b"")
            self.compare_response(expected, packet, source, f"NAK for the READ at {head.source}")
            self.lists[qp].popleft()
        else:
            # MTUs from the oldest that may still apply to the newest
            current = len(head.earlier_mtus)
            mtus = head.earlier_mtus + [mtu_of(self.qp_config[qp])]
            if pending_config is not None:
                mtus.append(mtu_of(pending_config))
            lengths = [min(mtu, head.remaining) for mtu in mtus]
            length = lengths[current]
            if len(packet.data) in lengths:
                length = len(packet.data)
                chosen = lengths.index(length)
                head.earlier_mtus = head.earlier_mtus[chosen:]
                if chosen > current:
                    self.qp_config[qp] = pending_config
            expected = Packet(
                qp,
                KIND_READ_RESPONSE,
                (head.psn + head.packet) & MASK24,
                int(head.packet == 0),
                int(length == head.remaining),
                0,
                head.command.buffer_bytes(head.offset, length) if length else b"",
            )
            what = f"READ response packet {head.packet} of the READ at {head.source}"
            self.compare_response(expected, packet, source, what)
            head.packet += 1
            head.offset += length
            head.remaining -= length
            if head.remaining == 0:
                self.lists[qp].popleft()
        self.pop_markers(qp)

    def compare_response(self, expected, observed, source, what):
        where = f"{source}: {what} on QP {observed.qp:02x}"
        if expected.kind != observed.kind:
            raise Mismatch(f"{where}: kind expected {expected.kind}, got {observed.kind}")
        if len(expected.data) != len(observed.data):
            raise Mismatch(f"{where}: length expected {len(expected.data)}, got {len(observed.data)}")
        for name in ("psn", "first", "last", "syndrome"):
            want = getattr(expected, name)
            got = getattr(observed, name)
            if want != got:
                raise Mismatch(f"{where}: {name} expected {want:x}, got {got:x}")
        if expected.data != observed.data:
            position = first_difference(expected.data, observed.data)
            want = expected.data[position]
            got = observed.data[position]
            raise Mismatch(f"{where}: data byte {position} expected {want:02x}, got {got:02x}")

    def transmit_pdu(self, packet, source):
        if len(packet.data) < HEADER_BYTES:
            raise Mismatch(f"{source}: SEND of {len(packet.data)} bytes is shorter than a PDU header")
        itt = int.from_bytes(packet.data[44:48], "big")
        task = itt & 0xFF
        command = None
        for candidate in self.commands:
            if candidate.next_pdu == len(candidate.pdus) or candidate.host_tag != itt >> 8:
                continue
            if candidate.task is None and candidate.next_pdu == 0 or candidate.task == task:
                command = candidate
                break
        if command is None:
            waiting = ", ".join(f"{c.host_tag:06x}" for c in self.commands if c.next_pdu < len(c.pdus))
            raise Mismatch(f"{source}: SEND with ITT {itt:08x} matches no command with PDUs to send (host tags {waiting or 'none'})")
        if command.task is None:
            self.allocate(command, task, source)

        pdu = command.pdus[command.next_pdu]
        what = f"PDU {pdu.index} of command {command.number} (host tag {command.host_tag:06x})"
        if packet.qp != command.qp:
            raise Mismatch(f"{source}: {what}: QP expected {command.qp:02x}, got {packet.qp:02x}")
        for name in ("psn", "first", "last", "syndrome"):
            if getattr(packet, name) != 0:
                raise Mismatch(f"{source}: {what}: {name} of a SEND must be 0")
        expected = command.pdu_packet(pdu)
        if expected != packet.data:
            position = first_difference(expected, packet.data)
            if position >= min(len(expected), len(packet.data)):
                detail = f"length expected {len(expected)}, got {len(packet.data)}"
            else:
                detail = f"{pdu_field_name(position)} (packet byte {position}) expected {expected[position]:02x}, got {packet.data[position]:02x}"
            raise Mismatch(f"{source}: {what}: {detail}")
        command.next_pdu += 1
        self.try_free(command)

    # The allocation itself is not visible, so a command's task is learned
    # from its first PDU. Until then the task may be any that is not held by
    # a command still in service and that leaves no lower task unused, given
    # the older commands whose tasks are not known yet.

    def lower_task_free(self, command, task):
        unplaced = sum(1 for c in self.commands if c.task is None and c.number < command.number)
        never_used = sum(1 for t in range(task) if t not in self.holders)
        return never_used > unplaced

    def could_hold(self, command, task):
        holder = self.holders.get(task)
        if holder is not None and not holder.retired:
            return False
        return not self.lower_task_free(command, task)

    def allocate(self, command, task, source):
        holder = self.holders.get(task)
        if holder is not None and not holder.retired:
            raise Mismatch(
                f"{source}: command {command.number} got task {task:02x}, which command {holder.number} still holds"
            )
        if self.lower_task_free(command, task):
            raise Mismatch(f"{source}: command {command.number} got task {task:02x} while a lower task was free")
        self.holders[task] = command
        command.task = task

    def pending(self):
        for command in self.commands:
            if command.next_pdu < len(command.pdus):
                return f"PDU {command.next_pdu} of command {command.number} (host tag {command.host_tag:06x}) was not sent"
        for qp, entries in enumerate(self.lists):
            if entries and self.qp_config[qp] & 0x100:
                head = entries[0]
                return f"QP {qp:02x} still owes a packet for the READ at {head.source}"
        return None
