#!/usr/bin/env python3
"""The top's share of each slice port budget, from flat_timing.tcl's split tables and the slice's SDC.

usage: budget_share.py --sdc SDC --ports PORT_TABLE --out SHARES [--checks setup,hold] SPLIT...
Prints a PASS or FAIL line for every port, context and check, and exits non-zero on any failure.
"""
import argparse
import csv
import fnmatch
import math
import re
import sys

CONTEXTS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CORNERS = {"setup": "slow", "hold": "fast"}
COLUMNS = ["mode", "corner", "port", "context", "direction", "mean_clock_ps", "arrival_ps",
           "required_ps", "slack_ps", "pin"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL budget: {message}")


def sdc_lines(path):
    """The SDC's commands with their line numbers, continuations joined and comments dropped."""
    lines = []
    pending, start = "", 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
                if line.strip().startswith("#"):
                    continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text:
                lines.append((start, text))
    return lines


DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(.*?)\s*\[get_ports\s+(\{[^{}]*\}|[^\s\[\]{}]+)\s*\]$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+\S+\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+(\{[^{}]*\}|\S+)\]$")


def read_sdc(path, clock):
    """Budget lines in file order, as (command, side, value, patterns, line), and the clock's figures."""
    budgets, figures = [], {}
    try:
        lines = sdc_lines(path)
    except OSError as error:
        fail(f"cannot read the constraints {path}: {error.strerror}")
        return budgets, figures
    for number, text in lines:
        words = text.split()
        if "set_input_delay" in text or "set_output_delay" in text:
            match = DELAY.match(text)
            if not match:
                fail(f"{path}:{number}: cannot read '{text}'")
                continue
            command, options, ports = match.groups()
            tokens = options.split()
            sides, value, index = [], None, 0
            while index < len(tokens):
                token = tokens[index]
                if token == "{*}$outside":
                    index += 1
                elif token == "-clock" and index + 1 < len(tokens) and tokens[index + 1] == clock:
                    index += 2
                elif token in ("-max", "-min") and index + 1 < len(tokens) and \
                        re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", tokens[index + 1]):
                    sides.append(token[1:])
                    value = float(tokens[index + 1])
                    index += 2
                else:
                    break
            if index < len(tokens) or len(sides) != 1:
                fail(f"{path}:{number}: cannot read the options of '{text}'")
                continue
            patterns = ports.strip("{}").split()
            budgets.append((command, sides[0], value, patterns, number))
        elif words and words[0] == "create_clock":
            match = CLOCK.match(text)
            if not match:
                fail(f"{path}:{number}: cannot read '{text}'")
            elif match.group(1) == clock:
                figures["period"] = float(match.group(2))
        elif words and words[0] == "set_clock_uncertainty":
            match = UNCERTAINTY.match(text)
            if not match:
                fail(f"{path}:{number}: cannot read '{text}'")
            elif clock in match.group(3).strip("{}").split():
                figures[match.group(1)] = float(match.group(2))
    for name in ("period", "setup", "hold"):
        if name not in figures:
            fail(f"{path}: no {'period' if name == 'period' else name + ' uncertainty'} for clock {clock}")
    return budgets, figures


def budget(budgets, port, direction, side):
    """The last matching line wins, as in the SDC."""
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    found = None
    for line_command, line_side, value, patterns, _ in budgets:
        if line_command == command and line_side == side and \
                any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found = value
    return found


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_ports(path, mode):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read the port table {path}: {error.strerror}")
        return set()
    ports = {row["port"] for row in rows if row.get("mode") == mode and row.get("port")}
    if not ports:
        fail(f"{path} has no {mode} ports")
    return ports


