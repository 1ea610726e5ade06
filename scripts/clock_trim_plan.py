#!/usr/bin/env python3
"""Clock buffers of the routed top to take out (TOP_MEND_TRIM_CELLS).

A buffer that comes out moves every sink below it earlier by its own delay,
read at SS and FF from scripts/clock_trim_dump.tcl; the driver above is
taken as unchanged, so the estimate is a little optimistic. For a set of
buffers the script counts the insertion delay through the hierarchy as the
clock-tree check does (the slice's own arrivals added at each slice pin),
the spread of the top's registers around their mean (the port window), and
the listed paths' setup at SS and hold at FF and SS, each moved by its
capture clock's shift less its launch clock's. A port's budget follows the
mean of the top's registers.

From the seed it adds the buffer that lowers the score most until none
does, then drops any member whose removal lowers it. Skew over 92 ps and
insertion over 590 ps at SS weigh most, then the port window over 42 ps,
then setup under 3 ps and hold under 5 ps.

usage: clock_trim_plan.py DUMP_DIR SLICE_DIR [SEED_BUFFER ...]
"""

import re
import sys

import numpy as np

CORNERS = ("slow", "fast")
DERATE = 1.05
# The buffers next to the port stay: without them the port's driving cell
# would drive their wires. Of the taps of slice pin pairs, only those whose
# pair has at most one pad are tried.
AT_PORT = ("clkbuf_tree_delay_2", "clkbuf_slices_delay_0")
TAPS = ("clkbuf_slices_tap_98", "clkbuf_slices_tap_576")
LIMITS = {"skew": 92.0, "insertion": 590.0, "window": 42.0, "setup": 3.0, "hold": 5.0}


def fail(message):
    sys.exit("clock_trim_plan: " + message)


def read_tree(path):
    port = None
    buffers = {}
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                port = float(fields[2])
            elif fields[0] == "buffer" and len(fields) == 5:
                buffers[fields[1]] = float(fields[3]) - float(fields[2])
            elif fields[0] == "sink" and len(fields) == 5:
                sinks.append((fields[1], float(fields[2]), fields[3], fields[4].split()))
            else:
                fail(f"{path}:{number}: unread line")
    if port is None or not sinks:
        fail(f"{path}: no port or no sinks")
    return port, buffers, sinks


def read_slice(path):
    values = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unread line {line!r}")
            if fields[1] in ("flop", "sram", "latch"):
                values.append(float(fields[2]))
    if not values:
        fail(f"{path}: no slice sinks")
    return min(values), max(values)


