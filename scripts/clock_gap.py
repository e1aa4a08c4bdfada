#!/usr/bin/env python3
"""Clock slew and arrival of the same tree pins at two stages"""
import sys


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"clock_gap: {path} line {number} is not 'clock pin slew arrival': {line.strip()}")
            clock, pin, slew, arrival = fields
            try:
                pins[pin] = (clock, float(slew), float(arrival))
            except ValueError:
                sys.exit(f"clock_gap: {path} line {number} has no numbers: {line.strip()}")
    if not pins:
        sys.exit(f"clock_gap: {path} holds no pins")
    return pins


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gap.py EARLY_PINS LATE_PINS")
    early = read_pins(sys.argv[1])
    late = read_pins(sys.argv[2])
    common = sorted(set(early) & set(late))
    print(f"clock_gap: {len(early)} pins early, {len(late)} late, {len(common)} in both")
    if len(common) < 0.5 * len(late):
        sys.exit("clock_gap: fewer than half of the late pins are in both, so the stages do not compare")

    # slew by the early stage's slew band
    print("clock_gap: early slew band, pins, late/early slew mean, 99th percentile, worst, late slew worst (ps)")
    bands = [(0, 30), (30, 40), (40, 45), (45, 50), (50, 55), (55, 1000)]
    for low, high in bands:
        chosen = [pin for pin in common if low <= early[pin][1] < high]
        if not chosen:
            continue
        ratios = [late[pin][1] / early[pin][1] for pin in chosen]
        print(f"clock_gap:   {low:3d} to {high:4d}  {len(chosen):6d}  {sum(ratios) / len(ratios):6.3f}"
              f"  {quantile(ratios, 0.99):6.3f}  {max(ratios):6.3f}  {max(late[pin][1] for pin in chosen):6.1f}")
    worst = sorted(common, key=lambda pin: late[pin][1], reverse=True)[:15]
    print("clock_gap: worst late pins: early slew, late slew, early arrival, late arrival (ps)")
    for pin in worst:
        print(f"clock_gap:   {early[pin][1]:6.1f} {late[pin][1]:6.1f} {early[pin][2]:7.1f} {late[pin][2]:7.1f}  {pin}")

    # arrival shift by clock
    for clock in sorted({early[pin][0] for pin in common}):
        shifts = [late[pin][2] - early[pin][2] for pin in common if early[pin][0] == clock]
        mean = sum(shifts) / len(shifts)
        spread = (sum((shift - mean) ** 2 for shift in shifts) / len(shifts)) ** 0.5
        print(f"clock_gap: {clock} arrival late minus early: mean {mean:+.1f} ps, deviation {spread:.1f} ps,"
              f" {min(shifts):+.1f} to {max(shifts):+.1f} ps")


main()
