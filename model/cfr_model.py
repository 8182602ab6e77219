import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

POINTS = 2048
LOG2_POINTS = 11
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
TWIDDLE_WORDS = 256

INVERSE_STAGES = ((2048, 512), (512, 128), (128, 32), (32, 8), (8, 2), (2, 1))
FORWARD_STAGES = ((2, 1), (8, 2), (32, 8), (128, 32), (512, 128), (2048, 512))


def butterfly_width_from_package(package_path):
    text = Path(package_path).read_text()
    found = re.search(r"localparam\s+int\s+BUTTERFLY_WIDTH\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"no BUTTERFLY_WIDTH in {package_path}")
    width = int(found.group(1))
    if not 16 <= width <= 20:
        raise ValueError(f"BUTTERFLY_WIDTH {width} outside 16..20")
    return width


@dataclass
class SymbolConfig:
    clip_level: int = 0xFFFF
    band_start: int = 0
    band_width: int = 2048
    out_shift: int = 0


@dataclass
class PassRecord:
    number: int
    data: np.ndarray
    exponent: int
    magnitude: int
    alignment: int = None
    subtract_shift: int = None
    butterfly_peak: int = 0
    multiplier_peak: int = 0
    clip: dict = None


@dataclass
class SymbolResult:
    samples: np.ndarray
    signal_before: np.ndarray
    signal_after: np.ndarray
    signal_exponent: int
    passes: list = field(default_factory=list)
    output_saturated: int = 0
    subtract_saturated: int = 0


# exact integer helpers

def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat16(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def bitlen(value):
    return int(value).bit_length()


def rnd_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    right = np.maximum(shift, 1)
    rounded = (values + (np.int64(1) << (right - 1))) >> right
    shifted = values << np.maximum(-shift, 0)
    return np.where(shift > 0, rounded, shifted)


def sat16_array(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def bitlen_array(values):
    # exact for values below 2^53
    return np.frexp(np.asarray(values, dtype=np.float64))[1].astype(np.int64)


def max_magnitude(samples):
    return int(np.abs(samples).max())


# tables

def twiddle_table():
    cosine = []
    sine = []
    for k in range(1, TWIDDLE_WORDS + 1):
        angle = 2.0 * math.pi * k / POINTS
        cosine.append(min(32767, math.floor(32768.0 * math.cos(angle) + 0.5)))
        sine.append(min(32767, math.floor(32768.0 * math.sin(angle) + 0.5)))
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


def twiddle_words(table):
    cosine, sine = table
    return [(int(c) & 0xFFFF) << 16 | (int(s) & 0xFFFF) for c, s in zip(cosine, sine)]


def rsqrt_entry(index):
    # 2^18 / sqrt(2 index + 1) rounded half up, in integers
    return (math.isqrt((1 << 38) // (2 * index + 1)) + 1) // 2


RSQRT = np.array([rsqrt_entry(index) for index in range(32, 128)], dtype=np.int64)


# addressing

def butterfly_groups(length, stride):
    if length == 2:
        first = np.arange(0, POINTS, 2)
        return [first, first + 1]
    blocks = np.arange(0, POINTS, length)[:, None]
    offsets = np.arange(stride)[None, :]
    first = (blocks + offsets).ravel()
    return [first + j * stride for j in range(4)]


def inverse_twiddle_index(length, stride):
    position = np.arange(POINTS)
    if length == 2:
        return np.zeros(POINTS, dtype=np.int64)
    m = position % stride
    q = (position // stride) % 4
    return q * m * (POINTS // length)


def forward_twiddle_index(length):
    position = np.arange(POINTS)
    if length == POINTS:
        return np.zeros(POINTS, dtype=np.int64)
    next_length = 8 if length == 2 else 4 * length
    m = position % length
    q = (position // length) % 4
    return q * m * (POINTS // next_length)


def position_of_time():
    time = np.arange(POINTS)
    return (((time >> 0) & 3) << 9 | ((time >> 2) & 3) << 7 | ((time >> 4) & 3) << 5
            | ((time >> 6) & 3) << 3 | ((time >> 8) & 3) << 1 | ((time >> 10) & 1))


POSITION_OF_TIME = position_of_time()


def band_mask(band_start, band_width):
    width = min(band_width, POINTS)
    bins = np.arange(POINTS)
    return ((bins - band_start) % POINTS) < width


# pass arithmetic

def butterfly(inputs, groups, sigma):
    outputs = np.empty_like(inputs)
    if len(groups) == 2:
        a0 = inputs[groups[0]]
        a1 = inputs[groups[1]]
        outputs[groups[0]] = a0 + a1
        outputs[groups[1]] = a0 - a1
        return outputs

    def sj(value):
        return np.stack((-sigma * value[:, 1], sigma * value[:, 0]), axis=1)

    a0, a1, a2, a3 = (inputs[group] for group in groups)
    outputs[groups[0]] = a0 + a1 + a2 + a3
    outputs[groups[1]] = a0 + sj(a1) - a2 - sj(a3)
    outputs[groups[2]] = a0 - a1 + a2 - a3
    outputs[groups[3]] = a0 - sj(a1) - a2 + sj(a3)
    return outputs


def twiddle_multiply(values, index, sigma, table):
    cosine, sine = table
    quadrant = index // 512
    offset = index % 512
    entry = np.where(offset <= 256, offset, 512 - offset)
    address = np.maximum(entry, 1) - 1
    c = np.where(offset <= 256, cosine[address], sine[address])
    s = np.where(offset <= 256, sine[address], cosine[address])

    real = values[:, 0]
    imag = values[:, 1]
    product_real = rnd_array(real * c - sigma * imag * s, 15)
    product_imag = rnd_array(imag * c + sigma * real * s, 15)
    product_real = np.where(offset == 0, real, product_real)
    product_imag = np.where(offset == 0, imag, product_imag)

    # rotate by (j sigma)^quadrant
    rotated_real = product_real.copy()
    rotated_imag = product_imag.copy()
    one = quadrant == 1
    two = quadrant == 2
    three = quadrant == 3
    rotated_real[one] = -sigma * product_imag[one]
    rotated_imag[one] = sigma * product_real[one]
    rotated_real[two] = -product_real[two]
    rotated_imag[two] = -product_imag[two]
    rotated_real[three] = sigma * product_imag[three]
    rotated_imag[three] = -sigma * product_real[three]
    return np.stack((rotated_real, rotated_imag), axis=1)


def alignment_of(magnitude, width):
    return width - 4 - bitlen(magnitude)


def run_pass(source, exponent, magnitude, stage, sigma, width, table, aligned=None):
    length, stride = stage
    alignment = alignment_of(magnitude, width)
    if aligned is None:
        aligned = rnd_array(source, -alignment)
    groups = butterfly_groups(length, stride)
    butterfly_out = butterfly(aligned, groups, sigma)
    if sigma > 0:
        index = inverse_twiddle_index(length, stride)
    else:
        index = forward_twiddle_index(length)
    product = twiddle_multiply(butterfly_out, index, sigma, table)
    written = sat16_array(rnd_array(product, width - 16))
    return {
        "alignment": alignment,
        "butterfly": butterfly_out,
        "product": product,
        "written": written,
        "exponent": exponent - alignment + width - 16,
    }


def clip_excess(signal, signal_exponent, out_shift, clip_level, alignment):
    real = signal[:, 0]
    imag = signal[:, 1]
    power = real * real + imag * imag
    zero = power == 0

    length = bitlen_array(power)
    scale = np.where(zero, 0, (32 - length) // 2)
    normal = np.where(zero, 1 << 30, power << (2 * scale))

    index = normal >> 25
    y0 = RSQRT[index - 32]
    s16 = (y0 * y0) >> 14
    mh = normal >> 16
    t = (mh * s16) >> 16
    d = 3 * (1 << 14) - t
    y1 = (y0 * d) >> 15

    # a shift below -17 already gives at least 2^17 for a nonzero product, and above 40 gives 0
    shift = 14 + signal_exponent + out_shift - scale
    ratio = rnd_array(clip_level * y1, np.clip(shift, -17, 40))
    ratio = np.minimum(ratio, 1 << 16)
    ratio = np.where(zero, 1 << 16, ratio)

    factor = (1 << 16) - ratio
    excess = rnd_array(signal * factor[:, None], 16 - alignment)
    debug = {
        "power": power,
        "scale": scale,
        "y1": np.where(zero, 0, y1),
        "ratio": ratio,
        "excess": excess,
    }
    return excess, debug


def playout(signal, signal_exponent, out_shift):
    shift = -(signal_exponent + out_shift)
    scaled = rnd_array(signal[POSITION_OF_TIME], int(np.clip(shift, -20, 40)))
    samples = sat16_array(scaled)
    saturated = int(np.count_nonzero(samples != scaled))
    return samples, saturated


def peak(values):
    return int(np.abs(values).max())


def process_symbol(bins, config, width, table=None, trace=False):
    if table is None:
        table = twiddle_table()
    data = np.asarray(bins, dtype=np.int64).reshape(POINTS, 2)
    exponent = 0
    magnitude = max_magnitude(data)
    records = []
    if trace:
        records.append(PassRecord(0, data.copy(), exponent, magnitude))
    number = 0

    # inverse transform of the loaded symbol
    for stage in INVERSE_STAGES:
        number += 1
        result = run_pass(data, exponent, magnitude, stage, +1, width, table)
        data = result["written"]
        exponent = result["exponent"]
        magnitude = max_magnitude(data)
        if trace:
            records.append(PassRecord(number, data, exponent, magnitude, result["alignment"],
                                      butterfly_peak=peak(result["butterfly"]),
                                      multiplier_peak=peak(result["product"])))
    signal = data
    signal_exponent = exponent
    signal_magnitude = magnitude
    signal_before = signal.copy()
    mask = band_mask(config.band_start, config.band_width)
    subtract_saturated = 0

    for _ in range(2):
        data = signal
        exponent = signal_exponent
        magnitude = signal_magnitude

        # forward transform of the clipped excess
        for step, stage in enumerate(FORWARD_STAGES):
            number += 1
            clip_debug = None
            aligned = None
            if step == 0:
                alignment = alignment_of(magnitude, width)
                aligned, clip_debug = clip_excess(signal, signal_exponent, config.out_shift,
                                                  config.clip_level, alignment)
            result = run_pass(data, exponent, magnitude, stage, -1, width, table, aligned)
            data = result["written"]
            if step == len(FORWARD_STAGES) - 1:
                data = np.where(mask[:, None], data, 0)
            exponent = result["exponent"]
            magnitude = max_magnitude(data)
            if trace:
                records.append(PassRecord(number, data, exponent, magnitude, result["alignment"],
                                          butterfly_peak=peak(result["butterfly"]),
                                          multiplier_peak=peak(result["product"]),
                                          clip=clip_debug))

        # inverse transform and subtract
        for step, stage in enumerate(INVERSE_STAGES):
            number += 1
            result = run_pass(data, exponent, magnitude, stage, +1, width, table)
            subtract_shift = None
            if step < len(INVERSE_STAGES) - 1:
                data = result["written"]
                exponent = result["exponent"]
                magnitude = max_magnitude(data)
            else:
                # the forward and inverse transforms together scale by POINTS
                butterfly_exponent = exponent - result["alignment"]
                subtract_shift = signal_exponent - butterfly_exponent + LOG2_POINTS
                term = rnd_array(result["butterfly"], int(np.clip(subtract_shift, -20, 40)))
                difference = signal - term
                signal = sat16_array(difference)
                subtract_saturated += int(np.count_nonzero(signal != difference))
                signal_magnitude = max_magnitude(signal)
                data = signal
                exponent = signal_exponent
                magnitude = signal_magnitude
            if trace:
                records.append(PassRecord(number, data, exponent, magnitude, result["alignment"],
                                          subtract_shift=subtract_shift,
                                          butterfly_peak=peak(result["butterfly"]),
                                          multiplier_peak=peak(result["product"])))

    samples, saturated = playout(signal, signal_exponent, config.out_shift)
    return SymbolResult(samples=samples, signal_before=signal_before, signal_after=signal,
                        signal_exponent=signal_exponent, passes=records,
                        output_saturated=saturated, subtract_saturated=subtract_saturated)


def transform_only(bins, width, table=None):
    if table is None:
        table = twiddle_table()
    data = np.asarray(bins, dtype=np.int64).reshape(POINTS, 2)
    exponent = 0
    magnitude = max_magnitude(data)
    for stage in INVERSE_STAGES:
        result = run_pass(data, exponent, magnitude, stage, +1, width, table)
        data, exponent = result["written"], result["exponent"]
        magnitude = max_magnitude(data)
    time_data, time_exponent = data, exponent
    for stage in FORWARD_STAGES:
        result = run_pass(data, exponent, magnitude, stage, -1, width, table)
        data, exponent = result["written"], result["exponent"]
        magnitude = max_magnitude(data)
    return time_data, time_exponent, data, exponent


def pack_sample(real, imag):
    return (int(real) & 0xFFFF) << 16 | (int(imag) & 0xFFFF)


def pack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[:, 0] & 0xFFFF) << 16) | (samples[:, 1] & 0xFFFF)
