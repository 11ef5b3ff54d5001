import math
from dataclasses import dataclass

import numpy as np

TWIDDLE_ONE = 16384
TABLE_PEAK = 30000


# integer helpers

def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def assert_width(value, width, what):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if np.size(value) == 0:
        return
    assert np.min(value) >= low and np.max(value) <= high, f"{what} exceeds {width} bits"


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def log2_length(length):
    bits = length.bit_length() - 1
    assert length in (32, 64, 128), "FFT_LEN must be 32, 64 or 128"
    return bits


# twiddles

def twiddle(span, k):
    angle = 2.0 * math.pi * k / span
    real = TWIDDLE_ONE * math.cos(angle)
    imag = -TWIDDLE_ONE * math.sin(angle)
    return (int(math.copysign(math.floor(abs(real) + 0.5), real)),
            int(math.copysign(math.floor(abs(imag) + 0.5), imag)))


def twiddle_vectors(span, multiple, conjugate):
    quarter = span // 4
    pairs = [twiddle(span, multiple * n) for n in range(quarter)]
    real = np.array([p[0] for p in pairs], dtype=np.int64)
    imag = np.array([p[1] for p in pairs], dtype=np.int64)
    if conjugate:
        imag = -imag
    return real, imag


def rotate(real, imag, w_real, w_imag, imag_bias=0):
    out_real = round_shift(real * w_real - imag * w_imag, 14)
    out_imag = round_shift(real * w_imag + imag * w_real + imag_bias, 14)
    return out_real, out_imag


# forward fft, decimation in frequency, natural order in, bit-reversed order out

