#!/usr/bin/env python3
# Four-state Icarus run of gsr_top through reset and idle cycles

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan_shift"))
import netlist as nl
from scan_shift import run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=["netlist", "rtl", "rtl_top"], required=True)
    parser.add_argument("--top", required=True,
                        help="gsr_top netlist, or the RTL view that rtl_view.tcl writes")
    parser.add_argument("--slice", help="gsr_slice netlist, for the netlist and rtl_top views")
    parser.add_argument("--package", required=True, help="gsr_pkg, for the port widths")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    name = f"four_state gsr_top {args.view}"
    start = time.time()

    def fail(message):
        print(f"FAIL {name}: {message}")
        sys.exit(1)

    # sources
    problem = nl.icarus_problem()
    if problem:
        fail(problem)
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(HERE, "four_state_tb.sv")
    try:
        kit = nl.kit_paths(args.platform)
        if args.view != "rtl" and not args.slice:
            raise nl.NetlistError(f"the {args.view} view needs the slice's netlist")
        for path in args.models + [args.top, args.slice or args.top, args.package, bench]:
            if not os.path.isfile(path):
                raise nl.NetlistError(f"no file {path}")
        sources = [args.package]
        netlists = []
        if args.view == "netlist":
            netlists = [("gsr_top", args.top), ("gsr_slice", args.slice)]
            view = "gate-level top and slices"
        elif args.view == "rtl_top":
            sources.append(args.top)
            netlists = [("gsr_slice", args.slice)]
            view = "Yosys view of the top's RTL, gate-level slices"
        else:
            sources.append(args.top)
            view = "Yosys view of the RTL of top and slices"
        if netlists:
            directions = nl.pin_directions(kit)
            sequential = nl.sequential_cells(directions)
            wrappers = os.path.join(args.work, "sequential_wrappers.v")
            nl.write_wrappers(wrappers, directions, sequential)
            sources.append(wrappers)
            for level, path in netlists:
                nl.read_level(path, level)
                copy = os.path.join(args.work, f"{args.view}_{level}_netlist.v")
                nl.write_simulation_copy(path, copy, sequential)
                sources.append(copy)
    except (nl.NetlistError, OSError) as error:
        fail(str(error))

    # simulation
    binary = os.path.join(args.work, f"{args.view}.vvp")
    compile_log = os.path.join(args.work, f"{args.view}_compile.log")
    error = run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] + sources + [bench] + args.models + kit,
                compile_log, args.timeout)
    if error:
        with open(compile_log) as handle:
            errors = sorted({line.strip() for line in handle if ": error:" in line})
        fail(error + "".join(f"\n  {line}" for line in errors[:6]))
    log = os.path.join(args.work, f"{args.view}_sim.log")
    error = run(["vvp", "-n", binary], log, args.timeout)
    if error:
        fail(error)

    # results
    controls = []
    resets = {}
    settled = {}
    data = None
    window = None
    ended = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields or "$finish" in line:
                continue
            if fields[0] == "RESET" and len(fields) == 4:
                resets[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "CONTROL" and len(fields) == 7:
                controls.append((fields[1], fields[2], int(fields[3]), int(fields[4]), float(fields[5])))
                settled[fields[1]] = float(fields[6])
            elif fields[0] == "DATA" and len(fields) == 5:
                data = (int(fields[2]), int(fields[3]), float(fields[4]))
            elif fields[0] == "WINDOW" and len(fields) == 4:
                window = (float(fields[1]), float(fields[2]), int(fields[3]))
            elif fields == ["END"]:
                ended = True
            elif re.match(r"VCD|WARNING", line):
                continue
            else:
                fail(f"unparsed simulation line: {line.strip()}")
    if not ended or not controls or data is None or window is None or len(resets) != 2:
        fail(f"the simulation gave no complete result; see {log}")
    if any(samples == 0 for _, _, samples, _, _ in controls):
        fail("a control output was never sampled")

    problems = [f"{output} unknown in {unknown} of {samples} samples from {first:.3f} ns"
                for output, _, samples, unknown, first in controls if unknown]
    if data[1]:
        problems.append(f"data unknown while valid or ready in {data[1]} of {data[0]} samples from {data[2]:.3f} ns")
    core = next(samples for _, clock, samples, _, _ in controls if clock == "clk")
    fabric = next(samples for _, clock, samples, _, _ in controls if clock == "hclk")
    lengths = ", ".join(f"{reset} low {end - begin:.3f} ns" for reset, (begin, end) in sorted(resets.items()))
    before = [value for value in settled.values() if 0.0 <= value <= window[0]]
    start_unknown = (f"{len(before)} of them unknown at first and known from {max(before):.3f} ns on"
                     if before else "none of them unknown at first")
    figures = (f"{len(controls)} control outputs, {start_unknown}, {lengths}, "
               f"{window[2]} idle clk cycles from the end of reset at "
               f"{window[0]:.3f} ns to {window[1]:.3f} ns, {core} clk and {fabric} hclk samples, "
               f"{data[0]} samples of data under valid or ready; {view}; {time.time() - start:.0f} s")
    if problems:
        print(f"FAIL {name}: {problems[0]}; {figures}")
        for problem in problems[1:]:
            print(f"  {problem}")
        sys.exit(1)
    print(f"PASS {name}: every control output 0 or 1 at every sample; {figures}")


if __name__ == "__main__":
    main()
