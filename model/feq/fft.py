import math
from dataclasses import dataclass, field

import numpy as np

SIZE = 2048
WORDS = 1024
TABLE_ENTRIES = 257
DIGITS = 5
RADIX4_STRIDES = (256, 64, 16, 4, 1)
RADIX2_LIMITS = (11585, 23170)
RADIX4_LIMIT = 5791
COMPONENT_MIN = -32768
COMPONENT_MAX = 32767


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


@dataclass
class TwiddleTable:
    cosine: np.ndarray
    sine: np.ndarray


def twiddle_table():
    cosine = np.zeros(TABLE_ENTRIES, dtype=np.int64)
    sine = np.zeros(TABLE_ENTRIES, dtype=np.int64)
    for m in range(TABLE_ENTRIES):
        angle = 2 * math.pi * m / SIZE
        cosine[m] = min(COMPONENT_MAX, round_half_away(32768 * math.cos(angle)))
        sine[m] = round_half_away(32768 * math.sin(angle))
    return TwiddleTable(cosine, sine)


def twiddle(table, exponent):
    exponent = np.asarray(exponent, dtype=np.int64)
    quadrant = exponent >> 9
    offset = exponent & 511

    # second octant from the first by symmetry
    low = offset <= 256
    mirror = np.where(low, offset, 512 - offset)
    base_cos = np.where(low, table.cosine[mirror], table.sine[mirror])
    base_sin = np.where(low, table.sine[mirror], table.cosine[mirror])

    cos_by_quadrant = np.stack([base_cos, -base_sin, -base_cos, base_sin])
    sin_by_quadrant = np.stack([base_sin, base_cos, -base_sin, -base_cos])
    pick = np.arange(exponent.size)
    c = cos_by_quadrant[quadrant.ravel(), pick].reshape(exponent.shape)
    s = sin_by_quadrant[quadrant.ravel(), pick].reshape(exponent.shape)
    return c, s


def cmul(real, imag, c, s):
    product_real = (real * c + imag * s + (1 << 14)) >> 15
    product_imag = (imag * c - real * s + (1 << 14)) >> 15
    return product_real, product_imag


def digit_reverse(p, digits=DIGITS):
    k = 0
    for _ in range(digits):
        k = (k << 2) | (p & 3)
        p >>= 2
    return k


def bank_of(p):
    total = 0
    while p:
        total += p & 3
        p >>= 2
    return total % 4


def row_of(p):
    return p >> 2


def radix2_shift(peak):
    if peak <= RADIX2_LIMITS[0]:
        return 0
    if peak <= RADIX2_LIMITS[1]:
        return 1
    return 2


def radix4_shift(peak):
    for shift in range(4):
        if peak <= RADIX4_LIMIT << shift:
            return shift
    raise OverflowError(f"pass peak {peak} beyond the radix-4 shift range")


def window_peak(samples):
    return int(np.max(np.abs(samples.astype(np.int64))))


def words_peak(words):
    return int(np.max(np.abs(words)))


def check_range(words, stage):
    if words.min() < COMPONENT_MIN or words.max() > COMPONENT_MAX:
        raise OverflowError(f"{stage} result leaves 16 bits")


@dataclass
class FftResult:
    words: np.ndarray
    shifts: list
    exponent: int
    passes: list = field(default_factory=list)

    def spectrum(self):
        bins = np.zeros(SIZE, dtype=np.complex128)
        for p in range(WORDS):
            k = digit_reverse(p)
            bins[2 * k] = complex(self.words[p, 0], self.words[p, 1])
            bins[2 * k + 1] = complex(self.words[p, 2], self.words[p, 3])
        return bins

    # rows of X[2k] I, Q and X[2k+1] I, Q in natural k order
    def natural_words(self):
        order = np.array([digit_reverse(k) for k in range(WORDS)])
        return self.words[order]


def radix2_pass(samples, table, shift):
    real = samples[:, 0].astype(np.int64) >> shift
    imag = samples[:, 1].astype(np.int64) >> shift
    n = np.arange(WORDS)
    c, s = twiddle(table, n)

    words = np.zeros((WORDS, 4), dtype=np.int64)
    words[:, 0] = real[:WORDS] + real[WORDS:]
    words[:, 1] = imag[:WORDS] + imag[WORDS:]
    words[:, 2], words[:, 3] = cmul(real[:WORDS] - real[WORDS:], imag[:WORDS] - imag[WORDS:], c, s)
    check_range(words, "radix-2 pass")
    return words


def radix4_sets(stride):
    group = np.arange(WORDS // (4 * stride)) * 4 * stride
    offset = np.arange(stride)
    base = (group[:, None] + offset[None, :]).ravel()
    exponent = np.tile(offset * (512 // stride), group.size)
    return base, exponent


def radix4_pass(words, table, stride, shift):
    base, exponent = radix4_sets(stride)
    result = np.empty_like(words)
    shifted = words >> shift
    c1, s1 = twiddle(table, exponent)
    c2, s2 = twiddle(table, 2 * exponent)
    c3, s3 = twiddle(table, 3 * exponent)

    # a half in columns 0 and 1, b half in columns 2 and 3, same twiddles
    for column in (0, 2):
        re = [shifted[base + k * stride, column] for k in range(4)]
        im = [shifted[base + k * stride, column + 1] for k in range(4)]

        result[base, column] = re[0] + re[1] + re[2] + re[3]
        result[base, column + 1] = im[0] + im[1] + im[2] + im[3]

        real = re[0] + im[1] - re[2] - im[3]
        imag = im[0] - re[1] - im[2] + re[3]
        out = cmul(real, imag, c1, s1)
        result[base + stride, column], result[base + stride, column + 1] = out

        real = re[0] - re[1] + re[2] - re[3]
        imag = im[0] - im[1] + im[2] - im[3]
        out = cmul(real, imag, c2, s2)
        result[base + 2 * stride, column], result[base + 2 * stride, column + 1] = out

        real = re[0] - im[1] - re[2] + im[3]
        imag = im[0] + re[1] - im[2] - re[3]
        out = cmul(real, imag, c3, s3)
        result[base + 3 * stride, column], result[base + 3 * stride, column + 1] = out

    check_range(result, f"radix-4 pass of stride {stride}")
    return result


def fft(samples, table=None, peak=None):
    if table is None:
        table = twiddle_table()
    samples = np.asarray(samples, dtype=np.int64)
    if peak is None:
        peak = window_peak(samples)

    shift = radix2_shift(peak)
    shifts = [shift]
    words = radix2_pass(samples, table, shift)
    passes = [words]

    for stride in RADIX4_STRIDES:
        shift = radix4_shift(words_peak(words))
        shifts.append(shift)
        words = radix4_pass(words, table, stride, shift)
        passes.append(words)

    return FftResult(words, shifts, sum(shifts), passes)
