# ============================================================================
# flim_model.py : untimed stream-level model of flim_fitter
# ============================================================================
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fit_arith

# ----------------------------------------------------------------------------
# Stream constants
# ----------------------------------------------------------------------------
PKT_PIXEL  = 0
PKT_CONFIG = 1
PKT_READ   = 2
PKT_FLUSH  = 3
PKT_IRF    = 4

PACKET_BEATS = {
    PKT_PIXEL:  32,
    PKT_CONFIG: 2,
    PKT_READ:   1,
    PKT_FLUSH:  1,
    PKT_IRF:    31,
}

REG_ID           = 0x00
REG_BIN_WIDTH    = 0x01
REG_THRESHOLD    = 0x02
REG_ITER_LIMIT   = 0x03
REG_IDLE_TIMEOUT = 0x04
REG_STATUS       = 0x05
REG_ERROR_COUNT  = 0x06
REG_RESULT_COUNT = 0x07
REG_MIN_COUNT    = 0x08

ID_VALUE = 0x464C0100

# writable registers: reset value and field mask
WRITABLE = {
    REG_BIN_WIDTH:    (208,  0xFFFF),
    REG_THRESHOLD:    (16,   0xFFFF),
    REG_ITER_LIMIT:   (6,    0x7),
    REG_IDLE_TIMEOUT: (4096, 0xFFFFFF),
    REG_MIN_COUNT:    (0,    0x3FFFFF),
}

# STATUS and RESULT_COUNT depend on when the read is parsed, so only the
# address and tag of their answers are predictable. RESULT_COUNT becomes
# exact again after a hold that waits for every earlier result, until the
# next pixel is parsed.
TIMED_REGISTERS = {REG_STATUS, REG_RESULT_COUNT}

TAG_SLOTS       = 1024
ERROR_COUNT_MAX = 0xFFFF
IRF_ENTRIES     = fit_arith.BINS

