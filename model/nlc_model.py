"""Bit-exact integer model of the Madrona-NLC datapath, from a record of samples to the coefficient update."""

import math
from typing import NamedTuple

import numpy as np

RECORD_LENGTH = 2048
FRAME_LENGTH = 512
FRAME_STEP = 256
FRAMES = 7
BINS = 256
MAX_ENTRIES = 128

# pass: (stream a, stream b), product a conj(b)
PASSES = ((1, 1), (2, 2), (2, 1), (0, 1), (0, 2))

FLAG_NAMES = ("zero", "saturated", "ill", "stale", "overflow", "updated")


# Rounding and saturation

def rne(value, shift):
    """value / 2^shift rounded to nearest, ties to even; works on ints and int64 arrays."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat(value, bits):
    """Clamp to a signed field of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def round_half_away(value):
    """Round a float to the nearest integer, ties away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# Twiddles

COS_TABLE = tuple(round_half_away(32767 * math.cos(2 * math.pi * i / 512)) for i in range(129))


def twiddle(e, size):
    """(C, S) of W_size^e, read from the quarter-wave table."""
    angle = (e * (512 // size)) % 512
    quadrant, offset = divmod(angle, 128)
    cos_part = COS_TABLE[offset]
    sin_part = COS_TABLE[128 - offset]
    if quadrant == 0:
        return cos_part, sin_part
    if quadrant == 1:
        return -sin_part, cos_part
    if quadrant == 2:
        return -cos_part, -sin_part
    return sin_part, -cos_part


# Basis

def b2_0(x):
    """Square of a 14-bit sample at 16-bit scale, before the window."""
    x = np.asarray(x, dtype=np.int64)
    return sat(rne(x * x, 11), 16)


def b3_0(x):
    """Cube of a 14-bit sample at 16-bit scale, before the window."""
    x = np.asarray(x, dtype=np.int64)
    return sat(rne(x * x * x, 24), 16)


def basis(record, window):
    """Windowed streams of every frame of a record, as int64 [frame, stream (r, b2, b3), n]."""
    record = np.asarray(record, dtype=np.int64)
    window = np.asarray(window, dtype=np.int64)
    assert record.shape == (RECORD_LENGTH,)
    assert window.shape == (FRAME_LENGTH,)
    streams = np.empty((FRAMES, 3, FRAME_LENGTH), dtype=np.int64)
    for frame in range(FRAMES):
        x = record[frame * FRAME_STEP:frame * FRAME_STEP + FRAME_LENGTH]
        raw = np.stack([4 * x, b2_0(x), b3_0(x)])
        streams[frame] = rne(raw * window, 16)
    return streams


# FFT

BITREV9 = np.array([int(format(p, "09b")[::-1], 2) for p in range(FRAME_LENGTH)])
QUARTER_FACTOR = (0, 2, 1, 3)


def _half(value):
    return sat(rne(value, 1), 16)


def _butterfly(re_a, im_a, re_c, im_c):
    """half(a + c) into a, half(a - c) into c, in place on array views."""
    sum_re = _half(re_a + re_c)
    sum_im = _half(im_a + im_c)
    diff_re = _half(re_a - re_c)
    diff_im = _half(im_a - im_c)
    re_a[...] = sum_re
    im_a[...] = sum_im
    re_c[...] = diff_re
    im_c[...] = diff_im


def _twiddle_arrays(quarter, factor, size):
    e = np.arange(quarter) * factor
    pairs = [twiddle(int(k), size) for k in e]
    cos_part = np.array([c for c, _ in pairs], dtype=np.int64)
    sin_part = np.array([s for _, s in pairs], dtype=np.int64)
    return e, cos_part, sin_part


def fft512(real, imag=None, order="bin"):
    """Fixed-point 512-point transform of the last axis, as a pair of int64 arrays (re, im).

    order="bin" returns element k as bin k; order="position" returns the
    pipeline's output order, in which position p holds bin bitrev9(p).
    """
    re = np.array(real, dtype=np.int64)
    shape = re.shape
    assert shape[-1] == FRAME_LENGTH
    re = re.reshape(-1, FRAME_LENGTH).copy()
    if imag is None:
        im = np.zeros_like(re)
    else:
        im = np.array(imag, dtype=np.int64).reshape(-1, FRAME_LENGTH).copy()
    count = re.shape[0]

    # stage pairs 1-2, 3-4, 5-6, 7-8
    for pair in range(4):
        size = FRAME_LENGTH >> (2 * pair)
        quarter = size // 4
        re_q = re.reshape(count, FRAME_LENGTH // size, 4, quarter)
        im_q = im.reshape(count, FRAME_LENGTH // size, 4, quarter)

        # odd stage
        _butterfly(re_q[:, :, 0:2], im_q[:, :, 0:2], re_q[:, :, 2:4], im_q[:, :, 2:4])

        # minus j on the last quarter
        saved_re = re_q[:, :, 3].copy()
        re_q[:, :, 3] = im_q[:, :, 3]
        im_q[:, :, 3] = sat(-saved_re, 16)

        # even stage
        _butterfly(re_q[:, :, 0::2], im_q[:, :, 0::2], re_q[:, :, 1::2], im_q[:, :, 1::2])

        # twiddles
        for q in range(1, 4):
            e, cos_part, sin_part = _twiddle_arrays(quarter, QUARTER_FACTOR[q], size)
            a_re = re_q[:, :, q].copy()
            a_im = im_q[:, :, q].copy()
            rot_re = sat(rne(a_re * cos_part + a_im * sin_part, 15), 16)
            rot_im = sat(rne(a_im * cos_part - a_re * sin_part, 15), 16)
            re_q[:, :, q] = np.where(e > 0, rot_re, a_re)
            im_q[:, :, q] = np.where(e > 0, rot_im, a_im)

    # stage 9
    re_p = re.reshape(count, FRAME_LENGTH // 2, 2)
    im_p = im.reshape(count, FRAME_LENGTH // 2, 2)
    _butterfly(re_p[:, :, 0], im_p[:, :, 0], re_p[:, :, 1], im_p[:, :, 1])

    if order == "bin":
        re = re[:, BITREV9]
        im = im[:, BITREV9]
    elif order != "position":
        raise ValueError(order)
    return re.reshape(shape), im.reshape(shape)


def spectra(streams):
    """Bins 0 to 255 of the streams of one frame or of a record: (re, im), [..., stream, bin]."""
    re, im = fft512(streams)
    return re[..., :BINS], im[..., :BINS]


# Bin sequencer

class Entries(NamedTuple):
    bins: list      # (bin, entry, first bin of the entry), in bin order
    count: int      # entries below 128
    overflow: bool  # the map had more than 128 entries


def map_from_bins(selected):
    """256-bit map integer with bit k set for every bin k given."""
    value = 0
    for k in selected:
        value |= 1 << k
    return value


def map_words(bin_map):
    """MAP0 to MAP7 of a 256-bit map integer."""
    return [(bin_map >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def entries(bin_map, fold):
    """Selected bins with their entries; bin_map is a 256-bit integer (bit k selects bin k)."""
    result = []
    entry = -1
    total = 0
    for k in range(BINS):
        if not (bin_map >> k) & 1:
            continue
        first = not fold or k == 0 or not (bin_map >> (k - 1)) & 1
        if first:
            entry += 1
            total += 1
        if entry < MAX_ENTRIES:
            result.append((k, entry, first))
    return Entries(result, min(total, MAX_ENTRIES), total > MAX_ENTRIES)


# Cross-spectrum and accumulator

class Update(NamedTuple):
    frame: int
    pass_number: int
    bin: int
    entry: int
    first: bool     # first update of this part in the record
    re: int         # P of the real part
    im: int         # P of the imaginary part, 0 in passes 0 and 1


def products(spectrum_re, spectrum_im, entry_list, xshift, frame=0):
    """Updates of one frame in sequencer order; spectrum arrays are [stream, bin]."""
    updates = []
    for pass_number, (a, b) in enumerate(PASSES):
        for k, entry, first in entry_list.bins:
            a_re = int(spectrum_re[a, k])
            a_im = int(spectrum_im[a, k])
            b_re = int(spectrum_re[b, k])
            b_im = int(spectrum_im[b, k])
            part_re = a_re * b_re + a_im * b_im
            part_im = a_im * b_re - a_re * b_im
            updates.append(Update(frame, pass_number, k, entry, first and frame == 0,
                                  sat(rne(part_re, xshift), 32), sat(rne(part_im, xshift), 32)))
    return updates


class Accumulation(NamedTuple):
    words: list       # per entry, four (high, low) pairs of signed 32-bit sums
    saturated: bool
    updates: list     # every Update, in order


def _add(total, value):
    exact = total + value
    clamped = sat(exact, 32)
    return clamped, clamped != exact


def accumulate(record_re, record_im, entry_list, xshift):
    """Entry sums of a record; record arrays are [frame, stream, bin]."""
    words = [[[0, 0] for _ in range(4)] for _ in range(entry_list.count)]
    saturated = False
    updates = []
    for frame in range(record_re.shape[0]):
        for update in products(record_re[frame], record_im[frame], entry_list, xshift, frame):
            updates.append(update)
            word = words[update.entry]

            # passes 0 and 1 share word 0, the others keep both parts
            if update.pass_number < 2:
                targets = [(0, update.pass_number, update.re)]
            else:
                targets = [(update.pass_number - 1, 0, update.re), (update.pass_number - 1, 1, update.im)]

            for index, half, value in targets:
                if update.first:
                    word[index][half] = value
                else:
                    word[index][half], hit = _add(word[index][half], value)
                    saturated |= hit
    return Accumulation([[tuple(pair) for pair in entry] for entry in words], saturated, updates)


def split_total(total):
    """SUM_*_LO and SUM_*_HI of a 40-bit total, HI sign-extended to 32 bits."""
    high = total >> 32
    return total & 0xFFFFFFFF, high & 0xFFFFFFFF


def pack_word(pair):
    """64-bit register file word of a (high, low) pair."""
    high, low = pair
    return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)


# Solver

class Solution(NamedTuple):
    sums: dict        # A, C, B, D, E, IB, ID, IE
    det: int
    n2: int
    n3: int
    zero: bool
    saturated: bool
    ill: bool
    stale: bool
    e2: int           # None when the record gives no update
    e3: int

    @property
    def accepted(self):
        return not (self.zero or self.saturated or self.ill or self.stale)


def _divide(numerator, det):
    quotient = (abs(numerator) << 17) // det
    return quotient if numerator >= 0 else -quotient


def solve(words, count, cond_m, saturated=False, stale=False):
    """Totals, Cramer's rule and the rejection tests; every flag is evaluated on its own."""
    names = ("A", "C", "B", "IB", "D", "ID", "E", "IE")
    columns = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1)]
    sums = {name: sum(words[entry][i][h] for entry in range(count))
            for name, (i, h) in zip(names, columns)}
    a, b, c, d, e = (sums[name] for name in ("A", "B", "C", "D", "E"))

    det = a * c - b * b
    n2 = d * c - b * e
    n3 = a * e - b * d
    ill = det <= 0 or (det << cond_m) < a * c or abs(n2) >= det or abs(n3) >= det
    zero = count == 0

    if zero or saturated or ill or stale:
        return Solution(sums, det, n2, n3, zero, saturated, ill, stale, None, None)
    return Solution(sums, det, n2, n3, zero, saturated, ill, stale, _divide(n2, det), _divide(n3, det))


