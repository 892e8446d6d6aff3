#!/bin/bash
# Planted faults for scripts/handoff/compare.py: a copy of hand-off folder A with one resistance in a
# SPEF, one delay value in a Liberty view, one coordinate byte in the GDS (past its date records) and
# the shift SDC removed. The compare of A with the copy must fail on each of the four files and on
# nothing else.
# Usage: handoff_compare_faults.sh A WORK
set -euo pipefail
a=$1; work=$2
rm -rf "$work"; mkdir -p "$work"
cp -r "$a" "$work/copy"
c=$work/copy
# SPEF: the first resistance value of the top's slow corner doubled
python3 - "$c/gsr_top_slow.spef" <<'PY'
import re, sys
p = sys.argv[1]; lines = open(p).read().split("\n"); section = False
for i, line in enumerate(lines):
    if line.startswith("*RES"): section = True; continue
    if section and line.strip() and not line.startswith("*"):
        f = line.split(); f[-1] = repr(float(f[-1]) * 2); lines[i] = " ".join(f); break
else:
    sys.exit("no *RES entry")
open(p, "w").write("\n".join(lines))
PY
# Liberty: the first values( row of the slice's fast view, first number changed
python3 - "$c/gsr_slice_fast.lib" <<'PY'
import re, sys
p = sys.argv[1]; t = open(p).read()
m = re.search(r'values\("(-?[0-9.]+)', t)
if not m: sys.exit("no values row")
t = t[:m.start(1)] + "123.45678" + t[m.end(1):]
open(p, "w").write(t)
PY
# GDS: one byte of the last XY record of the slice's layout
python3 - "$c/gsr_slice.gds" <<'PY'
import sys
p = sys.argv[1]; d = bytearray(open(p, "rb").read()); i = 0; last = None
while i < len(d):
    n = int.from_bytes(d[i:i + 2], "big")
    if n == 0: break
    if d[i + 2] == 0x10: last = i
    i += n
if last is None: sys.exit("no XY record")
d[last + 7] ^= 0x01
open(p, "wb").write(bytes(d))
PY
rm "$c/gsr_slice_shift.sdc"
status=0
python3 "$(dirname "$0")/../../scripts/handoff/compare.py" "$a" "$c" > "$work/compare.txt" || status=$?
cat "$work/compare.txt"
test $status -eq 1
grep -q '^FAIL gsr_top_slow.spef: differs' "$work/compare.txt"
grep -q '^FAIL gsr_slice_fast.lib: differs' "$work/compare.txt"
grep -q '^FAIL gsr_slice.gds: differs' "$work/compare.txt"
grep -q '^FAIL gsr_slice_shift.sdc: .* is missing' "$work/compare.txt"
test "$(grep -c '^FAIL' "$work/compare.txt")" -eq 4
echo "PASS handoff compare faults: each of the four planted differences failed, and nothing else"
