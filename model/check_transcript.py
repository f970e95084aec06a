#!/usr/bin/env python3
import argparse
import bisect
import sys
from pathlib import Path

from iwe_model import IweModel, Mismatch, Packet

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "transcript"


class TranscriptError(Exception):
    pass


def parse_hex(text, digits, what, number):
    if len(text) != digits:
        raise TranscriptError(f"line {number}: {what} has {len(text)} hex digits, expected {digits}")
    try:
        return int(text, 16)
    except ValueError:
        raise TranscriptError(f"line {number}: {what} is not hex: {text}") from None


def parse_flag(text, what, number):
    if text not in ("0", "1"):
        raise TranscriptError(f"line {number}: {what} must be 0 or 1, got {text}")
    return int(text)


def parse_line(words, number):
    tag = words[1] if len(words) > 1 else ""
    fields = words[2:]
    if tag == "CMD" and len(fields) == 1:
        return ("CMD", parse_hex(fields[0], 256, "descriptor", number))
    if tag == "RX" and len(fields) == 2:
        return ("RX", parse_hex(fields[0], 32, "beat 0", number), parse_hex(fields[1], 32, "beat 1", number))
    if tag == "QPCFG" and len(fields) == 2:
        return ("QPCFG", parse_hex(fields[0], 2, "qp", number), parse_hex(fields[1], 8, "value", number))
    if tag == "RESET" and not fields:
        return ("RESET",)
    if tag == "TX" and len(fields) == 8:
        qp = parse_hex(fields[0], 2, "qp", number)
        kind = parse_hex(fields[1], 1, "kind", number)
        psn = parse_hex(fields[2], 6, "psn", number)
        first = parse_flag(fields[3], "first", number)
        last = parse_flag(fields[4], "last", number)
        syndrome = parse_hex(fields[5], 2, "syndrome", number)
        count = parse_hex(fields[6], 4, "byte count", number)
        if fields[7] == "-":
            data = b""
        else:
            try:
                data = bytes.fromhex(fields[7])
            except ValueError:
                raise TranscriptError(f"line {number}: payload is not hex") from None
        if len(data) != count:
            raise TranscriptError(f"line {number}: byte count {count} but {len(data)} payload bytes")
        return ("TX", Packet(qp, kind, psn, first, last, syndrome, data))
    raise TranscriptError(f"line {number}: malformed transcript line: {' '.join(words)[:120]}")


def read_transcript(path):
    items = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if words and words[0] == "T":
                items.append((number, parse_line(words, number)))
    return items


def config_windows(items):
    # A QP_CONFIG write may reach the core at any time after the previous
    # write completed, so a packet sent before its T QPCFG line may already
    # use the new MTU. Each write is listed with the earliest line it can act
    # from, and no write acts across a reset.
    writes = {}
    window_start = 0
    for number, item in items:
        if item[0] == "RESET":
            window_start = number
        elif item[0] == "QPCFG":
            lines, entries = writes.setdefault(item[1], ([], []))
            lines.append(number)
            entries.append((window_start, item[2]))
            window_start = number
    return writes


def pending_config(writes, qp, number):
    if qp not in writes:
        return None
    lines, entries = writes[qp]
    index = bisect.bisect_right(lines, number)
    if index == len(lines):
        return None
    window_start, value = entries[index]
    if window_start >= number:
        return None
    return value


def check(path, num_qp, allow_pending=False):
    items = read_transcript(path)
    writes = config_windows(items)
    model = IweModel(num_qp)
    packets = 0
    for number, item in items:
        source = f"line {number}"
        kind = item[0]
        if kind == "CMD":
            model.command(item[1], source)
        elif kind == "RX":
            model.receive(item[1], item[2], source)
        elif kind == "QPCFG":
            model.write_qp_config(item[1], item[2])
        elif kind == "RESET":
            model.reset()
        else:
            packet = item[1]
            model.transmit(packet, source, pending_config(writes, packet.qp, number))
            packets += 1
    if not allow_pending:
        missing = model.pending()
        if missing:
            raise Mismatch(f"end of transcript: {missing}")
    return packets, model.counters


def run(path, num_qp, allow_pending):
    try:
        packets, counters = check(path, num_qp, allow_pending)
    except (Mismatch, TranscriptError) as error:
        print(f"{path}: {error}")
        return False
    except OSError as error:
        print(f"{path}: {error.strerror}")
        return False
    summary = " ".join(f"{name}={value}" for name, value in counters.items())
    print(f"{path}: {packets} packets match the reference model ({summary})")
    return True


def self_test(num_qp):
    good = sorted(CASES.glob("good*.log"))
    bad = sorted(CASES.glob("bad*.log"))
    results = [run(path, num_qp, False) for path in good] + [not run(path, num_qp, False) for path in bad]
    passed = sum(results)
    print(f"transcript self-test: {passed} passed, {len(results) - passed} failed")
    return passed == len(results)


def main():
    parser = argparse.ArgumentParser(description="Replay a bench transcript into the IWE reference model.")
    parser.add_argument("logs", nargs="*", type=Path)
    parser.add_argument("--num-qp", type=int, default=32)
    parser.add_argument("--allow-pending", action="store_true", help="accept packets still owed at the end of a log")
    parser.add_argument("--self-test", action="store_true", help="check the good and the bad cases under tests/cases/transcript")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.num_qp) else 1
    if not arguments.logs:
        parser.error("no transcript given")
    ok = all([run(path, arguments.num_qp, arguments.allow_pending) for path in arguments.logs])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
