#!/usr/bin/env python3
# ============================================================================
# make_cases.py : generates the testbench vectors in tests/cases
# ============================================================================
#
# Every file in tests/cases is written by this script from the reference
# model. Run it from anywhere; it exits non-zero if a case breaks one of the
# model's margins.

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import tfe_model as tm  # noqa: E402
from sincos import sincos  # noqa: E402
from filter_design import bootstrap_output, design  # noqa: E402

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
TAPS = 12

# Tunnel stimulus opcodes
OP_WORD = 0x00
OP_LAST = 0x01
OP_IDLE = 0x10
OP_MARK = 0x20
OP_WAIT = 0x21
OP_END = 0xFF

# Baseband expectation flags
BB_PHASE = 0xFE
BB_END = 0xFF

# Register expectation markers
REG_BLOCK = 0xFFFE
REG_END = 0xFFFF

SECOND = 1000
LONG_WAIT = 20000


# ----------------------------------------------------------------------------
# Inner packet source
# ----------------------------------------------------------------------------

class Source:
    """Cuts a stream of inner packets into tunnel packets with rising SNs."""

    def __init__(self, seed, first_sn):
        self.rng = random.Random(seed)
        self.sn = first_sn & 0xFFFF
        self.data = {}

    def payload(self, length):
        return bytes(self.rng.getrandbits(8) for _ in range(length))

    def fill(self, total, specials, max_payload, ports):
        """Inner packets whose padded sizes add up to total bytes."""
        packets = [tm.inner_packet(port, payload) for port, payload in specials]
        remaining = total - sum(len(p) for p in packets)
        if remaining != 0 and remaining < 48:
            raise tm.ModelError("group too short for its inner packets")
        while remaining > 0:
            port = self.rng.choice(ports)
            if remaining <= tm.pad8(40 + max_payload):
                packets.append(tm.inner_packet(port, self.payload(remaining - 40)))
                break
            length = self.rng.randint(1, max_payload)
            size = tm.pad8(40 + length)
            if remaining - size < 48:
                continue
            packets.append(tm.inner_packet(port, self.payload(length)))
            remaining -= size
        stream = b"".join(packets)
        starts = []
        position = 0
        for p in packets:
            starts.append(position)
            position += len(p)
        return stream, starts

    def group(self, sizes, specials=(), max_payload=600, ports=None):
        """Tunnel packets of the given payload sizes carrying whole inner packets."""
        if ports is None:
            ports = [tm.PORT_BASEBAND + t for t in range(64)]
        total = sum(sizes)
        stream, starts = self.fill(total, list(specials), max_payload, ports)
        records = []
        position = 0
        for size in sizes:
            offset = tm.NO_HEADER
            for start in starts:
                if position <= start < position + size:
                    offset = start - position
                    break
            payload = stream[position:position + size]
            sn = self.sn
            raw = tm.data_packet(sn, payload, offset)
            timestamp = tm.data_timestamp(sn, offset)
            self.data[sn] = (payload, timestamp)
            records.append({"sn": sn, "raw": raw})
            self.sn = (self.sn + 1) & 0xFFFF
            position += size
        return records

    def align(self, stream, rng):
        """Whole packets up to the next matrix boundary."""
        count = (16 - self.sn % 16) % 16
        if count:
            stream.send_all(self.group(sizes_of(rng, count, 128, 512)))

    def skip_to(self, sn):
        self.sn = sn & 0xFFFF

    def parity(self, snbase):
        covered = [self.data[(snbase + 4 * k) & 0xFFFF] for k in range(4)]
        return tm.parity_packet(snbase, covered)


def sizes_of(rng, count, low=64, high=1024):
    return [rng.randrange(low, high + 1, 8) for _ in range(count)]


