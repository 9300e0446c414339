#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tcal_model.py          Bit-exact reference model of the calibrator
# ------------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

# ------------------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------------------

PIXELS      = 64
SLICES      = 8
LANES       = 16
BINS        = 64
CODES       = 32
COLUMN_SIZE = 128

LANE_EMPTY  = 0x007FFF
LANE_PACKET = 0xFFFFFF

OP_REG_WRITE    = 0x01
OP_PASS_START   = 0x02
OP_OFFSET_LOAD  = 0x03
OP_WIDTH_LOAD   = 0x04
OP_FLASH_START  = 0x05
OP_END_OF_FLASH = 0x06

WB_OFFSET     = 1
WB_WIDTH      = 2

RES_PIXEL     = 1
RES_READY     = 2
RES_GROUP     = 3
RES_PASS_DONE = 4

COUNT_MAX   = 0xFFFF
WIDTH_UNITY = 128

STATES = ("IDLE", "SETUP", "LOAD", "COUNT", "PROCESS", "WRITEBACK")

LEGAL_STATES = {
    OP_REG_WRITE:    set(STATES),
    OP_PASS_START:   {"IDLE"},
    OP_OFFSET_LOAD:  {"LOAD"},
    OP_WIDTH_LOAD:   {"LOAD"},
    OP_FLASH_START:  {"LOAD"},
    OP_END_OF_FLASH: {"COUNT"},
}

# ------------------------------------------------------------------------------
# Top registers
# ------------------------------------------------------------------------------

# address: (name, bits, default, forwarded to the slices)
REGISTERS = {
    0x01: ("TARGET",      14, 0x2000, False),
    0x02: ("THRESH_C",    14, 0x00C0, False),
    0x03: ("THRESH_W",     9, 0x0008, False),
    0x04: ("ITER_LIMIT",   8, 0x0010, False),
    0x05: ("M0_MIN",      16, 0x0040, True),
    0x06: ("N_MIN",       16, 0x0100, True),
    0x07: ("GAIN_SHIFT",   3, 0x0002, True),
    0x08: ("MIN_TESTED",   7, 0x0008, False),
    0x09: ("OFFSET_INIT", 15, 0x0000, False),
    0x0A: ("LAST_PIXEL",   7, 0x007F, True),
}

REGISTER_ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}


LOADS = (OP_OFFSET_LOAD, OP_WIDTH_LOAD)


def packet_legal(opcode, state):
    return state in LEGAL_STATES.get(opcode, set())


def packet_accepted(opcode, slice_index, argument, state):
    """Legal in the state, and naming a slice and pass base that exist."""
    if not packet_legal(opcode, state):
        return False
    if opcode in LOADS and slice_index >= SLICES:
        return False
    if opcode == OP_PASS_START and argument * PIXELS >= COLUMN_SIZE:
        return False
    return True


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


# ------------------------------------------------------------------------------
# Hit word and bank mapping
# ------------------------------------------------------------------------------

def hit_fields(word):
    return {
        "mark":   (word >> 23) & 1,
        "pixel":  (word >> 15) & 0x7F,
        "code":   word & 0x7FFF,
        "coarse": (word >> 5) & 0x3FF,
        "fine":   word & 0x1F,
    }


def hit_word(pixel, code, mark=0, spare=0):
    return (mark << 23) | (spare << 22) | ((pixel & 0x7F) << 15) | (code & 0x7FFF)


def window(code, offset):
    """Whether a code falls in a pixel's return window, and its bin: the
    difference is taken modulo 2^15, as the offset wraps."""
    distance = (code - offset) & 0x7FFF
    if 0 <= distance < BINS:
        return True, distance
    return False, distance


def fine_location(pixel, bin_index):
    bank = pixel & 3
    address = ((pixel >> 2) & 0xF) << 4 | (bin_index >> 2)
    return bank, address, bin_index & 3


def density_location(pixel, fine):
    bank = 4 + (pixel & 1)
    address = ((pixel >> 1) & 0x1F) << 3 | (fine >> 2)
    return bank, address, fine & 3


def width_location(pixel, code):
    return 6, pixel, 8 * code


# ------------------------------------------------------------------------------
# Sweep and code-density arithmetic
# ------------------------------------------------------------------------------

def moments(counts):
    counts = [int(value) for value in counts]
    m0 = sum(counts)
    m1 = sum(index * value for index, value in enumerate(counts))
    m2 = sum(index * index * value for index, value in enumerate(counts))
    peak = 0
    for index, value in enumerate(counts):
        if value > counts[peak]:
            peak = index
    return m0, m1, m2, peak


