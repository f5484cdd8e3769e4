# ============================================================================
# tfe_model.py : reference model of the timing and frame emission unit
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CYCLES_PER_SAMPLE = 15
SAMPLES_PER_SECOND = 6912000
BOOT_SAMPLES = 13824
BOOT_INPUT_SAMPLES = 12288
BOOT_PIPELINE_TICKS = 4
SLOTS = 16
MATRIX_COLUMNS = 4

PT_PARITY = 96
PT_DATA = 97
NO_HEADER = 0xFFFF

PORT_BASEBAND = 30000
PORT_PREAMBLE = 30064
PORT_TIMING = 30065

ID_VALUE = 0x5446_4531_0001_0000
TUNNEL_WAIT_RESET = 0x000F_D200

TXID_AMPLITUDE = [0, 2048, 1450, 1026, 727, 514, 364, 258,
                  183, 129, 91, 65, 46, 32, 23, 16]


def filter_delay(taps):
    return (9 * taps - 1) // 16


def boot_lead(taps):
    return filter_delay(taps) + BOOT_PIPELINE_TICKS


def sat16(value):
    return max(-32768, min(32767, value))


def to_u16(value):
    return value & 0xFFFF


def to_s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pad8(length):
    return (length + 7) & ~7


# ----------------------------------------------------------------------------
# Tunnel packets
# ----------------------------------------------------------------------------

