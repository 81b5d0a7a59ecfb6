#!/usr/bin/env python3
import argparse
import math
import os

# The math library takes every core unless told; one thread repeats exactly.
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np

# ESTIMATOR AS SPECIFIED
SIGMA = 64.0            # dump noise per component, LSB
EPOCH = 0.001           # T, s
SHIFT = 7               # M and Q lose M >> 7 per pass
LEVELS = 768            # values of L for 24-bit averages
FINE_LEVELS = 6144      # values of the refined logarithm
FIRST = 27              # lowest d that takes the refined rule
GAIN_STEPS = [120, 136, 152, 168, 184]

# Noise bandwidth of the carrier loop by gain index, Hz
NOISE_BANDWIDTH = [5.04, 6.57, 8.62, 11.20, 14.32, 18.54]

# Release 1.1's C(d) for d = 0 to 26, kept as it is
WEAK = [72, 75, 77, 80, 83, 85, 88, 90, 91, 93, 95, 96, 98, 100, 102, 103, 105, 107, 108, 110, 111, 112, 114,
        115, 116, 117, 118]

# Fixed point of the refined rule: cn0 = (SLOPE d' + 2^OFFSET_SHIFT B[index]) >> SUM_SHIFT
SUM_SHIFT = 12
SLOPE = int(round(4.0 * 20.0 * math.log10(2.0) / 256.0 * (1 << SUM_SHIFT)))   # 385
OFFSET_SHIFT = 9        # B in 1/8 of a quarter dB-Hz
INDEX_SHIFT = 5         # B by d' >> 5 (0.75 dB), the last entry for d' >= 992
ENTRIES = 32


def mitchell(x):
    x = np.asarray(x, dtype=np.int64)
    k = np.where(x > 0, np.frexp(x.astype(np.float64))[1] - 1, 0)
    return np.where(x > 0, 32 * k + (((x << 5) >> k) & 31), 0)


def gain_index(cn0):
    return sum((np.asarray(cn0) >= step).astype(int) for step in GAIN_STEPS)


# FRACTION TABLE
# Each of the 32 fractions of L stands for a bin of 1 + f, whose logarithm
# T[f] takes at its mean over the bin, in 1/256 octave.
def fraction_table():
    def integral(x):
        return ((1.0 + x) * math.log(1.0 + x) - x) / math.log(2.0)

    return [int(round(256.0 * 32.0 * (integral((f + 1) / 32.0) - integral(f / 32.0)))) for f in range(32)]


def fine_log(levels, table):
    levels = np.asarray(levels)
    return 256 * (levels >> 5) + np.array(table)[levels & 31]


# ESTIMATE
def refined(fine_ratio, offsets):
    index = np.minimum(fine_ratio >> INDEX_SHIFT, ENTRIES - 1)
    total = SLOPE * fine_ratio + (np.array(offsets)[index] << OFFSET_SHIFT)
    return np.minimum(total >> SUM_SHIFT, 255)


def legacy(ratio):
    linear = np.clip(100 + ((3 * ratio) >> 2), 0, 255)
    return np.where(ratio < FIRST, np.array(WEAK)[np.clip(ratio, 0, FIRST - 1)], linear)


# DISTRIBUTION OF L(M) AND L(Q)
# The carrier loop's phase error, of variance Bn / (C/N0) (1 + 1 / (2 T C/N0))
# at the noise bandwidth Bn of the gain index that the true C/N0 selects, moves
# signal from I into Q. M and Q average about 255 epochs, so each is taken as
# normal, with the mean and variance of |x|' for the rounded dump x and the
# bias of the truncated update.
def amplitude(dbhz):
    return SIGMA * math.sqrt(2.0 * 10.0 ** (dbhz / 10.0) * EPOCH)


def phase_variance(dbhz):
    ratio = 10.0 ** (dbhz / 10.0)
    bandwidth = NOISE_BANDWIDTH[int(gain_index(int(4.0 * dbhz)))]
    return bandwidth / ratio * (1.0 + 1.0 / (2.0 * EPOCH * ratio))


def normal_cdf(x):
    return 0.5 * (1.0 + np.vectorize(math.erf)(x / math.sqrt(2.0)))


def magnitude_moments(mean_signal):
    values = np.arange(int(np.floor(-abs(mean_signal) - 10 * SIGMA)), int(np.ceil(abs(mean_signal) + 10 * SIGMA)) + 1)
    p = normal_cdf((values + 0.5 - mean_signal) / SIGMA) - normal_cdf((values - 0.5 - mean_signal) / SIGMA)
    magnitude = np.where(values >= 0, values, -values - 1)
    return np.sum(p * magnitude), np.sum(p * magnitude * magnitude)


def average_distribution(dbhz, part):
    nodes, weights = np.polynomial.hermite_e.hermegauss(12)
    weights = weights / weights.sum()
    first = 0.0
    second = 0.0
    for node, weight in zip(nodes, weights):
        angle = node * math.sqrt(phase_variance(dbhz))
        signal = amplitude(dbhz) * (math.cos(angle) if part == "i" else math.sin(angle))
        m1, m2 = magnitude_moments(signal)
        first += weight * m1
        second += weight * m2
    scale = 1 << SHIFT
    centre = scale * first + (scale - 1) / 2.0
    spread = math.sqrt((second - first * first) * scale * scale / (2 * scale - 1))
    values = np.arange(max(0, int(centre - 9 * spread)), int(centre + 9 * spread) + 2)
    p = normal_cdf((values + 0.5 - centre) / spread) - normal_cdf((values - 0.5 - centre) / spread)
    result = np.zeros(LEVELS)
    np.add.at(result, mitchell(values), p)
    return result / result.sum()


