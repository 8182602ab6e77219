import argparse
import math
import sys
from pathlib import Path

import numpy as np

import cfr_model as model

ROOT = Path(__file__).resolve().parent.parent
WIDTHS = (16, 18, 20)
OCCUPIED = np.r_[1:820, 1229:2048]
WORKLOAD = model.SymbolConfig(clip_level=25600, band_start=1229, band_width=1639, out_shift=-5)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            status = "PASS"
        else:
            self.failed += 1
            status = "FAIL"
        print(f"{status} {name}" + (f": {detail}" if detail else ""))


def complex_of(samples):
    return samples[:, 0].astype(np.float64) + 1j * samples[:, 1].astype(np.float64)


def random_symbol(rng, amplitude=6400):
    bins = np.zeros((model.POINTS, 2), dtype=np.int64)
    bins[OCCUPIED] = rng.choice([-amplitude, amplitude], size=(OCCUPIED.size, 2))
    return bins


def snr_db(reference, measured):
    error = np.mean(np.abs(measured - reference) ** 2)
    return 10.0 * np.log10(np.mean(np.abs(reference) ** 2) / error)


def check_transforms(checks, table, rng):
    # a 16-bit datapath has no guard bits below the store, so its limit is lower
    for width in WIDTHS:
        limit = 54.0 if width == 16 else 60.0
        bins = random_symbol(rng)
        time_data, time_exponent, bin_data, bin_exponent = model.transform_only(bins, width, table)

        expected_time = np.fft.ifft(complex_of(bins)) * model.POINTS
        measured_time = complex_of(time_data[model.POSITION_OF_TIME]) * 2.0 ** time_exponent
        inverse = snr_db(expected_time, measured_time)
        inverse_error = np.abs(measured_time - expected_time).max() / 2.0 ** time_exponent
        checks.expect(inverse >= limit, f"inverse transform W={width}",
                      f"SNR {inverse:.1f} dB (limit {limit:.0f}), max error "
                      f"{inverse_error:.1f} LSB of 2^E")

        expected_bins = np.fft.fft(measured_time)
        measured_bins = complex_of(bin_data) * 2.0 ** bin_exponent
        forward = snr_db(expected_bins, measured_bins)
        forward_error = np.abs(measured_bins - expected_bins).max() / 2.0 ** bin_exponent
        checks.expect(forward >= limit, f"forward transform W={width}",
                      f"SNR {forward:.1f} dB (limit {limit:.0f}), max error "
                      f"{forward_error:.1f} LSB of 2^E")


def check_clipping(checks, table, rng):
    mask = model.band_mask(WORKLOAD.band_start, WORKLOAD.band_width)
    config = model.SymbolConfig(clip_level=20000, band_start=WORKLOAD.band_start,
                                band_width=WORKLOAD.band_width, out_shift=WORKLOAD.out_shift)
    for width in WIDTHS:
        bins = random_symbol(rng)
        result = model.process_symbol(bins, config, width, table)
        before = complex_of(result.signal_before[model.POSITION_OF_TIME])
        after = complex_of(result.signal_after[model.POSITION_OF_TIME])
        papr_before = 10 * np.log10(np.max(np.abs(before) ** 2) / np.mean(np.abs(before) ** 2))
        papr_after = 10 * np.log10(np.max(np.abs(after) ** 2) / np.mean(np.abs(after) ** 2))
        checks.expect(papr_after < papr_before - 1.0, f"clipping lowers PAPR W={width}",
                      f"{papr_before:.2f} -> {papr_after:.2f} dB")

        # out-of-band change is limited to twice the rms of a half-LSB rounding per sample
        change = np.fft.fft(after - before)
        outside = np.sqrt(np.mean(np.abs(change[~mask]) ** 2))
        inside = np.sqrt(np.mean(np.abs(change[mask]) ** 2))
        limit = 2.0 * math.sqrt(model.POINTS / 6.0)
        checks.expect(outside <= limit and inside > 10 * limit, f"band mask W={width}",
                      f"out-of-band change rms {outside:.1f} LSB (limit {limit:.1f}), "
                      f"in-band {inside:.1f} LSB")

    # the band mask does its work: a full band changes the out-of-band bins
    bins = random_symbol(rng)
    full = model.SymbolConfig(clip_level=WORKLOAD.clip_level, band_start=0, band_width=2048,
                              out_shift=WORKLOAD.out_shift)
    result = model.process_symbol(bins, full, 18, table)
    change = np.fft.fft(complex_of(result.signal_after) - complex_of(result.signal_before))
    checks.expect(np.sqrt(np.mean(np.abs(change[~mask]) ** 2)) > 10 * limit,
                  "full band changes out-of-band bins")

    # no clipping leaves the signal exactly unchanged
    none = model.SymbolConfig(clip_level=0xFFFF, band_start=1229, band_width=1639, out_shift=-5)
    result = model.process_symbol(bins, none, 18, table)
    checks.expect(np.array_equal(result.signal_after, result.signal_before),
                  "clip level 0xFFFF leaves x unchanged")