def update(coefficient, error, step_k):
    """c_new = sat18(c + rne(e / 2^k))."""
    return sat(coefficient + rne(error, step_k), 18)


# Whole record

class RecordResult(NamedTuple):
    streams: np.ndarray     # [frame, stream, n], windowed
    spectrum_re: np.ndarray  # [frame, stream, bin]
    spectrum_im: np.ndarray
    entries: Entries
    accumulation: Accumulation
    solution: Solution
    c2: int                 # coefficients after the record, if the port takes it
    c3: int

    @property
    def count(self):
        return self.entries.count

    @property
    def overflow(self):
        return self.entries.overflow

    @property
    def sums(self):
        return self.solution.sums

    @property
    def e2(self):
        return self.solution.e2

    @property
    def e3(self):
        return self.solution.e3

    @property
    def updated(self):
        return self.solution.accepted

    @property
    def flags(self):
        s = self.solution
        return {"zero": s.zero, "saturated": s.saturated, "ill": s.ill, "stale": s.stale,
                "overflow": self.overflow, "updated": self.updated}

    def status(self):
        """STATUS bits 23:8 after this record, with a free coefficient port."""
        value = self.count << 16
        for bit, name in enumerate(FLAG_NAMES):
            value |= int(self.flags[name]) << (8 + bit)
        return value