def read_paths(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unread line")
            rows.append(fields)
    return rows


class Model:
    def __init__(self, dump, slice_dir):
        self.port = {}
        self.delay = {}
        trees = {}
        for corner in CORNERS:
            self.port[corner], self.delay[corner], trees[corner] = read_tree(f"{dump}/tree_{corner}.tsv")
        names = [sink[0] for sink in trees["slow"]]
        if names != [sink[0] for sink in trees["fast"]]:
            fail("the two corners' trees differ")
        self.names = names
        self.index = {name: i for i, name in enumerate(names)}
        kinds = [sink[2] for sink in trees["slow"]]
        self.is_slice = np.array([kind == "slice" for kind in kinds])
        self.is_leaf = np.array([kind != "gate" for kind in kinds])
        self.is_top = np.array([kind == "flop" for kind in kinds])
        self.arrival = {c: np.array([sink[1] for sink in trees[c]]) for c in CORNERS}
        members = {}
        for i, sink in enumerate(trees["slow"]):
            for name in sink[3]:
                members.setdefault(name, []).append(i)
        self.members = {name: np.array(rows) for name, rows in members.items()}
        self.slice = {c: read_slice(f"{slice_dir}/herse_slice_func_{c}_sinks.tsv") for c in CORNERS}
        self.paths = {}
        for kind, corner in (("setup", "slow"), ("hold", "fast"), ("hold_ss", "slow")):
            side = "max" if kind == "setup" else "min"
            rows = [r for r in read_paths(f"{dump}/paths_{corner}.tsv")
                    if r[0] == side and r[1] == "clk_core" and r[2] == "clk_core"]
            launch = np.array([self.clock_pin(r[3]) for r in rows], dtype=int)
            capture = np.array([self.clock_pin(r[4]) for r in rows], dtype=int)
            self.paths[kind] = (corner, launch, capture, np.array([float(r[5]) for r in rows]))

    # index of the clock pin that clocks a path's start or end: -2 for a
    # port, -1 for none found
    def clock_pin(self, name):
        slice_pin = re.match(r"(u_slice\[\d+\])/", name)
        if slice_pin:
            return self.index.get(slice_pin.group(1) + "/clk_core", -1)
        if "/" not in name:
            return -2
        instance = name.rsplit("/", 1)[0]
        for term in ("CLK", "clk"):
            if instance + "/" + term in self.index:
                return self.index[instance + "/" + term]
        return -1

    def shifts(self, chosen, corner):
        shift = np.zeros(len(self.names))
        for name in chosen:
            shift[self.members[name]] += self.delay[corner][name]
        return shift * DERATE

    def figures(self, chosen):
        result = {}
        for corner in CORNERS:
            shift = self.shifts(chosen, corner)
            top = self.arrival[corner] * DERATE - self.port[corner] * DERATE - shift
            low, high = self.slice[corner]
            early = np.where(self.is_slice, top + low, top)[self.is_leaf]
            late = np.where(self.is_slice, top + high, top)[self.is_leaf]
            registers = (self.arrival[corner] - shift / DERATE)[self.is_top]
            mean = registers.mean()
            result[corner] = {"min": early.min(), "max": late.max(), "skew": late.max() - early.min(),
                              "early": mean - registers.min(), "late": registers.max() - mean}
        for kind, (corner, launch, capture, slack) in self.paths.items():
            shift = self.shifts(chosen, corner)
            mean = shift[self.is_top].mean()

            def moved(rows):
                return np.where(rows >= 0, shift[np.maximum(rows, 0)], np.where(rows == -2, mean, 0.0))
            if kind == "setup":
                new = slack - moved(capture) + moved(launch)
                floor = LIMITS["setup"]
            else:
                new = slack + moved(capture) - moved(launch)
                floor = LIMITS["hold"]
            result[kind] = {"worst": new.min() if len(new) else 0.0,
                            "under": len(set(capture[new < floor].tolist()))}
        return result

    def score(self, chosen):
        f = self.figures(chosen)
        value = sum(3 * max(0.0, f[c]["skew"] - LIMITS["skew"]) + 0.2 * f[c]["skew"] for c in CORNERS)
        value += 10 * max(0.0, f["slow"]["max"] - LIMITS["insertion"])
        value += sum(10 * max(0.0, f[c][side] - LIMITS["window"]) for c in CORNERS for side in ("early", "late"))
        value += 0.5 * f["setup"]["under"] + 20 * max(0.0, -10 - f["setup"]["worst"])
        value += 0.1 * (f["hold"]["under"] + f["hold_ss"]["under"]) + 5 * max(0.0, -12 - f["hold"]["worst"])
        return value


def describe(figures):
    parts = [f"{c}: {figures[c]['min']:.1f} to {figures[c]['max']:.1f} ps, skew {figures[c]['skew']:.1f} ps, "
             f"window -{figures[c]['early']:.1f}/+{figures[c]['late']:.1f} ps" for c in CORNERS]
    parts += [f"{k}: worst {figures[k]['worst']:.1f} ps, {figures[k]['under']} endpoints under the floor"
              for k in ("setup", "hold", "hold_ss")]
    return "; ".join(parts)


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip().splitlines()[-1])
    model = Model(sys.argv[1], sys.argv[2])
    chosen = set(sys.argv[3:])
    for name in chosen:
        if name not in model.members:
            fail(f"seed {name} is no buffer of the tree")
    candidates = sorted(name for name in model.members
                        if re.search(r"delay|pad|balance", name) or name in TAPS
                        if name in model.delay["slow"] and name not in AT_PORT)
    print(f"start ({len(chosen)} seed buffers): {describe(model.figures(chosen))}")
    best = model.score(chosen)
    while True:
        trial = min((model.score(chosen | {name}), name) for name in candidates if name not in chosen)
        if trial[0] >= best - 0.3:
            break
        best, name = trial
        chosen.add(name)
        print(f"add {name}: {describe(model.figures(chosen))}")
    improved = True
    while improved:
        improved = False
        for name in sorted(chosen):
            value = model.score(chosen - {name})
            if value < best - 0.3:
                best = value
                chosen.remove(name)
                print(f"drop {name}: {describe(model.figures(chosen))}")
                improved = True
                break
    print("chosen: " + " ".join(sorted(chosen)))
    print("figures: " + describe(model.figures(chosen)))


if __name__ == "__main__":
    main()
