#!/usr/bin/env python3
"""Copy of a netlist with one chain of flops cut or reordered in the middle."""
import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    match = re.search(r"^\s*\S+\s+" + re.escape(token) + r"\s+\(", text, re.M)
    if not match:
        sys.exit(f"cut_chain: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\((\\\S+ |[^)]*)\)", text[start:end])
    return match.group(1)


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.SI\((\\\S+ |[^)]*)\)", lambda _: f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"cut_chain: {name} has {count} SI pins")
    return text[:start] + body + text[end:]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", type=Path)
parser.add_argument("record", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--reorder", action="store_true", help="swap two neighbouring flops instead of tying one SI low")
arguments = parser.parse_args()

flops = None
for line in arguments.record.read_text().splitlines():
    fields = line.split()
    if fields[:2] == ["chain", str(arguments.chain)]:
        flops = [field.lstrip("~") for field in fields[4:]]
if not flops or any(flop.startswith("@") for flop in flops):
    sys.exit(f"cut_chain: chain {arguments.chain} of {arguments.record} is not a chain of flops")
middle = len(flops) // 2
text = arguments.netlist.read_text()

if arguments.reorder:
    # A -> B -> C becomes B -> A -> C, which keeps the length and the scan_out stream
    first, second, third = flops[middle:middle + 3]
    into_first, into_second, into_third = (scan_input(text, name) for name in (first, second, third))
    text = connect_scan_input(text, second, into_first)
    text = connect_scan_input(text, first, into_third)
    text = connect_scan_input(text, third, into_second)
    print(f"cut_chain: chain {arguments.chain} flops {middle} and {middle + 1} ({first}, {second}) swapped")
else:
    text = connect_scan_input(text, flops[middle], "1'b0")
    print(f"cut_chain: chain {arguments.chain} cut at flop {middle} of {len(flops)} ({flops[middle]}), SI tied low")
arguments.output.write_text(text)
