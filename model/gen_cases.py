#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes every test case into tests/cases
# ============================================================================
import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fit_arith
import flim_model as fm

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

BIN_WIDTH_PS = 208
THRESHOLD    = 16
ITER_LIMIT   = 6
TIMEOUT_MAX  = 0xFFFFFF

# ----------------------------------------------------------------------------
# IRF and synthetic pixels
# ----------------------------------------------------------------------------
def gaussian_irf(center, sigma, floor=0.0):
    weights = [math.exp(-0.5 * ((j - center) / sigma) ** 2) + floor for j in range(fm.IRF_ENTRIES)]
    total = sum(weights)
    exact = [65536 * w / total for w in weights]
    table = [int(x) for x in exact]

    # largest remainder, so the entries sum to exactly 1.0 in U0.16
    order = sorted(range(fm.IRF_ENTRIES), key=lambda j: table[j] - exact[j])
    for j in order[:65536 - sum(table)]:
        table[j] += 1
    return table


IRF_MAIN = gaussian_irf(4.0, 1.2)
IRF_WIDE = gaussian_irf(6.0, 2.5)

# A partition that misses the write of one IRF entry keeps the old value, so
# the configuration case uses two tables with no zero entry that differ in
# every entry.
IRF_FLOOR_MAIN = gaussian_irf(4.0, 1.2, floor=0.004)
IRF_FLOOR_WIDE = gaussian_irf(6.0, 2.5, floor=0.011)
assert min(IRF_FLOOR_MAIN + IRF_FLOOR_WIDE) > 0
assert all(a != b for a, b in zip(IRF_FLOOR_MAIN, IRF_FLOOR_WIDE))


# Above a mean of 30 the normal approximation is used, to keep generation
# within seconds for the saturated corner pixels.
def poisson(rng, mean):
    if mean < 30:
        limit = math.exp(-mean)
        count = 0
        product = rng.random()
        while product > limit:
            count += 1
            product *= rng.random()
        return count
    return max(0, round(rng.gauss(mean, math.sqrt(mean))))


Pixel = collections.namedtuple("Pixel", "hist background shift")


def decay_shape(tau_ps, shift, irf=IRF_MAIN):
    decay = math.exp(-BIN_WIDTH_PS / tau_ps)
    shape = []
    level = 0.0
    for b in range(fit_arith.BINS):
        j = b - shift
        level = level * decay + (irf[j] / 65536 if j >= 0 else 0.0)
        shape.append(level)
    return shape


def synth_pixel(rng, tau_ps, counts, background_per_bin, shift):
    shape = decay_shape(tau_ps, shift)
    scale = counts / sum(shape)
    hist = [min(0xFFFF, poisson(rng, scale * level + background_per_bin)) for level in shape]
    return Pixel(hist, round(background_per_bin * 16), shift)


# Lifetime trial of the specification, section 3.5. Each pixel is the IRF
# convolved with exp(-b / tau) for tau in bins, scaled to 60,000 counts with
# no noise or background.
IRF_TRIAL       = gaussian_irf(3.0, 1.0)
TRIAL_LIFETIMES = [5 + n / 4 for n in range(141)]
TRIAL_COUNTS    = 60000


def trial_shape(tau_bins, irf):
    decay = math.exp(-1 / tau_bins)
    shape = []
    level = 0.0
    for b in range(fit_arith.BINS):
        level = level * decay + irf[b]
        shape.append(level)
    return shape


def trial_pixel(tau_bins):
    shape = trial_shape(tau_bins, IRF_TRIAL)
    scale = TRIAL_COUNTS / sum(shape)
    return Pixel([round(scale * level) for level in shape], 0, 0)


# Bright trial of the specification, section 3.5: the same lifetimes with the
# peak bin scaled to 65,000 counts, for the trial's IRF and for a Gaussian of
# sigma 2 bins at centre bin 5. Their amplitudes lie above 2^16 counts.
IRF_SIGMA2  = [576, 1774, 4256, 7951, 11568, 13106, 11568, 7951, 4256, 1774, 576, 146, 29, 4, 1] + [0] * 45
BRIGHT_PEAK = 65000
assert sum(IRF_SIGMA2) == 65536


def peak_pixel(tau_bins, irf):
    shape = trial_shape(tau_bins, irf)
    scale = BRIGHT_PEAK / max(shape)
    return Pixel([round(scale * level) for level in shape], 0, 0)


def fit(pixel, threshold=THRESHOLD, limit=ITER_LIMIT, irf=IRF_MAIN):
    return fit_arith.fit_pixel(pixel.hist, irf, pixel.shift, pixel.background,
                               limit, threshold, BIN_WIDTH_PS)


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


def draw(rng, count, sampler, accept):
    chosen = []
    while len(chosen) < count:
        pixel = sampler(rng)
        if accept(pixel):
            chosen.append(pixel)
    return chosen


def typical_sampler(rng):
    return synth_pixel(rng, rng.uniform(1800, 6000), log_uniform(rng, 400, 40000),
                       rng.uniform(0, 3), rng.randint(0, 8))


def typical_pixels(rng, count, irf=IRF_MAIN):
    return draw(rng, count, typical_sampler, lambda p: fit(p, irf=irf)["status"] != fit_arith.STATUS_NOFIT)

# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:

    def __init__(self, name, purpose):
        self.name    = name
        self.purpose = purpose
        self.items   = []
        self.notes   = []

    def packet(self, beats):
        self.items += [("beat", tdata, tlast) for tdata, tlast in beats]

    def pixel(self, index, pixel, **spare):
        self.packet(fm.pixel_packet(index, pixel.hist, pixel.background, pixel.shift, **spare))

    def pixels(self, first, pixels):
        for offset, pixel in enumerate(pixels):
            self.pixel(first + offset, pixel)
        return first + len(pixels)

    # A flush closes the side being filled, so the next pixel goes to the
    # next free side, which after reset or a drain is in another partition.
    def spread(self, first, pixels, group):
        for offset, pixel in enumerate(pixels):
            self.pixel(first + offset, pixel)
            if offset % group == group - 1 or offset == len(pixels) - 1:
                self.flush()
        return first + len(pixels)

    def read(self, address):
        self.packet(fm.read_packet(address))

    def write(self, address, data):
        self.packet(fm.config_packet(address, data))

    def irf(self, table=IRF_MAIN):
        self.packet(fm.irf_packet(table))

    def flush(self):
        self.packet(fm.flush_packet())

    def gap(self, cycles):
        self.items.append(("gap", cycles))

    def hold(self, count=None):
        self.items.append(("hold", count))

    # run the model, resolving holds without a count to every result so far
    def finish(self):
        model = fm.FlimModel()
        results = []
        resolved = []
        for item in self.items:
            if item[0] == "beat":
                results += model.push(item[1], item[2])
            elif item[0] == "hold":
                if item[1] is None:
                    item = ("hold", len(results))
                model.hold(item[1])
            resolved.append(item)
        self.items   = resolved
        self.results = results
        self.model   = model
        return self

# ----------------------------------------------------------------------------
# Workload and resets
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", "sustained throughput, every fit at the six-pass iteration limit, "
                            "three bank sides per partition, no gaps")
    rng = random.Random(1001)

    def sampler(rng):
        return synth_pixel(rng, rng.uniform(100, 400), log_uniform(rng, 150, 1500),
                           rng.uniform(0.2, 2.0), rng.randint(0, 6))

    def accept(pixel):
        result = fit(pixel)
        return result["iters"] == ITER_LIMIT and result["status"] == fit_arith.STATUS_LIMIT

    case.irf()
    case.pixels(0, draw(rng, 768, sampler, accept))
    return case


def case_resets():
    case = Case("resets", "sequence sent after every reset: eight pixels in pairs closed by flushes, "
                          "so every partition holds work when a reset comes, and a read of ID")
    rng = random.Random(1009)
    pixels = typical_pixels(rng, 8)
    case.irf()
    case.pixel(0, pixels[0])
    case.read(fm.REG_ID)
    case.pixel(1, pixels[1])
    case.flush()
    case.spread(2, pixels[2:], 2)
    return case

# ----------------------------------------------------------------------------
# Mixed convergence
# ----------------------------------------------------------------------------
# lifetime band in ps for each pass count
PASS_BANDS = {
    1: (6700, 7700),
    2: (3000, 3400),
    3: (1800, 3000),
    4: (1800, 6000),
    5: (2000, 6000),
    6: (300, 8000),
}


def no_fit_pixels():
    rng = random.Random(1013)
    early = [rng.randint(0, 40) for _ in range(30)]
    late = [rng.randint(0, 40) for _ in range(30)]
    return [
        Pixel([0] * 60, 0, 0),
        Pixel([0] * 60, 40, 3),
        Pixel(early + [0] * 30, 16, 2),
        Pixel([0] * 30 + late, 8, 5),
        Pixel([0] * 29 + [7] + [0] * 30, 0, 0),
        Pixel([0] * 30 + [1] + [0] * 29, 0, 31),
        Pixel([0xFFFF] * 30 + [0] * 30, 0xFFFF, 1),
        Pixel([0] * 30 + [0xFFFF] * 30, 0, 0),
    ]


