"""usage: python3 scripts/dcd_spread.py SLOW_DUMP FAST_DUMP"""
import collections
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"dcd_spread: {path} line {number} is not 'difference pin driver kind'")
            rows[fields[1]] = (float(fields[0]), fields[2], fields[3])
    if len(rows) < 1000:
        sys.exit(f"dcd_spread: {path} has only {len(rows)} registers")
    return rows


def report(label, rows):
    kinds = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for value, driver, kind in rows.values():
        kinds[kind].append(value)
        drivers[driver].append(value)
    print(f"{label}: {len(rows)} registers, {len(drivers)} drivers")
    for kind, values in sorted(kinds.items()):
        print(f"  {kind:12s} {len(values):5d} registers, {min(values):6.2f} / {statistics.mean(values):6.2f} / "
              f"{max(values):6.2f} ps")
    spreads = sorted(max(values) - min(values) for values in drivers.values())
    print(f"  spread among one driver's registers: median {spreads[len(spreads) // 2]:.2f}, "
          f"largest {spreads[-1]:.2f} ps")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = load(sys.argv[1]), load(sys.argv[2])
    report("slow", slow)
    report("fast", fast)
    pins = sorted(set(slow) & set(fast))
    if len(pins) != len(slow) or len(pins) != len(fast):
        sys.exit("dcd_spread: the two dumps name different registers")
    x = [slow[pin][0] for pin in pins]
    y = [fast[pin][0] for pin in pins]
    mean_x, mean_y = statistics.mean(x), statistics.mean(y)
    covariance = sum((a - mean_x) * (b - mean_y) for a, b in zip(x, y))
    correlation = covariance / (sum((a - mean_x) ** 2 for a in x) * sum((b - mean_y) ** 2 for b in y)) ** 0.5
    print(f"correlation of the two corners' differences: {correlation:.3f}")
    best = None
    for step in range(31):
        share = step * 0.05
        left = [b - share * a for a, b in zip(x, y)]
        spread = max(left) - min(left)
        if best is None or spread < best[0]:
            best = (spread, share)
    print(f"least fast-corner spread once the slow difference is corrected: {best[0]:.2f} ps (share {best[1]:.2f})")


if __name__ == "__main__":
    main()
