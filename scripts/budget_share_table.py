#!/usr/bin/env python3
"""Table of the top's share of each slice port budget, per context, for "Slice port budgets".

usage: budget_share_table.py SHARES CHECK
SHARES is the TSV that scripts/impl_checks/budget_share.py writes, CHECK is setup or hold. The table
(reStructuredText) goes to standard output; a port's row gives its budget and the top's share in each
of the four contexts, the worst first.
"""
import csv
import sys

CONTEXTS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("setup", "hold"):
        sys.exit(__doc__)
    check = sys.argv[2]
    shares = {}
    budgets = {}
    with open(sys.argv[1]) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["check"] != check:
                continue
            shares[(row["port"], row["context"])] = float(row["share_ps"])
            budgets[row["port"]] = (row["budget_ps"], row["direction"])
    if not shares:
        sys.exit(f"no {check} rows in {sys.argv[1]}")
    widths = [16, 15, 10, 10, 10, 10, 8]
    header = ["port", "budget (ps)"] + CONTEXTS + ["within"]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for port in sorted(budgets):
        budget, direction = budgets[port]
        limit = float(budget)
        cells = []
        within = True
        for context in CONTEXTS:
            share = shares.get((port, context))
            if share is None:
                sys.exit(f"no {check} share for {port} in {context}")
            ok = share <= limit if check == "setup" else share >= limit
            within = within and ok
            cells.append(f"{share:.1f}")
        bound = "at most" if check == "setup" else "at least"
        row = [f"``{port}``", f"{bound} {budget} {'in' if direction == 'input' else 'out'}"] + cells
        row.append("yes" if within else "**no**")
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