# ----------------------------------------------------------------------------
# Tunnel stream and its expected outputs
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, column_wait=tm.TUNNEL_WAIT_RESET):
        self.lines = []
        self.model = tm.TunnelModel(column_wait)
        self.reassembly = tm.Reassembly(self.model.counters)
        self.phases = []
        self.timing = []

    def emit_words(self, raw):
        words = tm.words_of(raw)
        for k, (value, keep) in enumerate(words):
            op = OP_LAST if k == len(words) - 1 else OP_WORD
            self.lines.append((op, keep, value))
        return len(words)

    def send(self, raw):
        words = self.emit_words(raw)
        self.model.packet(raw, words)
        self.flush()

    def send_all(self, records, skip=()):
        for r in records:
            if r["sn"] not in skip:
                self.send(r["raw"])

    def send_with_gap(self, raw, gap):
        """Sends a packet with tun_tvalid low for gap cycles ahead of its last word."""
        words = tm.words_of(raw)
        for k, (value, keep) in enumerate(words):
            if k == len(words) - 1 and gap:
                self.lines.append((OP_IDLE, 0, gap))
            self.lines.append((OP_LAST if k == len(words) - 1 else OP_WORD, keep, value))
        self.model.packet(raw, len(words) + gap)
        self.flush()

    def filler(self):
        """One-word packet sent after every core reset: the ingress drops it whole."""
        self.send(bytes(8))

    def idle(self, cycles):
        self.lines.append((OP_IDLE, 0, cycles))
        self.model.idle(cycles)
        self.flush()

    def set_wait(self, number, cycles):
        """The testbench writes TUNNEL_WAIT and then releases the stream."""
        self.wait(number)
        self.model.pass_time(self.model.now + 200)
        self.model.column_wait = cycles

    def expire(self):
        """Idle until the pointer's column wait has expired with margin."""
        self.model.emit_ready(False)
        if not self.model.ptr_stuck():
            raise tm.ModelError("expiry asked for with the pointer not waiting")
        end = self.model.target_time + self.model.column_wait + 2 * tm.WAIT_MARGIN
        self.idle(end - self.model.now)

    def mark(self, number):
        self.lines.append((OP_MARK, 0, number))

    def wait(self, number):
        self.lines.append((OP_WAIT, 0, number))

    def flush(self):
        while self.model.emitted:
            self.reassembly.feed(self.model.emitted.pop(0))

    def core_reset(self, cut_raw, cut_word):
        """Reset after cut_word words of a packet; the rest follows the reset."""
        words = tm.words_of(cut_raw)
        for k, (value, keep) in enumerate(words):
            if k == cut_word:
                self.mark(100)
                self.wait(100)
            op = OP_LAST if k == len(words) - 1 else OP_WORD
            self.lines.append((op, keep, value))
        self.phases.append((self.reassembly.baseband, self.model.counters))
        counters = tm.TunnelCounters()
        self.model.counters = counters
        self.model.reset()
        self.model.discard_first = False
        self.model.emitted = []
        self.reassembly = tm.Reassembly(counters)

    def reset_at_wait(self, number):
        """Core reset while the stream stands at wait number between packets."""
        self.wait(number)
        self.phases.append((self.reassembly.baseband, self.model.counters))
        counters = tm.TunnelCounters()
        self.model.counters = counters
        self.model.reset()
        self.model.column_wait = tm.TUNNEL_WAIT_RESET
        self.model.emitted = []
        self.reassembly = tm.Reassembly(counters)
        self.filler()

    def counter_blocks(self):
        return [counter_block(counters) for _, counters in self.phases] + [counter_block(self.counters())]

    def baseband_lines(self):
        lines = []
        phases = self.phases + [(self.reassembly.baseband, self.model.counters)]
        for n, (baseband, _) in enumerate(phases):
            if n:
                lines.append((BB_PHASE, 0, 0))
            for tid, payload in baseband:
                words = tm.words_of(payload)
                for k, (value, keep) in enumerate(words):
                    flags = tid | (0x80 if k == len(words) - 1 else 0)
                    lines.append((flags, keep, value))
        lines.append((BB_END, 0, 0))
        return lines

    def tunnel_lines(self):
        return self.lines + [(OP_END, 0, 0)]

    def baseband_words(self):
        return sum(len(tm.words_of(payload)) for _, payload in self.reassembly.baseband)

    def counters(self):
        return self.model.counters


def timing_inner(frame):
    return (tm.PORT_TIMING, frame.payload())


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

RULE = "// " + "=" * 76


def write_hex(name, lines):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("%s\n// %s : generated by model/make_cases.py\n%s\n" % (RULE, name, RULE))
        for line in lines:
            handle.write(line + "\n")


def write_case(run, stream, registers, samples=(), params=()):
    write_hex(run + "_tunnel.hex",
              ["%02x%02x%016x" % line for line in stream.tunnel_lines()])
    write_hex(run + "_baseband.hex",
              ["%02x%02x%016x" % line for line in stream.baseband_lines()])
    reg_lines = []
    for block in registers:
        for address, value in block:
            reg_lines.append("%04x%016x" % (address, value))
        reg_lines.append("%04x%016x" % (REG_BLOCK, 0))
    reg_lines.append("%04x%016x" % (REG_END, 0))
    write_hex(run + "_registers.hex", reg_lines)
    write_hex(run + "_samples.hex",
              ["%04x%04x%04x" % (flags, tm.to_u16(q), tm.to_u16(i))
               for i, q, flags in samples] or ["000000000000"])
    write_hex(run + "_params.hex", ["%016x" % (p & (2**64 - 1)) for p in params] or ["0" * 16])


def counter_block(tunnel, started=0, late=0, invalid=0, underflow=0, discarded=0):
    count, count2 = tunnel.registers()
    return [(0x0002, count), (0x0003, count2),
            (0x0004, tm.frame_count(started, late, invalid)),
            (0x0005, tm.emit_count(underflow, discarded))]


# ----------------------------------------------------------------------------
# Frames and samples
# ----------------------------------------------------------------------------

