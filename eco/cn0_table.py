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
LAST = 26               # highest d at which the linear rule is below 120
LEVELS = 768            # values of L for 24-bit averages
GAIN_STEPS = [120, 136, 152, 168, 184]

# Noise bandwidth of the carrier loop by gain index, Hz
NOISE_BANDWIDTH = [5.04, 6.57, 8.62, 11.20, 14.32, 18.54]


def mitchell(x):
    x = np.asarray(x, dtype=np.int64)
    k = np.where(x > 0, np.frexp(x.astype(np.float64))[1] - 1, 0)
    return np.where(x > 0, 32 * k + (((x << 5) >> k) & 31), 0)


def legacy(d):
    return np.clip(100 + ((3 * d) >> 2), 0, 255)


def gain_index(cn0):
    return sum((np.asarray(cn0) >= step).astype(int) for step in GAIN_STEPS)


# ESTIMATE FOR EVERY PAIR OF LOGARITHMS
def estimate(log_i, log_q, weak):
    d = log_i - log_q
    weak_value = np.array(weak)[np.clip(d, 0, LAST)]
    return np.where(d <= LAST, weak_value, legacy(d))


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


# TABLES
def mean_errors(points, table):
    return np.array([p_i @ table @ p_q / 4.0 - x for x, p_i, p_q in points])


# The first table gives each d the C/N0 at which d is the mean, and d <= 0
# that of d = 0. Each entry then moves one step at a time while that lowers
# the squared error of the mean from 20 to 32 dB-Hz plus the squared departure
# from the first table, both in dB. The entries stay monotonic and below 120.
def fit_weak(points, grid):
    levels = np.arange(LEVELS)
    mean_d = [point[1] @ levels - point[2] @ levels for point in points]
    start = []
    for d in range(0, LAST + 1):
        i = next((i for i in range(1, len(points)) if mean_d[i] >= d), len(points) - 1)
        x = points[i - 1][0] + (d - mean_d[i - 1]) / (mean_d[i] - mean_d[i - 1]) * (points[i][0] - points[i - 1][0])
        start.append(int(min(119, max(0, round(4.0 * x)))))

    def cost(table):
        error = mean_errors(points, estimate(*grid, table))
        return np.sum(error ** 2) + sum((a - b) ** 2 for a, b in zip(table, start)) / 16.0

    table = list(start)
    best = cost(table)
    moved = True
    while moved:
        moved = False
        for k in range(len(table)):
            for step in (-1, 1):
                value = table[k] + step
                if value < 0 or value > 119:
                    continue
                if k > 0 and value < table[k - 1]:
                    continue
                if k < len(table) - 1 and value > table[k + 1]:
                    continue
                trial = list(table)
                trial[k] = value
                trial_cost = cost(trial)
                if trial_cost < best - 1e-12:
                    best = trial_cost
                    table = trial
                    moved = True
    return start, table


def main():
    parser = argparse.ArgumentParser(description="C/N0 table for d <= 26")
    parser.add_argument("--format", choices=["report", "rtl", "model"], default="report")
    options = parser.parse_args()

    grid = np.meshgrid(np.arange(LEVELS), np.arange(LEVELS), indexing="ij")
    points = []
    for step in range(49):
        x = 20.0 + 0.25 * step
        points.append((x, average_distribution(x, "i"), average_distribution(x, "q")))
    start, weak = fit_weak(points, grid)

    if options.format == "rtl":
        for d in range(1, LAST + 1):
            print(f"      11'sd{d}: corrected = 8'd{weak[d]};")
        print(f"      default: corrected = 8'd{weak[0]};")
        return
    if options.format == "model":
        for d in range(1, LAST + 1):
            print(f"      {d}: return {weak[d]};")
        print(f"      default: return {weak[0]};")
        return

    print("   d  mean of d  table")
    for d in range(0, LAST + 1):
        print(f"{d:4d} {start[d]:10d} {weak[d]:6d}")
    table = estimate(*grid, weak)
    linear = legacy(grid[0] - grid[1])
    print("C/N0  linear rule  table (error of the mean, dB)")
    for x, p_i, p_q in points[::4]:
        print(f"{x:4.0f} {p_i @ linear @ p_q / 4.0 - x:12.3f} {p_i @ table @ p_q / 4.0 - x:7.3f}")


if __name__ == "__main__":
    main()
