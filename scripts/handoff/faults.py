#!/usr/bin/env python3
# Planted faults for make handoff-faults, each in a folder of its own; needs the klayout module

import argparse
import json
import os
import shutil
import time


def link(source, target):
    os.symlink(os.path.abspath(source), target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--top-signoff", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # a sign-off folder of the slice with an empty netlist and no SPEF
    folder = f"{args.out}/signoff_missing"
    os.makedirs(f"{folder}/layout")
    open(f"{folder}/layout/final.v", "w").close()
    print(f"{folder}: empty layout/final.v, no parasitics/")

    # the top's sign-off record as if a partial run had read another database
    folder = f"{args.out}/signoff_other"
    os.makedirs(folder)
    for name in ("layout", "parasitics"):
        link(f"{args.top_signoff}/{name}", f"{folder}/{name}")
    with open(f"{args.top_signoff}/report.json") as stream:
        report = json.load(stream)
    database = os.path.relpath(os.path.abspath(f"{args.top_build}/final.odb"))
    if database not in report["inputs"]:
        raise SystemExit(f"{args.top_signoff}/report.json does not list {database}")
    report["inputs"][database] = "0" * 64
    report["verdict"] = "PARTIAL"
    with open(f"{folder}/report.json", "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"{folder}: {database} read with sha256 {'0' * 12}, verdict PARTIAL")

    # the top's GDS with its slice cell emptied, as if the merge had found no slice layout
    import klayout.db as db
    folder = f"{args.out}/top_unmerged"
    os.makedirs(folder)
    link(f"{args.top_build}/final.odb", f"{folder}/final.odb")
    for name in ("gsr_top.lef", "gsr_top_slow.lib", "gsr_top_fast.lib", "gsr_top_typical.lib"):
        link(f"{args.top_build}/{name}", f"{folder}/{name}")
    layout = db.Layout()
    layout.read(f"{args.top_build}/final.gds")
    slice_cell = layout.cell("gsr_slice")
    slice_cell.prune_subcells()
    slice_cell.clear_shapes()
    layout.write(f"{folder}/final.gds")
    print(f"{folder}: final.gds with cell gsr_slice empty")

    # slice views from before the database: the views as they are, a database dated after them
    folder = f"{args.out}/slice_stale"
    os.makedirs(folder)
    for name in ("final.gds", "gsr_slice.lef", "gsr_slice_slow.lib", "gsr_slice_fast.lib", "gsr_slice_typical.lib"):
        link(f"{args.slice_build}/{name}", f"{folder}/{name}")
    shutil.copyfile(f"{args.slice_build}/final.odb", f"{folder}/final.odb")
    later = time.time()
    os.utime(f"{folder}/final.odb", (later, later))
    print(f"{folder}: final.odb dated after the views")

    # the same for the top's own views
    folder = f"{args.out}/top_stale"
    os.makedirs(folder)
    for name in ("final.gds", "gsr_top.lef", "gsr_top_slow.lib", "gsr_top_fast.lib", "gsr_top_typical.lib"):
        link(f"{args.top_build}/{name}", f"{folder}/{name}")
    shutil.copyfile(f"{args.top_build}/final.odb", f"{folder}/final.odb")
    later = time.time()
    os.utime(f"{folder}/final.odb", (later, later))
    print(f"{folder}: final.odb dated after the views")


if __name__ == "__main__":
    main()