def frame_at(second, sample, offset, number, preamble, subframes=(), level=0,
             time_aligned=False, seed=0x0ACE, shifts=(0, 0, 0, 0)):
    """A frame record whose first bootstrap sample lands on (second, sample)."""
    target_ns = -(-sample * 125000 // 864)
    total = second * 1_000_000_000 + target_ns - offset * 100
    seconds, ns = divmod(total, 1_000_000_000)
    frame = tm.Frame(seconds, ns, offset & 0xFFFF, number, seed, level, preamble,
                     subframes, time_aligned, shifts)
    if tm.target_sample(frame) != (second, sample):
        raise tm.ModelError("frame target mismatch")
    return frame


def base_symbols(seed):
    rng = np.random.default_rng(seed)
    values = rng.integers(-12000, 12000, size=(4, 2048, 2))
    return [[(int(v[0]), int(v[1])) for v in symbol] for symbol in values]


def bootstrap_samples(base, shifts):
    stream = tm.bootstrap_input(base, shifts, sincos)
    samples = bootstrap_output(stream, TAPS)
    check = tm.resample(stream, design(TAPS), TAPS)
    if samples != check:
        raise tm.ModelError("resampler disagrees with the filter design's")
    return samples


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload(base):
    rng = random.Random(11)
    source = Source(101, 0xFFD0)
    stream = Stream()
    stream.filler()

    # Line-rate bursts with one recovered loss a column, SN wrapping through zero
    for matrix in range(3):
        source.align(stream, rng)
        first = source.sn
        records = source.group(sizes_of(rng, 16, 512, 1024))
        # Losses in the last row only: a loss in rows 0 to 2 holds the next
        # matrix back until the column's parity arrives, by the slot rules.
        lost = [first + 12 + c & 0xFFFF for c in range(4) if matrix == 1 or c % 2]
        stream.send_all(records, skip=lost if matrix else ())
        for c in range(4):
            stream.send(source.parity(first + c & 0xFFFF))
        # Bursts of one matrix and its parity: recovery of up to four
        # columns uses the banks in the gap that follows.
        stream.idle(2500)

    # Frame after the base symbols are loaded
    shifts = (17, 1500, 333, 2047)
    preamble = tm.Segment(0, 192, 0, 2)
    frame = frame_at(SECOND + 1, 500, 0, 0x21, preamble, level=1, seed=0x1B3D, shifts=shifts)
    stream.wait(1)
    records = source.group(sizes_of(rng, 4, 256, 512), specials=[timing_inner(frame)])
    stream.send_all(records)
    for matrix in range(2):
        source.align(stream, rng)
        first = source.sn
        records = source.group(sizes_of(rng, 16, 64, 1024))
        lost = (first + 13 + matrix) & 0xFFFF
        stream.send_all(records, skip=[lost])
        for c in range(4):
            stream.send(source.parity(first + c & 0xFFFF))
        stream.idle(2500)
    # Complete the last matrix so that every column closes
    records = source.group(sizes_of(rng, 16, 64, 512))
    stream.send_all(records)
    stream.idle(100)

    boot = bootstrap_samples(base, shifts)
    samples = tm.emitter_output(frame, boot, tm.txid_chips)
    registers = [counter_block(stream.counters(), started=1)]
    params = [500, len(samples), frame.number, 2 * 8192]
    write_case("workload", stream, registers, samples, params)
    return stream


def run_recovery():
    rng = random.Random(12)
    source = Source(102, 0x0100)
    stream = Stream(LONG_WAIT)
    stream.wait(1)
    stream.filler()

    # Full matrices at line rate with a loss in every column. Parity of column
    # c comes straight before the next matrix's packet in slot c, the latest
    # point at which recovery is guaranteed for these loss positions.
    matrices = [source.group(sizes_of(rng, 16, 512, 1024)) for _ in range(3)]
    firsts = [m[0]["sn"] for m in matrices]
    lost = set()
    for first in firsts[:2]:
        lost |= {first + 4, first + 13, first + 14, first + 15}
    sequence = list(matrices[0][:13])
    for m in range(1, 3):
        for c in range(4):
            sequence.append(("parity", firsts[m - 1] + c))
            sequence.append(matrices[m][c])
        sequence += matrices[m][4:13] if m == 1 else matrices[m][4:]
    sequence += [("parity", firsts[2] + c) for c in range(4)]
    for item in sequence:
        if isinstance(item, tuple):
            stream.send(source.parity(item[1]))
        elif item["sn"] not in lost:
            stream.send(item["raw"])
    stream.idle(500)

    # Two losses in one column, with its parity. Reassembly hunts for a header
    # after a loss that cannot be rebuilt, and when the next packet is a
    # rebuilt one it takes the offset recovered from the parity. The two
    # matrices place such a packet in every column, and each loss that cannot
    # be rebuilt starts a group of inner packets.
    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 16, 256, 1024)
    records = []
    for low, high in ((0, 1), (1, 3), (3, 5), (5, 7), (7, 16)):
        records += source.group(sizes[low:high])
    stream.send_all(records, skip=[first + k for k in (1, 2, 3, 5, 7, 8)])
    for c in range(4):
        stream.send(source.parity(first + c))
    stream.expire()

    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 16, 256, 1024)
    records = []
    for low, high in ((0, 4), (4, 10), (10, 14), (14, 16)):
        records += source.group(sizes[low:high])
    stream.send_all(records, skip=[first + k for k in (0, 1, 4, 10, 11, 14)])
    for c in range(4):
        stream.send(source.parity(first + c))
    stream.expire()

    # Column wait expiry without parity
    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 16, 256, 1024)
    records = source.group(sizes[:6]) + source.group(sizes[6:7]) + source.group(sizes[7:])
    stream.send_all(records, skip=[first + 6])
    stream.expire()

    # Late parity from a closed column must not rebuild the next matrix's loss
    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 16, 256, 1024)
    records = source.group(sizes[:7]) + source.group(sizes[7:8]) + source.group(sizes[8:])
    stream.send_all(records, skip=[first + 7])
    stream.expire()
    late = source.parity(first + 3)
    second = source.sn
    records = source.group(sizes_of(rng, 16, 256, 1024))
    stream.send_all(records, skip=[second + 7])
    stream.send(late)
    stream.send(source.parity(second + 3))

    # Duplicates of held packets and an old packet
    source.align(stream, rng)
    first = source.sn
    records = source.group(sizes_of(rng, 16, 128, 512))
    stream.send_all(records[:6], skip=[first + 2])
    stream.send(records[5]["raw"])
    stream.send(records[3]["raw"])
    stream.send_all(records[6:])
    stream.send(source.parity(first + 2))
    stream.send(records[0]["raw"])
    stream.idle(500)

    # Older parity against a newer column's parity already in the slot
    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 32, 128, 512)
    rows = source.group(sizes[:14]) + source.group(sizes[14:15]) + source.group(sizes[15:16])
    following = []
    for low, high in ((16, 22), (22, 23), (23, 30), (30, 31), (31, 32)):
        following += source.group(sizes[low:high])
    stream.send_all(rows, skip=[first + 14])
    stream.send_all(following[:2])
    stream.send(source.parity(first + 18))
    stream.send(source.parity(first + 2))
    stream.expire()
    # Two losses in the newer column keep its parity from rebuilding
    stream.send_all(following[2:], skip=[first + 22, first + 30])
    stream.expire()

    # Parity 32 or more ahead of the pointer
    stream.send(tm.parity_packet((source.sn & ~15) + 48, [(bytes(64), 0)] * 4))
    stream.idle(500)

    # Column wait far below a packet's length during a line-rate burst
    stream.mark(10)
    records = source.group(sizes_of(rng, 14, 960, 1024))
    for k, record in enumerate(records):
        if k == 6:
            stream.mark(11)
        stream.send(record["raw"])
    stream.idle(500)

    # Packet rebuilt while it is 17 ahead of the pointer: its original is then
    # a duplicate, not held. Slots are free after the resync, so the column's
    # first three rows are admitted while the pointer waits.
    base = (source.sn + 64) & 0xFFF0
    source.skip_to(base - 3)
    start = source.group([256])
    waiting = source.group([256])
    tail = source.group([256])
    current = source.group(sizes_of(rng, 16, 128, 512))
    stream.send_all(start)
    for k in (3, 7, 11):
        stream.send(current[k]["raw"])
    stream.send(source.parity(base + 3))
    stream.idle(2000)
    stream.send(current[15]["raw"])
    stream.expire()
    stream.send_all(tail)
    stream.send_all(current, skip=[base + 3, base + 7, base + 11, base + 15])
    stream.idle(500)

    # Pairs of columns rebuilt after a core reset, the parity word counts of a
    # pair sharing ceil(W / 2)
    pairs = []
    number = 2
    for words in ((61, 62), (103, 104)):
        for parity_words in words:
            stream.reset_at_wait(number)
            pairs.append(column_after_reset(stream, 0x4000 + 0x40 * number, parity_words, max(words)))
            number += 1

    write_case("recovery", stream, stream.counter_blocks(), params=[LONG_WAIT, 40] + pairs)


