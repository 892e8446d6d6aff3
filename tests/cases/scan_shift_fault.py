#!/usr/bin/env python3
# Plants one scan chain fault in a copy of a level's netlist and prints the flop that it hits

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import netlist as nl
import scan_shift


def statement_span(text, name):
    """Start and end of the instance statement of the named cell"""
    token = "\\" + name + " " if nl.escaped(name) != name else name
    match = re.search(r"^\s*\w+\s+" + re.escape(token) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda match: f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"{name} has no single .{pin}() connection")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--fault", choices=["open_si", "bypass", "spare_on_chain"], required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = nl.read_level(args.netlist, args.level)
    directions = nl.pin_directions(nl.kit_paths(args.platform) + args.models)
    elements, _, fault = scan_shift.trace_chain(module, directions)
    if fault:
        raise SystemExit(f"the netlist's chain is already broken: {fault}")
    flops = [name for kind, name in elements if kind == "flop"]
    instances = {instance.name: instance for instance in module.instances}
    middle = len(flops) // 2

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "open_si":
        # the middle flop's scan input left unconnected
        target = flops[middle]
        text = set_pin(text, target, "SI", "")
    elif args.fault == "spare_on_chain":
        # the middle flop renamed as a spare, which must never be on the chain
        start, end = statement_span(text, flops[middle])
        token = "\\" + flops[middle] + " " if nl.escaped(flops[middle]) != flops[middle] else flops[middle]
        target = "spare_planted_flop"
        text = text[:start] + text[start:end].replace(token, target + " ", 1) + text[end:]
    else:
        # the middle flop skipped: the next flop takes its scan input net
        target = flops[middle]
        follower = flops[middle + 1]
        source = instances[target].pins["SI"][0]
        text = set_pin(text, follower, "SI", nl.escaped(source))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(target)


if __name__ == "__main__":
    main()