def fft_forward(in_real, in_imag):
    real = np.array(in_real, dtype=np.int64, ndmin=2).copy()
    imag = np.array(in_imag, dtype=np.int64, ndmin=2).copy()
    blocks, length = real.shape
    bits = log2_length(length)
    assert_width(real, 8, "forward input")
    assert_width(imag, 8, "forward input")
    butterflies = 0

    span = length
    while span >= 4:
        quarter = span // 4
        shape = (blocks, length // span, 4, quarter)
        xr = real.reshape(shape)
        xi = imag.reshape(shape)

        a0r = xr[:, :, 0] + xr[:, :, 2]
        a0i = xi[:, :, 0] + xi[:, :, 2]
        a1r = xr[:, :, 1] + xr[:, :, 3]
        a1i = xi[:, :, 1] + xi[:, :, 3]
        b0r = xr[:, :, 0] - xr[:, :, 2]
        b0i = xi[:, :, 0] - xi[:, :, 2]
        b1r = xr[:, :, 1] - xr[:, :, 3]
        b1i = xi[:, :, 1] - xi[:, :, 3]
        butterflies += 1
        for part in (a0r, a0i, a1r, a1i, b0r, b0i, b1r, b1i):
            assert_width(part, 9 + butterflies, "forward first butterfly")

        y0r = a0r + a1r
        y0i = a0i + a1i
        y1r = a0r - a1r
        y1i = a0i - a1i
        y2r = b0r + b1i
        y2i = b0i - b1r
        y3r = b0r - b1i
        y3i = b0i + b1r
        butterflies += 1
        for part in (y0r, y0i, y1r, y1i, y2r, y2i, y3r, y3i):
            assert_width(part, 9 + butterflies, "forward second butterfly")

        y1r, y1i = rotate(y1r, y1i, *twiddle_vectors(span, 2, False))
        y2r, y2i = rotate(y2r, y2i, *twiddle_vectors(span, 1, False))
        y3r, y3i = rotate(y3r, y3i, *twiddle_vectors(span, 3, False))
        for part in (y1r, y1i, y2r, y2i, y3r, y3i):
            assert_width(part, 9 + butterflies, "forward rotation")

        real = np.stack((y0r, y1r, y2r, y3r), axis=2).reshape(blocks, length)
        imag = np.stack((y0i, y1i, y2i, y3i), axis=2).reshape(blocks, length)
        span //= 4

    if span == 2:
        xr = real.reshape(blocks, length // 2, 2)
        xi = imag.reshape(blocks, length // 2, 2)
        real = np.stack((xr[:, :, 0] + xr[:, :, 1], xr[:, :, 0] - xr[:, :, 1]), axis=2).reshape(blocks, length)
        imag = np.stack((xi[:, :, 0] + xi[:, :, 1], xi[:, :, 0] - xi[:, :, 1]), axis=2).reshape(blocks, length)
        butterflies += 1
        assert_width(real, 9 + butterflies, "forward radix-2 stage")
        assert_width(imag, 9 + butterflies, "forward radix-2 stage")

    assert butterflies == bits
    real = round_shift(real, bits - 3)
    imag = round_shift(imag, bits - 3)
    assert np.max(np.abs(real)) <= 1449 and np.max(np.abs(imag)) <= 1449, "forward output above 1,449"
    return real, imag


# inverse fft, decimation in time, bit-reversed order in, natural order out
#
# bias = (span, value) adds value to every imaginary sum of the rotations of that span before rounding. It is
# not part of the arithmetic: the case generator uses it to check that a case sees a small rounding error.

def fft_inverse(in_real, in_imag, bias=(0, 0)):
    real = np.array(in_real, dtype=np.int64, ndmin=2).copy()
    imag = np.array(in_imag, dtype=np.int64, ndmin=2).copy()
    blocks, length = real.shape
    bits = log2_length(length)
    assert_width(real, 12, "inverse input")
    assert_width(imag, 12, "inverse input")
    butterflies = 0

    span = 4
    if bits % 2 == 1:
        xr = real.reshape(blocks, length // 2, 2)
        xi = imag.reshape(blocks, length // 2, 2)
        real = np.stack((xr[:, :, 0] + xr[:, :, 1], xr[:, :, 0] - xr[:, :, 1]), axis=2).reshape(blocks, length)
        imag = np.stack((xi[:, :, 0] + xi[:, :, 1], xi[:, :, 0] - xi[:, :, 1]), axis=2).reshape(blocks, length)
        butterflies += 1
        assert_width(real, 13 + butterflies, "inverse radix-2 stage")
        assert_width(imag, 13 + butterflies, "inverse radix-2 stage")
        span = 8

    while span <= length:
        quarter = span // 4
        shape = (blocks, length // span, 4, quarter)
        yr = real.reshape(shape)
        yi = imag.reshape(shape)

        y0r = yr[:, :, 0]
        y0i = yi[:, :, 0]
        extra = bias[1] if span == bias[0] else 0
        y1r, y1i = rotate(yr[:, :, 1], yi[:, :, 1], *twiddle_vectors(span, 2, True), extra)
        y2r, y2i = rotate(yr[:, :, 2], yi[:, :, 2], *twiddle_vectors(span, 1, True), extra)
        y3r, y3i = rotate(yr[:, :, 3], yi[:, :, 3], *twiddle_vectors(span, 3, True), extra)
        for part in (y1r, y1i, y2r, y2i, y3r, y3i):
            assert_width(part, 13 + butterflies, "inverse rotation")

        a0r = y0r + y1r
        a0i = y0i + y1i
        a1r = y0r - y1r
        a1i = y0i - y1i
        b0r = y2r + y3r
        b0i = y2i + y3i
        b1r = y3i - y2i
        b1i = y2r - y3r
        butterflies += 1
        for part in (a0r, a0i, a1r, a1i, b0r, b0i, b1r, b1i):
            assert_width(part, 13 + butterflies, "inverse first butterfly")

        x0r = a0r + b0r
        x0i = a0i + b0i
        x1r = a1r + b1r
        x1i = a1i + b1i
        x2r = a0r - b0r
        x2i = a0i - b0i
        x3r = a1r - b1r
        x3i = a1i - b1i
        butterflies += 1
        for part in (x0r, x0i, x1r, x1i, x2r, x2i, x3r, x3i):
            assert_width(part, 13 + butterflies, "inverse second butterfly")

        real = np.stack((x0r, x1r, x2r, x3r), axis=2).reshape(blocks, length)
        imag = np.stack((x0i, x1i, x2i, x3i), axis=2).reshape(blocks, length)
        span *= 4

    assert butterflies == bits
    return saturate(real, 14), saturate(imag, 14)


# reference spectra and table

def chirp_length(length):
    return length // 2 + 1


def up_chirp(length):
    size = chirp_length(length)
    n = np.arange(size)
    return np.exp(-1j * np.pi * n * (n + 1) / size)


def reference_spectra(length):
    up = np.zeros(length, dtype=complex)
    up[:chirp_length(length)] = up_chirp(length)
    down = np.conj(up)
    up_spectrum = np.fft.fft(up)
    down_spectrum = np.fft.fft(down)
    largest = max(np.max(np.abs(up_spectrum.real)), np.max(np.abs(up_spectrum.imag)))
    scale = TABLE_PEAK / largest
    return np.rint(scale * up_spectrum), np.rint(scale * down_spectrum)


def table_words(length):
    bits = log2_length(length)
    up, down = reference_spectra(length)
    words = [0] * 256
    for i in range(length):
        k = bit_reverse(i, bits)
        for base, spectrum in ((0, up), (128, down)):
            real = int(spectrum[k].real) & 0xFFFF
            imag = int(spectrum[k].imag) & 0xFFFF
            words[base + i] = (imag << 16) | real
    return words


def table_entries(words, base, length):
    packed = np.array(words[base:base + length], dtype=np.int64)
    real = ((packed & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((packed >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real, imag


# spectral multiplier

def spectral_multiply(x_real, x_imag, r_real, r_imag):
    assert_width(x_real, 12, "multiplier input")
    assert_width(x_imag, 12, "multiplier input")
    assert_width(r_real, 16, "table word")
    assert_width(r_imag, 16, "table word")
    y_real = round_shift(x_real * r_real + x_imag * r_imag, 15)
    y_imag = round_shift(x_imag * r_real - x_real * r_imag, 15)
    return saturate(y_real, 12), saturate(y_imag, 12)


# input stage

def round_input(value12):
    value = np.asarray(value12, dtype=np.int64)
    assert_width(value, 12, "input sample")
    return saturate(round_shift(value, 4), 8)


# width of the window energy at each length, never narrower than MIN_ENERGY; a full-scale window reaches
# (N/2 + 1)·2^15, which exceeds 2^21 at N = 128
ENERGY_WIDTH = {32: 21, 64: 21, 128: 22}


def window_energy(i8, q8, length):
    energy = i8 * i8 + q8 * q8
    assert np.max(energy, initial=0) < (1 << 16)
    window = chirp_length(length)
    total = np.cumsum(energy)
    shifted = np.concatenate((np.zeros(window, dtype=np.int64), total[:-window]))
    sums = total - shifted
    assert np.max(sums, initial=0) < (1 << ENERGY_WIDTH[length]), \
        f"window energy exceeds {ENERGY_WIDTH[length]} bits"
    return sums


# configuration

@dataclass
class Config:
    threshold: int = 0x0480
    min_energy: int = 0x400
    window: int = 8
    spacing: int = 17
    shift_max: int = 8
    frame_offset: int = 0
    frame_length: int = 0x7FF

    def check(self):
        assert 0 <= self.threshold < (1 << 16)
        assert 0 <= self.min_energy < (1 << 21)
        assert 0 <= self.window < 16
        assert 0 <= self.spacing < (1 << 16)
        assert 0 <= self.shift_max < 128
        assert self.shift_max < self.spacing, "SHIFT_MAX must be below SPACING"
        assert 0 <= self.frame_offset < (1 << 24)
        assert 0 <= self.frame_length < (1 << 12)
        assert 16 < self.spacing + self.shift_max + 32 < (1 << 16)


# register reset values at each length; THRESHOLD resets lower at N = 64, where noise stays further below a
# preamble half a sample off an output
RESET_THRESHOLD = {32: 0x0480, 64: 0x0300, 128: 0x0480}


def reset_config(length):
    return Config(threshold=RESET_THRESHOLD[length], spacing=chirp_length(length))


@dataclass
class Peak:
    branch: str
    index: int
    position: int
    fixed: int
    metric: int
    close_index: int
    fraction: int
    divisor: int


@dataclass
class Estimate:
    timing: int
    cfo: int
    metric: int
    tag: int
    frame_start: int
    up: Peak
    down: Peak


@dataclass
class Result:
    estimates: list
    unpaired_up: int
    unpaired_down: int
    frames: int
    peaks: list
    events: list
    positions: np.ndarray
    metrics: dict
    energies: np.ndarray
    open_windows: list
    stored_at_end: object
    first_block: int
    notes: list


# correlator

def correlate_blocks(i8, q8, words, length, first_block, last_block, biases=None):
    half = length // 2
    starts = np.arange(first_block, last_block + 1) * half - half
    index = starts[:, None] + np.arange(length)[None, :]
    x_real, x_imag = fft_forward(i8[index], q8[index])
    outputs = {}
    for branch, base in (("up", 0), ("down", 128)):
        r_real, r_imag = table_entries(words, base, length)
        y_real, y_imag = spectral_multiply(x_real, x_imag, r_real[None, :], r_imag[None, :])
        c_real, c_imag = fft_inverse(y_real, y_imag, (biases or {}).get(branch, (0, 0)))
        c_real = c_real[:, :half]
        c_imag = c_imag[:, :half]
        metric = (c_real * c_real + c_imag * c_imag) >> 10
        assert np.max(metric) <= (1 << 17)
        outputs[branch] = metric.reshape(-1)
    return outputs


def enable_block(enable_count, length):
    half = length // 2
    return -(-enable_count // half)


def crosses(metric, energy, config):
    return (energy >= config.min_energy) & (metric > ((config.threshold * energy) >> 16))


# a neighbour outside the window can exceed the candidate, so the divisor can be negative; the
# fraction is then 0, as for a zero divisor
def interpolate(before, centre, after):
    slope = after - before
    divisor = 2 * centre - before - after
    assert abs(slope) < (1 << 18) and abs(divisor) < (1 << 19)
    if divisor <= 0:
        return 0, divisor
    fraction = min(128, (128 * abs(slope)) // divisor)
    return (fraction if slope >= 0 else -fraction), divisor


def search_peaks(branch, metric, crossing, positions, window):
    width = max(window, 8)
    peaks = []
    open_at = None
    for index in range(len(metric)):
        if open_at is not None and index == open_at + width:
            candidates = metric[open_at:open_at + width]
            best = open_at + int(np.argmax(candidates))
            before = int(metric[best - 1]) if best > 0 else 0
            after = int(metric[best + 1])
            centre = int(metric[best])
            fraction, divisor = interpolate(before, centre, after)
            position = int(positions[best])
            peaks.append(Peak(branch, best, position, (position * 256 + fraction) % (1 << 24), centre,
                              index, fraction, divisor))
            open_at = None
        elif open_at is None and crossing[index]:
            open_at = index
    return peaks, open_at


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# pairing and estimates
#
# events are taken in order of the output that closes each peak search (the output after the window).
# at one output the expiry of the stored up-chirp peak comes first, then a down-chirp peak, then an
# up-chirp peak. the integer position of a peak is the position of its largest metric (n0), not P[23:8].

def pair_peaks(peaks, positions, config):
    spacing = config.spacing
    shift = config.shift_max
    lifetime = spacing + shift + 32
    closing = {}
    for peak in peaks:
        closing.setdefault(peak.close_index, []).append(peak)

    stored = None
    last_expiry = None
    unpaired_up = 0
    unpaired_down = 0
    estimates = []
    events = []
    notes = []
    for index in range(len(positions)):
        position = int(positions[index])
        if stored is not None and (position - stored.position) % (1 << 16) == lifetime:
            unpaired_up = min(unpaired_up + 1, 0xFFFF)
            events.append(("expire", index, stored))
            stored = None
            last_expiry = index

        here = sorted(closing.get(index, []), key=lambda p: 0 if p.branch == "down" else 1)
        for peak in here:
            if stored is not None:
                margin = index - (stored.index + lifetime)
            elif last_expiry is not None:
                margin = index - last_expiry
            else:
                margin = None
            if margin is not None and -16 < margin <= 8:
                notes.append(f"{peak.branch} peak at {peak.position} closes {margin} outputs from an expiry")

            if peak.branch == "down":
                paired = stored is not None and in_range(peak.position - stored.position, config)
                if stored is not None and paired != in_range((peak.fixed >> 8) - (stored.fixed >> 8), config):
                    notes.append(f"pairing of down peak at {peak.position} depends on the integer position")
                if paired:
                    estimates.append(make_estimate(stored, peak, len(estimates), config))
                    events.append(("pair", index, stored, peak))
                    stored = None
                else:
                    unpaired_down = min(unpaired_down + 1, 0xFFFF)
                    events.append(("unpaired_down", index, peak))
            elif stored is None:
                stored = peak
                events.append(("store", index, peak))
            elif peak.metric > stored.metric:
                unpaired_up = min(unpaired_up + 1, 0xFFFF)
                events.append(("replace", index, stored, peak))
                stored = peak
            else:
                unpaired_up = min(unpaired_up + 1, 0xFFFF)
                events.append(("drop", index, peak))
    return estimates, unpaired_up, unpaired_down, events, stored, notes


def in_range(distance, config):
    return (distance - (config.spacing - config.shift_max)) % (1 << 16) <= 2 * config.shift_max


def make_estimate(up, down, count, config):
    sigma = (down.fixed - up.fixed) % (1 << 24)
    timing = (up.fixed + (sigma >> 1)) % (1 << 24)
    cfo = signed(sigma - 256 * config.spacing, 24) >> 1
    assert -(1 << 15) <= cfo < (1 << 15), "carrier estimate exceeds 16 bits"
    metric = min(up.metric, down.metric)
    return Estimate(timing, cfo, metric, count % 16, frame_start(timing, config.frame_offset), up, down)


def frame_start(timing, frame_offset):
    return ((timing + signed(frame_offset, 24)) % (1 << 24)) >> 8


# whole datapath on a sample stream

def run(i12, q12, config, length=32, enable_count=0, words=None, last_block=None, biases=None):
    config.check()
    if words is None:
        words = table_words(length)
    half = length // 2
    i8 = round_input(i12)
    q8 = round_input(q12)
    energies_all = window_energy(i8, q8, length)

    first_block = enable_block(enable_count, length) + 2
    if last_block is None:
        last_block = len(i8) // half - 1
    assert last_block >= first_block, "stream too short"

    metrics = correlate_blocks(i8, q8, words, length, first_block, last_block, biases)
    stream_index = np.arange(first_block * half, (last_block + 1) * half)
    positions = stream_index % (1 << 16)
    energies = energies_all[stream_index]

    peaks = []
    open_windows = []
    for branch in ("up", "down"):
        crossing = crosses(metrics[branch], energies, config)
        found, open_at = search_peaks(branch, metrics[branch], crossing, positions, config.window)
        peaks.extend(found)
        if open_at is not None:
            open_windows.append((branch, open_at))

    estimates, unpaired_up, unpaired_down, events, stored, notes = pair_peaks(peaks, positions, config)
    for peak in peaks:
        if peak.divisor < 0:
            notes.append(f"{peak.branch} peak at {peak.position} has a neighbour above its metric")
    frames = len(estimates) % (1 << 16)
    return Result(estimates, unpaired_up, unpaired_down, frames, peaks, events, positions, metrics, energies,
                  open_windows, stored, first_block, notes)
