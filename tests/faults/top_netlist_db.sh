#!/bin/bash
# Build of a fault in the top's structure or crossings: synthesis, then the linked netlist as
# build/gsr_top/final.odb, which those checks read. Run from the root of the fault's copy; relative
# paths only, so that the copy's build is written and not the one that build/ links to.
set -eo pipefail
make --no-print-directory top-synth THREADS=4
GSR_ROOT=$PWD GSR_LEVEL=gsr_top PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
  openroad -no_init -threads 4 -exit tests/faults/top_netlist_db.tcl > build/gsr_top/fault_netlist_db.log 2>&1 \
  || { tail -20 build/gsr_top/fault_netlist_db.log; exit 1; }
