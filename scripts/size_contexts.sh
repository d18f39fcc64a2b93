#!/usr/bin/env bash
# trial synthesis and workload run of the engine at 3, 4 and 5 contexts
# usage: scripts/size_contexts.sh [threads]   (writes build/sizing/summary.txt)
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${1:-4}
out=build/sizing
mkdir -p $out
summary=$out/summary.txt
printf '%-9s %12s %12s %10s %24s\n' contexts cells cell_um2 flops header_interval_cycles >$summary

for contexts in 3 4 5; do
  work=$out/ctx$contexts
  rm -rf $work
  mkdir -p $work/rtl
  cp rtl/*.sv $work/rtl/
  sed -i -E "s/(localparam int NUM_CONTEXTS = )[0-9]+;/\1$contexts;/" $work/rtl/ppe_pkg.sv
  if ! grep -q "NUM_CONTEXTS = $contexts;" $work/rtl/ppe_pkg.sv; then
    echo "sizing: could not set NUM_CONTEXTS in the package copy" >&2
    exit 1
  fi
  rtl="$work/rtl/ppe_pkg.sv $(ls $work/rtl/*.sv | grep -v /ppe_pkg.sv | tr '\n' ' ')"

  # synthesis with the flow's own script
  make --no-print-directory BLOCK=ppe_engine BUILD=$work/synth THREADS=$threads RTL="$rtl" synth >$work/synth.out 2>&1
  stat=$work/synth/reports/synth_stat.txt
  cells=$(awk '/cells$/ && $1 ~ /^[0-9]+$/ {n=$1} /^ *[0-9]+ +[0-9.E+]+ +cells$/ {n=$1} END {print n}' $stat)
  area=$(awk '/^ *[0-9]+ +[0-9.E+]+ +cells$/ {a=$2} END {print a}' $stat)
  flops=$(grep -cE '^\s*DFFHQN' $work/synth/synth.v || true)
  if [ -z "$cells" ] || [ -z "$area" ] || [ "$flops" = 0 ]; then
    echo "sizing: no cell count in $stat" >&2
    exit 1
  fi

  # workload run of the project bench on the same RTL
  verilator --binary --timing -Wno-fatal -j $threads --top-module ppe_tb -Mdir $work/obj \
    $rtl models/*.sv tb/cells/*.sv tb/ppe_model_pkg.sv tb/ppe_stimulus_pkg.sv tb/ppe_tb.sv >$work/verilate.out 2>&1
  $work/obj/Vppe_tb +test=workload +period_ns=1.12 >$work/workload.log 2>&1 || true
  interval=$(awk '$1 == "FIGURE" && $2 == "header_interval_cycles" {print $3}' $work/workload.log)
  if [ -z "$interval" ]; then
    echo "sizing: the workload run at $contexts contexts printed no figure" >&2
    exit 1
  fi
  printf '%-9s %12s %12s %10s %24s\n' $contexts $cells $area $flops $interval >>$summary
done
cat $summary
