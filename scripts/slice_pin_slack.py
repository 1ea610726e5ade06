#!/usr/bin/env python3
"""Compare the setup slack at each slice input as the top's view reads it with flat timing."""

import argparse
import statistics
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"slice_pins: {path}:{number}: unparsed line '{line.rstrip()}'")
            name, slack, slew = words
            if slack in ("INF", "-INF"):
                pins[name] = None
                continue
            try:
                pins[name] = (float(slack), float(slew))
            except ValueError:
                sys.exit(f"slice_pins: {path}:{number}: unparsed line '{line.rstrip()}'")
    if not pins:
        sys.exit(f"slice_pins: {path} lists no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    view = read(args.view)
    flat = read(args.flat)
    if set(view) != set(flat):
        sys.exit(f"slice_pins: the two sessions list different pins ({len(view)} and {len(flat)})")

    # clock pins are left out, since their flat figure is the worst path inside the slice
    rows = []
    for name in sorted(view):
        if name.endswith("/clk_core") or view[name] is None or flat[name] is None:
            continue
        view_slack, view_slew = view[name]
        flat_slack, _ = flat[name]
        rows.append((flat_slack - view_slack, flat_slack, view_slack, view_slew, name))
    if not rows:
        sys.exit("slice_pins: no pin is timed in both sessions")

    optimism = [row[0] for row in rows]
    by_slew = {}
    for row in rows:
        band = min(int(row[3] // 50) * 50, 300)
        by_slew.setdefault(band, []).append(row[0])

    lines = [
        f"pins timed in both sessions: {len(rows)}",
        f"flat minus view slack: least {max(optimism):.1f} ps, median {statistics.median(optimism):.1f} ps, "
        f"most {min(optimism):.1f} ps",
        "by the slew at the pin (view session):",
    ]
    for band in sorted(by_slew):
        values = by_slew[band]
        lines.append(f"  {band:3d} to {band + 50:3d} ps: {len(values):4d} pins, median {statistics.median(values):6.1f} ps, "
                     f"most {min(values):6.1f} ps")
    lines.append(f"worst {args.worst} by flat slack (flat, view, slew at the pin, pin):")
    for row in sorted(rows, key=lambda row: row[1])[:args.worst]:
        lines.append(f"  {row[1]:7.1f} {row[2]:7.1f} {row[3]:6.1f}  {row[4]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
