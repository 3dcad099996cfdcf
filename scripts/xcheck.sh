#!/usr/bin/env bash
# Reset X check of the top RTL in Icarus (options are passed to iverilog)
set -eo pipefail

out=${XCHECK_OUT:-build/xcheck}
mkdir -p $out
export TMPDIR=/tmp

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram7_256x34.v tests/cases/icg_model.v tests/cases/and2_model.v"

iverilog -g2012 "$@" -I tests -s xcheck_tb -o $out/xcheck.vvp \
  $rtl $models tests/xcheck_tb.sv > $out/iverilog.log 2>&1 \
  || { grep -v 'sorry\|warning' $out/iverilog.log; exit 1; }

vvp -n $out/xcheck.vvp > $out/xcheck.log 2>&1 || true
cat $out/xcheck.log
if grep -q '^ERROR' $out/xcheck.log; then
  echo "xcheck: an RTL assertion fired"
  exit 1
fi
grep -q '^XCHECK PASS' $out/xcheck.log
