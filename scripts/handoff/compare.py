#!/usr/bin/env python3
"""Compare two hand-off folders (make handoff) file by file.

Usage: compare.py A B

Each file of A's manifest must be in B with the same content, where these parts are left out:
GDS: the modification and access dates of the library and of each structure (BGNLIB, BGNSTR);
SPEF: the *DATE line; Liberty: the order of the timing() groups within one pin, whose content
must match as a multiset. Every other byte counts, and manifest.tsv itself is not compared.
Prints one line a file and exits 1 on any difference, a missing file or an unreadable one.
"""
import hashlib
import os
import re
import sys


def gds_digest(path):
    data = open(path, "rb").read()
    h = hashlib.sha256()
    i = 0
    records = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {i}")
        length = int.from_bytes(data[i:i + 2], "big")
        kind = data[i + 2]
        if length < 4 or i + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {i}")
        record = data[i:i + length]
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve date words follow the header
            record = record[:4]
        h.update(record)
        i += length
        records += 1
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return h.hexdigest(), records


def spef_lines(path):
    return [line for line in open(path) if not line.startswith("*DATE")]


def lib_sections(path):
    text = open(path).read()
    parts = re.split(r"\n(\s*(?:pin|bus)\s*\([^)]*\)\s*\{)", text)
    sections = [("header", parts[0], ())]
    for i in range(1, len(parts), 2):
        body = parts[i + 1]
        # the pin's own attributes, then its timing() groups, each cut at its closing brace
        chunks = body.split("timing() {")
        groups = []
        tail = ""
        for chunk in chunks[1:]:
            depth = 1
            for j, ch in enumerate(chunk):
                depth += ch == "{"
                depth -= ch == "}"
                if depth == 0:
                    groups.append(chunk[:j])
                    tail += chunk[j + 1:]
                    break
            else:
                raise ValueError(f"{path}: unclosed timing() group in {parts[i].strip()}")
        sections.append((parts[i].strip(), chunks[0] + tail, tuple(sorted(groups))))
    return sections


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    a, b = sys.argv[1:]
    manifest = os.path.join(a, "manifest.tsv")
    names = []
    for line in open(manifest):
        if line.startswith("#") or line.startswith("file\t"):
            continue
        names.append(line.split("\t")[0])
    if not names:
        print(f"FAIL compare: no files listed in {manifest}")
        return 1
    failed = 0
    for name in names:
        pa, pb = os.path.join(a, name), os.path.join(b, name)
        try:
            if not os.path.isfile(pb):
                raise ValueError(f"{pb} is missing")
            if name.endswith(".gds"):
                da, db = gds_digest(pa), gds_digest(pb)
                same, how = da == db, f"{da[1]} records, dates left out"
            elif name.endswith(".spef"):
                same, how = spef_lines(pa) == spef_lines(pb), "*DATE left out"
            elif name.endswith(".lib"):
                la, lb = lib_sections(pa), lib_sections(pb)
                same = la == lb
                exact = open(pa, "rb").read() == open(pb, "rb").read()
                how = "byte for byte" if exact else f"{len(la)} sections, timing() groups in another order"
                if not same:
                    how = f"{sum(1 for x, y in zip(la, lb) if x != y) + abs(len(la) - len(lb))} sections differ"
            else:
                same, how = open(pa, "rb").read() == open(pb, "rb").read(), "byte for byte"
        except (OSError, ValueError, UnicodeDecodeError) as err:
            print(f"FAIL {name}: {err}")
            failed += 1
            continue
        print(f"{'PASS' if same else 'FAIL'} {name}: {how if same else 'differs'}" + ("" if same else f" ({how})"))
        failed += not same
    print(f"{len(names) - failed} of {len(names)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
