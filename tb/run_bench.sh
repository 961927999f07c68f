#!/usr/bin/env bash
# Top-level testbench in Verilator

set -u
cd "$(dirname "$0")/.."

# Lane count, build cores, and runs as plusargs on the command line
lanes=${LANES:-4}
jobs=${JOBS:-2}
build=build/bench/verilator_lanes${lanes}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Design and bench sources, from design.json where it exists
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="rtl/ddc_pkg.sv $(ls rtl/*.sv | grep -v ddc_pkg.sv)"
fi
# The bench never overrides the design's parameters, so another lane count
# builds a copy of the top with that default.
if [ "$lanes" != 4 ]; then
  mkdir -p "$build"
  sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" rtl/ddc_chip.sv > "$build/ddc_chip.sv"
  rtl=$(echo "$rtl" | sed "s#rtl/ddc_chip.sv#$build/ddc_chip.sv#")
fi
bench="tb/ddc_tb_pkg.sv tb/ddc_tb_spi.sv tb/ddc_tb_samples.sv tb/ddc_tb_results.sv tb/ddc_tb.sv"

# Kit models, read in place but for the reset latch, whose model Verilator
# cannot run (tb/verilator_latch.sv)
mkdir -p "$build"
awk '/^module sg13g2_dlhrq_1 /{skip=1} !skip{print} skip&&/^endmodule/{skip=0}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $build/sg13g2_stdcell.v
        tb/verilator_latch.sv
        $kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

if [ $# -gt 0 ]; then
  runs=("$@")
elif [ "$lanes" = 4 ]; then
  runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
        "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
        "+test=test_mode" "+test=first_round")
else
  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each")
fi

# Build once
echo "building the testbench with LANES=$lanes in $build"
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -DFUNCTIONAL \
       -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
       -GLANES="$lanes" --top-module ddc_tb -Mdir "$build" -o ddc_tb \
       $models $rtl $bench > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/ddc_tb" $run +period_ns=7.2727 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