def column_after_reset(stream, base, parity_words, longest):
    """A full matrix, then a loss in row 2 of the next matrix's column 0.

    Everything but the lost packet and the parity is the same for every
    parity_words, SNs aside. The lost packet is the longest of its column, so
    it sets W. A parity shorter than longest words leaves a gap ahead of its
    last word, so the first and last words of every packet land on the same
    cycles after the reset. Returns the lost SN.
    """
    rng = random.Random(21)
    source = Source(110, base)
    stream.send_all(source.group(sizes_of(rng, 16, 64, 256)))
    stream.idle(300)
    rows = source.group(sizes_of(rng, 8, 64, 256))
    filling = random.Random(base)
    inner = bytes(filling.getrandbits(8) for _ in range(8 * parity_words - 40))
    lost = source.group([8 * parity_words], specials=[(tm.PORT_BASEBAND + 9, inner)])
    rest = source.group(sizes_of(rng, 4, 64, 256))
    stream.send_all(rows + rest)
    stream.idle(600)
    stream.send_with_gap(source.parity(base + 16), longest - parity_words)
    stream.idle(1500)
    return lost[0]["sn"]


def run_reorder():
    rng = random.Random(13)
    source = Source(103, 0x7FF0)
    stream = Stream(LONG_WAIT)
    stream.wait(1)
    stream.filler()

    # Reordering within the window
    for matrix in range(3):
        records = source.group(sizes_of(rng, 16, 64, 1024))
        order = list(range(16))
        if matrix:
            rng.shuffle(order)
        for k in order:
            stream.send(records[k]["raw"])
    stream.idle(300)

    # A packet 31 ahead is held while the pointer waits for a lost packet
    source.align(stream, rng)
    first = source.sn
    records = source.group(sizes_of(rng, 16, 256, 1024))
    ahead = source.group(sizes_of(rng, 16, 128, 512))
    stream.send_all(records[1:])
    stream.send(ahead[15]["raw"])
    stream.send_all(ahead[:15])
    stream.idle(300)

    # Old packets
    stream.send(records[3]["raw"])
    stream.send(ahead[0]["raw"])
    stream.idle(300)

    # Jump of exactly 32
    source.skip_to(source.sn + 32)
    records = source.group(sizes_of(rng, 8, 128, 1024))
    stream.send_all(records)
    stream.idle(300)

    # Jump of a few thousand
    source.skip_to(source.sn + 3000)
    records = source.group(sizes_of(rng, 8, 128, 1024))
    stream.send_all(records)
    stream.idle(300)

    # Resync while a rebuilt packet waits 17 ahead of the pointer: the drain
    # emits it and counts every SN without a packet as lost
    base = (source.sn + 64) & 0xFFF0
    source.skip_to(base - 3)
    stream.send_all(source.group([256]))
    source.skip_to(base)
    current = []
    for size in sizes_of(rng, 16, 128, 512):
        current += source.group([size])
    for k in (3, 7, 11):
        stream.send(current[k]["raw"])
    stream.send(source.parity(base + 3))
    stream.idle(2000)
    source.skip_to(base + 100)
    stream.send_all(source.group(sizes_of(rng, 4, 128, 512)))
    stream.idle(300)

    registers = [counter_block(stream.counters())]
    write_case("reorder", stream, registers, params=[LONG_WAIT])