def rtp_header(sn, pt, timestamp, marker):
    header = bytearray(12)
    header[0] = 0x80
    header[1] = (0x80 if marker else 0) | (pt & 0x7F)
    header[2:4] = (sn & 0xFFFF).to_bytes(2, "big")
    header[4:8] = (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    header[8:12] = (0x5354_4C31).to_bytes(4, "big")
    return header


def data_timestamp(sn, offset):
    return ((sn * 0x0101) & 0xFFFF) << 16 | offset


def data_packet(sn, payload, offset):
    header = rtp_header(sn, PT_DATA, data_timestamp(sn, offset), offset != NO_HEADER)
    return bytes(header) + bytes(payload)


def parity_packet(snbase, covered, sn=None, offset_l=4, na=4, d_bit=0):
    """covered: list of (payload, timestamp) of the four data packets."""
    longest = max(len(p) for p, _ in covered)
    parity = bytearray(longest)
    length_recovery = 0
    ts_recovery = 0
    for payload, timestamp in covered:
        for i, b in enumerate(payload):
            parity[i] ^= b
        length_recovery ^= len(payload)
        ts_recovery ^= timestamp
    fec = bytearray(16)
    fec[0:2] = (snbase & 0xFFFF).to_bytes(2, "big")
    fec[2:4] = length_recovery.to_bytes(2, "big")
    fec[4] = 0x80 | PT_DATA
    fec[8:12] = ts_recovery.to_bytes(4, "big")
    fec[12] = (d_bit << 6)
    fec[13] = offset_l
    fec[14] = na
    fec[15] = 0
    if sn is None:
        sn = 0x8000 | snbase
    header = rtp_header(sn, PT_PARITY, 0, 0)
    return bytes(header) + bytes(fec) + bytes(parity)


# ----------------------------------------------------------------------------
# Inner packets
# ----------------------------------------------------------------------------

def inner_packet(port, payload):
    total = 40 + len(payload)
    packet = bytearray(pad8(total))
    packet[0] = 0x45
    packet[2:4] = total.to_bytes(2, "big")
    packet[8] = 64
    packet[9] = 17
    packet[12:16] = bytes([10, 0, 0, 1])
    packet[16:20] = bytes([239, 0, 0, 1])
    packet[20:22] = (50000).to_bytes(2, "big")
    packet[22:24] = port.to_bytes(2, "big")
    packet[24:26] = (8 + 12 + len(payload)).to_bytes(2, "big")
    packet[28] = 0x80
    packet[29] = 33
    packet[40:40 + len(payload)] = payload
    return bytes(packet)


def words_of(data):
    """Little-endian 64-bit words of a byte string, with keep masks."""
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        value = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        keep = (1 << len(chunk)) - 1
        words.append((value, keep))
    return words


# ----------------------------------------------------------------------------
# Timing packets
# ----------------------------------------------------------------------------

FFT_SIZE = {0: 8192, 1: 16384, 2: 32768}


class Segment:
    def __init__(self, fft_code, guard, excess, symbols):
        self.fft_code = fft_code
        self.guard = guard
        self.excess = excess
        self.symbols = symbols

    def word(self):
        return (self.fft_code & 3) | (self.guard & 0x1FFF) << 16 | \
            (self.excess & 0x7FF) << 32 | (self.symbols & 0xFFF) << 48


class Frame:
    def __init__(self, seconds, nanoseconds, offset, number, seed, level,
                 preamble, subframes=(), time_aligned=False, shifts=(0, 0, 0, 0)):
        self.seconds = seconds
        self.nanoseconds = nanoseconds
        self.offset = offset
        self.number = number
        self.seed = seed
        self.level = level
        self.preamble = preamble
        self.subframes = list(subframes)
        self.time_aligned = time_aligned
        self.shifts = list(shifts)

    def payload_words(self):
        w0 = (self.seconds & 0xFFFFFFFF) | (self.nanoseconds & 0x3FFFFFFF) << 32
        w1 = (self.offset & 0xFFFF) | (self.number & 0xFF) << 16 | \
            (self.seed & 0x1FFF) << 24 | (self.level & 0xF) << 40 | \
            (len(self.subframes) & 7) << 48 | (1 << 51 if self.time_aligned else 0)
        w2 = 0
        for k, shift in enumerate(self.shifts):
            w2 |= (shift & 0x7FF) << (16 * k)
        words = [w0, w1, w2, self.preamble.word()]
        for k in range(4):
            words.append(self.subframes[k].word() if k < len(self.subframes) else 0)
        return words

    def payload(self):
        return b"".join(w.to_bytes(8, "little") for w in self.payload_words())

    def segments(self):
        return [self.preamble] + self.subframes

    def valid(self):
        if self.nanoseconds >= 1_000_000_000 or self.seed == 0:
            return False
        for seg in self.segments():
            if seg.fft_code == 3 or seg.guard == 0 or seg.guard > 4864:
                return False
            if seg.guard + seg.excess > 6144 or seg.symbols == 0:
                return False
            if seg.guard >= FFT_SIZE[seg.fft_code]:
                return False
        return True

    def guard_samples(self, seg):
        return seg.guard + (seg.excess if self.time_aligned else 0)

    def symbol_list(self):
        """(N, Gs) for every symbol of the frame after the bootstrap."""
        result = []
        for seg in self.segments():
            for _ in range(seg.symbols):
                result.append((FFT_SIZE[seg.fft_code], self.guard_samples(seg)))
        return result

    def length(self):
        return BOOT_SAMPLES + sum(n + g for n, g in self.symbol_list())


def target_sample(frame):
    """Second and sample number of the frame's first bootstrap sample."""
    total = frame.seconds * 1_000_000_000 + frame.nanoseconds + to_s16(frame.offset) * 100
    second, ns = divmod(total, 1_000_000_000)
    return second, ns * 864 // 125000


def start_tick(frame, taps):
    second, sample = target_sample(frame)
    sample -= boot_lead(taps)
    if sample < 0:
        second -= 1
        sample += SAMPLES_PER_SECOND
    return second, sample


# ----------------------------------------------------------------------------
# Tunnel slots, recovery and emission
# ----------------------------------------------------------------------------

class TunnelCounters:
    NAMES = ["old", "duplicate", "lost", "rebuilt", "malformed", "parity_dropped",
             "resync", "inner_dropped"]

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def count(self, name, n=1):
        setattr(self, name, getattr(self, name) + n)

    def registers(self):
        sat = [min(0xFFFF, getattr(self, name)) for name in self.NAMES]
        count = sat[0] | sat[1] << 16 | sat[2] << 32 | sat[3] << 48
        count2 = sat[4] | sat[5] << 16 | sat[6] << 32 | sat[7] << 48
        return count, count2


class ModelError(Exception):
    pass


# Margin around a column wait expiry, in cycles, that no test case comes within
WAIT_MARGIN = 3000


def column_base(sn):
    return (sn - (sn % 16) + (sn % 4)) & 0xFFFF


def sn_diff(a, b):
    return (a - b) & 0xFFFF


def parse_outer(packet):
    """Decode a tunnel packet; returns a dict or None when malformed."""
    if len(packet) < 12 or packet[0] >> 6 != 2:
        return None
    pt = packet[1] & 0x7F
    sn = int.from_bytes(packet[2:4], "big")
    timestamp = int.from_bytes(packet[4:8], "big")
    if pt == PT_DATA:
        if (len(packet) - 12) % 8 or len(packet) - 12 > 1024:
            return None
        return {"kind": "data", "sn": sn, "timestamp": timestamp,
                "offset": timestamp & 0xFFFF, "payload": packet[12:]}
    if pt == PT_PARITY:
        if len(packet) < 28 or (len(packet) - 28) % 8 or len(packet) - 28 > 1024:
            return None
        fec = packet[12:28]
        snbase = int.from_bytes(fec[0:2], "big")
        if fec[13] != 4 or fec[14] != 4 or (fec[12] >> 6) & 1:
            return None
        if snbase % 16 >= 4:
            return None
        return {"kind": "parity", "snbase": snbase,
                "length": int.from_bytes(fec[2:4], "big"),
                "ts": int.from_bytes(fec[8:12], "big"), "payload": packet[28:]}
    return None


class TunnelModel:
    """Slot rules at packet level.

    Time is counted in words at line rate. The column wait can only expire
    during an idle gap or while the input is held, and the generator keeps
    every other wait well below the configured value, so the outcome of each
    case does not depend on the RTL's internal latencies.
    """

    def __init__(self, column_wait):
        self.column_wait = column_wait
        self.counters = TunnelCounters()
        self.emitted = []
        self.reset()

    def reset(self):
        self.ptr = None
        self.discard_first = True
        self.received = {}
        self.slot_owner = [None] * SLOTS
        self.parity = [None] * MATRIX_COLUMNS
        self.rebuilt = {}
        self.lost = set()
        self.target_time = 0
        self.now = 0

    # Column state
    def column_closed(self, base):
        return sn_diff(self.ptr, (base + 13) & 0xFFFF) < 32768

    def close_columns(self, passed):
        base = column_base(passed)
        if (passed - base) & 0xFFFF != 12:
            return
        for k in range(4):
            sn = (base + 4 * k) & 0xFFFF
            slot = sn % SLOTS
            if self.slot_owner[slot] == sn:
                self.slot_owner[slot] = None
            self.received.pop(sn, None)
            self.lost.discard(sn)
        column = base % 4
        if self.parity[column] is not None and self.parity[column]["snbase"] == base:
            self.parity[column] = None
        for k in range(4):
            self.rebuilt.pop((base + 4 * k) & 0xFFFF, None)

    def advance(self, sn):
        self.ptr = (sn + 1) & 0xFFFF
        self.close_columns(sn)
        self.target_time = self.now

    def try_rebuild(self, base):
        column = base % 4
        parity = self.parity[column]
        if parity is None or parity["snbase"] != base or parity.get("used"):
            return
        covered = [(base + 4 * k) & 0xFFFF for k in range(4)]
        missing = [sn for sn in covered if sn not in self.received]
        if len(missing) != 1 or missing[0] in self.lost:
            return
        if sn_diff(missing[0], self.ptr) >= 32768:
            return
        payload = bytearray(parity["payload"])
        length = parity["length"]
        ts = parity["ts"]
        for sn in covered:
            if sn == missing[0]:
                continue
            data = self.received[sn]
            for i, b in enumerate(data["payload"]):
                payload[i] ^= b
            length ^= len(data["payload"])
            ts ^= data["timestamp"]
        if length > len(payload):
            raise ModelError("recovered length beyond parity payload")
        self.rebuilt[missing[0]] = {"payload": bytes(payload[:length]),
                                    "offset": ts & 0xFFFF}
        parity["used"] = True
        self.counters.count("rebuilt")

    def emit_ready(self, allow_expiry):
        """Move the pointer as far as the rules allow."""
        for parity in self.parity:
            if parity is not None:
                self.try_rebuild(parity["snbase"])
        while self.ptr is not None:
            sn = self.ptr
            base = column_base(sn)
            self.try_rebuild(base)
            if sn in self.received and not self.received[sn].get("emitted"):
                data = self.received[sn]
                data["emitted"] = True
                self.emitted.append(("packet", sn, data["payload"], data["offset"]))
                self.advance(sn)
                continue
            if sn in self.rebuilt:
                data = self.rebuilt.pop(sn)
                self.emitted.append(("packet", sn, data["payload"], data["offset"]))
                column = base % 4
                if self.parity[column] is not None and self.parity[column]["snbase"] == base:
                    self.parity[column] = None
                self.advance(sn)
                continue
            column_lost = any(((base + 4 * k) & 0xFFFF) in self.lost for k in range(4))
            if column_lost or allow_expiry:
                self.lost.add(sn)
                self.counters.count("lost")
                self.emitted.append(("lost", sn))
                self.advance(sn)
                allow_expiry = False
                continue
            return

    def ptr_stuck(self):
        if self.ptr is None:
            return False
        sn = self.ptr
        return sn not in self.received and sn not in self.rebuilt

    def pass_time(self, end):
        """Apply every column wait that expires before time end."""
        self.emit_ready(False)
        while self.ptr_stuck():
            expiry = self.target_time + self.column_wait
            if expiry + WAIT_MARGIN <= end:
                self.now = max(self.now, expiry)
                self.emit_ready(True)
                self.emit_ready(False)
            elif expiry - WAIT_MARGIN >= end:
                break
            else:
                raise ModelError("column wait expires within %d cycles of an event" % WAIT_MARGIN)
        self.now = max(self.now, end)

    def idle(self, cycles):
        self.pass_time(self.now + cycles)

    def held(self, condition):
        """Resolve a hold: the pointer moves by emission or by expiry."""
        guard = 0
        while condition():
            before = self.ptr
            self.emit_ready(False)
            if not condition():
                return
            if self.ptr == before:
                if not self.ptr_stuck():
                    raise ModelError("hold with the pointer not stuck")
                self.now = max(self.now, self.target_time + self.column_wait)
                self.emit_ready(True)
            guard += 1
            if guard > 100000:
                raise ModelError("hold never ends")

    def packet(self, raw, words):
        if self.discard_first:
            self.discard_first = False
            self.now += words
            return
        self.pass_time(self.now)
        self.now += words
        info = parse_outer(raw)
        if info is None:
            self.counters.count("malformed")
            return
        if info["kind"] == "data":
            self.data(info)
        else:
            self.parity_in(info)
        self.emit_ready(False)

    def data(self, info):
        sn = info["sn"]
        if self.ptr is None:
            self.ptr = sn
            self.target_time = self.now
        d = sn_diff(sn, self.ptr)
        if d >= 32768:
            self.counters.count("old")
            return
        if sn in self.received or sn in self.rebuilt:
            self.counters.count("duplicate")
            return
        if d >= 32:
            self.resync(sn)
            d = 0
        slot = sn % SLOTS

        def blocked():
            dd = sn_diff(sn, self.ptr)
            return dd >= 16 or self.slot_owner[slot] is not None

        if blocked():
            self.held(blocked)
        if sn_diff(sn, self.ptr) >= 32768:
            raise ModelError("held packet fell behind the pointer")
        self.slot_owner[slot] = sn
        self.received[sn] = {"payload": info["payload"], "offset": info["offset"],
                             "timestamp": info["timestamp"]}

    def resync(self, sn):
        """Drain the window, then reload the pointer.

        The pointer steps on without waiting: valid and rebuilt packets are
        emitted and every other SN counts as lost, until no data or parity
        slot is owned. A rebuilt packet may wait in the band 16 to 31 ahead,
        so the drain can run past the 16-SN window.
        """
        def owned():
            return any(owner is not None for owner in self.slot_owner) or \
                any(parity is not None for parity in self.parity) or bool(self.rebuilt)

        steps = 0
        while owned():
            self.emit_ready(False)
            if not owned():
                break
            if self.ptr_stuck():
                self.emit_ready(True)
            steps += 1
            if steps > 64:
                raise ModelError("resync drain does not end")
        self.counters.count("resync")
        self.emitted.append(("resync", sn))
        self.received = {}
        self.lost = set()
        self.ptr = sn
        self.target_time = self.now

    def parity_in(self, info):
        base = info["snbase"]
        column = base % 4
        if self.ptr is None:
            self.counters.count("parity_dropped")
            return
        d = sn_diff(base, self.ptr)
        if 32 <= d < 32768:
            self.counters.count("parity_dropped")
            return

        def ahead():
            return 16 <= sn_diff(base, self.ptr) < 32768

        if ahead():
            self.held(ahead)
        if self.column_closed(base):
            self.counters.count("parity_dropped")
            return
        covered = [(base + 4 * k) & 0xFFFF for k in range(4)]
        if all(sn in self.received for sn in covered):
            self.counters.count("parity_dropped")
            return
        stored = self.parity[column]
        if stored is not None and sn_diff(stored["snbase"], base) < 32768:
            # Same column again, or a newer column already in the slot
            self.counters.count("parity_dropped")
            return

        def blocked():
            return self.parity[column] is not None

        if blocked():
            self.held(blocked)
        if self.column_closed(base):
            raise ModelError("parity held until its column closed")
        self.parity[column] = dict(info)


# ----------------------------------------------------------------------------
# Reassembly
# ----------------------------------------------------------------------------

class Reassembly:
    def __init__(self, counters):
        self.counters = counters
        self.synced = False
        self.buffer = bytearray()
        self.baseband = []
        self.timing = []

    def feed(self, event):
        if event[0] in ("lost", "resync"):
            if self.buffer:
                raise ModelError("unrecovered loss inside an inner packet at SN %d" % event[1])
            self.synced = False
            return
        _, sn, payload, offset = event
        if not self.synced:
            if offset == NO_HEADER:
                return
            if offset > len(payload):
                raise ModelError("offset beyond payload")
            self.synced = True
            payload = payload[offset:]
        self.buffer += payload
        self.parse()

    def parse(self):
        while len(self.buffer) >= 40:
            total = int.from_bytes(self.buffer[2:4], "big")
            if total < 40 or total > 40 + 8192:
                raise ModelError("bad inner length")
            size = pad8(total)
            if len(self.buffer) < size:
                return
            packet = bytes(self.buffer[:size])
            del self.buffer[:size]
            port = int.from_bytes(packet[22:24], "big")
            payload = packet[40:total]
            if PORT_BASEBAND <= port < PORT_BASEBAND + 64 and payload:
                self.baseband.append((port - PORT_BASEBAND, payload))
            elif port == PORT_TIMING:
                self.timing.append(payload)
            else:
                self.counters.count("inner_dropped")


# ----------------------------------------------------------------------------
# Bootstrap
# ----------------------------------------------------------------------------

def rotate(i, q, c, s, sign):
    if sign > 0:
        ri = i * c - q * s
        rq = i * s + q * c
    else:
        ri = i * c + q * s
        rq = q * c - i * s
    return sat16((ri + 8192) >> 14), sat16((rq + 8192) >> 14)


def bootstrap_input(base, shifts, sincos):
    """base: 4 x 2048 complex ints (I, Q). Returns the 12,288-sample stream.

    Segment windows and rotation phases follow ATSC A/321, System Discovery
    and Signaling, section 5.2: symbols 1 to 3 take their prefix B from
    A[1528..2031], and the one-subcarrier shift runs with the sample's time
    in the symbol, which puts a half-turn on the phase of symbol 0's B.
    sincos(p) returns (cos, sin) of 2 pi p / 2048.
    """
    stream = []
    for k in range(4):
        a = [base[k][(n + shifts[k]) % 2048] for n in range(2048)]
        c_part = a[1528:2048]
        b_part = []
        if k == 0:
            for n in range(1544, 2048):
                cosine, sine = sincos((n + 1024) & 0x7FF)
                b_part.append(rotate(a[n][0], a[n][1], cosine, sine, 1))
            stream += c_part + a + b_part
        else:
            for n in range(1528, 2032):
                cosine, sine = sincos(n & 0x7FF)
                b_part.append(rotate(a[n][0], a[n][1], cosine, sine, -1))
            stream += b_part + c_part + a
    if len(stream) != BOOT_INPUT_SAMPLES:
        raise ModelError("bootstrap input length")
    return stream


def resample(stream, h, taps):
    xi = np.array([s[0] for s in stream], dtype=np.int64)
    xq = np.array([s[1] for s in stream], dtype=np.int64)
    coef = np.array(h, dtype=np.int64)
    m = filter_delay(taps)
    out = []
    for b in range(BOOT_SAMPLES):
        n = m + b
        p = (8 * n) % 9
        j0 = (8 * n) // 9
        acc_i = 0
        acc_q = 0
        for i in range(taps):
            j = j0 - i
            if 0 <= j < len(stream):
                acc_i += int(coef[p + 9 * i]) * int(xi[j])
                acc_q += int(coef[p + 9 * i]) * int(xq[j])
        out.append((sat16((acc_i + 8192) >> 14), sat16((acc_q + 8192) >> 14)))
    return out


def base_words(base):
    """BOOT_LOAD words: address [11:10] symbol, [9:0] word."""
    words = []
    for k in range(4):
        for w in range(1024):
            lo = base[k][2 * w]
            hi = base[k][2 * w + 1]
            value = to_u16(lo[0]) | to_u16(lo[1]) << 16 | to_u16(hi[0]) << 32 | to_u16(hi[1]) << 48
            words.append(((k << 10) | w, value))
    return words


# ----------------------------------------------------------------------------
# Emitter
# ----------------------------------------------------------------------------

def modulator_sample(frame_number, index):
    """Sample of the bench's modulator: the same hash is computed in the testbench."""
    x = (index * 2654435761 + frame_number * 40503 + 12345) & 0xFFFFFFFF
    x ^= x >> 15
    return to_s16(x & 0xFFFF), to_s16(x >> 16)


SAMPLE_CHECKED = 1
SAMPLE_PASSED = 2
SAMPLE_UNDERFLOW = 4


def emitter_output(frame, boot, txid_chips, underflow_slots=()):
    """Expected samples from bootstrap sample 0 to the last sample of the frame.

    boot: 13,824 (I, Q) or None when the bootstrap is not compared.
    Returns a list of (i, q, flags): flags mark a compared value, a sample
    passed straight from the modulator, and a slot left empty by it.
    """
    out = []
    if boot is None:
        out += [(0, 0, 0)] * BOOT_SAMPLES
    else:
        out += [(i, q, SAMPLE_CHECKED) for i, q in boot]
    index = 0
    slot = 0
    underflow = set(underflow_slots)
    first = True
    amplitude = TXID_AMPLITUDE[frame.level]
    for n, gs in frame.symbol_list():
        delivered = []
        for _ in range(n):
            if slot in underflow:
                delivered.append((0, 0, SAMPLE_CHECKED | SAMPLE_PASSED | SAMPLE_UNDERFLOW))
            else:
                i, q = modulator_sample(frame.number, index)
                delivered.append((i, q, SAMPLE_CHECKED | SAMPLE_PASSED))
                index += 1
            slot += 1
        symbol = delivered + [(i, q, SAMPLE_CHECKED) for i, q, _ in delivered[:gs]]
        if first and amplitude:
            chips = txid_chips(frame.seed, len(symbol))
            symbol = [(sat16(i + (amplitude if c == 0 else -amplitude)), q, flags)
                      for (i, q, flags), c in zip(symbol, chips)]
        first = False
        out += symbol
    return out


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def frame_count(started, late, invalid):
    return min(started, 0xFFFF) | min(late, 0xFFFF) << 16 | min(invalid, 0xFFFF) << 32


def emit_count(underflows, discarded):
    return min(underflows, 0xFFFF) | min(discarded, 0xFFFF) << 16


# ----------------------------------------------------------------------------
# TxID
# ----------------------------------------------------------------------------

def txid_chips(seed, count):
    """Gold sequence of two 13-stage shift registers, chip i = u[i] ^ v[i].

    u[n+13] = u[n] ^ u[n+1] ^ u[n+3] ^ u[n+4], started at u[12] = 1 and the
    rest 0; v[n+13] = v[n] ^ v[n+4] ^ v[n+5] ^ v[n+7] ^ v[n+9] ^ v[n+10],
    started at v[k] = bit k of the seed.
    """
    u = [0] * 12 + [1]
    v = [(seed >> k) & 1 for k in range(13)]
    while len(u) < count:
        n = len(u) - 13
        u.append(u[n] ^ u[n + 1] ^ u[n + 3] ^ u[n + 4])
        v.append(v[n] ^ v[n + 4] ^ v[n + 5] ^ v[n + 7] ^ v[n + 9] ^ v[n + 10])
    return [a ^ b for a, b in zip(u[:count], v[:count])]
