"""Double-precision reference of the S4 unit's detrending and window statistics.

The structure is the one of the bit-exact model (model/trk_s4_model.sv) without its
quantization: the same block observer, restart rules and window bookkeeping. It also
gives the customary figures (sixth-order Butterworth at 100 Hz) for comparison.
"""

import numpy as np

BLOCK = 25
MAX_BLOCKS = 2047
CAPTURE_BLOCKS = 6
CAPTURE_POINTS = (1, 2, 4, 8, 16, 32, 64, 128)
RECORD_RATE = 100.0
CUTOFF = 0.1
LEVEL_GAIN = 2.0 ** -8


def butterworth_poles(cutoff, rate, order=6):
    """Bilinear, prewarped poles of a Butterworth filter in z."""
    warped = 2 * rate * np.tan(np.pi * cutoff / rate)
    k = np.arange(1, order + 1)
    s = warped * np.exp(1j * np.pi * (2 * k + order - 1) / (2 * order))
    return (2 * rate + s) / (2 * rate - s)


def observer_design(block=BLOCK):
    """Block transition, block-sum row, observer gains and numerator gain G."""
    phi = np.eye(6)
    phi[0, 1] = block
    phi[0, 2] = block * (block - 1) / 2
    phi[1, 2] = block
    phi[2, 3] = phi[3, 4] = phi[4, 5] = 1.0
    row = np.array([block, block * (block - 1) / 2, block * (block - 1) * (block - 2) / 6, 0, 0, 0])
    poles = butterworth_poles(CUTOFF, RECORD_RATE / block)
    den = np.real(np.poly(poles))
    observability = np.vstack([row @ np.linalg.matrix_power(phi, i) for i in range(6)])
    characteristic = sum(den[i] * np.linalg.matrix_power(phi, 6 - i) for i in range(7))
    gain = characteristic @ np.linalg.solve(observability, np.eye(6)[:, 5])
    numerator_gain = np.polyval(den, -1) / 64
    return phi, row, gain, numerator_gain


PHI, ROW, GAIN, NUMERATOR_GAIN = observer_design()


def fixed_point_constants():
    """Integer constants of trk_s4_pkg, derived from the design."""
    scales = [2 ** 18, 2 ** 23, 2 ** 32, 2 ** 36, 2 ** 39, 2 ** 44]
    gains = [int(round(g * s)) for g, s in zip(GAIN, scales)]
    block_energy = int(round(4 * (1 - NUMERATOR_GAIN ** 2) / BLOCK * 2 ** 16))
    return gains, block_energy


def unwrap_phase(raw):
    """Record phase (2^-16 cycle, wrapping) to cycles, relative to the first record."""
    raw = np.asarray(raw, dtype=np.int64) & 0xFFFFFFFF
    steps = ((np.diff(raw) + 2 ** 31) % 2 ** 32) - 2 ** 31
    return np.concatenate([[0.0], np.cumsum(steps) / 65536.0])


def channel_results(records, window, trace=None):
    """Window results of one channel.

    records: sequence of (power, phase, restart, epoch) as in the record beats.
    Returns a list of (record index of the window end, count, s4, sigma_phi in rad).
    trace, if a list, receives every record's phase residual in cycles (zero during capture).
    """
    power = np.array([r[0] for r in records], dtype=float)
    phase = unwrap_phase([r[1] for r in records])
    results = []
    state = None
    for n, (_, _, restart, epoch) in enumerate(records):
        epoch_bits = (epoch >> 1) & 3
        if state is None or restart or epoch_bits != (state["epoch"] + 1) % 4:
            state = dict(s=np.array([phase[n], 0, 0, 0, 0, 0.0]), j=1, blocks=0, settled=False,
                         acc=0.0, psum=0.0, asum=0.0, level=power[n], epoch=epoch_bits)
            continue
        state["epoch"] = epoch_bits
        s = state["s"]
        j = state["j"]
        residual = phase[n] - (s[0] + s[1] * j + s[2] * j * (j - 1) / 2)
        if not state["settled"] and state["blocks"] < CAPTURE_BLOCKS:
            record = state["blocks"] * BLOCK + j
            if record in CAPTURE_POINTS:
                s[1] += residual / record
                s[0] += residual * (record - j) / record
            residual = 0.0
        if trace is not None:
            trace.append(residual)
        state["acc"] += residual
        state["psum"] += residual ** 2
        high = power[n] - state["level"]
        ratio = high / state["level"] if state["level"] > 0 else 0.0
        state["asum"] += ratio ** 2
        state["level"] += LEVEL_GAIN * high
        if j == BLOCK - 1:
            acc = state["acc"]
            state["psum"] -= (1 - NUMERATOR_GAIN ** 2) * acc ** 2 / BLOCK
            state["s"] = PHI @ s + GAIN * acc
            state["acc"] = 0.0
            state["j"] = 0
            state["blocks"] += 1
            blocks = state["blocks"]
            if blocks * BLOCK >= window or blocks == MAX_BLOCKS:
                if state["settled"]:
                    count = blocks * BLOCK
                    results.append((n, count, np.sqrt(max(state["asum"], 0) / count),
                                    2 * np.pi * np.sqrt(max(state["psum"], 0) / count)))
                state["settled"] = True
                state["blocks"] = 0
                state["psum"] = 0.0
                state["asum"] = 0.0
        else:
            state["j"] = j + 1
    return results


