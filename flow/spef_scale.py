"""Copy a SPEF with every capacitance scaled, for the corners whose RC the
extraction rules give only as a scale of their nominal capacitance."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_scale.py IN.spef OUT.spef FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    in_caps = False
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                words = line.split()
                words[-1] = "%.6g" % (float(words[-1]) * factor)
                line = " ".join(words) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                words = line.split()
                words[-1] = "%.6g" % (float(words[-1]) * factor)
                line = " ".join(words) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit("spef_scale.py: no net in " + source)
    print("spef_scale.py: %d nets scaled by %g into %s" % (nets, factor, target))


main()