def read_split(path, mode, checks, ports, rows):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the split table {path}: {error.strerror}")
        return
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
            return
        # Tables written before the hold split have no check column and hold setup rows only.
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{line}: {len(fields)} fields, {len(header)} in the header")
                continue
            row = dict(zip(header, fields))
            check = row.get("check", "setup")
            where = f"{path}:{line}"
            if row["mode"] != mode:
                fail(f"{where}: mode {row['mode']}, the budgets are those of mode {mode}")
                continue
            if check not in CORNERS:
                fail(f"{where}: unknown check '{check}'")
                continue
            if check not in checks:
                fail(f"{where}: a {check} row, but only {', '.join(checks)} expected")
                continue
            if row["corner"] != CORNERS[check]:
                fail(f"{where}: {check} at the {row['corner']} corner, expected {CORNERS[check]}")
                continue
            if row["context"] not in CONTEXTS or row["direction"] not in ("input", "output"):
                fail(f"{where}: context '{row['context']}' or direction '{row['direction']}' not understood")
                continue
            if row["port"] not in ports:
                fail(f"{where}: port {row['port']} is not in the port table")
                continue
            try:
                for column in ("mean_clock_ps", "arrival_ps", "required_ps", "slack_ps"):
                    row[column] = number(row[column])
            except ValueError as error:
                fail(f"{where}: not a number: {error}")
                continue
            key = (check, row["context"], row["port"])
            if key in rows:
                fail(f"{where}: {check} of {row['context']}/{row['port']} again (first in {rows[key]['source']})")
                continue
            row["source"] = where
            rows[key] = row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the slice's constraints with the port budgets")
    parser.add_argument("--ports", required=True, help="flat_timing.tcl's port table, the list of slice ports")
    parser.add_argument("--out", required=True, help="TSV of the shares")
    parser.add_argument("--checks", default="setup,hold", help="checks that the tables must hold")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--unsplit", default="scan_* test_mode",
                        help="budget patterns of ports that the split leaves out")
    parser.add_argument("tables", nargs="+", help="split tables")
    options = parser.parse_args()
    checks = [check for check in options.checks.split(",") if check]
    for check in checks:
        if check not in CORNERS:
            parser.error(f"unknown check {check}")

    budgets, figures = read_sdc(options.sdc, options.clock)
    ports = read_ports(options.ports, options.mode)
    rows = {}
    for table in options.tables:
        read_split(table, options.mode, checks, ports, rows)

    # A budget pattern that meets no port points at a port that the split lost.
    unsplit = options.unsplit.split()
    for _, _, _, patterns, line in budgets:
        for pattern in patterns:
            if any(fnmatch.fnmatchcase(pattern, name) for name in unsplit):
                continue
            if not any(fnmatch.fnmatchcase(port, pattern) for port in ports):
                fail(f"{options.sdc}:{line}: the budget on {pattern} matches no port of {options.ports}")

    shares = []
    for check in checks:
        if not any(key[0] == check for key in rows):
            fail(f"no {check} rows in {', '.join(options.tables)}")
        side = "max" if check == "setup" else "min"
        for port in sorted(ports):
            directions = {rows[key]["direction"] for key in rows if key[2] == port}
            if len(directions) > 1:
                fail(f"{port} is both an input and an output in the tables")
                continue
            for context in CONTEXTS:
                name = f"budget/{check}/{context}/{port}"
                row = rows.get((check, context, port))
                if row is None:
                    print(f"FAIL {name}: no {check} row in the split tables")
                    failures.append(name)
                    continue
                direction = row["direction"]
                limit = budget(budgets, port, direction, side)
                if limit is None:
                    print(f"FAIL {name}: no {side} {direction} delay in {options.sdc}")
                    failures.append(name)
                    continue
                if check == "setup":
                    share = row["arrival_ps"] if direction == "input" else \
                        figures.get("period", math.nan) - figures.get("setup", math.nan) - row["required_ps"]
                    margin = limit - share
                else:
                    share = row["arrival_ps"] if direction == "input" else \
                        figures.get("hold", math.nan) - row["required_ps"]
                    margin = share - limit
                share, margin = round(share, 1), round(margin, 1)
                ok = margin >= 0
                bound = "at most" if check == "setup" else "at least"
                print(f"{'PASS' if ok else 'FAIL'} {name}: top's share {share:.1f} ps, budget {bound} "
                      f"{limit:g} ps, margin {margin:+.1f} ps ({direction}, {row['pin']})")
                if not ok:
                    failures.append(name)
                shares.append([port, context, check, direction, f"{share:.1f}", f"{limit:g}", f"{margin:+.1f}"])

    try:
        with open(options.out, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["port", "context", "check", "direction", "share_ps", "budget_ps", "margin_ps"])
            writer.writerows(shares)
    except OSError as error:
        fail(f"cannot write {options.out}: {error.strerror}")

    print(f"{len(shares)} shares, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