def run_mixed():
    rng = random.Random(14)
    source = Source(104, 0x4000)
    stream = Stream()
    stream.filler()
    ports = [tm.PORT_BASEBAND + t for t in range(64)]
    for phase in range(2):
        stream.mark(phase + 1)
        for group in range(16):
            sizes = [rng.choice([0, 8, 16, 24, 1024]) if rng.random() < 0.2 else
                     rng.randrange(8, 1025, 8) for _ in range(rng.randint(3, 8))]
            specials = []
            if group % 5 == 2:
                specials.append((tm.PORT_PREAMBLE, source.payload(300)))
            if group % 7 == 4:
                specials.append((5004, source.payload(64)))
            while sum(sizes) < 400 + sum(tm.pad8(40 + len(p)) for _, p in specials):
                sizes.append(rng.randrange(64, 1025, 8))
            records = source.group(sizes, specials, max_payload=rng.choice([60, 400, 2500]),
                                   ports=ports)
            stream.send_all(records)
    stream.idle(100)
    registers = [counter_block(stream.counters())]
    write_case("mixed", stream, registers)


def run_guard():
    source = Source(105, 0x2000)
    stream = Stream()
    stream.filler()
    preamble = tm.Segment(0, 4864, 1280, 1)
    subframe = tm.Segment(0, 1024, 1280, 1)
    frame = frame_at(SECOND, 300, -40, 0x47, preamble, [subframe], level=3,
                     time_aligned=True, seed=0x0F0F)
    records = source.group([256, 256], specials=[timing_inner(frame)])
    stream.send_all(records)
    stream.idle(100)
    underflow = 7000
    samples = tm.emitter_output(frame, None, tm.txid_chips, underflow_slots=[underflow])
    registers = [counter_block(stream.counters(), started=1, underflow=1)]
    params = [300, len(samples), frame.number, underflow, 2 * 8192 - 1]
    write_case("guard", stream, registers, samples, params)


def run_schedule():
    source = Source(106, 0x3000)
    stream = Stream()
    stream.filler()
    preamble = tm.Segment(0, 512, 0, 1)

    # Frame 1 with a negative offset, a late record, and frame 3 across the second
    first = frame_at(SECOND, 400, -2500, 1, preamble, level=13, seed=0x0101)
    late = frame_at(SECOND, 100, 300, 9, preamble, seed=0x0202)
    third = tm.Frame(SECOND, 999_950_000, 1500, 3, 0x0303, 2, preamble)
    if tm.target_sample(third) != (SECOND + 1, 691):
        raise tm.ModelError("second-boundary frame misplaced")
    records = source.group([512, 256], specials=[timing_inner(first), timing_inner(late),
                                                 timing_inner(third)])
    stream.send_all(records)
    stream.idle(100)

    one = tm.emitter_output(first, None, tm.txid_chips)
    three = tm.emitter_output(third, None, tm.txid_chips)
    pps_sample = 400 + len(one) + 150
    registers = [counter_block(stream.counters(), started=2, late=1, discarded=1)]
    params = [400, len(one), first.number, 691, len(three), third.number, pps_sample, 2]
    write_case("schedule", stream, registers, one + three, params)


def run_core_reset():
    rng = random.Random(17)
    source = Source(107, 0x0A00)
    stream = Stream()
    stream.filler()
    for matrix in range(2):
        stream.send_all(source.group(sizes_of(rng, 16, 128, 1024)))
    cut = source.group(sizes_of(rng, 1, 512, 512))
    stream.core_reset(cut[0]["raw"], 20)
    stream.send(tm.parity_packet(source.sn & ~15, [(bytes(64), 0)] * 4))
    # The ingress drops the rest of the cut packet and rejoins at the next one
    stream.send_all(source.group(sizes_of(rng, 15, 128, 1024)))
    for matrix in range(2):
        stream.send_all(source.group(sizes_of(rng, 16, 128, 1024)))
    stream.idle(300)
    registers = [counter_block(stream.counters())]
    write_case("core_reset", stream, registers)


def run_ring_reset():
    rng = random.Random(18)
    source = Source(108, 0x0B00)
    stream = Stream()
    stream.filler()
    for burst in range(6):
        stream.send_all(source.group(sizes_of(rng, 8, 128, 1024)))
        stream.idle(400)
    registers = [counter_block(stream.counters())]
    write_case("ring_reset", stream, registers)