# A first pass almost never ends within the threshold, so a one-pass pixel
# declares a background that takes every count. N' is then zero, and so are
# the amplitude, the Fisher sum and the first step.
def without_net_counts(pixel):
    early, late = fit_arith.seed(pixel.hist)
    return pixel._replace(background=min(0xFFFF, -(-16 * (early + late) // 60)))


def case_mixed():
    case = Case("mixed", "fits ending after one to six passes in random order, and no-fit pixels")
    rng = random.Random(1002)
    chosen = []
    for passes, (low, high) in PASS_BANDS.items():
        def sampler(rng, low=low, high=high, passes=passes):
            pixel = synth_pixel(rng, rng.uniform(low, high), log_uniform(rng, 300, 80000),
                                rng.uniform(0, 3), rng.randint(0, 8))
            return without_net_counts(pixel) if passes == 1 else pixel

        def accept(pixel, passes=passes):
            result = fit(pixel)
            good = result["status"] != fit_arith.STATUS_CLAMPED or passes == ITER_LIMIT
            return result["iters"] == passes and good

        chosen += draw(rng, 43 if passes <= 4 else 42, sampler, accept)

    rng.shuffle(chosen)
    for pixel in no_fit_pixels():
        chosen.insert(rng.randint(0, len(chosen)), pixel)

    case.irf()
    case.pixels(0, chosen)
    case.notes.append("tail          the last 8 pixels leave a partly filled side, closed by the idle timeout")
    return case

# ----------------------------------------------------------------------------
# Configuration in mid-stream
# ----------------------------------------------------------------------------
def threshold_pixels(rng, count, high, irf=IRF_MAIN):
    def accept(pixel):
        return fit(pixel, irf=irf)["iters"] != fit(pixel, threshold=high, irf=irf)["iters"]

    def sampler(rng):
        return synth_pixel(rng, rng.uniform(1800, 3600), log_uniform(rng, 2000, 60000),
                           rng.uniform(0, 2), rng.randint(0, 6))

    return draw(rng, count, sampler, accept)


def limit_pixels(rng, count, irf=IRF_MAIN):
    def sampler(rng):
        return synth_pixel(rng, rng.uniform(200, 8000), log_uniform(rng, 200, 3000),
                           rng.uniform(0, 2), rng.randint(0, 6))

    def accept(pixel):
        return fit(pixel, irf=irf)["iters"] >= 5 and fit(pixel, limit=7, irf=irf)["iters"] >= 6

    return draw(rng, count, sampler, accept)


def case_config():
    case = Case("config", "THRESHOLD writes after 100, 1, 63, 255 and 257 pixels, register reads, "
                          "BIN_WIDTH, ITER_LIMIT and IRF changes in mid-stream, ignored writes")
    rng = random.Random(1003)
    case.irf(IRF_FLOOR_MAIN)

    # threshold writes between pixels
    index = 0
    for before, value in [(100, 2048), (1, 24), (63, 1500), (255, 20), (257, 3000)]:
        index = case.pixels(index, threshold_pixels(rng, before, 1500, IRF_FLOOR_MAIN))
        case.write(fm.REG_THRESHOLD, value)
        index = case.spread(index, threshold_pixels(rng, 100, 1500, IRF_FLOOR_MAIN), 13)
        case.read(fm.REG_THRESHOLD)

    # result count once every result has left
    case.hold()
    case.read(fm.REG_RESULT_COUNT)

    # register map
    for address in [fm.REG_ID, fm.REG_BIN_WIDTH, fm.REG_ITER_LIMIT, fm.REG_IDLE_TIMEOUT,
                    fm.REG_ERROR_COUNT, fm.REG_STATUS, fm.REG_RESULT_COUNT, 0x08, 0x40, 0xFF]:
        case.read(address)

    # bin width, iteration limit and masking
    case.write(fm.REG_THRESHOLD, 0x12340010)
    case.write(fm.REG_BIN_WIDTH, 250)
    index = case.spread(index, typical_pixels(rng, 16, IRF_FLOOR_MAIN), 2)
    case.read(fm.REG_BIN_WIDTH)
    case.read(fm.REG_THRESHOLD)
    for limit in [0, 0xFFFFFFFB, 7, 6]:
        case.write(fm.REG_ITER_LIMIT, limit)
        index = case.spread(index, limit_pixels(rng, 8, IRF_FLOOR_MAIN), 1)
        case.read(fm.REG_ITER_LIMIT)
    case.write(fm.REG_IDLE_TIMEOUT, 0xFF001000)
    case.read(fm.REG_IDLE_TIMEOUT)

    # writes that must be ignored
    for address in [fm.REG_ID, fm.REG_STATUS, fm.REG_ERROR_COUNT, fm.REG_RESULT_COUNT, 0x40, 0x41, 0x77]:
        case.write(address, 0x0000FFFF)
    for address in [fm.REG_ID, fm.REG_ERROR_COUNT, 0x40, 0x41, 0x77]:
        case.read(address)

    # second IRF table
    case.irf(IRF_FLOOR_WIDE)
    index = case.spread(index, typical_pixels(rng, 16, IRF_FLOOR_WIDE), 2)
    case.read(fm.REG_ERROR_COUNT)
    case.hold()
    case.read(fm.REG_RESULT_COUNT)
    case.notes.append("IRF tables    Gaussians on a floor, no zero entry, the two tables differ in every entry")
    case.notes.append("partitions    after every write the pixels are closed into sides by flushes, "
                      "so every partition fits some of them")
    case.notes.append("thresholds    16 -> 2048 -> 24 -> 1500 -> 20 -> 3000, pixels chosen so that "
                      "the pass count differs between 16 and 1500")
    case.notes.append("limits        ITER_LIMIT 0 (taken as 1), 3, 7, 6 with 8 pixels each that need at least 6 passes")
    return case

# ----------------------------------------------------------------------------
# Frame tail, stopped stream and flush
# ----------------------------------------------------------------------------
def case_tail():
    case = Case("tail", "frame missing its last pixel, stream stopping after 1000 pixels, "
                        "and 10 pixels closed only by a flush")
    rng = random.Random(1004)
    case.irf()
    case.write(fm.REG_IDLE_TIMEOUT, 256)

    # frame of 256 without its last pixel, leaving one side at 63 records
    case.pixels(0, typical_pixels(rng, 255))
    case.read(fm.REG_ERROR_COUNT)
    case.gap(60000)
    case.hold()
    case.read(fm.REG_RESULT_COUNT)

    case.pixels(0, typical_pixels(rng, 1000))
    case.gap(60000)
    case.hold()
    case.read(fm.REG_RESULT_COUNT)

    # timeout at its maximum, so that only the flush can close the last side
    case.write(fm.REG_IDLE_TIMEOUT, TIMEOUT_MAX)
    case.pixels(0, typical_pixels(rng, 10))
    case.flush()
    case.read(fm.REG_IDLE_TIMEOUT)
    case.notes.append("holds         after each silence the sender waits for every result so far, "
                      "so only the idle timeout can release them")
    return case

# ----------------------------------------------------------------------------
# Malformed packets
# ----------------------------------------------------------------------------
def case_errors():
    case = Case("errors", "cut, overlong and unknown packets, each followed by a good pixel, "
                          "with a cut IRF table and an overlong THRESHOLD write that change nothing")
    rng = random.Random(1005)
    bad = []

    # pixel packets cut after 1 to 31 beats, then overlong ones
    victims = typical_pixels(rng, 33)
    for length in range(1, 32):
        pixel = victims[length - 1]
        beats = fm.pixel_packet(0x8000 + length, pixel.hist, pixel.background, pixel.shift)
        bad.append(fm.frame([word for word, _ in beats[:length]]))
    bad.append("read")
    for length, pixel in zip([33, 48], victims[31:]):
        beats = fm.pixel_packet(0x9000 + length, pixel.hist, pixel.background, pixel.shift)
        extra = [(rng.getrandbits(32), False) for _ in range(length - 32)]
        bad.append(fm.frame([word for word, _ in beats + extra]))

    # unknown types
    for kind, length in zip(range(5, 16), [1, 2, 31, 32, 33, 3, 1, 17, 2, 64, 1]):
        words = [(kind << 28) | rng.getrandbits(28)] + [rng.getrandbits(32) for _ in range(length - 1)]
        bad.append(fm.frame(words))

    # configuration, read and flush packets of the wrong length
    bad.append(fm.frame([(fm.PKT_CONFIG << 28) | fm.REG_THRESHOLD, 3000, 3000]))
    bad.append(fm.frame([(fm.PKT_CONFIG << 28) | fm.REG_ITER_LIMIT]))
    bad.append(fm.frame([(fm.PKT_READ << 28) | fm.REG_ID, (fm.PKT_READ << 28) | fm.REG_ID]))
    bad.append(fm.frame([fm.PKT_FLUSH << 28, fm.PKT_FLUSH << 28]))

    # IRF tables cut after 10 entries and one beat too long
    delta = [0xFFFF] + [0] * 59
    bad.append(fm.frame([word for word, _ in fm.irf_packet(delta)[:6]]))
    bad.append(fm.frame([word for word, _ in fm.irf_packet(delta)] + [0]))

    goods = threshold_pixels(rng, sum(1 for entry in bad if entry != "read"), 3000)
    case.irf()
    index = 0
    for entry in bad:
        if entry == "read":
            case.read(fm.REG_ERROR_COUNT)
            continue
        case.packet(entry)
        case.pixel(index, goods[index])
        if index % 3 == 2:
            case.flush()
        index += 1
    case.read(fm.REG_ERROR_COUNT)
    case.notes.append("good pixels   chosen so that a THRESHOLD of 3000 would change their pass count, "
                      "a flush after every third one")
    return case

# ----------------------------------------------------------------------------
# Corner pixels
# ----------------------------------------------------------------------------
def case_corner():
    case = Case("corner", "no-fit, flat, rising, saturated and background-dominated pixels, "
                          "IRF shifts 0 to 31, lifetimes from 50 ps to 60 ns, ignored header bits, "
                          "the 141 noiseless pixels of the 5 to 40 bin lifetime trial, "
                          "and the same lifetimes with a peak bin of 65,000 for two IRFs")
    rng = random.Random(1006)
    pixels = []

    pixels += no_fit_pixels()
    pixels.append(Pixel([100] * 60, 0, 0))
    pixels.append(Pixel([100] * 60, 1600, 4))
    pixels.append(Pixel([10 * b for b in range(60)], 0, 2))
    pixels.append(Pixel([0xFFFF] * 60, 0, 0))
    pixels.append(Pixel([0xFFFF] * 60, 0xFFFF, 31))
    pixels.append(Pixel([1] + [0] * 58 + [1], 0, 0))
    pixels.append(Pixel([0] * 29 + [1, 1] + [0] * 29, 0, 0))
    pixels.append(Pixel([0xFFFF if b < 30 else 1 for b in range(60)], 0, 0))

    # saturation in the peak bins
    for tau in [300, 2000, 8000]:
        pixels.append(synth_pixel(rng, tau, 4000000, 0, 3))

    # background above the counts
    for background in [64, 1000, 4095.9375]:
        pixels.append(synth_pixel(rng, 2500, 300, 0, 2)._replace(background=round(background * 16)))

    # IRF shift sweep
    for shift in [0, 1, 7, 15, 16, 24, 30, 31]:
        pixels.append(synth_pixel(rng, 2500, 20000, 1.0, shift))

    # lifetime sweep at high and low counts
    for tau in [50, 100, 200, 500, 1000, 2000, 4000, 8000, 16000, 30000, 60000]:
        pixels.append(synth_pixel(rng, tau, 50000, 0.5, 2))
        pixels.append(synth_pixel(rng, tau, 200, 0.5, 2))

    # Four rounds in sides of four records. A round takes an odd number of
    # sides, so while the free sides come round in partition order each
    # round lands one partition further on.
    assert len(pixels) % 8 == 4
    case.irf()
    index = 0
    for _ in range(4):
        index = case.spread(index, pixels, 4)

    # ignored header and background bits, top index
    pixel = synth_pixel(rng, 2500, 20000, 1.0, 3)
    case.pixel(0xFFFF, pixel, spare_head=0x7F, spare_background=0xFFFF)
    case.pixel(0x1234, pixel, spare_head=0x55, spare_background=0xA5A5)
    case.flush()

    # Lifetime trial at the reset ITER_LIMIT of 6. None of these fits takes
    # more than three passes, so the results are those of the trial at 7.
    case.irf(IRF_TRIAL)
    index = case.pixels(0x5000, [trial_pixel(tau) for tau in TRIAL_LIFETIMES])
    case.flush()
    case.notes.append(f"trial         {len(TRIAL_LIFETIMES)} noiseless pixels of 5 to 40 bins in steps of 0.25, "
                      f"indices 0x5000 to 0x{index - 1:04X}, IRF centre bin 3, sigma 1 bin, ITER_LIMIT 6")

    # Bright trial, peak bin 65,000, with the same IRF and then with sigma 2
    first = index
    index = case.pixels(index, [peak_pixel(tau, IRF_TRIAL) for tau in TRIAL_LIFETIMES])
    case.flush()
    case.notes.append(f"bright        {len(TRIAL_LIFETIMES)} pixels of the trial's lifetimes with a peak bin of "
                      f"{BRIGHT_PEAK:,}, indices 0x{first:04X} to 0x{index - 1:04X}, the trial's IRF")
    case.irf(IRF_SIGMA2)
    first = index
    index = case.pixels(index, [peak_pixel(tau, IRF_SIGMA2) for tau in TRIAL_LIFETIMES])
    case.flush()
    case.notes.append(f"bright        {len(TRIAL_LIFETIMES)} pixels as above, indices 0x{first:04X} to "
                      f"0x{index - 1:04X}, IRF centre bin 5, sigma 2 bins")
    return case

# ----------------------------------------------------------------------------
# Credit and reorder slots
# ----------------------------------------------------------------------------
# passes of the five pixels that open each partition's first side
QUEUE_OPENING_PASSES = [
    [7, 7, 7, 7, 7],
    [7, 7, 7, 7, 6],
    [7, 7, 7, 7, 5],
    [7, 7, 7, 7, 5],
]
QUEUE_NOFIT_PIXELS = 21
QUEUE_READS        = 1000


def pass_pixels(rng, passes, limit):
    def sampler(rng):
        return synth_pixel(rng, rng.uniform(300, 8000), log_uniform(rng, 200, 3000),
                           rng.uniform(0, 2), rng.randint(0, 6))

    return draw(rng, 1, sampler, lambda pixel: fit(pixel, limit=limit)["iters"] == passes)[0]


def case_credit():
    case = Case("credit", "full partition result queues under a burst of reads, then "
                          "1100 reads of ID among 20 pixels, more than the 1024 reorder slots, "
                          "so tags wrap and the parser waits for credit")
    rng = random.Random(1007)
    case.irf()

    # Result queues filled
    # The fifth pixel of each first side starts only when one of the first
    # four ends, so every second side waits for about two fits. Fewer passes
    # on the later partitions' fifth pixel line up the four second sides,
    # whose no-fit pixels then leave every lane in quick succession while
    # read answers take most cycles of the reorder buffer's write port.
    case.write(fm.REG_ITER_LIMIT, 7)
    index = 0
    for passes in QUEUE_OPENING_PASSES:
        index = case.spread(index, [pass_pixels(rng, n, 7) for n in passes], len(passes))
    nofit = Pixel([0] * 60, 0, 0)
    index = case.spread(index, [nofit] * (4 * QUEUE_NOFIT_PIXELS), QUEUE_NOFIT_PIXELS)
    for _ in range(QUEUE_READS):
        case.read(fm.REG_ID)
    case.write(fm.REG_ITER_LIMIT, ITER_LIMIT)

    # Credit
    for pixel in typical_pixels(rng, 20):
        index = case.pixels(index, [pixel])
        for _ in range(55):
            case.read(fm.REG_ID)
    case.notes.append("queues        five pixels at ITER_LIMIT 7 in each partition's first side, then "
                      f"{QUEUE_NOFIT_PIXELS} no-fit pixels in each second side and {QUEUE_READS} reads")
    return case

# ----------------------------------------------------------------------------
# Stalled packets
# ----------------------------------------------------------------------------
def case_stall():
    case = Case("stall", "pixel packets stopping for 200 rx_clk cycles after beat k = 1 to 31, "
                         "gaps between packets around a 64-cycle idle timeout")
    rng = random.Random(1008)
    pixels = typical_pixels(rng, 31)
    between = [0, 3, 40, 70, 200, 1000]
    case.irf()
    case.write(fm.REG_IDLE_TIMEOUT, 64)

    for k in range(1, 32):
        case.gap(between[k % len(between)])
        pixel = pixels[k - 1]
        beats = fm.pixel_packet(k - 1, pixel.hist, pixel.background, pixel.shift)
        case.packet(beats[:k])
        case.gap(200)
        case.packet(beats[k:])

    # configuration write and read stopped between beats
    beats = fm.config_packet(fm.REG_THRESHOLD, 20)
    case.packet(beats[:1])
    case.gap(200)
    case.packet(beats[1:])
    case.gap(200)
    case.read(fm.REG_THRESHOLD)
    case.read(fm.REG_ERROR_COUNT)
    return case

# ----------------------------------------------------------------------------
# Minimum count
# ----------------------------------------------------------------------------
MIN_COUNT_MAX  = (1 << 22) - 1
TOTAL_MAX      = fit_arith.BINS * 0xFFFF
FIRST_MINIMUM  = 120000
DARK_MINIMUM    = 200
DARK_BLOCKS     = 4
DARK_SHARE      = 16


def with_total(rng, pixel, total):
    assert 0 <= total <= TOTAL_MAX
    hist = list(pixel.hist)
    current = sum(hist)
    if current:
        hist = [min(0xFFFF, h * total // current) for h in hist]
    while sum(hist) != total:
        diff = total - sum(hist)
        if diff > 0:
            b = rng.choice([b for b in range(fit_arith.BINS) if hist[b] < 0xFFFF])
            hist[b] += min(diff, 0xFFFF - hist[b], max(1, diff // 16))
        else:
            b = rng.choice([b for b in range(fit_arith.BINS) if hist[b] > 1] or
                           [b for b in range(fit_arith.BINS) if hist[b] > 0])
            hist[b] -= min(-diff, max(1, hist[b] // 2))
    return pixel._replace(hist=hist)


# The only histogram of TOTAL_MAX counts is flat, and it takes more than four
# passes only with an IRF shift of 9 or more, so that total draws shifts up to 31.
def total_sampler(total):
    def sampler(rng):
        tau = rng.uniform(1800, 6000) if total < 400000 else rng.uniform(8000, 30000)
        pixel = synth_pixel(rng, tau, total, rng.uniform(0, 1), rng.randint(0, 6 if total < TOTAL_MAX else 31))
        return with_total(rng, pixel, total)
    return sampler


def both_sums(pixel):
    early, late = fit_arith.seed(pixel.hist)
    return early > 0 and late > 0


# A pixel at exactly `total` counts that is fitted, and one count below it.
# The fitted one needs more passes than the iteration limit that `total`
# would set if it reached address 66, so such a misrouted write shows.
def pixel_pair(rng, total):
    wrong_limit = max(1, total & 7)

    def accept(pixel):
        result = fit(pixel)
        return both_sums(pixel) and result["status"] != fit_arith.STATUS_NOFIT \
            and result["iters"] > wrong_limit

    at = draw(rng, 1, total_sampler(total), accept)[0]
    hist = list(at.hist)
    hist[hist.index(max(hist))] -= 1
    return at._replace(hist=hist), at


def pixels_with_totals(rng, totals):
    return [draw(rng, 1, total_sampler(total), both_sums)[0] for total in totals]


def bright_pixels(rng, count, minimum):
    return draw(rng, count, typical_sampler,
                lambda pixel: sum(pixel.hist) >= minimum and fit(pixel)["status"] != fit_arith.STATUS_NOFIT)


def one_sum(total, early):
    hist = [0] * fit_arith.BINS
    half = fit_arith.BINS // 2
    for k in range(total):
        hist[(k % 6) + (2 if early else half + 2)] += 1
    return Pixel(hist, 0, 0)


def dark_workload(rng):
    def bright_sampler(rng):
        return synth_pixel(rng, rng.uniform(100, 400), log_uniform(rng, 150, 1500),
                           rng.uniform(0.2, 2.0), rng.randint(0, 6))

    def dark_sampler(rng):
        return synth_pixel(rng, rng.uniform(100, 400), log_uniform(rng, 20, 80),
                           rng.uniform(0.2, 2.0), rng.randint(0, 6))

    def bright(pixel):
        result = fit(pixel)
        return sum(pixel.hist) >= DARK_MINIMUM and result["iters"] == ITER_LIMIT \
            and result["status"] == fit_arith.STATUS_LIMIT

    # dark pixels that would take six passes without the minimum
    def dark(pixel):
        return sum(pixel.hist) < DARK_MINIMUM and both_sums(pixel) and fit(pixel)["iters"] == ITER_LIMIT

    blocks = []
    for block in range(DARK_BLOCKS):
        pixels = draw(rng, 64, bright_sampler, bright)
        if block < DARK_BLOCKS // 2:
            start = rng.randint(0, 64 - DARK_SHARE)
            places = range(start, start + DARK_SHARE)
        else:
            places = rng.sample(range(64), DARK_SHARE)
        for place in places:
            pixels[place] = draw(rng, 1, dark_sampler, dark)[0]
        blocks.append(pixels)
    return blocks


def case_min_count():
    case = Case("min_count", "MIN_COUNT written first after reset, pixels below, at and above it in the same "
                             "slots, 22-bit writes in mid-stream, a workload with a quarter of dark pixels")
    rng = random.Random(1010)
    index = 0

    # E3 and E4: the write is the first packet, so it meets idle lanes and
    # banks, and the first pixel of every slot after reset is below it
    case.write(fm.REG_MIN_COUNT, FIRST_MINIMUM)
    totals = [40, 80, 150, 500, 1000, 5000, 20000, 54463, 54464, 60000, 100000, 119998, 119999]
    first = pixels_with_totals(rng, totals) + [Pixel([0] * 60, 0, 0), one_sum(300, True), one_sum(300, False)]
    rng.shuffle(first)
    index = case.spread(index, first, 4)
    case.read(fm.REG_MIN_COUNT)
    case.hold()
    case.read(fm.REG_RESULT_COUNT)

    # E1: pixels below the minimum among fitted ones, counted by RESULT_COUNT
    case.irf()
    case.write(fm.REG_MIN_COUNT, 1000)
    bright = bright_pixels(rng, 5, 1000)
    dim = pixels_with_totals(rng, [300, 999])
    side = [bright[0], dim[0], bright[1], bright[2], dim[1], bright[3], one_sum(500, False), bright[4]]
    index = case.spread(index, side, len(side))
    case.read(fm.REG_RESULT_COUNT)
    case.hold()
    case.read(fm.REG_RESULT_COUNT)

    # E4: each slot takes a dim pixel after a bright one and the reverse,
    # and pixels one count below and at the minimum in turn
    case.write(fm.REG_MIN_COUNT, 2000)
    bright = bright_pixels(rng, 8, 2000)
    dim = pixels_with_totals(rng, [rng.randint(100, 1999) for _ in range(8)])
    index = case.spread(index, bright[:4] + dim[:4] + bright[4:] + dim[4:], 16)
    below, at = pixel_pair(rng, 2000)
    index = case.spread(index, [at, below, at, below, below, at, below, at] * 2, 16)
    index = case.spread(index, [one_sum(1999, True), one_sum(2000, True), Pixel([0] * 60, 0, 0),
                                one_sum(2000, False), one_sum(1999, False)], 5)

    # E2: values of 7 to 22 bits, each with pixels one count below and at it
    for value in [100, 0x155555, 0x2AAAAA, TOTAL_MAX]:
        case.write(fm.REG_MIN_COUNT, value)
        case.read(fm.REG_MIN_COUNT)
        case.read(fm.REG_ITER_LIMIT)
        index = case.spread(index, list(pixel_pair(rng, value)), 2)

    # No pixel reaches 2^22 - 1 counts, so the brightest ones possible stand
    # in for the pixels below and at it.
    case.write(fm.REG_MIN_COUNT, MIN_COUNT_MAX)
    case.read(fm.REG_MIN_COUNT)
    case.read(fm.REG_ITER_LIMIT)
    brightest = Pixel([0xFFFF] * 60, 0, 0)
    index = case.spread(index, [brightest._replace(hist=[0xFFFF] * 59 + [0xFFFE]), brightest,
                                bright_pixels(rng, 1, 0)[0]], 3)
    case.write(fm.REG_MIN_COUNT, 0xFFC00000 | 1000)
    case.read(fm.REG_MIN_COUNT)

    # Writes between pixels in flight, raising and then lowering the minimum.
    # Pixels of 1,000 to 2,999 counts are fitted only at the lower value.
    def between(count):
        return pixels_with_totals(rng, [rng.randint(1000, 2999) for _ in range(count)])

    index = case.pixels(index, between(6) + pixels_with_totals(rng, [400, 999]))
    case.write(fm.REG_MIN_COUNT, 3000)
    index = case.pixels(index, between(6))
    case.read(fm.REG_MIN_COUNT)
    case.write(fm.REG_MIN_COUNT, 1000)
    index = case.pixels(index, between(6) + pixels_with_totals(rng, [999]))
    case.flush()
    case.read(fm.REG_MIN_COUNT)

    # Dark workload, one side a block. The first blocks hold their dark
    # quarter in one run, as a dark region of the frame gives, the last ones
    # at random places.
    case.write(fm.REG_MIN_COUNT, DARK_MINIMUM)
    for block in dark_workload(rng):
        index = case.pixels(index, block)
    case.notes.append(f"first packet  MIN_COUNT {FIRST_MINIMUM}, then {len(first)} pixels below it before the IRF table")
    case.notes.append(f"dark workload last {DARK_BLOCKS * 64} pixels, one side a block, MIN_COUNT {DARK_MINIMUM}, "
                      f"{DARK_SHARE} dark pixels a block, in one run in blocks 0 and 1, scattered in 2 and 3")
    return case

# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def write_stim(case, path):
    lines = []
    for item in case.items:
        if item[0] == "beat":
            lines.append(fm.beat_word(item[1], item[2]))
        elif item[0] == "gap":
            lines.append(fm.stim_word(fm.STIM_GAP, item[1]))
        else:
            lines.append(fm.stim_word(fm.STIM_HOLD, item[1]))
    lines.append(fm.stim_word(fm.STIM_END, 0))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def write_exp(case, path):
    lines = [fm.exp_word(result) for result in case.results] + [fm.exp_end()]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def case_summary(case):
    beats = sum(1 for item in case.items if item[0] == "beat")
    gaps = sum(item[1] for item in case.items if item[0] == "gap")
    holds = sum(1 for item in case.items if item[0] == "hold")
    fits = [r.fit for r in case.results if r.fit is not None]
    reads = [r for r in case.results if r.tuser]
    passes = collections.Counter(f["iters"] for f in fits)
    statuses = collections.Counter(f["status"] for f in fits)
    return dict(beats=beats, gaps=gaps, holds=holds, results=len(case.results),
                pixels=len(fits), reads=len(reads), timed=sum(r.timed for r in reads),
                passes=passes, statuses=statuses, errors=case.model.error_count,
                stim_lines=len(case.items) + 1)


STATUS_NAMES = ["converged", "iteration limit", "clamped", "no-fit"]


def write_txt(case, summary, path):
    lines = [
        "Generated by model/gen_cases.py, do not edit.",
        f"case          {case.name}",
        f"exercises     {case.purpose}",
        f"beats         {summary['beats']}",
        f"idle cycles   {summary['gaps']} rx_clk",
        f"holds         {summary['holds']}",
        f"results       {summary['results']} ({summary['pixels']} pixels, {summary['reads']} reads, "
        f"{summary['timed']} timing-dependent)",
        f"errors        {summary['errors']} dropped packets",
        "passes        " + ", ".join(f"{n}: {summary['passes'][n]}" for n in sorted(summary["passes"])),
        "status        " + ", ".join(f"{STATUS_NAMES[s]}: {summary['statuses'][s]}"
                                     for s in sorted(summary["statuses"])),
    ]
    lines += case.notes
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


README_HEAD = """\
==========
Test cases
==========

1 Origin
========

Every file in this directory is written by ``python3 model/gen_cases.py``
from fixed seeds, and the expected results come from the reference model in
``model/flim_model.py``. The files must not be edited by hand. Each case
starts right after reset with the reset register values, and every case
that fits pixels begins with an IRF table packet, because the reset IRF is
all zero. The min_count case is the exception: it begins with a write of
MIN_COUNT, and the pixels that it sends before its table are all below the
minimum, so none of them is fitted. The table is a normalized Gaussian
(centre bin 4, sigma 1.2 bins), except in the config case, whose two tables
are Gaussians on a small floor so that no entry is zero and the tables differ
in every entry. The corner case ends with a second table, a narrower Gaussian
(centre bin 3, sigma 1 bin), for the noiseless pixels of the lifetime trial.

The config, corner, credit, errors, resets and min_count cases close sides
with flush packets after a few pixels. The next pixel then goes to the next
free side, which after reset or a configuration drain belongs to another
partition, so these short cases reach all four partitions and not only the
first side of partition 0.

2 Stimulus files
================

A ``.stim`` file holds one 40-bit word a line as 10 hex digits, read with
``$readmemh``. The kind in bits [39:36] is decoded as follows.

====  ==================  ==========================================================
kind  meaning             fields
====  ==================  ==========================================================
0     beat                tdata = [31:0], tlast = [32], bits [35:33] are 0
1     idle gap            the sender offers nothing for [31:0] rx_clk cycles
2     hold                the sender waits until [31:0] result words have been
                          received since the start of the case
F     end of stimulus     no further lines are read
====  ==================  ==========================================================

3 Expected files
================

A ``.exp`` file holds one 80-bit word a line as 20 hex digits, in the order
the result words must leave ``res_tdata``. The fields are listed below.

====  =====================  ====================================================
kind  meaning                compared
====  =====================  ====================================================
0     result                 res_tuser = [64] and res_tdata = [63:0]
1     timed register read    res_tuser and res_tdata[63:32] only, because the
                             data of STATUS and RESULT_COUNT depends on timing
F     end of results         nothing
====  =====================  ====================================================

Bits [75:65] are 0. A read of RESULT_COUNT that follows a hold for every
earlier result, with no pixel between them, is written as kind 0 with the
exact count. A ``.txt`` file gives a short summary of each case.

4 Cases
=======

The sizes of the cases are given in the following table. Beats count the
words of kind 0, and idle cycles add up every gap of kind 1.

"""


def rst_table(header, rows):
    table = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in table) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in table[1:]]
    return lines + [rule]


def write_readme(rows, purposes, path):
    sizes = rst_table(["case", "beats", "idle cycles", "results", "pixels", "reads", "errors"], rows)
    uses = rst_table(["case", "exercises"], purposes)
    text = README_HEAD + "\n".join(sizes) + "\n\nEach case exercises the following.\n\n" + "\n".join(uses)
    with open(path, "w") as handle:
        handle.write(text + "\n")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
BUILDERS = [
    case_workload,
    case_resets,
    case_mixed,
    case_config,
    case_tail,
    case_errors,
    case_corner,
    case_credit,
    case_stall,
    case_min_count,
]


def main():
    cases_dir = sys.argv[1] if len(sys.argv) > 1 else CASES_DIR
    os.makedirs(cases_dir, exist_ok=True)
    rows = []
    purposes = []
    for builder in BUILDERS:
        case = builder().finish()
        base = os.path.join(cases_dir, case.name)
        write_stim(case, base + ".stim")
        write_exp(case, base + ".exp")
        summary = case_summary(case)
        write_txt(case, summary, base + ".txt")
        rows.append([case.name, summary["beats"], summary["gaps"], summary["results"],
                     summary["pixels"], summary["reads"], summary["errors"]])
        purposes.append([case.name, case.purpose])
        print(f"{case.name:10s} beats {summary['beats']:6d}  results {summary['results']:5d}  "
              f"passes {dict(sorted(summary['passes'].items()))}")
    write_readme(rows, purposes, os.path.join(cases_dir, "README.rst"))


if __name__ == "__main__":
    main()
