"""Error of the bit-exact model against the double-precision reference, and of both
against the customary 100 Hz Butterworth figures, on synthetic channels."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import s4_exact  # noqa: E402

BUILD = os.path.join(ROOT, "build", "s4", "error")
WINDOW = 6000

# Bounds of the specification (S4 and sigma-phi, model against the reference)
RELATIVE_BOUND = 0.02
ABSOLUTE_BOUND = (0.002, 0.006)

# Record noise against C/N0: 0.13 rad at 45 dB-Hz, growing as 1/sqrt(C/N0)
def record_noise(cn0):
    return 0.13 * 10 ** ((45.0 - cn0) / 20.0)


# A quiet case reads its record noise within this share
NOISE_BOUND = 0.05

CASES = [
    ("noiseless, +1 Hz/s", dict(doppler=2000.0, doppler_rate=1.0, thermal=0.0, power_noise=0.0)),
    ("noiseless, -1 Hz/s", dict(doppler=-4000.0, doppler_rate=-1.0, thermal=0.0, power_noise=0.0)),
    ("quiet, +1 Hz/s", dict(doppler=2000.0, doppler_rate=1.0)),
    ("quiet, -1 Hz/s", dict(doppler=-3000.0, doppler_rate=-1.0)),
    ("quiet, 0 Hz/s", dict(doppler=500.0, doppler_rate=0.0)),
    ("weak power, +1 Hz/s", dict(doppler=1000.0, doppler_rate=1.0, level=3000.0, power_noise=0.1)),
    ("moderate scintillation", dict(doppler_rate=0.5, sigma_phi=0.3, s4=0.3)),
    ("strong scintillation", dict(doppler_rate=1.0, sigma_phi=1.0, s4=0.8)),
    ("severe scintillation", dict(doppler=-1500.0, doppler_rate=-0.5, sigma_phi=2.0, s4=1.0)),
    ("30 dB-Hz, +1 Hz/s", dict(doppler=2900.0, doppler_rate=1.0, thermal=record_noise(30))),
    ("30 dB-Hz, 0 Hz/s", dict(doppler=-700.0, doppler_rate=0.0, thermal=record_noise(30))),
    ("35 dB-Hz, -1 Hz/s", dict(doppler=-2500.0, doppler_rate=-1.0, thermal=record_noise(35))),
    ("40 dB-Hz, 0 Hz/s", dict(doppler=3000.0, doppler_rate=0.0, thermal=record_noise(40))),
    ("45 dB-Hz, +1 Hz/s", dict(doppler=-1200.0, doppler_rate=1.0, thermal=record_noise(45))),
    ("45 dB-Hz, 0 Hz/s", dict(doppler=1800.0, doppler_rate=0.0, thermal=record_noise(45))),
    ("50 dB-Hz, -1 Hz/s", dict(doppler=-3000.0, doppler_rate=-1.0, thermal=record_noise(50))),
    ("55 dB-Hz, 0 Hz/s", dict(doppler=2400.0, doppler_rate=0.0, thermal=record_noise(55))),
]


def build_model():
    sources = ["rtl/trk_pkg.sv", "rtl/trk_loop_pkg.sv", "rtl/trk_s4_pkg.sv", "model/trk_s4_model.sv",
               "tests/unit/s4/model_run.sv"]
    command = ["verilator", "--binary", "-Wno-fatal", "-j", "4", "--top-module", "model_run",
               "-Mdir", os.path.join(BUILD, "obj")] + sources
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, "obj", "Vmodel_run")


def main():
    windows = int(os.environ.get("S4_WINDOWS", "4"))
    os.makedirs(BUILD, exist_ok=True)
    binary = build_model()
    records_path = os.path.join(BUILD, "records.txt")
    channels = []
    with open(records_path, "w") as out:
        for channel, (name, options) in enumerate(CASES):
            records = s4_exact.synthetic(WINDOW * (windows + 1), seed=10 + channel, **options)
            channels.append((name, records))
            for power, phase, restart, epoch in records:
                out.write("%d %d %d %d %d %d\n" % (0, channel, power, phase, restart, epoch))
    run = subprocess.run([binary, "+records=" + records_path, "+window=%d" % WINDOW], check=True,
                         capture_output=True, text=True)
    fixed = {}
    for line in run.stdout.splitlines():
        if line.startswith("RESULT"):
            _, index, _, channel, count, s4, sigma = line.split()
            fixed.setdefault(int(channel), []).append((int(count), int(s4) / 4096, int(sigma) / 4096))
    failures = 0
    worst = [0.0, 0.0]
    print("%-24s %3s %8s %8s %8s %8s %8s %8s" % ("case", "win", "S4", "S4 ref", "S4 100Hz",
                                                   "sphi", "sphi ref", "sphi 100Hz"))
    for channel, (name, records) in enumerate(channels):
        options = CASES[channel][1]
        exact = s4_exact.channel_results(records, WINDOW)
        model = fixed.get(channel, [])
        if len(model) != len(exact) or not exact:
            print("FAIL %s: %d model windows against %d reference windows" % (name, len(model), len(exact)))
            failures += 1
            continue
        for window, ((count, s4, sigma), (end, count_ref, s4_ref, sigma_ref)) in enumerate(zip(model, exact)):
            s4_cust, sigma_cust = s4_exact.customary(records, end - count_ref + 1, end)
            print("%-24s %3d %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" % (name, window, s4, s4_ref, s4_cust,
                                                                   sigma, sigma_ref, sigma_cust))
            for k, (value, reference) in enumerate(((s4, s4_ref), (sigma, sigma_ref))):
                error = abs(value - reference)
                limit = max(ABSOLUTE_BOUND[k], RELATIVE_BOUND * reference)
                worst[k] = max(worst[k], error / limit)
                if count != count_ref or error > limit:
                    print("FAIL %s window %d: %s %.5f against %.5f" % (name, window, ("S4", "sigma-phi")[k],
                                                                     value, reference))
                    failures += 1
            quiet = options.get("sigma_phi", 0.0) == 0.0 and options.get("thermal", 0.03) > 0.0
            noise = options.get("thermal", 0.03)
            if quiet and abs(sigma - noise) > NOISE_BOUND * noise:
                print("FAIL %s window %d: sigma-phi %.4f against the record noise %.4f" % (name, window, sigma,
                                                                                         noise))
                failures += 1
    motion = max(max(r[2] for r in fixed.get(k, [(0, 0, 0)])) for k in (0, 1))
    print("FIGURE sigma_phi_noiseless_doppler_rate_rad %.4f" % motion)
    if motion > 0.01:
        print("FAIL noiseless sigma-phi at 1 Hz/s is %.4f rad" % motion)
        failures += 1
    print("FIGURE s4_error_of_bound %.3f" % worst[0])
    print("FIGURE sigma_phi_error_of_bound %.3f" % worst[1])
    passed = sum(len(v) for v in fixed.values()) - failures
    print("%d passed, %d failed" % (max(passed, 0), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
