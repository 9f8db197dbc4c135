#!/usr/bin/env python3
"""Made-up IR reports of the top and both partitions, in the layout of signoff's --out folder."""

import argparse
import json
from pathlib import Path

VOLTS = 0.7

# top's drop in percent at each partition instance, and its worst (a station cell in the south channel)
TOP_AT = {"u_rep0": 1.10, "u_rep1": 1.25, "u_rep2": 1.15, "u_rep3": 1.30, "u_central": 1.40}
TOP_WORST = ("station_q_reg_17", 1.60, 236.0, 6.2)


def write_run(folder, design, drops, where):
    items = [{"name": f"drop/{rail}", "status": "pass" if drop <= 3.0 else "fail",
              "text": f"{drop:.5g} % (at most 3), {drop * VOLTS * 10:.3g} mV at {where[0]} ({where[1]:g}, {where[2]:g})"}
             for rail, drop in drops.items()]
    report = {"version": "1.6d", "name": design, "top": design, "verdict": "FAIL",
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that receives top/, replica/ and central/")
    parser.add_argument("--replica", type=float, default=0.45, help="the replica's own worst drop, percent")
    args = parser.parse_args()
    out = Path(args.out)

    # top: report, solver supply and one voltage file per rail
    name, worst, x, y = TOP_WORST
    write_run(out / "top", "fdb_top", {"VDD": worst, "VSS": worst}, (name, x, y))
    ir = out / "top" / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    (ir / "VDD.tcl").write_text(f'set ::so::net "VDD"\nset ::so::volts "{VOLTS}"\n')
    for rail, nominal, sign in (("VDD", VOLTS, -1), ("VSS", 0.0, 1)):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        rows.append(f"{name},{rail},M1,{x:.4f},{y:.4f},{nominal + sign * worst * VOLTS / 100:.6f}")
        for index, (instance, drop) in enumerate(TOP_AT.items()):
            rows.append(f"{instance},{rail},M1,{40.0 + 90 * index:.4f},140.0000,{nominal + sign * drop * VOLTS / 100:.6f}")
        (ir / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")

    # partitions: their own worst drop only
    write_run(out / "replica", "fdb_replica", {"VDD": args.replica, "VSS": args.replica * 0.9}, ("u_way3.u_mem", 9.4, 60.1))
    write_run(out / "central", "fdb_central", {"VDD": 0.52, "VSS": 0.48}, ("u_way6.u_mem", 70.2, 112.0))


if __name__ == "__main__":
    main()