def butterworth_filter(x, cutoff=CUTOFF, rate=RECORD_RATE, highpass=True):
    """Sixth-order Butterworth (bilinear) as three biquads, zero initial state."""
    poles = butterworth_poles(cutoff, rate)
    out = np.asarray(x, dtype=float).copy()
    for p in poles[:3]:
        a = np.real(np.poly([p, np.conj(p)]))
        if highpass:
            b = np.array([1.0, -2.0, 1.0]) * np.polyval(a, -1) / 4
        else:
            b = np.array([1.0, 2.0, 1.0]) * np.polyval(a, 1) / 4
        y = np.zeros_like(out)
        x1 = x2 = y1 = y2 = 0.0
        for m, v in enumerate(out):
            w = b[0] * v + b[1] * x1 + b[2] * x2 - a[1] * y1 - a[2] * y2
            x2, x1, y2, y1 = x1, v, y1, w
            y[m] = w
        out = y
    return out


def customary(records, first, last):
    """S4 and sigma-phi of records[first..last] after the usual 100 Hz Butterworth detrending."""
    power = np.array([r[0] for r in records], dtype=float)
    phase = unwrap_phase([r[1] for r in records])
    t = np.arange(len(phase))
    fit = np.polyfit(t, phase, 2)
    detrended = butterworth_filter(phase - np.polyval(fit, t))
    trend = butterworth_filter(power, highpass=False)
    span = slice(first, last + 1)
    intensity = power[span] / trend[span]
    return np.std(intensity) / np.mean(intensity), 2 * np.pi * np.std(detrended[span])


def synthetic(count, seed, doppler=2000.0, doppler_rate=1.0, thermal=0.03, sigma_phi=0.0, s4=0.0,
              level=2.0 ** 20, power_noise=0.02):
    """Records of one channel: quadratic Doppler motion, thermal noise, optional scintillation."""
    rng = np.random.default_rng(seed)
    t = np.arange(count) / RECORD_RATE
    radians = rng.normal(0.0, thermal, count)
    frequencies = np.fft.rfftfreq(count, 1 / RECORD_RATE)
    if sigma_phi > 0:
        shape = np.maximum(frequencies, 0.05) ** -1.25
        screen = np.fft.irfft(np.fft.rfft(rng.normal(size=count)) * shape, count)
        radians += screen / np.std(screen) * sigma_phi
    intensity = np.ones(count)
    if s4 > 0:
        shape = np.exp(-frequencies ** 2) * (frequencies > 0.1)
        field = np.fft.irfft(np.fft.rfft(rng.normal(size=count)) * shape, count)
        field /= np.std(field)
        spread = np.sqrt(np.log(1 + s4 * s4))
        intensity = np.exp(spread * field - spread * spread / 2)
    cycles = doppler * t + 0.5 * doppler_rate * t * t + radians / (2 * np.pi)
    power = np.clip(level * intensity * (1 + rng.normal(0.0, power_noise, count)), 0, 2 ** 32 - 1)
    phase = np.round(cycles * 65536).astype(np.int64) & 0xFFFFFFFF
    epochs = (np.arange(count) * 10) % 64
    return [(int(p), int(x), 1 if n == 0 else 0, int(e)) for n, (p, x, e) in
            enumerate(zip(power.astype(np.int64), phase, epochs))]


def capture_transient(doppler_rate=0.0, frequency_error=0.0, seconds=60):
    """Noiseless residual after a start, in cycles, for a Doppler rate (Hz/s) or a frequency error (Hz)
    that the capture leaves at its last point."""
    count = int(seconds * RECORD_RATE)
    t = np.arange(count) / RECORD_RATE
    last = CAPTURE_POINTS[-1] / RECORD_RATE
    cycles = 0.5 * doppler_rate * t * t + frequency_error * np.maximum(t - last, 0.0)
    phase = np.round(cycles * 65536).astype(np.int64) & 0xFFFFFFFF
    records = [(2 ** 20, int(x), 1 if n == 0 else 0, (n * 10) % 64) for n, x in enumerate(phase)]
    trace = []
    channel_results(records, count + BLOCK, trace)
    return np.concatenate([[0.0], np.array(trace)])


if __name__ == "__main__":
    gains, block_energy = fixed_point_constants()
    print("observer gains", GAIN)
    print("numerator gain G", NUMERATOR_GAIN)
    print("integer gains", gains, "block energy", block_energy)
    for name, options in (("1 Hz/s", dict(doppler_rate=1.0)), ("1 Hz", dict(frequency_error=1.0))):
        residual = capture_transient(**options)
        spans = residual.reshape(-1, 1000)
        print("capture transient at %s: peak %.3f cycle at %.2f s; rms per 10 s (rad)" % (
            name, np.abs(residual).max(), np.argmax(np.abs(residual)) / RECORD_RATE),
            " ".join("%.4f" % (2 * np.pi * np.sqrt(np.mean(span ** 2))) for span in spans))
