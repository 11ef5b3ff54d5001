import argparse
import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lumbini_model as model

# noise and preamble level of the workload case, on the 8-bit scale
SIGMA = 12.0
AMPLITUDE = 100.0
CHUNK_BLOCKS = 4096


def to_samples(signal):
    i12 = np.clip(np.rint(16 * signal.real), -2048, 2047).astype(np.int64)
    q12 = np.clip(np.rint(16 * signal.imag), -2048, 2047).astype(np.int64)
    return model.round_input(i12), model.round_input(q12)


# metric, window energy and position of every usable output of blocks 2 on, in pieces to bound the memory
def outputs(i8, q8, length):
    half = length // 2
    words = model.table_words(length)
    energy = model.window_energy(i8, q8, length)
    last = len(i8) // half - 1
    metrics = {"up": [], "down": []}
    energies = []
    for first in range(2, last + 1, CHUNK_BLOCKS):
        final = min(first + CHUNK_BLOCKS - 1, last)
        part = model.correlate_blocks(i8, q8, words, length, first, final)
        for branch in metrics:
            metrics[branch].append(part[branch])
        energies.append(energy[first * half:(final + 1) * half])
    positions = np.arange(2 * half, (last + 1) * half)
    return {branch: np.concatenate(parts) for branch, parts in metrics.items()}, np.concatenate(energies), positions


def level(metric, energy):
    return metric * 65536.0 / np.maximum(energy, 1)


# Noise alone: the level reached once in 10,000 outputs, the largest level, and the outputs that cross each
# threshold exactly as the peak search compares them, per branch.
def noise_figures(length, count, rng, thresholds):
    samples = count + 4 * length
    signal = SIGMA * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    i8, q8 = to_samples(signal)
    metrics, energy, _ = outputs(i8, q8, length)
    levels = np.concatenate([level(metrics[branch], energy) for branch in metrics])
    crossings = {}
    for threshold in thresholds:
        config = model.Config(threshold=threshold, spacing=model.chirp_length(length))
        crossings[threshold] = {branch: int(np.count_nonzero(model.crosses(metrics[branch], energy, config)))
                                for branch in metrics}
    return levels, len(energy), crossings


# Exponential tail of the noise level, fitted by least squares to log10 of the share of outputs above each level,
# from the level exceeded by one output in 1,000 to the level that 30 outputs exceed.
def tail_fit(levels):
    ordered = np.sort(levels)
    total = len(ordered)
    low = ordered[int(total * (1 - 1e-3))]
    high = ordered[total - 30]
    grid = np.linspace(low, high, 40)
    share = 1.0 - np.searchsorted(ordered, grid, side="right") / total
    slope, offset = np.polyfit(grid, np.log10(share), 1)
    return lambda x: 10 ** (offset + slope * x), (low, high)


# Preambles in noise, one every 256 samples with a random carrier phase. The level of a branch is the largest
# level within one output of its peak, and a preamble is found only where both branches cross, so the smaller
# of the two counts.
def preamble_levels(length, count, delay, rng):
    chirp = model.chirp_length(length)
    step = 256
    samples = (count + 2) * step
    signal = SIGMA * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    n = np.arange(chirp) - delay
    up = np.exp(-1j * np.pi * n * (n + 1) / chirp)
    starts = step + step * np.arange(count)
    for start in starts:
        phase = np.exp(2j * np.pi * rng.random())
        signal[start:start + chirp] += AMPLITUDE * phase * up
        signal[start + chirp:start + 2 * chirp] += AMPLITUDE * phase * np.conj(up)
    i8, q8 = to_samples(signal)
    metrics, energy, positions = outputs(i8, q8, length)
    found = []
    for start in starts:
        smaller = None
        for branch, peak in (("up", start + chirp - 1 + delay), ("down", start + 2 * chirp - 1 + delay)):
            near = np.abs(positions - peak) <= 1.0
            best = float(np.max(level(metrics[branch][near], energy[near])))
            smaller = best if smaller is None else min(smaller, best)
        found.append(smaller)
    return np.array(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outputs", type=int, default=8_000_000, help="noise outputs per branch at each length")
    parser.add_argument("--preambles", type=int, default=1000, help="preambles at each length and delay")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    began = time.monotonic()

    print(f"noise sigma {SIGMA:g} and preambles at {AMPLITUDE:g} on the 8-bit scale; levels on the THRESHOLD scale "
          f"(metric * 65536 / E)")
    for length in (32, 64):
        reset = model.RESET_THRESHOLD[length]
        levels, per_branch, crossings = noise_figures(length, args.outputs, rng, sorted({reset, 0x0480, 0x0300}))
        quantile = float(np.quantile(levels, 1 - 1e-4))
        survival, (low, high) = tail_fit(levels)
        print(f"N = {length}")
        print(f"  noise: {per_branch} outputs per branch, level reached once in 10,000 outputs {quantile:.0f}, "
              f"largest {levels.max():.0f}")
        for threshold, counts in crossings.items():
            rate = ", ".join(f"{branch} {counts[branch]} (1 in {per_branch / counts[branch]:,.0f})" if counts[branch]
                             else f"{branch} 0 (below 1 in {per_branch:,})" for branch in counts)
            mark = " (reset)" if threshold == reset else ""
            print(f"  noise crossings at THRESHOLD {threshold:#06x} = {threshold}{mark}: {rate}")
            if threshold > low:
                print(f"    tail fitted from {low:.0f} to {high:.0f} and extrapolated: 1 in "
                      f"{1 / survival(threshold):,.0f} outputs per branch")
        for delay, what in ((0.0, "peak on an output"), (0.5, "peak half a sample between two outputs")):
            found = preamble_levels(length, args.preambles, delay, rng)
            print(f"  preambles, {what}: smallest {found.min():.0f}, 1st percentile {np.quantile(found, 0.01):.0f}, "
                  f"median {np.median(found):.0f} over {len(found)}, {np.count_nonzero(found <= reset)} at or below "
                  f"the reset THRESHOLD")
    print(f"{time.monotonic() - began:.1f} s")


if __name__ == "__main__":
    main()
