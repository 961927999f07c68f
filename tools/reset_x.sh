#!/usr/bin/env bash
# Four-state reset check in Poppy

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tools/reset_x.sh [--drop-reset] [rtl] [netlist]" >&2
  exit 2
}

step() {
  echo "reset-x: $*"
}

# Targets, and the bad copies on request
drop_reset=0
targets=()
for word in "$@"; do
  case "$word" in
    --drop-reset) drop_reset=1 ;;
    rtl|netlist) targets+=("$word") ;;
    *) usage ;;
  esac
done
if [ ${#targets[@]} -eq 0 ]; then
  targets=(rtl netlist)
fi

build=${CHECKS_BUILD:-build/checks_sim}/reset_x
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}
run_ns=${RUN_NS:-100000}
limit=${TIME_LIMIT:-600}
mkdir -p "$build"

# Tools and inputs
status=0
for tool in poppy python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    step "ERROR: $tool is not installed"
    status=1
  fi
done
models=(sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v
        sg13g2_io/verilog/sg13g2_io.v
        sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v)
for model in "${models[@]}"; do
  if [ ! -f "$kit/$model" ]; then
    step "ERROR: no kit model $kit/$model"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# Netlist: the routed one where it exists
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  if [ -f build/ddc_chip/final.v ]; then
    netlist=build/ddc_chip/final.v
  else
    netlist=build/ddc_chip/place.v
  fi
fi

# RTL from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Take the reset off the res_valid register in copies of the results unit
# and of the netlist
if [ $drop_reset -eq 1 ]; then
  copy="$build/drop_reset"
  rm -rf "$copy"
  mkdir -p "$copy"
  awk '/res_valid <= 1.b0;/ && !done {done = 1; next} {print}' rtl/ddc_results.sv > "$copy/ddc_results.sv"
  if cmp -s rtl/ddc_results.sv "$copy/ddc_results.sv"; then
    step "ERROR: no reset of res_valid found in rtl/ddc_results.sv"
    exit 1
  fi
  step "bad input: $copy/ddc_results.sv, res_valid left out of its reset"
  diff rtl/ddc_results.sv "$copy/ddc_results.sv" | sed 's/^/reset-x:   /'
  rtl=$(echo "$rtl" | sed "s#rtl/ddc_results.sv#$copy/ddc_results.sv#")

  if [[ " ${targets[*]} " == *" netlist "* ]] && [ -f "$netlist" ]; then
    python3 - "$netlist" "$copy/netlist.v" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
register = re.compile(r"(\\u_results\.res_valid\$\S*\s+\([^;]*?)\.RESET_B\(([^)]*)\)", re.S)
found = register.search(text)
if not found:
    sys.exit("reset-x: ERROR: no res_valid register in " + sys.argv[1])
print("reset-x: bad input: %s, RESET_B of the res_valid register tied high (was %s)"
      % (sys.argv[2], found.group(2).strip()))
open(sys.argv[2], "w").write(text[:found.start()] + found.group(1) + ".RESET_B(1'b1)" + text[found.end():])
EOF
    netlist="$copy/netlist.v"
  fi
fi

failed=0
for target in "${targets[@]}"; do
  name=$target
  [ $drop_reset -eq 1 ] && name=${target}_drop_reset
  work="$build/$name"
  mkdir -p "$work"

  # Sources: kit models, then the design, then the testbench
  if [ "$target" = rtl ]; then
    design=$rtl
  else
    if [ ! -f "$netlist" ]; then
      step "FAIL netlist: no netlist $netlist"
      failed=$((failed + 1))
      continue
    fi
    design=$netlist
  fi
  {
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    for model in "${models[@]}"; do
      echo "-v $kit/$model"
    done
    for file in $design; do
      echo "$file"
    done
    echo "tb/reset_x_tb.sv"
  } > "$work/files.f"

  if [ "$target" = rtl ]; then
    step "rtl: $(echo "$design" | wc -w) files from design.json"
  else
    step "netlist: $design"
  fi
  command=(timeout "$limit" poppy sim -f "$work/files.f" --top reset_x_tb --seed "$seed"
           --threads 2 --build-threads 2 --cache "$work/cache" +seed="$seed" +run_ns="$run_ns")
  step "running ${command[*]}"
  start=$(date +%s.%N)
  "${command[@]}" > "$work/sim.log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  grep --line-buffered '^reset x: ' "$work/sim.log" | sed 's/^reset x: /reset-x:   /'

  # Only a clean exit with the pass line and no error passes
  if [ $code -eq 124 ]; then
    verdict="time-out after $limit s"
  elif [ $code -ne 0 ]; then
    verdict="simulator exit $code"
  elif ! grep -q '^RESET X PASS$' "$work/sim.log"; then
    verdict="no pass line"
  elif grep -q -E '^(ERROR|FATAL)|RESET X FAIL' "$work/sim.log"; then
    verdict="errors in the log"
  else
    verdict=""
  fi
  if [ -z "$verdict" ]; then
    step "PASS $name: every output known from the release on, $seconds s"
  else
    failed=$((failed + 1))
    grep -m 5 -E '^(ERROR|FATAL)|error' "$work/sim.log" | sed 's/^/reset-x:   /'
    step "FAIL $name: $verdict, $seconds s, log $work/sim.log"
  fi
done

[ $failed -eq 0 ]
