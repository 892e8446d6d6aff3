#!/usr/bin/env python3
# Hand-off folder of gsr_slice and gsr_top with its manifest; needs the klayout module

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
ROOT = os.getcwd()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def shipped_files(args):
    """(name in the folder, source, level, the levels whose sign-off run must have read the source)"""
    files = []
    slice_build, top_build = args.slice_build, args.top_build
    files.append(("gsr_slice.gds", f"{slice_build}/final.gds", "gsr_slice", ["gsr_slice", "gsr_top"]))
    files.append(("gsr_slice.lef", f"{slice_build}/gsr_slice.lef", "gsr_slice", ["gsr_top"]))
    for corner in CORNERS:
        files.append((f"gsr_slice_{corner}.lib", f"{slice_build}/gsr_slice_{corner}.lib", "gsr_slice", ["gsr_top"]))
    files.append(("gsr_slice.v", f"{args.slice_signoff}/layout/final.v", "gsr_slice", []))
    for corner, name in CORNERS.items():
        files.append((f"gsr_slice_{corner}.spef", f"{args.slice_signoff}/parasitics/{name}.spef", "gsr_slice", []))
    for mode in ("func", "shift"):
        files.append((f"gsr_slice_{mode}.sdc", f"flow/gsr_slice/{mode}.sdc", "gsr_slice", ["gsr_slice"]))

    files.append(("gsr_top.gds", f"{top_build}/final.gds", "gsr_top", ["gsr_top"]))
    files.append(("gsr_top.lef", f"{top_build}/gsr_top.lef", "gsr_top", []))
    for corner in CORNERS:
        files.append((f"gsr_top_{corner}.lib", f"{top_build}/gsr_top_{corner}.lib", "gsr_top", []))
    files.append(("gsr_top.v", f"{args.top_signoff}/layout/final.v", "gsr_top", []))
    for corner, name in CORNERS.items():
        files.append((f"gsr_top_{corner}.spef", f"{args.top_signoff}/parasitics/{name}.spef", "gsr_top", []))
    for mode in ("func", "shift"):
        files.append((f"gsr_top_{mode}.sdc", f"flow/gsr_top/{mode}.sdc", "gsr_top", ["gsr_top"]))
    return files


def views(args):
    """(view, the final database that it is written from) of both levels"""
    found = []
    for level, build in (("gsr_slice", args.slice_build), ("gsr_top", args.top_build)):
        for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
            found.append((f"{build}/{name}", f"{build}/final.odb"))
    return found


# inputs
def check_inputs(args, files, failures, with_views):
    names = {view for view, _ in views(args)}
    needed = [f"{args.slice_build}/final.odb", f"{args.top_build}/final.odb",
              f"{args.slice_signoff}/report.json", f"{args.top_signoff}/report.json"]
    needed += [source for _, source, _, _ in files if with_views or source not in names]
    for path in needed:
        if not os.path.isfile(path):
            failures.append(f"FAIL handoff/input: {path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"FAIL handoff/input: {path} is empty")


# The views are written from their level's final database, so one older than it is of an earlier layout.
def check_views(args, failures):
    for view, database in views(args):
        if os.path.getmtime(view) < os.path.getmtime(database):
            failures.append(f"FAIL handoff/views: {view} is older than {database}")


# The sign-off run of each level must have read the files shipped from the flow, and every file that
# it read must be unchanged since, so that the netlists and SPEF that it wrote belong to them.
def check_signoff(args, files, hashes, failures):
    runs = {"gsr_slice": args.slice_signoff, "gsr_top": args.top_signoff}
    databases = {"gsr_slice": f"{args.slice_build}/final.odb", "gsr_top": f"{args.top_build}/final.odb"}
    verdicts = {}
    for level, folder in runs.items():
        with open(f"{folder}/report.json") as stream:
            report = json.load(stream)
        verdicts[level] = report.get("verdict", "none")
        if verdicts[level] not in args.verdicts:
            failures.append(f"FAIL handoff/signoff/{level}: verdict {verdicts[level]} in {folder}/report.json "
                            f"(accepted: {' '.join(args.verdicts)})")
        inputs = report.get("inputs", {})
        for path, digest in sorted(inputs.items()):
            if not os.path.isfile(path):
                failures.append(f"FAIL handoff/signoff/{level}: {path}, read by the sign-off run, is missing")
            elif hashes.setdefault(path, sha256(path)) != digest:
                failures.append(f"FAIL handoff/signoff/{level}: {path} is not the file that the sign-off run read "
                                f"(sha256 {hashes[path][:12]}, the run read {digest[:12]})")
        expected = [source for _, source, _, levels in files if level in levels] + [databases[level]]
        for source in expected:
            if relative(source) not in inputs:
                failures.append(f"FAIL handoff/signoff/{level}: {source} is not among the files that the sign-off "
                                f"run in {folder} read")
    return verdicts


# The top's GDS must hold the slice's layout as streamed, once for each of the four instances.
def check_gds(args, failures):
    try:
        import klayout.db as db
    except ImportError as error:
        failures.append(f"FAIL handoff/gds: no klayout module in {sys.executable} ({error})")
        return

    def summary(layout, name):
        cell = layout.cell(name)
        shapes = {}
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                shapes[str(layout.get_info(index))] = count
        return cell.bbox().to_s(), cell.child_instances(), shapes

    layouts = {}
    for level, path in (("gsr_slice", f"{args.slice_build}/final.gds"), ("gsr_top", f"{args.top_build}/final.gds")):
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            failures.append(f"FAIL handoff/gds: {path} has top cells {' '.join(tops) or 'none'}, not {level}")
            return
        layouts[level] = layout
    merged = layouts["gsr_top"].cell("gsr_slice")
    if merged is None:
        failures.append(f"FAIL handoff/gds: {args.top_build}/final.gds has no cell gsr_slice")
        return
    placed = sum(1 for inst in layouts["gsr_top"].cell("gsr_top").each_inst() if inst.cell.name == "gsr_slice")
    if placed != 4:
        failures.append(f"FAIL handoff/gds: {args.top_build}/final.gds places gsr_slice {placed} times, not 4")
    own = summary(layouts["gsr_slice"], "gsr_slice")
    inside = summary(layouts["gsr_top"], "gsr_slice")
    if inside != own:
        failures.append(f"FAIL handoff/gds: gsr_slice in {args.top_build}/final.gds is not the layout of "
                        f"{args.slice_build}/final.gds (box {inside[0]} against {own[0]}, {inside[1]} against "
                        f"{own[1]} instances, {sum(inside[2].values())} against {sum(own[2].values())} shapes)")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        return None, None
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), (f"dirty ({len(changed)} paths changed or untracked)" if changed else "clean")


