import argparse
import filecmp
import math
import pathlib
import sys
import tempfile

import numpy as np

from feq import equalizer, fft, timing
from gen_cases import GENERATED, REPOSITORY, generate, make_payloads

BROKEN_ENTRY = 37


def check_twiddle_table(table):
    for m in range(fft.TABLE_ENTRIES):
        angle = 2 * math.pi * m / fft.SIZE
        for value, exact in ((table.cosine[m], 32768 * math.cos(angle)), (table.sine[m], 32768 * math.sin(angle))):
            # a value within 1e-6 of a tie could round either way on another machine
            if abs(abs(exact) % 1 - 0.5) < 1e-6:
                return f"entry {m} lies on a rounding tie"
            if abs(value - exact) > 0.5 and not (value == 32767 and exact > 32767):
                return f"entry {m} is {value}, expected {exact:.3f}"

    n = np.arange(fft.SIZE)
    c, s = fft.twiddle(table, n)
    direct_c = np.clip(np.floor(np.abs(32768 * np.cos(2 * np.pi * n / fft.SIZE)) + 0.5)
                       * np.sign(np.cos(2 * np.pi * n / fft.SIZE)), -32767, 32767)
    direct_s = np.clip(np.floor(np.abs(32768 * np.sin(2 * np.pi * n / fft.SIZE)) + 0.5)
                       * np.sign(np.sin(2 * np.pi * n / fft.SIZE)), -32767, 32767)
    wrong = np.flatnonzero((c != direct_c) | (s != direct_s))
    if wrong.size:
        return f"octant lookup differs from the direct value at n = {wrong[:4].tolist()}"
    return None


def check_rotation_range(table):
    # the largest radix-2 difference (23,170) exceeds the radix-4 one (4 x 5,791)
    limit = 2 * fft.RADIX2_LIMITS[0]
    c, s = fft.twiddle(table, np.arange(fft.SIZE))
    for real_sign in (1, -1):
        for imag_sign in (1, -1):
            real, imag = fft.cmul(real_sign * limit, imag_sign * limit, c, s)
            for part in (real, imag):
                if part.min() < fft.COMPONENT_MIN or part.max() > fft.COMPONENT_MAX:
                    return f"corner ({real_sign * limit}, {imag_sign * limit}) leaves 16 bits"
    return None


def check_bank_mapping():
    places = {(fft.bank_of(p), fft.row_of(p)) for p in range(fft.WORDS)}
    if len(places) != fft.WORDS:
        return "two words share a bank row"

    for row in range(fft.WORDS // 4):
        if sorted(fft.bank_of(4 * row + d) for d in range(4)) != [0, 1, 2, 3]:
            return f"radix-2 writes of row {row} share a bank"
        if {fft.row_of(4 * row + d) for d in range(4)} != {row}:
            return f"radix-2 writes of row {row} leave the row"

    for stride in fft.RADIX4_STRIDES:
        bases, _ = fft.radix4_sets(stride)
        for base in bases:
            banks = sorted(fft.bank_of(int(base) + k * stride) for k in range(4))
            if banks != [0, 1, 2, 3]:
                return f"index set {base} of stride {stride} shares a bank"

    for p in range(fft.WORDS):
        if fft.digit_reverse(fft.digit_reverse(p)) != p:
            return f"digit reversal of {p} is not an involution"
    return None


def expected_error_energy(result, reference):
    # rounding and truncation noise of every pass carried to the output; truncation bias adds coherently
    later_gain = [math.prod(4 / 4 ** shift for shift in result.shifts[position + 1:])
                  for position in range(len(result.shifts))]
    noise = 0.0
    bias = 0.0
    for position, shift in enumerate(result.shifts):
        butterfly_gain = 2 if position == 0 else 4
        rotated = 1024 if position == 0 else 1536
        truncation = 2 * (1 - 4.0 ** -shift) / 12 * fft.SIZE * butterfly_gain
        noise += (truncation + rotated * 2 / 12) * later_gain[position]
        bias += math.sqrt(2 * ((1 - 2.0 ** -shift) / 2) ** 2 * fft.SIZE * butterfly_gain * later_gain[position])
    signal = np.sum(np.abs(reference) ** 2) / 4.0 ** result.exponent
    twiddle_error = signal * 6 * 2.0 ** -30
    return noise + bias ** 2 + twiddle_error


def check_fft_against_numpy(table):
    random = np.random.default_rng(11)
    inputs = list(make_payloads())
    for level in (32768, 12000, 3000, 300, 3):
        inputs.append(random.integers(-level, level, (fft.SIZE, 2)))

    worst = 0.0
    for index, samples in enumerate(inputs):
        result = fft.fft(samples, table)
        reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1])
        error = np.sum(np.abs(result.spectrum() - reference / 2.0 ** result.exponent) ** 2)
        ratio = error / expected_error_energy(result, reference)
        worst = max(worst, ratio)
        if ratio > 1.5:
            return f"input {index} has {ratio:.2f} times the expected error energy"
    print(f"  worst error energy {worst:.2f} of the expected")
    return None


