from dataclasses import dataclass

import numpy as np

from .timing import RS_CELL, RS_EVEN, RS_NONE, RS_ODD

USED_SUBCARRIERS = 1200
RESOURCE_BLOCKS = 100
SUBCARRIERS_PER_BLOCK = 12
READOUT_WORDS = 601
LOWER_BAND_FIRST_BIN = 1448
UPPER_BAND_LAST_BIN = 600
INTERPOLATION = (117, 96, 75, 53, 32, 11, 11, 32, 53, 75, 96, 117)


@dataclass(frozen=True)
class SymbolHeader:
    stream: int
    carrier: int
    subframe: int
    symbol: int
    exponent: int
    mbsfn: bool
    extended: bool
    frame: int
    fallback: bool

    def word(self):
        return (self.stream
                | self.carrier << 3
                | self.subframe << 4
                | self.symbol << 8
                | self.exponent << 12
                | int(self.mbsfn) << 17
                | int(self.extended) << 18
                | (self.frame & 15) << 19
                | int(self.fallback) << 23)


def readout_order():
    return list(range(724, 1024)) + list(range(0, 301))


def used_index(bin_index):
    if bin_index >= LOWER_BAND_FIRST_BIN:
        return bin_index - LOWER_BAND_FIRST_BIN
    if 1 <= bin_index <= UPPER_BAND_LAST_BIN:
        return bin_index + 599
    return None


def is_reference(u, kind, vshift):
    if kind == RS_CELL:
        return u % 3 == vshift % 3
    if kind == RS_EVEN:
        return u % 2 == 0
    if kind == RS_ODD:
        return u % 2 == 1
    if kind == RS_NONE:
        return False
    raise ValueError(f"unknown reference-signal kind {kind}")


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def sample_word(real, imag):
    return (int(real) & 0xFFFF) | (int(imag) & 0xFFFF) << 16


def block_weights(words):
    if len(words) != RESOURCE_BLOCKS // 2:
        raise ValueError("a weight set has 50 words")
    weights = []
    for word in words:
        for half in (word & 0xFFFFFFFF, word >> 32):
            weights.append((to_signed16(half), to_signed16(half >> 16)))
    return weights


def interpolate(weights, u):
    block = u // SUBCARRIERS_PER_BLOCK
    position = u % SUBCARRIERS_PER_BLOCK
    if position < 6:
        neighbour = max(block - 1, 0)
    else:
        neighbour = min(block + 1, RESOURCE_BLOCKS - 1)
    coefficient = INTERPOLATION[position]

    own_real, own_imag = weights[block]
    next_real, next_imag = weights[neighbour]
    real = own_real + (((next_real - own_real) * coefficient + 128) >> 8)
    imag = own_imag + (((next_imag - own_imag) * coefficient + 128) >> 8)
    return real, imag


def equalize(real, imag, weight_real, weight_imag):
    out_real = (real * weight_real - imag * weight_imag + 2048) >> 12
    out_imag = (real * weight_imag + imag * weight_real + 2048) >> 12
    return saturate16(out_real), saturate16(out_imag)


def pack(samples, header):
    words = [header]
    for index in range(0, len(samples), 2):
        low = samples[index]
        high = samples[index + 1] if index + 1 < len(samples) else 0
        words.append(low | high << 32)
    return words


def symbol_outputs(spectrum_words, weight_words, kind, vshift, header):
    weights = block_weights(weight_words)
    reference = []
    data = []
    for k in readout_order():
        row = spectrum_words[k]
        for bin_index, real, imag in ((2 * k, row[0], row[1]), (2 * k + 1, row[2], row[3])):
            u = used_index(bin_index)
            if u is None:
                continue
            real = int(real)
            imag = int(imag)
            if is_reference(u, kind, vshift):
                reference.append(sample_word(real, imag))
            else:
                weight_real, weight_imag = interpolate(weights, u)
                data.append(sample_word(*equalize(real, imag, weight_real, weight_imag)))
    return pack(reference, header), pack(data, header)