def write_folder(args, files, verdicts, revision, state):
    partial = args.out.rstrip("/") + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    runs = {"gsr_slice": args.slice_run, "gsr_top": args.top_run}
    rows = []
    for name, source, level, _ in files:
        target = f"{partial}/{name}"
        before = sha256(source)
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != before:
            sys.exit(f"FAIL handoff/copy: {source} changed while it was copied")
        rows.append([name, str(os.path.getsize(target)), digest, level, runs[level], relative(source)])

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(f"{partial}/manifest.tsv", "w") as manifest:
        manifest.write(f"# Sotkamo-GSR hand-off, written {written} by make handoff\n")
        manifest.write(f"# commit\t{revision}\t{state}\n")
        for level, folder in (("gsr_slice", args.slice_signoff), ("gsr_top", args.top_signoff)):
            manifest.write(f"# run\t{level}\t{runs[level]}\tsign-off {verdicts[level]} ({relative(folder)})\n")
        manifest.write("file\tbytes\tsha256\tlevel\trun\tsource\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(partial, args.out)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--slice-run", default="unnamed")
    parser.add_argument("--top-run", default="unnamed")
    parser.add_argument("--verdicts", nargs="+", default=["PASS", "OPEN"])
    parser.add_argument("--inputs-only", action="store_true",
                        help="check the inputs other than the views of both levels, and write nothing")
    args = parser.parse_args()
    for option in ("slice_build", "top_build", "slice_signoff", "top_signoff"):
        setattr(args, option, getattr(args, option).rstrip("/"))
    files = shipped_files(args)
    failures = []

    check_inputs(args, files, failures, with_views=not args.inputs_only)
    if args.inputs_only or failures:
        for line in failures:
            print(line)
        if failures:
            print(f"{len(failures)} failed; no hand-off written")
            shutil.rmtree(args.out, ignore_errors=True)
        return 1 if failures else 0

    check_views(args, failures)
    hashes = {}
    verdicts = check_signoff(args, files, hashes, failures)
    check_gds(args, failures)
    revision, state = commit()
    if revision is None:
        failures.append("FAIL handoff/commit: git could not name the commit")
    if failures:
        for line in failures:
            print(line)
        print(f"{len(failures)} failed; no hand-off written, {args.out} removed")
        shutil.rmtree(args.out, ignore_errors=True)
        return 1

    rows = write_folder(args, files, verdicts, revision, state)
    print(f"PASS handoff: {len(rows)} files in {args.out}, commit {revision[:12]} {state}, "
          f"gsr_slice run {args.slice_run} (sign-off {verdicts['gsr_slice']}), "
          f"gsr_top run {args.top_run} (sign-off {verdicts['gsr_top']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