def reciprocal(total):
    return (1 << 30) // total


def density(counts, table, n_min):
    counts = [int(value) for value in counts]
    total = sum(counts)
    n_ok = total >= n_min and total > 0
    if not n_ok:
        return {"n": total, "n_ok": False, "recip": 0, "width": None,
                "residual": None, "worst": 0}
    recip = reciprocal(total)
    width = [min(511, (value * recip) >> 18) for value in counts]
    residual = [measured - int(entry) for measured, entry in zip(width, table)]
    worst = max(abs(value) for value in residual)
    return {"n": total, "n_ok": True, "recip": recip, "width": width,
            "residual": residual, "worst": worst}


def table_update(table, residual, gain_shift):
    updated = []
    for entry, value in zip(table, residual):
        step = abs(value) >> gain_shift
        if value < 0:
            step = -step
        updated.append(max(0, min(255, int(entry) + step)))
    return updated


# ------------------------------------------------------------------------------
# Top arithmetic
# ------------------------------------------------------------------------------

def centroid_spread(m0, m1, m2):
    centroid = (m1 * 256) // m0
    mean_square = (m2 * 256) // m0
    spread = saturate(max(0, mean_square - (centroid * centroid) // 256), 18)
    return centroid, spread


def offset_delta(residual):
    return (residual + 128) >> 8


def pixel_passes(residual, n_ok, worst, thresh_c, thresh_w):
    if abs(residual) > thresh_c:
        return False
    return (not n_ok) or worst <= thresh_w


# ------------------------------------------------------------------------------
# Record packing
# ------------------------------------------------------------------------------

def moment_words(m0_ok, n_ok, peak, m0, m1, m2, worst, total):
    return [
        (int(m0_ok) << 31) | (int(n_ok) << 30) | (peak << 24) | m0,
        ((m2 >> 32) & 3) << 30 | m1,
        m2 & 0xFFFFFFFF,
        (worst << 21) | total,
    ]


def trailer_word(marked, outside):
    return (saturate(marked, 24) << 8) | saturate(outside, 8)


def unpack_moments(words):
    return {
        "m0_ok": (words[0] >> 31) & 1,
        "n_ok":  (words[0] >> 30) & 1,
        "peak":  (words[0] >> 24) & 0x3F,
        "m0":    words[0] & 0xFFFFFF,
        "m1":    words[1] & 0xFFFFFFF,
        "m2":    ((words[1] >> 30) & 3) << 32 | words[2],
        "worst": (words[3] >> 21) & 0x7FF,
        "n":     words[3] & 0x1FFFFF,
    }


def wb_word(kind, slice_index, pixel, index, data):
    return (kind << 62) | (slice_index << 59) | ((pixel & 0x7F) << 52) | (index << 48) | data


def width_word(row, word_index):
    data = 0
    for lane in range(4):
        data |= int(row[4 * word_index + lane]) << (8 * lane)
    return data


def pixel_record(slice_index, pixel, iteration, m0_ok, n_ok, centroid, spread, worst, passed):
    return ((RES_PIXEL << 60) | (slice_index << 57) | ((pixel & 0x7F) << 50)
            | (saturate(iteration, 6) << 44) | (int(m0_ok) << 43) | (int(n_ok) << 42)
            | (centroid << 28) | (spread << 10) | (worst << 1) | int(passed))


def ready_record(iteration, frozen_mask):
    return (RES_READY << 60) | (saturate(iteration, 8) << 52) | frozen_mask


def group_record(slice_index, converged, used, marked, outside):
    return ((RES_GROUP << 60) | (slice_index << 57) | (int(converged) << 56)
            | (saturate(used, 8) << 48) | (saturate(marked, 24) << 24) | saturate(outside, 24))


def pass_done_record(group, converged_mask, dropped_beats, dropped_packets):
    return ((RES_PASS_DONE << 60) | ((group & 0xFF) << 52) | (converged_mask << 40)
            | (saturate(dropped_beats, 16) << 24) | (saturate(dropped_packets, 16) << 8))


def unpack_record(word):
    kind = word >> 60
    if kind == RES_PIXEL:
        return {"type": "PIXEL", "slice": (word >> 57) & 7, "pixel": (word >> 50) & 0x7F,
                "iteration": (word >> 44) & 0x3F, "m0_ok": (word >> 43) & 1,
                "n_ok": (word >> 42) & 1, "centroid": (word >> 28) & 0x3FFF,
                "spread": (word >> 10) & 0x3FFFF, "worst": (word >> 1) & 0x1FF,
                "passed": word & 1}
    if kind == RES_READY:
        return {"type": "READY", "iteration": (word >> 52) & 0xFF, "frozen": word & 0xFF}
    if kind == RES_GROUP:
        return {"type": "GROUP", "slice": (word >> 57) & 7, "converged": (word >> 56) & 1,
                "used": (word >> 48) & 0xFF, "marked": (word >> 24) & 0xFFFFFF,
                "outside": word & 0xFFFFFF}
    if kind == RES_PASS_DONE:
        return {"type": "PASS_DONE", "group": (word >> 52) & 0xFF,
                "converged": (word >> 40) & 0xFF, "dropped_beats": (word >> 24) & 0xFFFF,
                "dropped_packets": (word >> 8) & 0xFFFF}
    return {"type": "UNKNOWN", "word": word}


def unpack_wb(word):
    return {"kind": word >> 62, "slice": (word >> 59) & 7, "pixel": (word >> 52) & 0x7F,
            "index": (word >> 48) & 0xF, "data": word & 0xFFFFFFFF}


# ------------------------------------------------------------------------------
# Beats
# ------------------------------------------------------------------------------

def beat_from_lanes(lanes):
    beat = 0
    for index, lane in enumerate(lanes):
        beat |= (int(lane) & 0xFFFFFF) << (24 * index)
    return beat


def lanes_from_beat(beat):
    return [(beat >> (24 * index)) & 0xFFFFFF for index in range(LANES)]


def beats_to_lanes(beats):
    """Turn a list of 384-bit integers into an (n, 16) array of lanes."""
    if isinstance(beats, np.ndarray):
        return beats.astype(np.int64).reshape(-1, LANES)
    if len(beats) == 0:
        return np.zeros((0, LANES), dtype=np.int64)
    raw = b"".join(int(beat).to_bytes(48, "little") for beat in beats)
    octets = np.frombuffer(raw, dtype=np.uint8).reshape(-1, LANES, 3).astype(np.int64)
    return octets[:, :, 0] | (octets[:, :, 1] << 8) | (octets[:, :, 2] << 16)


def lanes_to_beats(lanes):
    lanes = np.asarray(lanes, dtype=np.int64).reshape(-1, LANES)
    octets = np.stack([lanes & 0xFF, (lanes >> 8) & 0xFF, (lanes >> 16) & 0xFF], axis=2)
    raw = octets.astype(np.uint8).reshape(len(lanes), 48)
    return [int.from_bytes(row.tobytes(), "little") for row in raw]


def packet(opcode, slice_index=0, argument=0, payload=()):
    lanes = [0] * LANES
    lanes[0] = LANE_PACKET
    lanes[1] = (opcode << 16) | ((slice_index & 0xFF) << 8) | (argument & 0xFF)
    for index, value in enumerate(payload):
        lanes[2 + index] = value & 0xFFFFFF
    return beat_from_lanes(lanes)


def reg_write_packets(writes):
    """REG_WRITE beats for a list of (address, data), fourteen to a packet."""
    writes = list(writes)
    beats = []
    for start in range(0, len(writes), 14):
        payload = [(address << 16) | (data & 0xFFFF) for address, data in writes[start:start + 14]]
        beats.append(packet(OP_REG_WRITE, payload=payload))
    return beats


def offset_load_packets(slice_index, offsets):
    """OFFSET_LOAD beats for a dict of pixel (from the pass base) to offset."""
    items = sorted(offsets.items())
    beats = []
    for start in range(0, len(items), 14):
        payload = [(1 << 23) | ((pixel & 0x7F) << 16) | (offset & 0x7FFF)
                   for pixel, offset in items[start:start + 14]]
        beats.append(packet(OP_OFFSET_LOAD, slice_index, payload=payload))
    return beats


def width_load_packet(slice_index, pixel, row):
    bits = 0
    for code, entry in enumerate(row):
        bits |= (int(entry) & 0xFF) << (8 * code)
    payload = [pixel & 0x7F]
    for index in range(11):
        payload.append((bits >> (24 * index)) & 0xFFFFFF)
    return packet(OP_WIDTH_LOAD, slice_index, payload=payload)


# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

class Slice:
    def __init__(self, index, revision="A"):
        self.index = index
        self.revision = revision
        self.reset()

    def reset(self):
        self.state = "IDLE"
        self.pass_base = 0
        self.m0_min = REGISTERS[0x05][2]
        self.n_min = REGISTERS[0x06][2]
        self.gain_shift = REGISTERS[0x07][2]
        self.last_pixel = REGISTERS[0x0A][2]
        self.frozen = False
        self.offsets = np.zeros(PIXELS, dtype=np.int64)
        self.table = np.full((PIXELS, CODES), WIDTH_UNITY, dtype=np.int64)
        self.clear()
        self.marked = 0
        self.outside = 0

    def clear(self):
        self.fine = np.zeros((PIXELS, BINS), dtype=np.int64)
        self.density = np.zeros((PIXELS, CODES), dtype=np.int64)

    def init(self, offset):
        self.offsets[:] = offset & 0x7FFF
        self.table[:, :] = WIDTH_UNITY

    def arm(self):
        self.state = "COUNT"
        self.marked = 0
        self.outside = 0

    def count(self, words):
        """Apply the hit words of one slice (lanes holding a hit) in COUNT."""
        if self.state != "COUNT" or len(words) == 0:
            return
        words = np.asarray(words, dtype=np.int64)
        pixel = (words >> 15) & 0x7F
        relative = (pixel - self.pass_base) & 0x7F
        inside = relative < PIXELS
        self.outside += int(np.count_nonzero(~inside))

        words = words[inside]
        relative = relative[inside]
        mark = (words >> 23) & 1
        code = words & 0x7FFF
        distance = (code - self.offsets[relative]) & 0x7FFF
        returned = distance < BINS
        step = 1 + mark if self.revision == "B" else np.ones_like(mark)
        self.marked += int(np.count_nonzero(mark))

        np.add.at(self.fine, (relative[returned], distance[returned]), step[returned])
        ambient = ~returned
        np.add.at(self.density, (relative[ambient], code[ambient] & 0x1F), step[ambient])
        np.minimum(self.fine, COUNT_MAX, out=self.fine)
        np.minimum(self.density, COUNT_MAX, out=self.density)

    def sweep(self):
        """End-of-flash mark: moment records, table update, bank clear."""
        words = []
        for p in range(PIXELS):
            m0, m1, m2, peak = moments(self.fine[p])
            cdu = density(self.density[p], self.table[p], self.n_min)
            # M0 > 0 is required as well, so that M0_MIN = 0 cannot send an
            # empty pixel to the divide.
            m0_ok = m0 >= self.m0_min and m0 > 0 and self.pass_base + p <= self.last_pixel
            if m0_ok and cdu["n_ok"] and not self.frozen:
                self.table[p] = table_update(self.table[p], cdu["residual"], self.gain_shift)
            words.extend(moment_words(m0_ok, cdu["n_ok"], peak, m0, m1, m2, cdu["worst"], cdu["n"]))
        words.append(trailer_word(self.marked, self.outside))
        self.clear()
        self.state = "IDLE"
        return words

    def readback(self):
        words = []
        for p in range(PIXELS):
            words.append(int(self.offsets[p]))
            for word_index in range(8):
                words.append(width_word(self.table[p], word_index))
        return words


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

class Calibrator:
    """Transaction-level model of tcal_top with its eight slices.

    Beats are taken in order. SETUP and WRITEBACK finish before the next beat,
    as ev_ready is low in both. END_OF_FLASH sweeps every slice and sends the
    PIXEL records at once. The top then stays in PROCESS only while feed() is
    given hold=True, so those beats stand for ones that arrive before READY.
    Otherwise READY or the write-back follows before the next beat.
    """

    def __init__(self, revision="A"):
        if revision not in ("A", "B"):
            raise ValueError("revision must be A or B")
        self.revision = revision
        self.slices = [Slice(index, revision) for index in range(SLICES)]
        self.wb = []
        self.res = []
        self.history = []
        self.reset()

    def reset(self):
        self.state = "IDLE"
        self.registers = {address: entry[2] for address, entry in REGISTERS.items()}
        self.group = 0
        self.iteration = 0
        self.frozen = [False] * SLICES
        self.streak = [0] * SLICES
        self.used = [0] * SLICES
        self.marked = [0] * SLICES
        self.outside = [0] * SLICES
        self.dropped_beats = 0
        self.dropped_packets = 0
        for unit in self.slices:
            unit.reset()

    def register(self, name):
        return self.registers[REGISTER_ADDRESS[name]]

    # Beat stream

    def feed(self, beats, hold=False):
        lanes = beats_to_lanes(beats)
        is_packet = lanes[:, 0] == LANE_PACKET
        packet_rows = np.flatnonzero(is_packet)
        start = 0
        for row in list(packet_rows) + [len(lanes)]:
            if row > start:
                self._settle(hold)
                self._hits(lanes[start:row])
            if row < len(lanes):
                self._settle(hold)
                self._packet(lanes[row])
            start = row + 1
        self._settle(hold)

    def _settle(self, hold):
        if not hold:
            self.end_process()

    def end_process(self):
        """READY, or the write-back with GROUP and PASS_DONE, after a flash."""
        if self.state != "PROCESS":
            return
        limit = max(1, self.register("ITER_LIMIT"))
        if all(self.frozen) or self.iteration >= limit:
            self._writeback()
        else:
            self.res.append(ready_record(self.iteration, self._mask(self.frozen)))
            self.state = "LOAD"

    def _hits(self, lanes):
        if self.state != "COUNT":
            self.dropped_beats += len(lanes)
            return
        for unit in self.slices:
            pair = lanes[:, 2 * unit.index:2 * unit.index + 2].reshape(-1)
            unit.count(pair[pair != LANE_EMPTY])

    def _packet(self, lanes):
        header = int(lanes[1])
        opcode = (header >> 16) & 0xFF
        slice_index = (header >> 8) & 0xFF
        argument = header & 0xFF
        if not packet_accepted(opcode, slice_index, argument, self.state):
            self.dropped_packets += 1
            return
        payload = [int(value) for value in lanes[2:]]
        if opcode == OP_REG_WRITE:
            self._reg_write(payload)
        elif opcode == OP_PASS_START:
            self._pass_start(argument)
        elif opcode == OP_OFFSET_LOAD:
            self._offset_load(slice_index, payload)
        elif opcode == OP_WIDTH_LOAD:
            self._width_load(slice_index, payload)
        elif opcode == OP_FLASH_START:
            self._flash_start()
        elif opcode == OP_END_OF_FLASH:
            self._end_of_flash()

    # Packets

    def _reg_write(self, payload):
        for lane in payload:
            address = (lane >> 16) & 0xFF
            if address not in REGISTERS:
                continue
            name, bits, _, forwarded = REGISTERS[address]
            value = lane & ((1 << bits) - 1)
            self.registers[address] = value
            if forwarded:
                for unit in self.slices:
                    setattr(unit, name.lower(), value)

    def _pass_start(self, argument):
        self.group = argument
        self.iteration = 0
        self.frozen = [False] * SLICES
        self.streak = [0] * SLICES
        self.used = [0] * SLICES
        self.marked = [0] * SLICES
        self.outside = [0] * SLICES
        for unit in self.slices:
            unit.pass_base = argument * PIXELS
            unit.frozen = False
            unit.clear()
            unit.init(self.register("OFFSET_INIT"))
        self.state = "LOAD"

    # Loads to a frozen group are ignored and not counted, because the group
    # keeps its tables until the next PASS_START.
    def _offset_load(self, slice_index, payload):
        if self.frozen[slice_index]:
            return
        unit = self.slices[slice_index]
        for lane in payload:
            pixel = (lane >> 16) & 0x7F
            if (lane >> 23) & 1 and pixel < PIXELS:
                unit.offsets[pixel] = lane & 0x7FFF

    def _width_load(self, slice_index, payload):
        pixel = payload[0] & 0x7F
        if self.frozen[slice_index] or pixel >= PIXELS:
            return
        bits = 0
        for index in range(11):
            bits |= payload[1 + index] << (24 * index)
        self.slices[slice_index].table[pixel] = [(bits >> (8 * code)) & 0xFF for code in range(CODES)]

    def _flash_start(self):
        for unit in self.slices:
            unit.arm()
        self.state = "COUNT"

    def _end_of_flash(self):
        self.state = "PROCESS"
        self.iteration += 1
        records = [unit.sweep() for unit in self.slices]
        self.converge(records)
        self.history.append({
            "group":   self.group,
            "iteration": self.iteration,
            "mom":     records,
            "offsets": np.array([unit.offsets.copy() for unit in self.slices]),
            "tables":  np.array([unit.table.copy() for unit in self.slices]),
            "frozen":  list(self.frozen),
        })

    # Convergence

    def converge(self, records):
        target = self.register("TARGET")
        thresh_c = self.register("THRESH_C")
        thresh_w = self.register("THRESH_W")
        min_tested = max(1, self.register("MIN_TESTED"))
        needed = 2 if self.revision == "B" else 1
        for unit, words in zip(self.slices, records):
            # Trailer counts add up over every flash of the pass, frozen or not
            trailer = words[-1]
            self.marked[unit.index] += trailer >> 8
            self.outside[unit.index] += trailer & 0xFF
            if self.frozen[unit.index]:
                continue
            self.used[unit.index] += 1
            tested = 0
            failed = 0
            for p in range(PIXELS):
                fields = unpack_moments(words[4 * p:4 * p + 4])
                centroid = 0
                spread = 0
                passed = False
                if fields["m0_ok"]:
                    centroid, spread = centroid_spread(fields["m0"], fields["m1"], fields["m2"])
                    residual = centroid - target
                    passed = pixel_passes(residual, fields["n_ok"], fields["worst"], thresh_c, thresh_w)
                    delta = offset_delta(residual)
                    if abs(residual) > thresh_c and delta != 0:
                        unit.offsets[p] = (unit.offsets[p] + delta) & 0x7FFF
                    tested += 1
                    failed += 0 if passed else 1
                self.res.append(pixel_record(unit.index, unit.pass_base + p, self.iteration,
                                             fields["m0_ok"], fields["n_ok"], centroid, spread,
                                             saturate(fields["worst"], 9), passed))
            if tested >= min_tested and failed == 0:
                self.streak[unit.index] += 1
            else:
                self.streak[unit.index] = 0
            if self.streak[unit.index] >= needed:
                self.frozen[unit.index] = True
                unit.frozen = True

    def _writeback(self):
        self.state = "WRITEBACK"
        for unit in self.slices:
            words = unit.readback()
            for p in range(PIXELS):
                pixel = unit.pass_base + p
                self.wb.append(wb_word(WB_OFFSET, unit.index, pixel, 0, words[9 * p]))
                for word_index in range(8):
                    self.wb.append(wb_word(WB_WIDTH, unit.index, pixel, word_index,
                                           words[9 * p + 1 + word_index]))
        for unit in self.slices:
            self.res.append(group_record(unit.index, self.frozen[unit.index], self.used[unit.index],
                                         self.marked[unit.index], self.outside[unit.index]))
        self.res.append(pass_done_record(self.group, self._mask(self.frozen),
                                         self.dropped_beats, self.dropped_packets))

        self.dropped_beats = 0
        self.dropped_packets = 0
        self.state = "IDLE"

    @staticmethod
    def _mask(flags):
        return sum(1 << index for index, flag in enumerate(flags) if flag)


def run(beats, revision="A", waits=None):
    """Outputs of a beat list. Without waits, every END_OF_FLASH is taken to
    be followed by a wait for READY or PASS_DONE. With them, the beats between
    an END_OF_FLASH and the next wait index arrive in PROCESS."""
    model = Calibrator(revision)
    if waits is None:
        model.feed(beats)
        return model.wb, model.res
    start = 0
    for index in waits:
        model.feed(beats[start:index], hold=True)
        model.end_process()
        start = index
    model.feed(beats[start:])
    return model.wb, model.res


def canonical_order(res):
    """PIXEL records of one flash sorted by slice, pixel order kept.

    The top may send the slices' PIXEL records in any order between slices,
    so a bench compares both sides in this form."""
    ordered = []
    run_start = 0
    for index in range(len(res) + 1):
        if index == len(res) or res[index] >> 60 != RES_PIXEL:
            block = res[run_start:index]
            ordered.extend(sorted(block, key=lambda word: (word >> 57) & 7))
            if index < len(res):
                ordered.append(res[index])
            run_start = index + 1
    return ordered


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(argv=None):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import tcal_scenario

    parser = argparse.ArgumentParser(description="Write a scenario's beats and expected outputs.")
    parser.add_argument("--scenario", required=True, choices=sorted(tcal_scenario.SCENARIOS))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    scenario = tcal_scenario.SCENARIOS[arguments.scenario]()
    result = tcal_scenario.generate(scenario)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "beats.hex", result.beats, 96)
    write_hex(out / "wb.hex", result.wb, 16)
    write_hex(out / "res.hex", result.res, 16)
    with open(out / "waits.txt", "w") as handle:
        for index in result.waits:
            handle.write(f"{index}\n")
    print(f"{arguments.scenario}: {len(result.beats)} beats, {len(result.wb)} wb words, "
          f"{len(result.res)} res records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