# One point of the evaluation: the mean of the estimate below d = 27, which
# does not change, and the distribution of d' above it.
def evaluation_point(dbhz, fraction):
    p_i = average_distribution(dbhz, "i")
    p_q = average_distribution(dbhz, "q")
    level_i = np.nonzero(p_i > 1e-13)[0]
    level_q = np.nonzero(p_q > 1e-13)[0]
    weight = np.outer(p_i[level_i], p_q[level_q])
    ratio = level_i[:, None] - level_q[None, :]
    fine_ratio = fine_log(level_i, fraction)[:, None] - fine_log(level_q, fraction)[None, :]
    low = ratio < FIRST
    fine = np.zeros(FINE_LEVELS)
    np.add.at(fine, fine_ratio[~low], weight[~low])
    low_mean = np.sum(weight[low] * legacy(ratio[low]))
    coarse = np.zeros(2 * LEVELS)
    np.add.at(coarse, ratio + LEVELS, weight)
    return dbhz, low_mean, fine, coarse


def mean_errors(points, offsets):
    values = refined(np.arange(FINE_LEVELS), offsets)
    return np.array([(low + fine @ values) / 4.0 - x for x, low, fine, _ in points])


# SWITCHING POINTS
# The true C/N0 at which half the estimates reach a threshold of the gain
# solver or the slip test, by release 1.1's rule and by the refined one. Every
# threshold lies above C(26), so the weak table never reaches one.
def switching_points(points, offsets, thresholds):
    refined_values = refined(np.arange(FINE_LEVELS), offsets)
    legacy_values = legacy(np.arange(2 * LEVELS) - LEVELS)
    result = []
    for threshold in thresholds:
        crossing = []
        for share in ([fine @ (refined_values >= threshold) for _, _, fine, _ in points],
                      [coarse @ (legacy_values >= threshold) for _, _, _, coarse in points]):
            k = next(k for k in range(1, len(points)) if share[k] >= 0.5)
            x0 = points[k - 1][0]
            x1 = points[k][0]
            crossing.append(x0 + (0.5 - share[k - 1]) / (share[k] - share[k - 1]) * (x1 - x0))
        result.append((threshold, crossing[1], crossing[0]))
    return result


# OFFSET TABLE
# Each entry starts at 4 x 10 log10(1000 / pi) and half an LSB for rounding,
# and moves one step at a time while that lowers the sum of the squared error
# of the mean from 29 to 56 dB-Hz. The entries stay non-decreasing, so cn0
# does not fall as d' rises, and a step pushes its neighbours along with it.
def fit_offsets(points):
    start = int(round((4.0 * 10.0 * math.log10(1000.0 / math.pi) + 0.5) * (1 << (SUM_SHIFT - OFFSET_SHIFT))))
    offsets = [start] * ENTRIES

    def cost(table):
        return np.sum(mean_errors(points, table) ** 2)

    best = cost(offsets)
    moved = True
    while moved:
        moved = False
        for k in range(ENTRIES):
            for step in (-1, 1):
                trial = list(offsets)
                trial[k] += step
                trial[:k] = [min(value, trial[k]) for value in trial[:k]]
                trial[k + 1:] = [max(value, trial[k]) for value in trial[k + 1:]]
                trial_cost = cost(trial)
                if trial_cost < best - 1e-12:
                    best = trial_cost
                    offsets = trial
                    moved = True
    return start, offsets


def main():
    parser = argparse.ArgumentParser(description="C/N0 tables for d >= 27")
    parser.add_argument("--format", choices=["report", "rtl", "model"], default="report")
    options = parser.parse_args()

    fraction = fraction_table()
    points = [evaluation_point(29.0 + 0.25 * step, fraction) for step in range(109)]
    start, offsets = fit_offsets(points)

    if options.format == "rtl":
        for f in range(32):
            print(f"      5'd{f}: return 8'd{fraction[f]};")
        for k in range(ENTRIES):
            print(f"      5'd{k}: offset = 10'd{offsets[k]};")
        return
    if options.format == "model":
        for f in range(32):
            print(f"      {f}: return {fraction[f]};")
        for k in range(ENTRIES):
            print(f"      {k}: return {offsets[k]};")
        return

    print("fraction table T[f], 1/256 octave")
    print(" ".join(str(v) for v in fraction))
    print(f"offset table B, 1/8 quarter dB-Hz, starting value {start}")
    print(" ".join(str(v) for v in offsets))
    errors = mean_errors(points, offsets)
    legacy_values = legacy(np.arange(2 * LEVELS) - LEVELS)
    print("C/N0  release 1.1  refined (error of the mean, dB)")
    for (x, _, _, coarse), error in zip(points[::4], errors[::4]):
        print(f"{x:4.0f} {coarse @ legacy_values / 4.0 - x:12.3f} {error:8.3f}")
    print(f"largest error of the mean from 30 to 55 dB-Hz in steps of 0.25 dB: {np.max(np.abs(errors[4:105])):.3f} dB")
    grid = [evaluation_point(29.0 + 0.05 * step, fraction) for step in range(701)]
    thresholds = GAIN_STEPS + [16 * bin for bin in range(10, 16)]
    print("threshold  release 1.1  refined (true C/N0 at which half the estimates reach it, dB-Hz)")
    for threshold, before, after in switching_points(grid, offsets, thresholds):
        print(f"{threshold:9d} {before:12.2f} {after:8.2f}")
    weak = [evaluation_point(20.0 + step, fraction) for step in range(9)]
    print("C/N0  mean estimate below 29 dB-Hz (dB-Hz)")
    for x, low, fine, _ in weak:
        print(f"{x:4.0f} {(low + fine @ refined(np.arange(FINE_LEVELS), offsets)) / 4.0:8.3f}")


if __name__ == "__main__":
    main()