def run_registers():
    rng = random.Random(19)
    source = Source(109, 0x0C00)
    wait = 10000
    stream = Stream()
    stream.filler()

    # Invalid timing packets, a late record and the frame
    preamble = tm.Segment(0, 512, 0, 1)
    invalid = []
    bad = frame_at(SECOND, 9000, 0, 1, preamble)
    bad.nanoseconds = 1_000_000_000
    invalid.append(bad.payload())
    for segment in [tm.Segment(3, 512, 0, 1), tm.Segment(0, 0, 0, 1), tm.Segment(0, 4865, 0, 1),
                    tm.Segment(0, 4864, 1281, 1), tm.Segment(0, 512, 0, 0)]:
        bad = frame_at(SECOND, 9000, 0, 1, segment, time_aligned=True)
        invalid.append(bad.payload())
    bad = frame_at(SECOND, 9000, 0, 1, preamble, seed=0)
    invalid.append(bad.payload())
    good = frame_at(SECOND, 9000, 0, 1, preamble).payload()
    invalid.append(good[:56])
    invalid.append(good + bytes(8))
    late = frame_at(SECOND, 0, 0, 2, preamble)
    frame = frame_at(SECOND, 9000, 0, 4, preamble)
    specials = [(tm.PORT_TIMING, p) for p in invalid]
    specials += [timing_inner(late), timing_inner(frame)]
    specials += [(tm.PORT_PREAMBLE, source.payload(100)), (4000, source.payload(30))]
    records = source.group([1024, 1024], specials)
    stream.send_all(records)

    # Malformed packets past saturation
    stream.send(bytes(tm.rtp_header(0x1234, 98, 0, 0)) + bytes(16))
    bad_version = bytearray(tm.rtp_header(0x1234, tm.PT_DATA, 0, 0))
    bad_version[0] = 0x40
    stream.send(bytes(bad_version) + bytes(8))
    source.align(stream, rng)
    first = source.sn
    sizes = sizes_of(rng, 16, 128, 512)
    records = source.group(sizes[:9]) + source.group(sizes[9:10]) + source.group(sizes[10:])
    covered = [source.data[(first + 4 * k) & 0xFFFF] for k in range(4)]
    stream.send(tm.parity_packet(first, covered, offset_l=5))
    stream.send(tm.parity_packet(first, covered, na=3))
    stream.send(tm.parity_packet(first, covered, d_bit=1))
    stream.send(tm.parity_packet(first + 4, covered))
    for _ in range(65540):
        stream.send(bytes(8))

    # Loss recovered by parity, loss after the column wait, duplicate, old
    stream.set_wait(1, wait)
    stream.send_all(records, skip=[first + 2, first + 9])
    stream.send(records[4]["raw"])
    for c in (0, 2, 3):
        stream.send(source.parity(first + c))
    stream.expire()
    stream.send(records[0]["raw"])
    stream.set_wait(2, tm.TUNNEL_WAIT_RESET)

    # Resync
    source.skip_to(source.sn + 40)
    stream.send_all(source.group(sizes_of(rng, 4, 128, 512)))
    stream.idle(200)

    registers = [[(0x0000, tm.ID_VALUE), (0x0001, tm.TUNNEL_WAIT_RESET)] +
                 counter_block(tm.TunnelCounters()),
                 counter_block(stream.counters(), started=1, late=1, invalid=len(invalid))]
    samples = tm.emitter_output(frame, None, tm.txid_chips)
    params = [wait, 9000, len(samples), frame.number]
    write_case("registers", stream, registers, samples, params)


def malformed_data(sn, payload_bytes, rng):
    """A data packet whose payload is not whole words or is too long."""
    payload = bytes(rng.getrandbits(8) for _ in range(payload_bytes))
    return tm.data_packet(sn, payload, tm.NO_HEADER)


def baseband_group(source, lengths, rng):
    """Tunnel packets that carry one whole baseband packet each."""
    records = []
    for length in lengths:
        inner = (tm.PORT_BASEBAND + rng.randrange(64), source.payload(length))
        records += source.group([tm.pad8(40 + length)], specials=[inner])
    return records


def late_tail(stream, source):
    """Malformed 4-word packets 32 or more ahead, inside a matrix.

    The last word comes 0 to 3 cycles late, so the packet can be decided
    before its end is seen and again after its end has left the input buffer.
    """
    rng = random.Random(23)
    records = source.group(sizes_of(rng, 16, 64, 512))
    stream.send_all(records[:6])
    for gap in range(4):
        stream.send_with_gap(malformed_data(source.sn + 40 + gap, 14, rng), gap)
    stream.send_all(records[6:])
    stream.idle(300)


