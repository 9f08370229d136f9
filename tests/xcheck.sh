#!/bin/bash
# Four-state check that no control output of wenchi_rtr is unknown after reset.
# Extra arguments go to iverilog, so "tests/xcheck.sh -DXCHECK_FLOAT_RESET" shows a failing run.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$@" $files \
  rtl/macros/fakeregfile_128x64.sv tb/asap7_icg.v tb/xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
# vvp adds a line of its own after $finish, so the verdict is found by content
grep -qx "XCHECK PASS" "$out/xcheck.log"
! grep -q "XCHECK FAIL" "$out/xcheck.log"
