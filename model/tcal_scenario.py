# ------------------------------------------------------------------------------
# tcal_scenario.py       Calibration scenarios and their event-link beats
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import tcal_model as tm

# ------------------------------------------------------------------------------
# Scenario
# ------------------------------------------------------------------------------


def uniform_widths():
    return np.ones((tm.SLICES, tm.COLUMN_SIZE, tm.CODES))


def stretch_code(code, factor):
    """Make one fine code factor times as wide and share the rest evenly."""
    row = np.full(tm.CODES, (tm.CODES - factor) / (tm.CODES - 1))
    row[code] = factor
    return row


@dataclass
class Scenario:
    name: str
    revision: str = "A"
    groups: tuple = (0,)
    seed: int = 1
    registers: dict = field(default_factory=dict)
    origin: int = 4096
    spread: float = 2.0
    skew: np.ndarray = None
    drift: np.ndarray = None
    widths: np.ndarray = None
    returns: np.ndarray = None
    ambient: np.ndarray = None
    exact_ambient: bool = True
    blank: frozenset = frozenset()
    marked: float = 0.0
    outside: int = 0
    inserts: dict = field(default_factory=dict)
    flash_limit: int = 300

    def __post_init__(self):
        shape = (tm.SLICES, tm.COLUMN_SIZE)
        if self.skew is None:
            self.skew = np.zeros(shape)
        if self.drift is None:
            self.drift = np.zeros(tm.SLICES)
        if self.widths is None:
            self.widths = uniform_widths()
        if self.returns is None:
            self.returns = np.full(shape, 256, dtype=np.int64)
        if self.ambient is None:
            self.ambient = np.zeros(shape, dtype=np.int64)
        self.registers.setdefault("OFFSET_INIT", self.origin - 32)


@dataclass
class Generated:
    beats: list
    wb: list
    res: list
    waits: list
    model: object


# ------------------------------------------------------------------------------
# Hit generation
# ------------------------------------------------------------------------------

def convert(times, widths):
    """TDC with nonuniform fine codes: time in LSB to the 15-bit code."""
    coarse = np.floor(times / tm.CODES).astype(np.int64)
    edges = np.cumsum(widths)[:-1]
    fine = np.searchsorted(edges, times - coarse * tm.CODES, side="right")
    return (coarse << 5) | np.minimum(fine, tm.CODES - 1)


def share(total, weights):
    """Split total hits over codes by largest remainder."""
    exact = total * weights / weights.sum()
    counts = np.floor(exact).astype(np.int64)
    order = np.argsort(-(exact - counts), kind="stable")
    counts[order[:total - counts.sum()]] += 1
    return counts


def ambient_coarse(scenario, size, rng):
    # Keep ambient hits well away from the return window, so that they never
    # land in a bin and move a centroid.
    coarse = np.arange(1023)
    allowed = coarse[np.abs(coarse * tm.CODES - scenario.origin) > 16 * tm.CODES]
    return rng.choice(allowed, size=size)


def slice_hits(scenario, slice_index, group, flash, rng):
    base = (group * tm.PIXELS) & 0x7F
    words = []
    for p in range(tm.PIXELS):
        pixel = base + p
        widths = scenario.widths[slice_index, pixel]

        count = 0 if (group, flash) in scenario.blank else int(scenario.returns[slice_index, pixel])
        centre = scenario.origin + scenario.skew[slice_index, pixel] + scenario.drift[slice_index] * flash
        times = centre + scenario.spread * rng.standard_normal(count)
        codes = [convert(times, widths)]

        total = int(scenario.ambient[slice_index, pixel])
        if scenario.exact_ambient:
            fine = np.repeat(np.arange(tm.CODES), share(total, widths))
        else:
            fine = rng.choice(tm.CODES, size=total, p=widths / widths.sum())
        codes.append((ambient_coarse(scenario, len(fine), rng) << 5) | fine)

        codes = np.concatenate(codes)
        words.append((pixel << 15) | codes)

    if scenario.outside:
        pixel = rng.integers(0, tm.PIXELS, scenario.outside) + ((base + tm.PIXELS) & 0x7F)
        codes = (ambient_coarse(scenario, scenario.outside, rng) << 5) | rng.integers(0, 32, scenario.outside)
        words.append((pixel << 15) | codes)

    words = np.concatenate(words).astype(np.int64)
    marks = rng.random(len(words)) < scenario.marked
    words |= marks.astype(np.int64) << 23
    rng.shuffle(words)
    return words


