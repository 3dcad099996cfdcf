#!/bin/bash
# Wire RC fit of one level against its routed and extracted database
#
# usage: rc_calibrate.sh LEVEL GRT_RUN FINAL_RUN OUT [VIEWS]
# GRT_RUN holds LEVEL/7_1_grt.odb, FINAL_RUN holds LEVEL/8_final.odb and
# 8_final.spef of the same netlist; VIEWS holds the partition's Liberty for
# the top. Writes OUT/rc_LEVEL.tcl and the comparisons in OUT/LEVEL_*.txt.
set -euo pipefail
level=$1 grt_run=$2 final_run=$3 out=$4
views=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
platform_rc=$FLOW_HOME/platforms/asap7/setRC.tcl

measure() {
  local run=$1 state=$2 corner=$3 tag=$4 rc=$5
  shift 5
  env RC_LEVEL=$level RC_RUN=$run RC_OUT=$out/$tag RC_STATE=$state RC_CORNER=$corner RC_FILE=$rc \
    RC_VIEWS=$views "$@" openroad -exit -no_init -threads 2 "$here/rc_measure.tcl" \
    > "$out/${level}_${state}_${corner}_$tag.log" 2>&1 \
    || { tail -n 20 "$out/${level}_${state}_${corner}_$tag.log"; exit 1; }
  grep '^RC_MEASURE' "$out/${level}_${state}_${corner}_$tag.log"
}

compare() {
  local tag=$1 state=$2
  for corner in slow fast; do
    python3 "$here/rc_calibrate.py" compare --label "$level $state $tag $corner" \
      --estimate "$out/$tag/${level}_${state}_$corner.tsv" --signoff "$out/signoff/${level}_final_$corner.tsv"
  done
}

mkdir -p "$out"

# sign-off side, and the nets of its worst paths
for corner in slow fast; do
  measure "$final_run" final $corner signoff x
done
nets=$out/signoff/${level}_path_nets.txt
measure "$final_run" final slow signoff x RC_NETS=$nets

# platform values, as the flow had them (the tree stage's clock on M5)
printf 'source %s\nset_wire_rc -clock -layer M5\n' "$platform_rc" > "$out/platform_place.tcl"
for corner in slow fast; do
  measure "$grt_run" grt $corner platform "$platform_rc"
  measure "$grt_run" place $corner platform "$out/platform_place.tcl"
done
measure "$grt_run" unit slow platform "$platform_rc"

# fit of the totals, then of resistance to wire delay
python3 "$here/rc_calibrate.py" fit --run "$final_run/$level" --tcl "$out/rc_${level}_totals.tcl" \
  --level $level "$out/platform" "$final_run/$level/8_final.spef" "$out/platform/${level}_clock_nets.txt" "$nets" \
  > "$out/${level}_fit_totals.txt"
measure "$grt_run" grt slow totals "$out/rc_${level}_totals.tcl" RC_NETS=$nets
measure "$grt_run" place slow totals "$out/rc_${level}_totals.tcl" RC_NETS=$nets
python3 "$here/rc_calibrate.py" fit --run "$final_run/$level" --tcl "$out/rc_$level.tcl" \
  --level $level "$out/platform" "$final_run/$level/8_final.spef" "$out/platform/${level}_clock_nets.txt" "$nets" \
  --wires $level "$out/totals/${level}_grt_slow.wires" "$out/totals/${level}_place_slow.wires" \
  "$out/signoff/${level}_final_slow.wires" \
  > "$out/${level}_fit.txt"

# the fitted values against sign-off
for corner in slow fast; do
  measure "$grt_run" grt $corner fitted "$out/rc_$level.tcl"
  measure "$grt_run" place $corner fitted "$out/rc_$level.tcl"
done

# the fitted values with the tree stage's clock on M5
printf 'source %s\nset_wire_rc -clock -layer M5\n' "$out/rc_$level.tcl" > "$out/rc_${level}_m5.tcl"
for corner in slow fast; do
  measure "$grt_run" place $corner fitted_m5 "$out/rc_${level}_m5.tcl"
done

{
  for tag in platform fitted; do
    for state in grt place; do
      compare $tag $state
    done
  done
  compare fitted_m5 place
} > "$out/${level}_compare.txt"
cat "$out/${level}_fit.txt" "$out/${level}_compare.txt"