def run_admission():
    rng = random.Random(20)
    stream = Stream()
    stream.filler()

    # Malformed first data packets after a core reset: last word with
    # tun_tkeep 0xFF, then one of 130 payload words
    for number, payload_bytes in ((0, 20), (2, 1040)):
        if number:
            stream.reset_at_wait(number)
        stream.send(malformed_data(43182, payload_bytes, rng))
        source = Source(120 + number, 42208)
        stream.send_all(baseband_group(source, [100, 260, 64, 180, 8, 400], rng))
        stream.idle(300)

    # Malformed packets 32 or more ahead of the pointer, with every column
    # closed, in a running stream
    for number, payload_bytes in ((3, 22), (4, 1040)):
        stream.reset_at_wait(number)
        source = Source(121 + number, 0x2000 + 0x100 * number)
        for matrix in range(2):
            stream.send_all(source.group(sizes_of(rng, 16, 64, 512)))
        stream.idle(300)
        stream.send(malformed_data(source.sn + 40, payload_bytes, rng))
        for matrix in range(2):
            stream.send_all(source.group(sizes_of(rng, 16, 64, 512)))
        stream.idle(300)
        if number == 3:
            late_tail(stream, source)

    # Malformed packets with the SN of an emitted packet and of a held one
    stream.reset_at_wait(5)
    source = Source(126, 0x2800)
    first = source.sn
    stream.send_all(source.group(sizes_of(rng, 16, 64, 512)))
    stream.idle(300)
    stream.send(malformed_data(first + 3, 20, rng))
    first = source.sn
    records = source.group(sizes_of(rng, 16, 64, 512))
    stream.send_all(records, skip=[first + 1])
    stream.send(malformed_data(first + 5, 1040, rng))
    stream.send(source.parity(first + 1))
    stream.idle(300)

    # Column 3 parity straight behind the matrix's last packet: 24 matrices
    # with every column complete, then 8 with the pointer waiting at a loss
    # in column 1
    source = Source(127, 0x3000)
    for number, matrices, loss in ((6, 24, False), (7, 8, True)):
        stream.reset_at_wait(number)
        for matrix in range(matrices):
            first = source.sn
            low, high = [(64, 1024), (16, 128), (16, 64), (128, 512)][matrix % 4]
            records = source.group(sizes_of(rng, 16, low, high))
            lost = [first + 5] if loss else []
            stream.send_all(records, skip=lost)
            stream.send(source.parity(first + 3))
            if loss:
                stream.send(source.parity(first + 1))
        stream.idle(300)

    write_case("admission", stream, stream.counter_blocks())