def newton_step(mh):
    index = mh >> 9
    y0 = model.RSQRT[index - 32]
    s16 = (y0 * y0) >> 14
    t = (mh * s16) >> 16
    d = 3 * (1 << 14) - t
    y1 = (y0 * d) >> 15
    return y0, s16, t, d, y1


def unsigned_bits(values):
    return int(np.max(values)).bit_length()


def check_clip_widths(checks):
    # only mh = 2^14 .. 2^16-1 occurs because p_n is in [2^30, 2^32)
    mh = np.arange(1 << 14, 1 << 16, dtype=np.int64)
    y0, s16, t, d, y1 = newton_step(mh)
    minimum = min(int(y0.min()), int(s16.min()), int(t.min()), int(d.min()), int(y1.min()))
    checks.expect(minimum >= 0, "clip intermediates are non-negative", f"minimum {minimum}")

    exact = (1 << 30) / np.sqrt(mh.astype(np.float64) * 65536.0 + 32768.0)
    relative = np.abs(y1 / exact - 1.0).max()
    checks.expect(relative < 2e-4, "reciprocal square root accuracy",
                  f"max relative error of y1 {relative:.2e}")

    product_bits = unsigned_bits(0xFFFF * y1)
    print(f"  RSQRT y0 {int(y0.min())}..{int(y0.max())} ({unsigned_bits(y0)} bits unsigned)")
    print(f"  s16 {int(s16.min())}..{int(s16.max())} ({unsigned_bits(s16)} bits unsigned)")
    print(f"  t {int(t.min())}..{int(t.max())} ({unsigned_bits(t)} bits unsigned)")
    print(f"  d {int(d.min())}..{int(d.max())} ({unsigned_bits(d)} bits unsigned)")
    print(f"  y1 {int(y1.min())}..{int(y1.max())} ({unsigned_bits(y1)} bits unsigned)")
    print(f"  A*y1 up to {int((0xFFFF * y1).max())} ({product_bits} bits unsigned)")
    print("  r16 0..65536 (17 bits unsigned), f = 65536 - r16 (17 bits), x*f 33 bits signed")
    checks.expect(unsigned_bits(y1) <= 16 and unsigned_bits(t) <= 16 and unsigned_bits(d) <= 16,
                  "clip widths fit 16 bits unsigned",
                  f"y1 {unsigned_bits(y1)}, t {unsigned_bits(t)}, d {unsigned_bits(d)}")

    # ratio shift clamp: any nonzero A*y1 is at least y1 min, and below 2^31
    smallest = int(y1.min())
    largest = 0xFFFF * int(y1.max())
    low = -60
    while min(1 << 16, model.rnd(smallest, low + 1)) == 1 << 16:
        low += 1
    high = 0
    while model.rnd(largest, high) != 0:
        high += 1
    clamp_ok = all(min(1 << 16, model.rnd(value, shift)) == 1 << 16
                   for value in (smallest, largest) for shift in range(-60, low + 1))
    clamp_ok = clamp_ok and all(model.rnd(value, shift) == 0
                                for value in (smallest, largest) for shift in range(high, 80))
    print(f"  sh = 14 + E_x + G - z: r16 = 2^16 for sh <= {low} (A > 0), r16 = 0 for "
          f"sh >= {high}, so sh may be clamped to [{low}, {high}]")
    checks.expect(clamp_ok and low > -60, "ratio shift clamp", f"[{low}, {high}]")

    # normalization over every bit length of p
    scales = []
    for length in range(1, 33):
        for power in (1 << (length - 1), (1 << length) - 1):
            if power > 1 << 31:
                continue
            signal = np.array([[int(math.isqrt(power)), 0]], dtype=np.int64)
            real = int(signal[0, 0])
            _, debug = model.clip_excess(signal, 0, 0, 0xFFFF, 0)
            scale = int(debug["scale"][0])
            normal = (real * real) << (2 * scale)
            scales.append(scale)
            if real and not (1 << 30) <= normal < 1 << 32:
                checks.expect(False, "normalization range", f"p={real * real} z={scale}")
                return
    checks.expect(min(scales) == 0 and max(scales) == 15, "normalization shift z is 0..15",
                  f"{min(scales)}..{max(scales)}")


