#!/usr/bin/env python3
"""Where the sign-off IR run of the top puts each partition's sink, against the top's V6 vias."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
# Node coordinates in the solver's files are printed to 0.1 nm, the vias' to 1 nm
SAME_POINT_UM = 0.002


class CannotRun(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                raise CannotRun(f"{path} has no column {', '.join(repr(name) for name in missing)}")
            rows = list(reader)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    if not rows:
        raise CannotRun(f"{path} holds no rows")
    return rows


def lef_pins(path, master):
    """The M6 RECTs of the master's VDD and VSS pins, in the master's coordinates."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    macro = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} has no MACRO {master}")
    pins = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", macro[1], re.M | re.S)
        if not pin:
            raise CannotRun(f"{path}: {master} has no PIN {rail}")
        rects = []
        layer = None
        for line in pin[1].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                rects.append(tuple(float(value) for value in words[1:5]))
        if not rects:
            raise CannotRun(f"{path}: {master} PIN {rail} has no M6 RECT")
        pins[rail] = rects
    return pins


def pitch(values):
    """The most common step between neighbouring distinct positions."""
    ordered = sorted(set(round(value, 3) for value in values))
    steps = defaultdict(int)
    for low, high in zip(ordered, ordered[1:]):
        steps[round(high - low, 3)] += 1
    return max(steps, key=steps.get) if steps else 0.0


def inside(outline, x, y):
    return outline["x_min"] <= x <= outline["x_max"] and outline["y_min"] <= y <= outline["y_max"]


def solver_segments(path, outlines):
    """M6 segments and V6 vias of the run, per partition, from its current file."""
    segments = {name: [] for name in outlines}
    drops = {name: [] for name in outlines}
    for row in read_table(path, CURRENT_COLUMNS):
        layers = (row["Node0 Layer"], row["Node1 Layer"])
        if layers not in (("M6", "M6"), ("M6", "M7")):
            continue
        start = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
        end = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
        current = abs(float(row["Current"]))
        for name, outline in outlines.items():
            if inside(outline, *start) and inside(outline, *end):
                (segments if layers[1] == "M6" else drops)[name].append((start, end, current))
                break
    return segments, drops


def convergence(segments, drops):
    """Per pin, the M6 node with the largest current into it, and the partition's heaviest node."""
    # The run writes magnitudes only. A sink draws from both sides, so the sum at its node is the
    # sink's own current, and a node that only passes current on shows twice what it carries.
    node_current = defaultdict(float)
    for start, end, current in segments:
        node_current[start] += current
        node_current[end] += current
    via_nodes = {start for start, _, _ in drops}
    per_pin = {}
    for node, current in node_current.items():
        best = per_pin.get(node[1])
        if best is None or current > best[1]:
            per_pin[node[1]] = (node, current)
    heaviest = max(per_pin.values(), key=lambda item: item[1])
    return per_pin, heaviest, via_nodes


