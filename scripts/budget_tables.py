#!/usr/bin/env python3
"""Port budget tables for the document "Slice port budgets", from flat-timing and slice-alone tables.

usage: budget_tables.py BUDGETS FLAT_PORTS SLICE_PORTS [SPLIT]
BUDGETS is a TSV of port, direction and budget in ps; FLAT_PORTS is flat_timing.tcl's port table,
SLICE_PORTS slice_ports.tcl's table at the slow corner, SPLIT flat_timing.tcl's split table.
"""
import csv
import sys

CONTEXTS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PERIOD = 889.0
UNCERTAINTY = 27.0


def rows(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", "none") else None


def main():
    budgets = {row["port"]: row for row in rows(sys.argv[1])}
    flat = {}
    for row in rows(sys.argv[2]):
        if row["mode"] == "func" and row["corner"] == "slow":
            flat[(row["port"], row["context"])] = number(row["setup_ps"])
    alone = {row["port"]: float(row["slack_ps"]) for row in rows(sys.argv[3])}
    split = {}
    if len(sys.argv) > 4:
        for row in rows(sys.argv[4]):
            key = row["port"]
            arrival, required = float(row["arrival_ps"]), float(row["required_ps"])
            if row["direction"] == "input":
                top, block = arrival, PERIOD - UNCERTAINTY - required
            else:
                top, block = PERIOD - UNCERTAINTY - required, arrival
            old = split.get(key, (None, None))
            split[key] = (max(top, old[0] or top), max(block, old[1] or block))
    missing = [port for port in budgets if port not in alone or any((port, c) not in flat for c in CONTEXTS)]
    if missing:
        sys.exit(f"no figures for {missing}")

    header = ["port", "budget (ps)", *CONTEXTS, "slice alone"]
    if split:
        header += ["top uses", "slice uses"]
    lines = []
    for port in sorted(budgets):
        entry = budgets[port]
        cells = [f"``{port}``", f"{entry['budget_ps']} {entry['direction']}"]
        cells += [f"{flat[(port, c)]:+.1f}" for c in CONTEXTS]
        cells.append(f"{alone[port]:+.1f}")
        if split:
            top, block = split[port]
            cells += [f"{top:.0f}", f"{block:.0f}"]
        lines.append(cells)
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(header[i].ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for line in lines:
        print(" ".join(line[i].ljust(widths[i]) for i in range(len(line))))
    print(rule)


if __name__ == "__main__":
    main()
