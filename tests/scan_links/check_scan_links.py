#!/usr/bin/env python3
"""Proof obligations of the top's functional-mode setup exception on the scan links.

fdb_top's func.sdc sets no setup check on the wires from one partition's scan_out[k] to the next
partition's scan_in[k]. That is sound if, with scan_en held at 0 as the functional mode holds it,
nothing on such a wire can be captured. This script checks the two facts that make it so:

1. In each partition's netlist, scan_in[k] reaches exactly one pin through buffers and delay cells
   only, and that pin is the SI pin of a scan flop whose SE pin the scan_en port reaches through
   buffers only (so the mode's constant reaches it).
2. In the Liberty of that scan flop, the next state does not depend on SI while SE is 0.

Usage: check_scan_links.py LIBERTY NETLIST [NETLIST ...]
Exit status 0 only if every check passes; a file that cannot be read or parsed fails.
"""
import itertools
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB)")


def parse_netlist(path):
    """Instances of a flat structural netlist: list of (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "wire",
                                                      "inout", "assign"):
            continue
        match = pattern.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip()
        if connections:
            instances.append((cell, name, connections))
    if not instances:
        raise ValueError(f"{path}: no cell instance parsed")
    return instances


def loads_by_net(instances):
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "CON", "SN"):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    return loads


def reach(loads, net):
    """Pins reached from a net through pass-through cells (A to Y)."""
    found = []
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, name, pin, pins in loads.get(current, []):
            if PASS_THROUGH.match(cell) and pin == "A" and "Y" in pins:
                front.append(pins["Y"])
            else:
                found.append((cell, name, pin))
    return found


def check_netlist(path):
    errors = []
    instances = parse_netlist(path)
    loads = loads_by_net(instances)
    se_pins = {(name, pin) for cell, name, pin in reach(loads, "scan_en") if pin == "SE"}
    if not se_pins:
        errors.append(f"{path}: scan_en reaches no SE pin through buffers")
    ports = sorted({net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)})
    if not ports:
        errors.append(f"{path}: no scan_in port found")
    cells = set()
    for port in ports:
        pins = reach(loads, port)
        if len(pins) != 1:
            errors.append(f"{path}: {port} reaches {len(pins)} pins: {pins[:4]}")
            continue
        cell, name, pin = pins[0]
        if pin != "SI":
            errors.append(f"{path}: {port} reaches {name}/{pin} ({cell}), not an SI pin")
        elif (name, "SE") not in se_pins:
            errors.append(f"{path}: {port} reaches {name}/SI, whose SE scan_en does not reach through buffers")
        else:
            cells.add(cell)
            print(f"{path}: {port} -> {name}/SI ({cell})")
    return errors, cells


def next_state(liberty, cell):
    with open(liberty) as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"{liberty}: no cell {cell}")
    following = text.find("\n  cell (", start + 1)
    block = text[start:following if following > 0 else len(text)]
    match = re.search(r'next_state\s*:\s*"([^"]+)"', block)
    if not match:
        raise ValueError(f"{liberty}: {cell} has no next_state")
    return match.group(1)


def independent_of_si(function):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if not {"D", "SE", "SI"} <= set(names):
        raise ValueError(f"next_state '{function}' does not name D, SE and SI")
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for values in itertools.product([False, True], repeat=len(names)):
        env = dict(zip(names, values))
        if env["SE"]:
            continue
        flipped = dict(env, SI=not env["SI"])
        if eval(expression, {}, env) != eval(expression, {}, flipped):
            return False
    return True


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    liberty, netlists = argv[1], argv[2:]
    errors = []
    cells = set()
    for path in netlists:
        try:
            found_errors, found_cells = check_netlist(path)
        except (OSError, ValueError) as error:
            found_errors, found_cells = [str(error)], set()
        errors += found_errors
        cells |= found_cells
    for cell in sorted(cells):
        try:
            function = next_state(liberty, cell)
            if independent_of_si(function):
                print(f"{cell}: next_state '{function}' does not depend on SI while SE is 0")
            else:
                errors.append(f"{cell}: next_state '{function}' depends on SI while SE is 0")
        except (OSError, ValueError) as error:
            errors.append(str(error))
    if not cells and not errors:
        errors.append("no scan flop found behind any scan_in port")
    for error in errors:
        print("FAIL", error)
    print("scan_links:", "FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
