#!/usr/bin/env python3
# Removes the reset of the flop behind one top output in a copy of the netlist or RTL view and prints it
#
# In a netlist the flop's D is taken from its own output through a new inverter. In the RTL view that
# rtl_view.tcl writes, the register's assignment is replaced by one of itself. Either way it holds
# whatever it starts with, as a flop without reset would until its first load.

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import netlist as nl
from scan_shift_fault import set_pin


def driving_flop(module, directions, port):
    drivers = {}
    for instance in module.instances:
        pins = directions.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.cell), {})
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (instance, pin)
    aliases = dict(module.assigns)
    net = port
    for _ in range(64):
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise SystemExit(f"{port}: net {net} has no cell driver")
        instance, pin = drivers[net]
        if instance.cell.startswith("SDFH"):
            return instance, instance.pins["QN"][0]
        if not re.match(r"(BUF|HB|INV)", instance.cell):
            raise SystemExit(f"{port} is driven through {instance.cell} {instance.name}, not from a flop")
        net = instance.pins["A"][0]
    raise SystemExit(f"{port}: no flop within 64 buffers")


# identifier of the written view, plain or escaped (which ends at a space)
NAME = r"(\\\S+ |[A-Za-z_][\w$]*)"


def rtl_register(text, port):
    aliases = {left.strip(): right.strip()
               for left, right in re.findall(rf"^\s*assign {NAME}\s*= {NAME}\s*;$", text, re.M)}
    register = port
    for _ in range(64):
        if register not in aliases:
            break
        register = aliases[register]
    if not re.search(rf"^\s*reg {re.escape(register)}\s*;$", text, re.M):
        raise SystemExit(f"{port}: {register} is not a one-bit register of the view")
    assignments = list(re.finditer(rf"^(\s*){re.escape(register)}\s*<= .*;$", text, re.M))
    if len(assignments) != 1:
        raise SystemExit(f"{port}: {len(assignments)} assignments of {register}, not one")
    return register, assignments[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gsr_top netlist, or its RTL view with --view rtl")
    parser.add_argument("--view", choices=["netlist", "rtl"], default="netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.view == "rtl":
        with open(args.netlist) as handle:
            text = handle.read()
        register, assignment = rtl_register(text, args.output)
        # An escaped name ends at a space, so one follows each.
        hold = f"{assignment.group(1)}{register} <= {register} ;"
        text = text[:assignment.start()] + hold + text[assignment.end():]
        with open(args.out, "w") as handle:
            handle.write(text)
        print(register)
        return

    module = nl.read_level(args.netlist, "gsr_top")
    directions = nl.pin_directions(nl.kit_paths(args.platform))
    flop, output_net = driving_flop(module, directions, args.output)

    with open(args.netlist) as handle:
        text = handle.read()
    text = set_pin(text, flop.name, "D", "four_state_fault_hold")
    header = text.index(";", text.index("module gsr_top")) + 1
    end = text.index("endmodule", header)
    hold = (f" INVx1_ASAP7_75t_R four_state_fault_inverter (.A({nl.escaped(output_net)}),\n"
            "    .Y(four_state_fault_hold));\n")
    text = text[:header] + "\n wire four_state_fault_hold;" + text[header:end] + hold + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(flop.name)


if __name__ == "__main__":
    main()
