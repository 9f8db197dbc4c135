#!/usr/bin/env python3
"""End-to-end static IR drop per rail, from the sign-off runs of the top and its partitions."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOP_LIMIT = 2.0
PARTITION_LIMIT = 1.0
TOTAL_LIMIT = 3.0


class CannotRun(Exception):
    pass


def worst_drop(folder, rail):
    """The run's own worst drop on a rail, in percent of the supply, and where it was seen."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} holds no IR check ({error.__class__.__name__}: {error})") from None
    item = next((item for item in items if item.get("name") == f"drop/{rail}"), None)
    if item is None or item.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path} has no measured drop/{rail}" + (f": {item.get('text')}" if item else ""))
    found = re.match(r"\s*([-+\d.eE]+) %", item["text"])
    if not found:
        raise CannotRun(f"{path}: cannot read drop/{rail} from '{item['text']}'")
    return float(found[1]), report.get("top"), re.sub(r"^.*?\), ", "", item["text"])


def supply_volts(folder):
    """The supply that the top's run gave the solver."""
    path = folder / "ir" / "VDD.tcl"
    try:
        found = re.search(r'set ::so::volts "?([\d.eE+-]+)"?', path.read_text())
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    if not found or float(found[1]) <= 0:
        raise CannotRun(f"{path} gives no supply voltage")
    return float(found[1])


def drops_at(folder, rail, nominal, volts, instances):
    """The top's drop at each partition instance, in percent, or None where the solver gave no row."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    found = {name: None for name in instances}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if name in found:
                    drop = 100 * abs(float(row["Voltage"]) - nominal) / volts
                    found[name] = max(drop, found[name] or 0.0)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    except (KeyError, ValueError, TypeError) as error:
        raise CannotRun(f"{path}: unreadable row ({error})") from None
    return found


def standin_drop(folder, rail):
    """The worst drop on a rail that scripts/ir_top.tcl gives (make -f scripts/timing.mk ir-top)."""
    path = folder / f"{rail}.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    found = re.search(r"^worst_drop_pct = ([\d.eE+-]+)\s*$", text, re.M)
    where = re.search(r"^worst_at = (\S+)", text, re.M)
    if not found or not re.search(r"^verdict = (PASS|FAIL)\s*$", text, re.M):
        raise CannotRun(f"{path} gives no worst_drop_pct and verdict")
    return float(found[1]), where[1] if where else "?"


def verdict(value, limit):
    return "PASS" if value <= limit else "FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", nargs="?", default="build/signoff/fdb_top", help="the top's signoff --out folder")
    parser.add_argument("partitions", nargs="*", metavar="INSTANCES=FOLDER",
                        default=["u_rep0,u_rep1,u_rep2,u_rep3=build/signoff/fdb_replica",
                                 "u_central=build/signoff/fdb_central"],
                        help="comma-separated instances in the top, and their partition's signoff --out folder")
    parser.add_argument("--top-standin", metavar="FOLDER",
                        help="scripts/ir_top.tcl's logs (VDD.log, VSS.log): the top's drop is then taken from "
                             "them, and the sign-off run's top figure is printed but not judged (its 'tool:' rows)")
    args = parser.parse_args()

    top = Path(args.top)
    owner = {}
    for entry in args.partitions:
        names, _, folder = entry.partition("=")
        if not names or not folder:
            parser.error(f"'{entry}' is not INSTANCES=FOLDER")
        owner.update({name: Path(folder) for name in names.split(",")})

    failed = False
    volts = supply_volts(top)
    for rail in RAILS:
        nominal = 0.0 if rail == "VSS" else volts

        # top alone
        top_drop, _, where = worst_drop(top, rail)
        if args.top_standin:
            print(f"{rail} ir_top {top_drop:.3f} %, not judged: the sign-off run's top figure is a 'tool:' item "
                  f"({where})")
            top_drop, where = standin_drop(Path(args.top_standin), rail)
            print(f"{rail} ir_top_standin {top_drop:.3f} %, limit {TOP_LIMIT:g} %, {verdict(top_drop, TOP_LIMIT)} "
                  f"(scripts/ir_top.tcl, worst at {where})")
        else:
            print(f"{rail} ir_top {top_drop:.3f} %, limit {TOP_LIMIT:g} %, {verdict(top_drop, TOP_LIMIT)} ({where})")
        failed |= top_drop > TOP_LIMIT

        # each partition alone
        own = {}
        for folder in dict.fromkeys(owner.values()):
            own[folder] = worst_drop(folder, rail)
            drop, design, where = own[folder]
            print(f"{rail} ir_partition {design} {drop:.3f} %, limit {PARTITION_LIMIT:g} %, "
                  f"{verdict(drop, PARTITION_LIMIT)} ({where})")
            failed |= drop > PARTITION_LIMIT

        # top at each partition, plus that partition's own worst; the stand-in gives only its worst
        at = drops_at(top, rail, nominal, volts, owner)
        totals = []
        for name, folder in owner.items():
            there, words = at[name], "at the partition"
            if args.top_standin:
                there, words = top_drop, "the stand-in's worst"
            elif there is None:
                there, words = top_drop, "its worst, since it gives no voltage at the instance"
            totals.append((there + own[folder][0], name, there, words, own[folder][1], own[folder][0]))
        total, name, there, words, design, drop = max(totals)
        print(f"{rail} ir_end_to_end {total:.3f} % at {name}, limit {TOTAL_LIMIT:g} %, {verdict(total, TOTAL_LIMIT)} "
              f"(top {there:.3f} % {words}, {design} {drop:.3f} %)")
        failed |= total > TOTAL_LIMIT

    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL: {error}")
        sys.exit(1)
