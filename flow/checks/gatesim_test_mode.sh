#!/bin/bash
set -uo pipefail

build=$1
netlist=$2
runs=${3:-test_mode}
platform=${FLOW_PLATFORM:-$FLOW_HOME/platforms/asap7}
stdcell=$platform/verilog/stdcell

mkdir -p "$build"
rm -rf "$build/obj" "$build"/run_*.log "$build/summary.txt"
if [ ! -s "$netlist" ]; then
  echo "gatesim: no netlist $netlist"
  exit 1
fi

# cell models for every threshold flavor in the netlist
flavors=$(grep -oE '_ASAP7_75t_(L|SL|R)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
if [ -z "$flavors" ]; then
  echo "gatesim: no ASAP7 cells in $netlist"
  exit 1
fi
models=()
for flavor in $flavors; do
  for group in AO OA SIMPLE INVBUF; do
    source_file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    if [ -z "$source_file" ]; then
      echo "gatesim: no $group models in $stdcell"
      exit 1
    fi
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$source_file" > "$build/cells_${group}_$flavor.v"
    models+=("$build/cells_${group}_$flavor.v")
  done

  # The kit's sequential models use UDP tables with delayed timing-check nets, which Verilator can't build,
  # so the flops and clock gates come from their own behavioral models.
  sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavor/g" flow/checks/gatesim_cells.v > "$build/cells_SEQ_$flavor.v"
  models+=("$build/cells_SEQ_$flavor.v")
done

# physical cells that a netlist written from a layout may still hold
for flavor in $flavors; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$stdcell/empty.v"
done > "$build/cells_physical.v"

# the set of runs: the bench's test_mode runs, or all of them
mapfile -t plusargs < <(jq -r '.bench.plusargs[]' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
selected=()
for entry in "${plusargs[@]}"; do
  if [ "$runs" = all ] || [[ "$entry" == *test_mode=1* ]]; then
    selected+=("$entry")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "gatesim: no bench run selected"
  exit 1
fi

bench=$(jq -r '.bench.files[]' design.json)
if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique --build-jobs ${GATESIM_JOBS:-2} \
    --Mdir "$build/obj" --top-module "$(jq -r .bench.top design.json)" -o bench \
    "${models[@]}" "$build/cells_physical.v" tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    "$netlist" $bench > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -n 20
  echo "gatesim: Verilator could not build the netlist, see $build/build.log"
  exit 1
fi

# Three random starts and one of all ones for each run. Random starts also fill the memories.
failed=0
for entry in "${selected[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  for start in 1 2 3 ones; do
    log="$build/run_${name}_$start.log"
    if [ "$start" = ones ]; then
      initial="+verilator+seed+1 +verilator+rand+reset+1"
    else
      initial="+verilator+seed+$start +verilator+rand+reset+2"
    fi
    timeout 3600 "$build/obj/bench" $initial $entry +period_ns=$period_ns > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE "BENCH FAIL|%Error" "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=1
    fi
    echo "$verdict $name start=$start $(grep -E '^BENCH (SUMMARY|FAIL)' "$log" | tail -n 1)" | tee -a "$build/summary.txt"
  done
done

if [ $failed -ne 0 ]; then
  echo "gatesim: a run failed on $netlist, see $build"
  exit 1
fi
echo "gatesim: every run passed on $netlist"
