#!/usr/bin/env bash
# Spare map check on bad layouts
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
python="${PYTHON_EXE:-python3}"
good=""
netlist=""
work="${TMPDIR:-/tmp}/spare_map_test"
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --def) good="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --) shift; options=("$@"); break ;;
    *) echo "usage: $0 [--def GOOD_DEF [--netlist NETLIST]] [--work DIR] [-- CHECK_OPTIONS]"; exit 2 ;;
  esac
done
mkdir -p "$work"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_lef="$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
lefs=("$cell_lef" "$kit/sg13g2_io/lef/sg13g2_io.lef" "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
for master in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  lefs+=("$kit/sg13g2_sram/lef/$master.lef")
done
outline="$root/flow/outline_frozen.tcl"

# Make the good layout and its netlist unless a layout is given
if [ -z "$good" ]; then
  good="$work/good.def"
  netlist="$work/good.v"
  "$python" "$here/layout.py" make --lef "$cell_lef" --out "$good" || exit 1
  "$python" "$here/layout.py" netlist --good "$good" --out "$netlist" || exit 1
fi
echo "spare map test: good layout $good, work in $work"
if [ -z "$netlist" ]; then
  echo "spare map test: no netlist given, so the netlist comparison goes untested"
fi

passed=0
failed=0
base_kinds=""

# Run the check on one layout and judge its result
run_case() {
  local case="$1" def="$2" expected="$3"
  shift 3
  local log="$work/$case.log"
  local compare=()
  if [ -n "$netlist" ]; then
    compare=(--netlist "$netlist")
  fi
  "$python" "$root/flow/spare_map.py" --def "$def" --lef "${lefs[@]}" --outline "$outline" \
    --settings "$root/flow/settings.tcl" "${compare[@]}" "${options[@]}" "$@" > "$log" 2>&1
  local status=$?
  local kinds
  kinds="$(sed -n 's/^spare map: FAIL \([^:]*\): .*/\1/p; s/^spare map: FAIL, cannot run: .*/cannot run/p' "$log" | sort -u | paste -sd, -)"
  local verdict
  if [ "$expected" = "pass" ]; then
    base_kinds="$kinds"
    if [ $status -eq 0 ] && grep -q "^spare map: PASS" "$log"; then
      verdict="PASS"
    else
      verdict="FAIL, the good layout does not pass (${kinds:-exit $status})"
    fi
  elif [ $status -ne 1 ]; then
    verdict="FAIL, exit status $status"
  elif ! grep -q "^spare map: FAIL" "$log" || ! [[ ",$kinds," == *",$expected,"* ]]; then
    verdict="FAIL, no $expected fault (${kinds:-none})"
  elif [[ ",$base_kinds," == *",$expected,"* ]]; then
    verdict="FAIL, the good layout has $expected faults already"
  else
    verdict="PASS"
  fi
  if [ "$verdict" = "PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "spare map test: $case: $verdict"
  grep -m 2 -E "^spare map: FAIL|^spare map: PASS" "$log" | sed 's/^/    /'
}

run_case good "$good" pass

# Edit the good layout, one fault to a case
for entry in untied:untied output:output clock:clock clock_root:clock scan:"scan chain" \
    missing:"missing type" apart:revision revision:revision halo:"SRAM halo" notch:notch truncated:"cannot run"; do
  case="${entry%%:*}"
  if ! "$python" "$here/layout.py" edit "$case" --good "$good" --outline "$outline" --out "$work/$case.def"; then
    failed=$((failed + 1))
    echo "spare map test: $case: FAIL, the edit did not apply"
    continue
  fi
  run_case "$case" "$work/$case.def" "${entry#*:}"
  rm -f "$work/$case.def"
done
run_case distance "$good" distance --max-distance 10
run_case revision_value "$good" revision --revision 0x55
run_case in_use "$good" "in use" --in-use spare_i000_tie_low_0 no_such_cell

# Edit the netlist of the good layout
if [ -n "$netlist" ]; then
  if "$python" "$here/layout.py" edit netlist --good "$netlist" --outline "$outline" --out "$work/netlist.v"; then
    good_netlist="$netlist"
    netlist="$work/netlist.v"
    run_case netlist "$good" netlist
    netlist="$good_netlist"
  else
    failed=$((failed + 1))
    echo "spare map test: netlist: FAIL, the edit did not apply"
  fi
fi

echo "spare map test: $passed passed, $failed failed"
[ $failed -eq 0 ]