def flash_lanes(scenario, group, flash, rng):
    per_slice = [slice_hits(scenario, index, group, flash, rng) for index in range(tm.SLICES)]
    rows = max((len(words) + 1) // 2 for words in per_slice)
    lanes = np.full((rows, tm.LANES), tm.LANE_EMPTY, dtype=np.int64)
    for index, words in enumerate(per_slice):
        padded = np.full(2 * rows, tm.LANE_EMPTY, dtype=np.int64)
        padded[:len(words)] = words
        lanes[:, 2 * index:2 * index + 2] = padded.reshape(rows, 2)
    return lanes


# ------------------------------------------------------------------------------
# Controller
# ------------------------------------------------------------------------------

def generate(scenario):
    """Drive a whole calibration through the model, as the controller would."""
    rng = np.random.default_rng(scenario.seed)
    model = tm.Calibrator(scenario.revision)
    beats = []
    waits = []

    def send(new, hold=False):
        model.feed(new, hold)
        beats.extend(new)

    writes = [(tm.REGISTER_ADDRESS[name], value) for name, value in scenario.registers.items()]
    send(tm.reg_write_packets(writes))

    for pass_index, group in enumerate(scenario.groups):
        send(scenario.inserts.get((pass_index, 0, "idle"), []))
        send([tm.packet(tm.OP_PASS_START, argument=group)])

        for flash in range(1, scenario.flash_limit + 1):
            send(scenario.inserts.get((pass_index, flash, "load"), []))
            send([tm.packet(tm.OP_FLASH_START)])

            lanes = flash_lanes(scenario, group, flash, rng)
            middle = len(lanes) // 2
            send(tm.lanes_to_beats(lanes[:middle]))
            send(scenario.inserts.get((pass_index, flash, "count"), []))
            send(tm.lanes_to_beats(lanes[middle:]))

            # Beats sent at once after END_OF_FLASH arrive in PROCESS
            send([tm.packet(tm.OP_END_OF_FLASH)], hold=True)
            send(scenario.inserts.get((pass_index, flash, "process"), []), hold=True)
            model.end_process()
            waits.append(len(beats))
            if tm.unpack_record(model.res[-1])["type"] == "PASS_DONE":
                break
        else:
            raise RuntimeError(f"{scenario.name}: pass {pass_index} did not end")

    return Generated(beats, list(model.wb), list(model.res), waits, model)


# ------------------------------------------------------------------------------
# Named scenarios
# ------------------------------------------------------------------------------

def skews(seed, limit):
    # Skews sit half a code off the integers, so that the return's mean code
    # lands on a bin. A skew near a whole code leaves a residual near half a
    # bin after the last whole-code move, and counting noise then decides
    # whether the pixel passes.
    rng = np.random.default_rng(seed)
    return rng.integers(-limit, limit + 1, (tm.SLICES, tm.COLUMN_SIZE)) + 0.5


def smoke():
    return Scenario("smoke", skew=skews(11, 12))


def two_groups():
    ambient = np.full((tm.SLICES, tm.COLUMN_SIZE), 320, dtype=np.int64)
    return Scenario("two_groups", groups=(0, 1), skew=skews(12, 20), ambient=ambient,
                    marked=0.05, outside=100)


def wide_code():
    widths = uniform_widths()
    widths[0, :, :] = stretch_code(9, 1.2)
    ambient = np.full((tm.SLICES, tm.COLUMN_SIZE), 1024, dtype=np.int64)
    drift = np.zeros(tm.SLICES)
    drift[3] = 2.0
    # Slice 0 is frozen by flash 10, so both loads must be ignored
    inserts = {
        (0, 10, "load"): tm.offset_load_packets(0, {0: 1234})
                         + [tm.width_load_packet(0, 1, [7] * tm.CODES)],
    }
    return Scenario("wide_code", skew=skews(13, 10), widths=widths, ambient=ambient, drift=drift,
                    outside=20, inserts=inserts)


def dead_pixel():
    returns = np.full((tm.SLICES, tm.COLUMN_SIZE), 256, dtype=np.int64)
    returns[2, 64 + 5] = 0
    return Scenario("dead_pixel", groups=(1,), skew=skews(14, 12), returns=returns,
                    registers={"LAST_PIXEL": 120})


def failed_flash():
    return Scenario("failed_flash", skew=skews(15, 20), blank=frozenset({(0, 2)}),
                    registers={"ITER_LIMIT": 2})


def low_density():
    widths = uniform_widths()
    widths[:, :, :] = stretch_code(4, 1.3)
    ambient = np.full((tm.SLICES, tm.COLUMN_SIZE), 640, dtype=np.int64)
    ambient[:, 0:16] = 0
    ambient[:, 16:32] = 200
    return Scenario("low_density", widths=widths, ambient=ambient, skew=skews(16, 6),
                    registers={"ITER_LIMIT": 2, "THRESH_W": 0})


def revision_b():
    ambient = np.full((tm.SLICES, tm.COLUMN_SIZE), 320, dtype=np.int64)
    # Random merge marks put about 10% noise on the measured widths, so THRESH_W
    # is opened to let the groups converge.
    return Scenario("revision_b", revision="B", skew=skews(17, 12), ambient=ambient, marked=0.1,
                    registers={"THRESH_W": 64})


def mixed_packets():
    empty_beat = tm.lanes_to_beats(np.full((1, tm.LANES), tm.LANE_EMPTY))[0]
    inserts = {
        (0, 0, "idle"):    [tm.packet(tm.OP_FLASH_START), tm.packet(0x07), empty_beat,
                            tm.packet(tm.OP_PASS_START, argument=2),
                            tm.packet(tm.OP_PASS_START, argument=0xFF)],
        (0, 1, "load"):    [tm.packet(tm.OP_END_OF_FLASH), tm.packet(tm.OP_PASS_START, argument=1),
                            tm.offset_load_packets(8, {0: 1})[0],
                            tm.width_load_packet(0xFF, 0, [0] * tm.CODES)],
        (0, 1, "count"):   [tm.packet(tm.OP_FLASH_START), tm.packet(tm.OP_OFFSET_LOAD, 0),
                            tm.reg_write_packets([(tm.REGISTER_ADDRESS["M0_MIN"], 32)])[0]],
        (0, 1, "process"): [empty_beat, tm.packet(tm.OP_FLASH_START),
                            tm.reg_write_packets([(tm.REGISTER_ADDRESS["ITER_LIMIT"], 16)])[0]],
        (0, 2, "load"):    tm.offset_load_packets(1, {0: 4060, 70: 1}),
        (0, 3, "process"): [empty_beat, tm.packet(tm.OP_PASS_START)],
    }
    return Scenario("mixed_packets", skew=skews(18, 12), inserts=inserts, outside=40)


SCENARIOS = {
    "smoke":         smoke,
    "two_groups":    two_groups,
    "wide_code":     wide_code,
    "dead_pixel":    dead_pixel,
    "failed_flash":  failed_flash,
    "low_density":   low_density,
    "revision_b":    revision_b,
    "mixed_packets": mixed_packets,
}
