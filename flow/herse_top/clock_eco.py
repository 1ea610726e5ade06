"""Choose clock-tree edits that bring the top's registers into the port-skew window at SS and FF.

Reads the tree, arrivals and near-critical paths that route_eco.tcl writes and
prints one edit a line: "remove NAME" takes out a single-load buffer, "pad NAME"
puts a delay buffer ahead of the clock input of a leaf buffer or clock gate.
"""

import sys
from collections import defaultdict

CORNERS = ("slow", "fast")


def read_tree(path):
    nodes = {}
    sinks = []
    paths = []
    pad_delay = {}
    with open(path) as tree:
        for line in tree:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "node":
                name, parent, master, loads, other = fields[1:6]
                nodes[name] = {
                    "parent": parent,
                    "master": master,
                    "loads": int(loads),
                    "other": other == "1",
                    "delay": dict(zip(CORNERS, map(float, fields[6:8]))),
                }
            elif fields[0] == "sink":
                sinks.append((fields[1], fields[2], dict(zip(CORNERS, map(float, fields[3:5])))))
            elif fields[0] in ("setup", "hold"):
                paths.append([fields[0], fields[1], fields[2], float(fields[3])])
            elif fields[0] == "pad":
                pad_delay = dict(zip(CORNERS, map(float, fields[1:3])))
            else:
                raise SystemExit(f"clock_eco: unknown line in {path}: {line.strip()}")
    if not sinks or len(pad_delay) != len(CORNERS):
        raise SystemExit(f"clock_eco: {path} has no sinks or no pad delay")
    return nodes, sinks, paths, pad_delay


def outside(offsets, limit):
    count = 0
    for corner in CORNERS:
        values = offsets[corner]
        mean = sum(values) / len(values)
        count += sum(1 for value in values if abs(value - mean) > limit)
    return count


def main():
    tree_path, window, margin, max_edits, setup_floor, hold_floor = sys.argv[1:7]
    window, margin, max_edits = float(window), float(margin), int(max_edits)
    setup_floor, hold_floor = float(setup_floor), float(hold_floor)
    nodes, sinks, paths, pad_delay = read_tree(tree_path)
    target = window - margin

    # Clock pins that an edit moves: registers by their instance, clock
    # gates by theirs. A register moves with every node above its leaf and
    # the leaf itself; a gate's clock pin moves with the nodes above it and
    # with a pad ahead of the gate.
    register_index = {}
    below = defaultdict(list)
    moved_pins = defaultdict(list)
    for index, (register, leaf, _) in enumerate(sinks):
        register_index[register] = index
        node = leaf
        while node in nodes:
            below[node].append(index)
            moved_pins[node].append(register)
            node = nodes[node]["parent"]
    for name, node in nodes.items():
        if node["master"].startswith("ICG"):
            above = name
            while above in nodes:
                moved_pins[above].append(name)
                above = nodes[above]["parent"]

    # nodes above a macro or slice pin stay as they are
    blocked = set()
    for name, node in nodes.items():
        if node["other"]:
            while name in nodes:
                blocked.add(name)
                name = nodes[name]["parent"]

    leaves = {leaf for _, leaf, _ in sinks}
    edits = []
    for name, node in nodes.items():
        if name in blocked or not below[name]:
            continue
        if node["master"].startswith("BUF") and node["loads"] == 1:
            edits.append(("remove", name, {corner: -node["delay"][corner] for corner in CORNERS}))
        if node["master"].startswith("ICG") or name in leaves:
            edits.append(("pad", name, dict(pad_delay)))

    # setup slack at SS moves with the capture pin less the launch pin,
    # hold slack at FF the other way round
    paths_of = defaultdict(list)
    for number, (kind, launch, capture, slack) in enumerate(paths):
        for pin in (launch, capture):
            paths_of[pin].append(number)
    shift = defaultdict(lambda: {corner: 0.0 for corner in CORNERS})

    def path_slack(number, moved, delta):
        kind, launch, capture, slack = paths[number]
        corner = "slow" if kind == "setup" else "fast"
        launch_shift = shift[launch][corner] + (delta[corner] if launch in moved else 0.0)
        capture_shift = shift[capture][corner] + (delta[corner] if capture in moved else 0.0)
        if kind == "setup":
            return slack + capture_shift - launch_shift
        return slack + launch_shift - capture_shift

    def timing_cost(name, delta):
        moved = set(moved_pins[name])
        numbers = {number for pin in moved for number in paths_of[pin]}
        change = 0.0
        for number in numbers:
            kind = paths[number][0]
            before = path_slack(number, set(), delta)
            after = path_slack(number, moved, delta)
            floor = setup_floor if kind == "setup" else hold_floor
            if after < min(before, floor):
                return None
            if kind == "setup":
                change += max(0.0, -after) - max(0.0, -before)
        return change

    offsets = {corner: [arrival[corner] for _, _, arrival in sinks] for corner in CORNERS}
    start = outside(offsets, window)
    used = defaultdict(int)
    chosen = 0
    for _ in range(max_edits):
        current = outside(offsets, target)
        best = None
        for kind, name, delta in edits:
            if (kind == "remove" and used[name] > 0) or (kind == "pad" and used[name] > 1):
                continue
            cost = timing_cost(name, delta)
            if cost is None:
                continue
            for corner in CORNERS:
                for index in below[name]:
                    offsets[corner][index] += delta[corner]
            score = outside(offsets, target) + cost
            for corner in CORNERS:
                for index in below[name]:
                    offsets[corner][index] -= delta[corner]
            if best is None or score < best[0]:
                best = (score, kind, name, delta)
        if best is None or best[0] >= current:
            break
        score, kind, name, delta = best
        used[name] += 1
        chosen += 1
        for corner in CORNERS:
            for index in below[name]:
                offsets[corner][index] += delta[corner]
        for pin in moved_pins[name]:
            for corner in CORNERS:
                shift[pin][corner] += delta[corner]
        print(f"{kind} {name}")
        worst = min((path_slack(number, set(), delta) for number in range(len(paths)) if paths[number][0] == "setup"),
                    default=0.0)
        print(f"# {len(below[name])} registers, {outside(offsets, target)} outside {target:.2f} ps, "
              f"{outside(offsets, window)} outside {window:.2f} ps, worst listed setup {worst:.1f} ps", file=sys.stderr)
    print(f"# clock_eco: {chosen} edits, registers outside {window:.2f} ps at slow and fast "
          f"{start} before, {outside(offsets, window)} estimated after", file=sys.stderr)


if __name__ == "__main__":
    main()