def check_twiddles(checks, table):
    cosine, sine = table
    checks.expect(cosine[0] == 32767, "twiddle k=1 cosine", f"C_1 = {cosine[0]}")
    checks.expect(sine[0] == 101, "twiddle k=1 sine", f"S_1 = {sine[0]}")
    checks.expect(cosine[255] == 23170 and sine[255] == 23170, "twiddle k=256",
                  f"C_256 = {cosine[255]}, S_256 = {sine[255]}")
    angles = 2 * np.pi * np.arange(1, 257) / model.POINTS
    error = max(np.abs(cosine - 32768 * np.cos(angles)).max(),
                np.abs(sine - 32768 * np.sin(angles)).max())
    checks.expect(error <= 1.0, "twiddle table within 1 LSB of 32768 e^(j angle)",
                  f"max error {error:.3f}")

    used = set()
    for length, stride in model.INVERSE_STAGES:
        used.update(model.inverse_twiddle_index(length, stride).tolist())
    for length, _ in model.FORWARD_STAGES:
        used.update(model.forward_twiddle_index(length).tolist())
    quadrants = sorted({index // 512 for index in used})
    upper = sum(1 for index in used if index % 512 > 256)
    print(f"  twiddle indices used: {len(used)} distinct, 0..{max(used)}, quadrants {quadrants}, "
          f"{upper} in the u > 256 branch")
    checks.expect(max(used) <= 1535, "twiddle index range", f"max {max(used)}")


# scalar reference written from the arithmetic rules, to check the vectorized model

def scalar_twiddle(real, imag, index, sigma, table):
    cosine, sine = table
    quadrant, offset = divmod(index, 512)
    if offset == 0:
        out_real, out_imag = real, imag
    else:
        if offset <= 256:
            c, s = int(cosine[offset - 1]), int(sine[offset - 1])
        else:
            c, s = int(sine[512 - offset - 1]), int(cosine[512 - offset - 1])
        out_real = model.rnd(real * c - sigma * imag * s, 15)
        out_imag = model.rnd(imag * c + sigma * real * s, 15)
    for _ in range(quadrant):
        out_real, out_imag = -sigma * out_imag, sigma * out_real
    return out_real, out_imag


def scalar_pass(data, exponent, magnitude, length, stride, sigma, width, table, aligned=None):
    alignment = width - 4 - model.bitlen(magnitude)
    if aligned is None:
        aligned = [(model.rnd(re, -alignment), model.rnd(im, -alignment)) for re, im in data]
    butterfly = [None] * model.POINTS
    radix = 2 if length == 2 else 4
    for base in range(0, model.POINTS, length):
        for m in range(stride):
            positions = [base + m + j * stride for j in range(radix)]
            values = [aligned[position] for position in positions]
            for q, position in enumerate(positions):
                out_real = 0
                out_imag = 0
                for j, (re, im) in enumerate(values):
                    for _ in range((j * q) % radix * (4 // radix)):
                        re, im = -sigma * im, sigma * re
                    out_real += re
                    out_imag += im
                butterfly[position] = (out_real, out_imag)
    written = []
    for position, (re, im) in enumerate(butterfly):
        if sigma > 0:
            index = 0 if length == 2 else ((position // stride) % 4) * (position % stride) * (
                model.POINTS // length)
        elif length == model.POINTS:
            index = 0
        else:
            following = 8 if length == 2 else 4 * length
            index = ((position // length) % 4) * (position % length) * (model.POINTS // following)
        re, im = scalar_twiddle(re, im, index, sigma, table)
        written.append((model.sat16(model.rnd(re, width - 16)),
                        model.sat16(model.rnd(im, width - 16))))
    return butterfly, written, exponent - alignment + width - 16, alignment


def scalar_clip(sample, exponent, config, alignment):
    re, im = sample
    power = re * re + im * im
    if power == 0:
        return 0, 0
    scale = 0
    while power * 4 ** (scale + 1) < 1 << 32:
        scale += 1
    normal = power * 4 ** scale
    y0 = model.rsqrt_entry(normal >> 25)
    s16 = (y0 * y0) >> 14
    t = ((normal >> 16) * s16) >> 16
    y1 = (y0 * (3 * (1 << 14) - t)) >> 15
    shift = 14 + exponent + config.out_shift - scale
    ratio = min(1 << 16, model.rnd(config.clip_level * y1, shift))
    factor = (1 << 16) - ratio
    return model.rnd(re * factor, 16 - alignment), model.rnd(im * factor, 16 - alignment)


def scalar_symbol(bins, config, width, table):
    data = [(int(re), int(im)) for re, im in bins]
    exponent = 0

    def magnitude_of(values):
        return max(max(abs(re), abs(im)) for re, im in values)

    magnitude = magnitude_of(data)
    for length, stride in model.INVERSE_STAGES:
        _, data, exponent, _ = scalar_pass(data, exponent, magnitude, length, stride, +1, width,
                                           table)
        magnitude = magnitude_of(data)
    signal, signal_exponent, signal_magnitude = data, exponent, magnitude
    for _ in range(2):
        data, exponent, magnitude = signal, signal_exponent, signal_magnitude
        for step, (length, stride) in enumerate(model.FORWARD_STAGES):
            aligned = None
            if step == 0:
                alignment = width - 4 - model.bitlen(magnitude)
                aligned = [scalar_clip(sample, signal_exponent, config, alignment)
                           for sample in signal]
            _, data, exponent, _ = scalar_pass(data, exponent, magnitude, length, stride, -1,
                                               width, table, aligned)
            if step == 5:
                data = [value if (position - config.band_start) % model.POINTS
                        < min(config.band_width, model.POINTS) else (0, 0)
                        for position, value in enumerate(data)]
            magnitude = magnitude_of(data)
        for step, (length, stride) in enumerate(model.INVERSE_STAGES):
            butterfly, written, new_exponent, alignment = scalar_pass(
                data, exponent, magnitude, length, stride, +1, width, table)
            if step < 5:
                data, exponent = written, new_exponent
                magnitude = magnitude_of(data)
            else:
                shift = signal_exponent - (exponent - alignment) + 11
                signal = [(model.sat16(x_re - model.rnd(y_re, shift)),
                           model.sat16(x_im - model.rnd(y_im, shift)))
                          for (x_re, x_im), (y_re, y_im) in zip(signal, butterfly)]
                signal_magnitude = magnitude_of(signal)
    shift = -(signal_exponent + config.out_shift)
    samples = []
    for time in range(model.POINTS):
        re, im = signal[int(model.POSITION_OF_TIME[time])]
        samples.append((model.sat16(model.rnd(re, shift)), model.sat16(model.rnd(im, shift))))
    return np.array(samples, dtype=np.int64)


def check_scalar_reference(checks, table, rng):
    cases = [
        ("workload", random_symbol(rng), WORKLOAD, 18),
        ("heavy clip W=16", random_symbol(rng),
         model.SymbolConfig(clip_level=8000, band_start=1948, band_width=200, out_shift=-5), 16),
        ("full scale W=20", rng.choice([32767, -32768], size=(model.POINTS, 2)),
         model.SymbolConfig(clip_level=20000, band_start=0, band_width=2048, out_shift=-8), 20),
    ]
    for name, bins, config, width in cases:
        vector = model.process_symbol(bins, config, width, table).samples
        scalar = scalar_symbol(bins, config, width, table)
        mismatches = int(np.count_nonzero(np.any(vector != scalar, axis=1)))
        checks.expect(mismatches == 0, f"scalar reference equals vectorized model, {name}",
                      f"{mismatches} samples differ")


def check_ranges(checks, table, rng):
    # butterfly and multiplier results must stay inside BUTTERFLY_WIDTH bits signed
    symbols = [random_symbol(rng), rng.choice([32767, -32768], size=(model.POINTS, 2)),
               np.full((model.POINTS, 2), -32768, dtype=np.int64)]
    configs = [WORKLOAD, model.SymbolConfig(clip_level=0, band_start=0, band_width=2048,
                                            out_shift=-8)]
    for width in WIDTHS:
        butterfly_peak = 0
        multiplier_peak = 0
        subtract_shifts = []
        for bins in symbols:
            for config in configs:
                result = model.process_symbol(bins, config, width, table, trace=True)
                for record in result.passes[1:]:
                    butterfly_peak = max(butterfly_peak, record.butterfly_peak)
                    multiplier_peak = max(multiplier_peak, record.multiplier_peak)
                    if record.subtract_shift is not None:
                        subtract_shifts.append(record.subtract_shift)
        checks.expect(butterfly_peak <= 1 << (width - 2) and multiplier_peak < 1 << (width - 1),
                      f"datapath range W={width}",
                      f"butterfly peak {butterfly_peak} (2^{width - 2} = {1 << (width - 2)}), "
                      f"multiplier peak {multiplier_peak}, subtract shifts "
                      f"{min(subtract_shifts)}..{max(subtract_shifts)}")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return np.where(values >= 0x8000, values - 0x10000, values)


def read_case(folder):
    meta = read_hex(folder / "meta.hex")
    symbols, antennas, width = meta[0], meta[1], meta[9]
    shift = meta[5] - 64 if meta[5] >= 32 else meta[5]
    config = model.SymbolConfig(clip_level=meta[2], band_start=meta[3], band_width=meta[4],
                                out_shift=shift)
    beats = np.array(read_hex(folder / "beats.hex"), dtype=np.uint64)
    halves = np.stack((beats & np.uint64(0xFFFFFFFF), beats >> np.uint64(32)), axis=1)
    words = halves.reshape(-1).astype(np.int64)
    bins = np.stack((signed16(words >> 16), signed16(words)), axis=1)
    symbol_bins = [bins[number * model.POINTS:(number + 1) * model.POINTS]
                   for number in range(symbols * antennas)]
    return config, width, symbol_bins


def check_committed_cases(checks, table):
    # the committed vectors must match this model and the package width
    package_width = model.butterfly_width_from_package(ROOT / "rtl" / "cfr_pkg.sv")
    folders = sorted(path for path in (ROOT / "tests" / "cases").glob("*") if path.is_dir())
    checks.expect(len(folders) > 0, "committed cases exist", f"{len(folders)} cases")
    for folder in folders:
        config, width, symbol_bins = read_case(folder)
        expected = np.array(read_hex(folder / "samples.hex"), dtype=np.int64)
        mismatches = 0
        for number, bins in enumerate(symbol_bins):
            samples = model.process_symbol(bins, config, width, table).samples
            reference = expected[number * model.POINTS:(number + 1) * model.POINTS]
            mismatches += int(np.count_nonzero(model.pack_samples(samples) != reference))
        twiddles = read_hex(folder / "twiddle.hex") == model.twiddle_words(table)
        width_ok = width == package_width or folder.name.startswith("width_")
        checks.expect(mismatches == 0 and twiddles and width_ok, f"case {folder.name}",
                      f"W={width}, {len(symbol_bins)} symbols, {mismatches} samples differ"
                      + ("" if twiddles else ", twiddle table differs")
                      + ("" if width_ok else f", package width is {package_width}"))


# the Newton step sums y0 * 2^15 and one row y0 * 2^j for each bit j of the correction 2^14 - t; a row
# that loses one bit lowers y1 by one wherever the low 15 bits of the sum are small
def clip_with_lost_bit(odd, estimate_bit, correction_bit):
    def clip(signal, signal_exponent, out_shift, clip_level, alignment):
        power = signal[:, 0] * signal[:, 0] + signal[:, 1] * signal[:, 1]
        zero = power == 0
        scale = np.where(zero, 0, (32 - model.bitlen_array(power)) // 2)
        normal = np.where(zero, 1 << 30, power << (2 * scale))
        y0 = model.RSQRT[(normal >> 25) - 32]
        t = ((normal >> 16) * ((y0 * y0) >> 14)) >> 16
        correction = (1 << 14) - t
        lost = (y0 >> estimate_bit) & (correction >> correction_bit) & 1
        lost = np.where((np.arange(model.POINTS) % 2 == odd) & ~zero, lost, 0)
        y1 = ((y0 << 15) + y0 * correction - (lost << (estimate_bit + correction_bit))) >> 15
        shift = 14 + signal_exponent + out_shift - scale
        ratio = model.rnd_array(clip_level * y1, np.clip(shift, -17, 40))
        ratio = np.where(zero, 1 << 16, np.minimum(ratio, 1 << 16))
        return model.rnd_array(signal * ((1 << 16) - ratio)[:, None], 16 - alignment), None
    return clip


def check_light_clip(checks, table, name):
    # each symbol of the case must show bit 4 of y0 lost from the row of correction bit 6, at the even
    # positions alone and at the odd positions alone, which the clip unit takes on separate paths
    config, width, symbol_bins = read_case(ROOT / "tests" / "cases" / name)
    exact = model.clip_excess
    for odd in (0, 1):
        shown = 0
        for bins in symbol_bins:
            good = model.process_symbol(bins, config, width, table).samples
            model.clip_excess = clip_with_lost_bit(odd, 4, 6)
            try:
                lost = model.process_symbol(bins, config, width, table).samples
            finally:
                model.clip_excess = exact
            shown += int(np.any(good != lost))
        positions = "odd" if odd else "even"
        checks.expect(shown == len(symbol_bins), f"{name} shows a lost Newton step bit at {positions} positions",
                      f"{shown} of {len(symbol_bins)} symbols")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break-twiddle-sign", action="store_true",
                        help="negate the sine column of the twiddle table to show the checks fail")
    parser.add_argument("--light-case", default="clip_light",
                        help="case that must show a lost bit of the clip unit's Newton step")
    arguments = parser.parse_args()

    table = model.twiddle_table()
    if arguments.break_twiddle_sign:
        table = (table[0], -table[1])
    rng = np.random.default_rng(2048)
    checks = Checks()

    check_twiddles(checks, table)
    check_transforms(checks, table, rng)
    check_clipping(checks, table, rng)
    check_clip_widths(checks)
    check_ranges(checks, table, rng)
    check_scalar_reference(checks, table, rng)
    check_committed_cases(checks, table)
    check_light_clip(checks, table, arguments.light_case)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