def record(samples, window, bin_map, fold, xshift, cond_m, step_k=4, c2=0, c3=0, stale=False):
    """Everything the block computes for one record of 2,048 14-bit samples."""
    streams = basis(samples, window)
    spectrum_re, spectrum_im = spectra(streams)
    entry_list = entries(bin_map, fold)
    accumulation = accumulate(spectrum_re, spectrum_im, entry_list, xshift)
    solution = solve(accumulation.words, entry_list.count, cond_m, accumulation.saturated, stale)
    if solution.accepted:
        c2 = update(c2, solution.e2, step_k)
        c3 = update(c3, solution.e3, step_k)
    return RecordResult(streams, spectrum_re, spectrum_im, entry_list, accumulation, solution, c2, c3)


# Converter and corrector

def corrector(x, c2, c3):
    """The corrector's output for sample x with coefficients c2, c3."""
    x = np.asarray(x, dtype=np.int64)
    return sat(x - rne(c2 * b2_0(x) + c3 * b3_0(x), 19), 14)


def adc_nonlinearity(x, k2, k3):
    """A converter whose second- and third-order errors the loop drives c2, c3 towards."""
    x = np.asarray(x, dtype=np.int64)
    return sat(x + rne(k2 * b2_0(x) + k3 * b3_0(x), 19), 14)


# Port and register packing

def beats(samples):
    """adc_data of each beat of a record, sample i of the beat in bits 14i+13:14i."""
    words = []
    for start in range(0, len(samples), 8):
        value = 0
        for lane, sample in enumerate(samples[start:start + 8]):
            value |= (int(sample) & 0x3FFF) << (14 * lane)
        words.append(value)
    return words


def window_words(window):
    """WINDOW words, word i = {w[2i+1], w[2i]}."""
    return [(int(window[2 * i + 1]) << 16) | int(window[2 * i]) for i in range(FRAME_LENGTH // 2)]


def coef_data(c2, c3):
    """The 36-bit coefficient port word {c3, c2}."""
    return ((c3 & 0x3FFFF) << 18) | (c2 & 0x3FFFF)