def report(args):
    outlines = {}
    for row in read_table(Path(args.vias) / "outlines.csv",
                          ("instance", "master", "orient", "x_min", "y_min", "x_max", "y_max")):
        outlines[row["instance"]] = {key: (row[key] if key in ("master", "orient") else float(row[key]))
                                     for key in ("master", "orient", "x_min", "y_min", "x_max", "y_max")}
    vias = defaultdict(list)
    for row in read_table(Path(args.vias) / "vias.csv", ("instance", "rail", "x", "y", "pin_y")):
        vias[row["instance"], row["rail"]].append((float(row["x"]), float(row["y"])))

    masters = sorted({outline["master"] for outline in outlines.values()})
    lefs = {Path(path).stem: path for path in args.lef}
    pins = {}
    for master in masters:
        if master not in lefs:
            raise CannotRun(f"no LEF given for {master}")
        pins[master] = lef_pins(lefs[master], master)

    print("Pin shapes (LEF, M6)")
    for master in masters:
        for rail in RAILS:
            rects = pins[master][rail]
            widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
            lengths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
            pitches = pitch(rect[1] for rect in rects)
            print(f"  {master} {rail}: {len(rects)} RECTs, {' '.join(map(str, widths))} um wide, "
                  f"{' '.join(map(str, lengths))} um long (x {min(r[0] for r in rects):.3f} to "
                  f"{max(r[2] for r in rects):.3f}), {pitches} um apart in y")

    header = (f"{'partition':<9} {'rail':<4} {'vias':>4} {'pins':>4} {'via x, top':>15} {'via x, in part.':>15} "
              f"{'pitch x, y':>11} {'sink (x, y)':>17} {'farthest':>8} {'heaviest M6':>11} {'total':>6}")
    units = (f"{'':<9} {'':<4} {'':>4} {'':>4} {'um':>15} {'um':>15} {'um':>11} {'um':>17} {'um':>8} "
             f"{'mA':>11} {'mA':>6}")
    failures = []
    lines = []
    details = []
    for rail in RAILS:
        segments, drops = solver_segments(Path(args.run) / f"{rail}.current.csv", outlines)
        for name in sorted(outlines):
            outline = outlines[name]
            placed = vias[name, rail]
            if not placed:
                failures.append(f"no V6 via on {name} {rail}")
                continue
            if not segments[name]:
                failures.append(f"no M6 segment of the run inside {name} on {rail}")
                continue
            if len(drops[name]) != len(placed):
                failures.append(f"{name} {rail}: {len(placed)} vias in the database, {len(drops[name])} in the run")

            # Sinks: one node per pin, fed from both sides and carrying no via
            per_pin, (sink, _), via_nodes = convergence(segments[name], drops[name])
            if any(node in via_nodes for node, _ in per_pin.values()):
                failures.append(f"{name} {rail}: a pin's heaviest node carries a V6 via, so no sink was found")
            if len(per_pin) != len(pins[outline["master"]][rail]):
                failures.append(f"{name} {rail}: the run has {len(per_pin)} M6 pins, the LEF "
                                f"{len(pins[outline['master']][rail])}")
            sink_x = sorted({round(node[0], 3) for node, _ in per_pin.values()})
            sunk = sum(current for _, current in per_pin.values())
            through_vias = sum(current for _, _, current in drops[name])
            heaviest = max(current for _, _, current in segments[name])

            farthest = 0.0
            for x, y in placed:
                pin_sink = next((node for pin_y, (node, _) in per_pin.items() if abs(pin_y - y) < SAME_POINT_UM),
                                None)
                if pin_sink is None:
                    failures.append(f"{name} {rail}: via at ({x}, {y}) is on no pin of the run")
                    continue
                farthest = max(farthest, abs(x - pin_sink[0]))

            xs = [x for x, _ in placed]
            ys = [y for _, y in placed]
            left = outline["x_min"]
            bottom = outline["y_min"]
            lines.append(
                f"{name:<9} {rail:<4} {len(placed):>4} {len(per_pin):>4} {min(xs):>7.2f}-{max(xs):<7.2f} "
                f"{min(xs) - left:>7.2f}-{max(xs) - left:<7.2f} {pitch(xs):>5.2f}, {pitch(ys):>4.2f} "
                f"{f'({sink[0]:.2f}, {sink[1]:.2f})':>17} {farthest:>8.2f} {1e3 * heaviest:>11.2f} {1e3 * sunk:>6.1f}")
            details.append(
                f"{name} {rail} ({outline['orient']}): via y {min(ys):.2f} to {max(ys):.2f} "
                f"({min(ys) - bottom:.2f} to {max(ys) - bottom:.2f} in the partition), sinks of {len(per_pin)} pins "
                f"at x {' '.join(f'{x:.3f}' for x in sink_x)} (middle {(left + outline['x_max']) / 2:.3f}), "
                f"{1e3 * through_vias:.1f} mA down the vias")

    print()
    print(header)
    print(units)
    for line in lines:
        print(line)
    print()
    for line in details:
        print(line)
    if failures:
        raise CannotRun("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vias", help="folder with outlines.csv and vias.csv from scripts/ir_sinks.tcl")
    parser.add_argument("run", help="the top's sign-off IR folder (VDD.current.csv, VSS.current.csv)")
    parser.add_argument("lef", nargs="+", help="the partitions' LEF files, named after their macros")
    args = parser.parse_args()
    try:
        report(args)
    except CannotRun as error:
        print(f"error = {error}")
        print("verdict = FAIL")
        return 1
    print("verdict = PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