def check_window_totals():
    for grid_kind in ((False, False), (True, False), (True, True)):
        grid = timing.subframe_grid(*grid_kind)
        _, _, start, prefix = grid[-1]
        if start + prefix + timing.WINDOW_SAMPLES != timing.SUBFRAME_SAMPLES:
            return f"grid {grid_kind} ends at {start + prefix + timing.WINDOW_SAMPLES}"
        for earlier, later in zip(grid, grid[1:]):
            end = earlier[2] + earlier[3] + timing.WINDOW_SAMPLES
            if later[2] < end or (later[2] != end and not later[1]):
                return f"grid {grid_kind} symbol {later[0]} starts at {later[2]}"

    for mbsfn_map in range(1 << timing.SUBFRAMES):
        for mbsfn_two in (False, True):
            for advance in (0, timing.MAX_ADVANCE):
                config = timing.CarrierConfig(mbsfn_map, mbsfn_two, advance, 0)
                windows = timing.frame_windows(config)
                mbsfn_count = bin(mbsfn_map).count("1")
                if len(windows) != 14 * (10 - mbsfn_count) + 12 * mbsfn_count:
                    return f"map {mbsfn_map:#05x} gives {len(windows)} windows"
                for window, following in zip(windows, windows[1:] + windows[:1]):
                    subframe_start = window.subframe * timing.SUBFRAME_SAMPLES
                    subframe_end = subframe_start + timing.SUBFRAME_SAMPLES
                    if window.first_sample < subframe_start or window.end > subframe_end:
                        return f"map {mbsfn_map:#05x} window {window} leaves its subframe"
                    gap = (following.first_sample - window.end) % timing.FRAME_SAMPLES
                    if window.deadline != gap + 1024 or not 1168 <= window.deadline < 4096:
                        return f"map {mbsfn_map:#05x} window {window} has a wrong deadline"
    return None


def check_equalizer(table):
    samples = make_payloads()[0]
    spectrum = fft.fft(samples, table).natural_words()
    unity = [0x1000_0000_1000] * 50
    if len(equalizer.readout_order()) != equalizer.READOUT_WORDS:
        return "readout does not take 601 words"

    raw = []
    for k in equalizer.readout_order():
        for bin_index, real, imag in ((2 * k, *spectrum[k][:2]), (2 * k + 1, *spectrum[k][2:])):
            if equalizer.used_index(bin_index) is not None:
                raw.append(equalizer.sample_word(real, imag))
    if len(raw) != equalizer.USED_SUBCARRIERS:
        return f"readout gives {len(raw)} used subcarriers"

    counts = {
        timing.RS_NONE: (1, 601),
        timing.RS_CELL: (201, 401),
        timing.RS_EVEN: (301, 301),
        timing.RS_ODD: (301, 301),
    }
    for kind, (rs_count, eq_count) in counts.items():
        for vshift in range(6):
            rs_words, eq_words = equalizer.symbol_outputs(spectrum, unity, kind, vshift, 0)
            if (len(rs_words), len(eq_words)) != (rs_count, eq_count):
                return f"kind {kind} gives {len(rs_words)} and {len(eq_words)} words"
            merged = [0] * equalizer.USED_SUBCARRIERS
            rs_samples = unpack(rs_words)
            eq_samples = unpack(eq_words)
            for u in range(equalizer.USED_SUBCARRIERS):
                source = rs_samples if equalizer.is_reference(u, kind, vshift) else eq_samples
                merged[u] = source.pop(0)
            if merged != raw:
                return f"unity weights change the data of kind {kind} vshift {vshift}"
    return None


def check_vectors_current():
    committed = REPOSITORY / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh)
        names = sorted({path.name for pattern in GENERATED for path in fresh.glob(pattern)})
        old_names = sorted({path.name for pattern in GENERATED for path in committed.glob(pattern)})
        if names != old_names:
            return "tests/cases holds a different set of files"
        _, mismatch, errors = filecmp.cmpfiles(committed, fresh, names, shallow=False)
        if mismatch or errors:
            return f"tests/cases differs from the model in {(mismatch + errors)[:3]}"
    return None


def unpack(words):
    samples = []
    for word in words[1:]:
        samples.append(word & 0xFFFFFFFF)
        samples.append(word >> 32)
    return samples


def main():
    parser = argparse.ArgumentParser(description="self-check of the reference model")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help=f"flip the sign of twiddle sine entry {BROKEN_ENTRY} to show that the checks fail")
    arguments = parser.parse_args()

    table = fft.twiddle_table()
    if arguments.broken:
        table.sine[BROKEN_ENTRY] = -table.sine[BROKEN_ENTRY]

    checks = (
        ("twiddle table", lambda: check_twiddle_table(table)),
        ("rotation range", lambda: check_rotation_range(table)),
        ("bank mapping", check_bank_mapping),
        ("fft against numpy", lambda: check_fft_against_numpy(table)),
        ("window totals", check_window_totals),
        ("equalizer split", lambda: check_equalizer(table)),
        ("vectors current", check_vectors_current),
    )
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            problem = check()
        except Exception as error:
            problem = f"{type(error).__name__}: {error}"
        if problem is None:
            print(f"PASS {name}")
            passed += 1
        else:
            print(f"FAIL {name}: {problem}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
