#!/usr/bin/env python3
import argparse
import math

# ESTIMATOR AS SPECIFIED
SIGMA = 64.0            # dump noise per component, LSB
EPOCH = 0.001           # T, s
SHIFT = 7               # M and Q lose M >> 7 per pass
FIRST = 1               # d <= 0 shows no signal and reads zero
LAST = 26               # highest d at which the linear rule is below 120


def linear_rule(d):
    return min(255, max(0, 100 + ((3 * d) >> 2)))


LIMIT = linear_rule(LAST)


def mitchell(x):
    if x == 0:
        return 0
    k = x.bit_length() - 1
    return 32 * k + (((x << 5) >> k) & 31)


def amplitude(dbhz):
    return SIGMA * math.sqrt(2.0 * 10.0 ** (dbhz / 10.0) * EPOCH)


def normal_cdf(x):
    return 0.5 * (1.0 + math.erf(x / math.sqrt(2.0)))


# FOLDED NORMAL AND ITS INVERSE
def folded_ratio(a):
    root = math.sqrt(2.0)
    return math.exp(-a * a / 2.0) + a * math.sqrt(math.pi / 2.0) * math.erf(a / root)


def inverse_ratio(r):
    if r <= 1.0:
        return 0.0
    low, high = 0.0, 2.0 * r
    for _ in range(100):
        middle = (low + high) / 2.0
        if folded_ratio(middle) < r:
            low = middle
        else:
            high = middle
    return (low + high) / 2.0


# With an exact L and noise-free averages
def folded_inversion(d):
    a = inverse_ratio(2.0 ** (d / 32.0))
    if a == 0.0:
        return 0
    dbhz = 10.0 * math.log10(a * a / (2.0 * EPOCH))
    return min(LIMIT, max(0, round(4.0 * dbhz)))


# DISTRIBUTION OF d
# M averages about 255 epochs, so it is taken as normal, with the mean and
# variance of |x|' for the rounded dump x and the bias of the truncated update.
def magnitude_moments(a_lsb):
    first = 0.0
    second = 0.0
    low = int(math.floor(a_lsb - 10.0 * SIGMA))
    high = int(math.ceil(a_lsb + 10.0 * SIGMA))
    for x in range(low, high + 1):
        p = normal_cdf((x + 0.5 - a_lsb) / SIGMA) - normal_cdf((x - 0.5 - a_lsb) / SIGMA)
        magnitude = x if x >= 0 else -x - 1
        first += p * magnitude
        second += p * magnitude * magnitude
    return first, second - first * first


def log_distribution(a_lsb):
    scale = 1 << SHIFT
    mean, variance = magnitude_moments(a_lsb)
    centre = scale * mean + (scale - 1) / 2.0
    spread = math.sqrt(variance * scale * scale / (2 * scale - 1))
    result = {}
    low = max(0, int(centre - 9.0 * spread))
    high = int(centre + 9.0 * spread) + 1
    previous = normal_cdf((low - 0.5 - centre) / spread)
    for x in range(low, high + 1):
        upper = normal_cdf((x + 0.5 - centre) / spread)
        value = mitchell(x)
        result[value] = result.get(value, 0.0) + upper - previous
        previous = upper
    return result


def ratio_distribution(dbhz, noise):
    signal = log_distribution(amplitude(dbhz))
    result = {}
    for i, p in signal.items():
        for q, r in noise.items():
            result[i - q] = result.get(i - q, 0.0) + p * r
    return result


def mean_ratio(distribution):
    return sum(d * p for d, p in distribution.items())


def mean_estimate(distribution, table):
    total = 0.0
    for d, p in distribution.items():
        if d > LAST:
            total += p * linear_rule(d)
        elif d >= FIRST:
            total += p * table[d - FIRST]
    return total / 4.0


def mean_linear(distribution):
    return sum(p * linear_rule(d) for d, p in distribution.items()) / 4.0


# TABLE
# The first table gives each d the C/N0 at which d is the mean, so it holds
# L's error and the bias of the averages at 64 LSB. The mean of a table over
# noisy d still reads low where the table bends, so each entry is then moved
# one step at a time while that lowers the squared error of the mean from 20
# to 31 dB-Hz plus the squared departure from the first table, both in dB.
# The entries stay monotonic and below 120.
def mean_inversion(noise):
    grid = [step / 20.0 for step in range(0, 32 * 20 + 1)]
    means = [mean_ratio(ratio_distribution(x, noise)) for x in grid]
    table = []
    for d in range(FIRST, LAST + 1):
        i = next(i for i in range(1, len(grid)) if means[i] >= d)
        x = grid[i - 1] + (d - means[i - 1]) / (means[i] - means[i - 1]) * (grid[i] - grid[i - 1])
        table.append(min(LIMIT, round(4.0 * x)))
    return table


def cost(table, start, cases):
    error = sum((mean_estimate(p, table) - x) ** 2 for x, p in cases)
    departure = sum((a - b) ** 2 for a, b in zip(table, start)) / 16.0
    return error + departure


def tune(start, cases):
    table = list(start)
    best = cost(table, start, cases)
    moved = True
    while moved:
        moved = False
        for k in range(len(table)):
            for step in (-1, 1):
                value = table[k] + step
                if value < 0 or value > LIMIT:
                    continue
                if k > 0 and value < table[k - 1]:
                    continue
                if k < len(table) - 1 and value > table[k + 1]:
                    continue
                old = table[k]
                table[k] = value
                trial = cost(table, start, cases)
                if trial < best - 1e-12:
                    best = trial
                    moved = True
                else:
                    table[k] = old
    return table


def main():
    parser = argparse.ArgumentParser(description="C/N0 table for d = 1 to 26")
    parser.add_argument("--format", choices=["report", "rtl", "model"], default="report")
    options = parser.parse_args()

    noise = log_distribution(0.0)
    cases = []
    for step in range(45):
        x = 20.0 + 0.25 * step
        cases.append((x, ratio_distribution(x, noise)))
    start = mean_inversion(noise)
    table = tune(start, cases)

    if options.format == "rtl":
        for d in range(FIRST, LAST + 1):
            print(f"      11'sd{d}: corrected = 8'd{table[d - FIRST]};")
        return
    if options.format == "model":
        for d in range(FIRST, LAST + 1):
            print(f"      {d}: return {table[d - FIRST]};")
        return

    print("   d  folded  mean of d  table")
    for d in range(FIRST, LAST + 1):
        print(f"{d:4d} {folded_inversion(d):7d} {start[d - FIRST]:10d} {table[d - FIRST]:6d}")
    print("C/N0  linear rule  table (mean, dB-Hz)")
    for x, p in cases[::4]:
        print(f"{x:4.0f} {mean_linear(p):12.3f} {mean_estimate(p, table):7.3f}")


if __name__ == "__main__":
    main()
