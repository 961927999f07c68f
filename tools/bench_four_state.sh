#!/usr/bin/env bash
# Top-level testbench in Poppy

set -u
cd "$(dirname "$0")/.."

# Lane count, Poppy's seed, and runs as plusargs on the command line
lanes=${LANES:-4}
seed=${SEED:-1}
build=build/bench/poppy_lanes${lanes}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Design and bench sources; Poppy runs the kit's own latch model
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="rtl/ddc_pkg.sv $(ls rtl/*.sv | grep -v ddc_pkg.sv)"
fi
bench="tb/ddc_tb_pkg.sv tb/ddc_tb_spi.sv tb/ddc_tb_samples.sv tb/ddc_tb_results.sv tb/ddc_tb.sv"

# The bench never overrides the design's parameters, so another lane count
# runs a copy of the top with that default
if [ "$lanes" != 4 ]; then
  sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" rtl/ddc_chip.sv > "$build/ddc_chip.sv"
  rtl=$(echo "$rtl" | sed "s#rtl/ddc_chip.sv#$build/ddc_chip.sv#")
fi
{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  echo "-G LANES=$lanes"
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_io/verilog/sg13g2_io.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    echo "-v $kit/$model"
  done
  for file in $rtl $bench; do
    echo "$file"
  done
} > "$build/files.f"

if [ $# -gt 0 ]; then
  runs=("$@")
elif [ "$lanes" = 4 ]; then
  runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
        "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
        "+test=first_round")
else
  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top ddc_tb --seed "$seed" --build-threads 2 \
    --cache "$build/cache" $run +period_ns=7.2727 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^poppy: ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %7.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %7.1f s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 -E '^ERROR|rror' "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