# ----------------------------------------------------------------------------
# Packet builders (lists of (tdata, tlast) beats)
# ----------------------------------------------------------------------------
def pixel_packet(index, hist, background, shift=0, spare_head=0, spare_background=0):
    assert len(hist) == fit_arith.BINS
    head = (PKT_PIXEL << 28) | ((spare_head & 0x7F) << 21) | ((shift & 0x1F) << 16) | (index & 0xFFFF)
    beats = [head, ((spare_background & 0xFFFF) << 16) | (background & 0xFFFF)]
    for k in range(fit_arith.BINS // 2):
        beats.append((hist[2 * k + 1] << 16) | hist[2 * k])
    return frame(beats)


def config_packet(address, data):
    return frame([(PKT_CONFIG << 28) | (address & 0xFF), data & 0xFFFFFFFF])


def read_packet(address):
    return frame([(PKT_READ << 28) | (address & 0xFF)])


def flush_packet():
    return frame([PKT_FLUSH << 28])


def irf_packet(irf):
    assert len(irf) == IRF_ENTRIES
    beats = [PKT_IRF << 28]
    for k in range(IRF_ENTRIES // 2):
        beats.append((irf[2 * k + 1] << 16) | irf[2 * k])
    return frame(beats)


def frame(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]

# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------
def pack_pixel_result(index, tau, amplitude, status, passes, tag):
    return ((tag & 0x3FF) << 54) | ((passes & 0x7) << 51) | ((status & 0x3) << 48) \
        | ((amplitude & 0xFFFF) << 32) | ((tau & 0xFFFF) << 16) | (index & 0xFFFF)


def pack_read_result(data, address, tag):
    return ((tag & 0x3FF) << 54) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


@dataclass
class Result:
    tuser:   int
    data:    int
    timed:   bool = False
    address: int = None
    fit:     dict = field(default=None, repr=False)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class FlimModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers   = {address: value for address, (value, _) in WRITABLE.items()}
        self.irf         = [0] * IRF_ENTRIES
        self.error_count = 0
        self.pixel_count = 0
        self.drained     = False
        self.next_tag    = 0
        self.packet      = []
        self.results     = []
        self.errors      = []

    # rx_rst_n alone: the parser drops its open packet and counts it, and
    # every register keeps its value
    def receive_reset(self):
        if self.packet:
            self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
            self.errors.append((self.packet[0] >> 28, len(self.packet)))
        self.packet = []

    # parser
    def push(self, tdata, tlast):
        self.packet.append(tdata & 0xFFFFFFFF)
        if not tlast:
            return []
        packet, self.packet = self.packet, []
        kind = packet[0] >> 28
        if PACKET_BEATS.get(kind) != len(packet):
            self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
            self.errors.append((kind, len(packet)))
            return []
        produced = self.take(kind, packet)
        self.results.extend(produced)
        return produced

    # the sender waits until `count` results have left the port
    def hold(self, count):
        if count >= len(self.results):
            self.drained = True

    def run(self, beats):
        produced = []
        for tdata, tlast in beats:
            produced.extend(self.push(tdata, tlast))
        return produced

    # packets
    def take(self, kind, packet):
        if kind == PKT_PIXEL:
            return [self.fit(packet)]
        if kind == PKT_READ:
            return [self.read(packet[0] & 0xFF)]
        if kind == PKT_CONFIG:
            self.write(packet[0] & 0xFF, packet[1])
        elif kind == PKT_IRF:
            self.irf = []
            for word in packet[1:]:
                self.irf += [word & 0xFFFF, word >> 16]
        return []

    def allocate_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % TAG_SLOTS
        return tag

    def fit(self, packet):
        index = packet[0] & 0xFFFF
        shift = (packet[0] >> 16) & 0x1F
        background = packet[1] & 0xFFFF
        hist = []
        for word in packet[2:]:
            hist += [word & 0xFFFF, word >> 16]

        limit = max(1, self.registers[REG_ITER_LIMIT])
        result = fit_arith.fit_pixel(hist, self.irf, shift, background, limit,
                                     self.registers[REG_THRESHOLD],
                                     self.registers[REG_BIN_WIDTH],
                                     min_count=self.registers[REG_MIN_COUNT])
        self.pixel_count += 1
        self.drained = False
        tag = self.allocate_tag()
        data = pack_pixel_result(index, result["tau"], result["amp"], result["status"],
                                 result["iters"], tag)
        fit = dict(result, index=index)
        return Result(tuser=0, data=data, fit=fit)

    def read(self, address):
        tag = self.allocate_tag()
        if address == REG_RESULT_COUNT and self.drained:
            return Result(tuser=1, data=pack_read_result(self.pixel_count, address, tag), address=address)
        if address in TIMED_REGISTERS:
            return Result(tuser=1, data=pack_read_result(0, address, tag), timed=True, address=address)
        return Result(tuser=1, data=pack_read_result(self.register_value(address), address, tag),
                      address=address)

    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ERROR_COUNT:
            return self.error_count
        return self.registers.get(address, 0)

    def write(self, address, data):
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address][1]

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
STIM_BEAT = 0x0
STIM_GAP  = 0x1
STIM_HOLD = 0x2
STIM_END  = 0xF

EXP_RESULT = 0x0
EXP_TIMED  = 0x1
EXP_END    = 0xF


def stim_word(kind, value):
    return f"{(kind << 36) | value:010X}"


def beat_word(tdata, tlast):
    return stim_word(STIM_BEAT, (int(bool(tlast)) << 32) | (tdata & 0xFFFFFFFF))


def exp_word(result):
    kind = EXP_TIMED if result.timed else EXP_RESULT
    return f"{(kind << 76) | (result.tuser << 64) | result.data:020X}"


def exp_end():
    return f"{EXP_END << 76:020X}"


def parse_stim(path):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 10:
                raise ValueError(f"{path}:{number}: expected 10 hex digits, got '{text}'")
            word = int(text, 16)
            kind = word >> 36
            if kind == STIM_BEAT:
                if (word >> 33) & 0x7:
                    raise ValueError(f"{path}:{number}: reserved bits set")
                items.append(("beat", word & 0xFFFFFFFF, (word >> 32) & 1))
            elif kind == STIM_GAP:
                items.append(("gap", word & 0xFFFFFFFF))
            elif kind == STIM_HOLD:
                items.append(("hold", word & 0xFFFFFFFF))
            elif kind == STIM_END:
                return items
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind:X}")
    raise ValueError(f"{path}: no end marker")


def parse_exp(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 20:
                raise ValueError(f"{path}:{number}: expected 20 hex digits, got '{text}'")
            word = int(text, 16)
            kind = word >> 76
            if kind == EXP_END:
                return entries
            if kind not in (EXP_RESULT, EXP_TIMED) or (word >> 65) & 0x7FF:
                raise ValueError(f"{path}:{number}: malformed entry")
            entries.append((kind, (word >> 64) & 1, word & ((1 << 64) - 1)))
    raise ValueError(f"{path}: no end marker")


def stim_beats(items):
    return [(item[1], item[2]) for item in items if item[0] == "beat"]


def expected_entries(results):
    return [(EXP_TIMED if r.timed else EXP_RESULT, r.tuser, r.data) for r in results]