def run_stream():
    rng = random.Random(22)
    source = Source(128, 4640)
    stream = Stream()
    stream.filler()

    # Lossless in-order segments of eight matrices, one packet size each
    segments = [(4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (10, 10), (12, 12), (4, 7)]
    for k, (low, high) in enumerate(segments):
        stream.mark(20 + 2 * k)
        for matrix in range(8):
            words = [rng.randint(low, high) for _ in range(16)]
            stream.send_all(source.group([8 * (w - 2) for w in words], max_payload=200))
        stream.mark(21 + 2 * k)
        stream.idle(300)

    # Matrix A loses SN 5,678, rebuilt from the parity behind its last row.
    # Matrix B loses 5,681 and sends its column 1 parity last. bb_tready is
    # held low from the first bb_ word of the rebuilt packet.
    wait = 4399
    stream.set_wait(1, wait)
    if source.sn != 5664:
        raise tm.ModelError("stream segments do not end at matrix A")
    a_records = source.group(sizes_of(rng, 14, 128, 512))
    rebuilt = source.group(sizes_of(rng, 1, 256, 512))
    a_records += rebuilt + source.group(sizes_of(rng, 1, 128, 512))
    stream.send_all(a_records[:14])
    stalls = [(stream.baseband_words(), 3 * wait)]
    stream.send_all(a_records[14:], skip=[5678])
    for c in range(4):
        stream.send(source.parity(5664 + c))
    b_records = source.group(sizes_of(rng, 16, 128, 384))
    stream.send_all(b_records, skip=[5681])
    for c in (2, 0, 3, 1):
        stream.send(source.parity(5680 + c))
    stream.idle(300)

    # Matrix C in order, then a jump of 48 SNs, so the packet that reloads
    # the pointer takes the slot the pointer stands at. bb_tready is held low
    # from the 14th last bb_ word of C, so the drain's loss marker waits
    # behind C's last words until that packet has been written.
    if source.sn != 5696:
        raise tm.ModelError("stream does not reach matrix C")
    stream.send_all(source.group(sizes_of(rng, 16, 128, 384)))
    stalls.append((stream.baseband_words() - 14, 400))
    source.skip_to(source.sn + 48)
    stream.send_all(source.group(sizes_of(rng, 8, 128, 384)))
    stream.idle(300)

    # Matrix D in order with its parity, then matrix E with row 0 of column 0
    # lost and column 0's parity sent last. bb_tready is held low for three
    # column waits from the first bb_ word of D's last packet, and in the
    # second pair from that of the packet before it, so that one or two
    # descriptors are out while the pointer waits at E's loss. E's last row
    # and parity queue at the ingress behind the D slots being read out.
    source.align(stream, rng)
    for held in (15, 14):
        first = source.sn
        sizes = sizes_of(rng, 16, 128, 384)
        d_records = source.group(sizes[:held])
        for size in sizes[held:]:
            d_records += source.group([size])
        stream.send_all(d_records[:held])
        stalls.append((stream.baseband_words(), 3 * wait))
        stream.send_all(d_records[held:])
        for c in range(4):
            stream.send(source.parity(first + c))
        second = source.sn
        stream.send_all(source.group(sizes_of(rng, 16, 128, 384)), skip=[second])
        for c in (1, 2, 3, 0):
            stream.send(source.parity(second + c))
    stream.send_all(source.group(sizes_of(rng, 4, 128, 384)))
    stream.idle(300)

    # Matrix F in order, then a jump of 46 SNs. The packet that reloads the
    # pointer lies two SNs short of the slot the pointer stood at, so the
    # third packet after the jump takes that slot while two descriptors are
    # out. bb_tready is held low from the 14th last bb_ word of F, as for C,
    # so the drain's loss marker is not read out until that packet has been
    # written. The packet must still come out.
    source.align(stream, rng)
    first = source.sn
    records = source.group(sizes_of(rng, 15, 128, 384))
    records += baseband_group(source, [200], rng)
    stream.send_all(records)
    stalls.append((stream.baseband_words() - 14, 800))
    source.skip_to(first + 16 + 46)
    stream.send_all(source.group(sizes_of(rng, 8, 128, 384)))
    stream.idle(300)

    # Matrix G loses the packet of slot 12, rebuilt from column 0's parity,
    # and the same jump follows with short packets. The next matrix loses the
    # packet of slot 8, and its column 0 parity goes ahead of the two packets
    # that wait for slots still being read out. That packet is rebuilt into
    # parity slot 0 while the loss marker waits, and must come out after the
    # stall.
    source.align(stream, rng)
    first = source.sn
    records = source.group(sizes_of(rng, 15, 128, 384))
    records += baseband_group(source, [200], rng)
    stream.send_all(records, skip=[first + 12])
    stream.send(source.parity(first))
    stalls.append((stream.baseband_words() - 14, 1200))
    source.skip_to(first + 16 + 46)
    records = source.group(sizes_of(rng, 18, 64, 128))
    stream.send_all(records[:16], skip=[first + 72])
    stream.send(source.parity(first + 64))
    stream.send_all(records[16:])
    stream.idle(300)

    params = [wait] + [low << 8 | high for low, high in segments]
    params += [value for stall in stalls for value in stall]
    write_case("stream", stream, stream.counter_blocks(), params=params)


def run_cut(base):
    source = Source(129, 0x5000)
    stream = Stream()
    stream.filler()
    lead = tm.boot_lead(TAPS)
    one = tm.Segment(0, 192, 0, 1)
    two = tm.Segment(0, 192, 0, 2)
    symbol = 8192 + 192

    # Frame 0 of two symbols is cut in its second symbol, after 1,200 slots
    # that the modulator leaves empty while it holds frame 1's first sample.
    # Frame 2 is cut inside its bootstrap, and frame 4 at its first preamble
    # sample by a bootstrap that starts BOOT_LEAD ticks ahead, each by a whole
    # frame. Frames 1 and 3 are cut after 100 preamble samples, late enough
    # that each pair starts clean.
    cuts = [tm.BOOT_SAMPLES + symbol + 1200, tm.BOOT_SAMPLES + 100, 4896, tm.BOOT_SAMPLES + 100,
            tm.BOOT_SAMPLES, None]
    preambles = [two, one, one, one, one, one]
    delivered = [8192, 100, 0, 100, 0, 8192]
    shifts = [(900, 1800, 64, 12), (3, 1111, 700, 2040), (17, 1500, 333, 2047),
              (401, 2, 1999, 640), (1024, 77, 5, 1300), (250, 1750, 1000, 9)]
    start = 2000
    samples = []
    params = [len(cuts)]
    counted = None
    for f, cut in enumerate(cuts):
        frame = frame_at(SECOND, start, 0, 0x31 + f, preambles[f], seed=0x0100 + f, shifts=shifts[f])
        underflow = range(8192, 9392) if f == 0 else ()
        out = tm.emitter_output(frame, bootstrap_samples(base, shifts[f]), tm.txid_chips,
                                underflow_slots=underflow)
        if cut is not None:
            # The bootstrap path restarts for the next frame BOOT_LEAD ticks
            # ahead of the cut, so the samples it leaves are not compared
            out = out[:cut]
            for b in range(cut - lead, min(cut, tm.BOOT_SAMPLES)):
                out[b] = (0, 0, 0)
        if f:
            stream.wait(f)
        stream.send_all(source.group([tm.pad8(40 + 64)], specials=[timing_inner(frame)]))
        if f == 1:
            counted = counter_block(stream.counters(), started=2, underflow=1200)
        samples += out
        params += [start, len(out), frame.number, delivered[f]]
        start += len(out)
    stream.idle(100)

    # A stale frame older than frame 2 follows frame 1's samples, and must be
    # discarded during frame 2's bootstrap
    stale = [0x2F, 64, 1]
    params += stale

    registers = [counted, counter_block(stream.counters(), started=len(cuts), underflow=1200,
                                        discarded=1)]
    write_case("cut", stream, registers, samples, params)


def write_boot(base):
    lines = ["%04x%016x" % (0x1000 | address, value) for address, value in tm.base_words(base)]
    write_hex("boot_load.hex", lines)


def main():
    os.makedirs(CASES, exist_ok=True)
    base = base_symbols(2024)
    write_boot(base)
    run_workload(base)
    run_recovery()
    run_reorder()
    run_mixed()
    run_guard()
    run_schedule()
    run_core_reset()
    run_ring_reset()
    run_registers()
    run_admission()
    run_stream()
    run_cut(base)


if __name__ == "__main__":
    main()
