#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

step() {
  echo "eqcheck: $*"
}

fail() {
  echo "eqcheck: ERROR: $1"
  exit "${2:-5}"
}

for tool in gatesyn eqcheck; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$EQ_NETLIST" ] || fail "no netlist $EQ_NETLIST"
[ -d "$EQ_STAGES" ] || fail "no synthesis stages in $EQ_STAGES"

# eqcheck refuses links and inputs in its own folder
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
start=$(date +%s)

# reference from the RTL
step "reference of $EQ_TOP from the RTL"
args=(--top "$EQ_TOP")
for lib in $EQ_LIBS $EQ_PAD_LIB; do
  args+=(--lib "$lib")
done
for dir in $EQ_INCLUDE_DIRS; do
  args+=(-I "$dir")
done
for parameter in $EQ_PARAMETERS; do
  args+=(-G "$parameter")
done
# shellcheck disable=SC2086
if ! gatesyn ref "${args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQ_RTL_FILES \
    > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  fail "no reference, see $work/ref.log" 4
fi
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  fail "the reference was stopped" 4
fi
step "findings of the reference:$(awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c | awk '{printf " %s %s", $1, $2}')"

# Copy the pad view without its pad marks. eqcheck takes a marked pad cell
# for a box, and the constants on scan_en and test_mode would stop at it.
pad_lib="$work/in/$(basename "$EQ_PAD_LIB" .lib)_logic.lib"
sed -e '/^[[:space:]]*pad_cell[[:space:]]*:[[:space:]]*true[[:space:]]*;/d' \
    -e '/^[[:space:]]*is_pad[[:space:]]*:[[:space:]]*true[[:space:]]*;/d' "$EQ_PAD_LIB" > "$pad_lib"
if grep -Eq '(pad_cell|is_pad)[[:space:]]*:[[:space:]]*true' "$pad_lib"; then
  fail "pad marks left in $pad_lib" 4
fi

# netlist and hints, copied below the working folder
# A netlist in place of the RTL as the golden design, keeping the
# reference's boxes of the macros
if [ -n "${EQ_GOLDEN_NETLIST:-}" ]; then
  [ -f "$EQ_GOLDEN_NETLIST" ] || fail "no golden netlist $EQ_GOLDEN_NETLIST"
  cp "$EQ_GOLDEN_NETLIST" "$work/in/ref.v"
  step "golden design: the netlist $EQ_GOLDEN_NETLIST in place of the RTL"
fi
cp "$EQ_NETLIST" "$work/in/netlist.v"
cp -r "$EQ_STAGES" "$work/in/stages"

# job file
liberty=""
for lib in $EQ_LIBS; do
  liberty="$liberty'$(realpath "$lib")', "
done
liberty="$liberty'in/$(basename "$pad_lib")'"
clocks=$(printf "'%s', " $EQ_CLOCKS)
constants=$(printf "%s, " $EQ_CONSTANTS | sed 's/=/: /g')
sed -e "s|@TOP@|$EQ_TOP|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|${constants%, }|" -e "s|@WALL@|$EQ_WALL|" -e "s|@THREADS@|$EQ_THREADS|" \
    "$EQ_JOB" > "$work/job.yaml"

# proof
step "proving $(basename "$EQ_NETLIST") against the ${EQ_GOLDEN_NETLIST:+netlist }${EQ_GOLDEN_NETLIST:-RTL}, at most $EQ_WALL s"
cd "$work"
status=0
eqcheck --config job.yaml 2>&1 | tee out/run.txt \
  | { grep --line-buffered -E 'search is at work|Verdict|Found difference|suspect' || true; } \
  | sed -u 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /eqcheck: /' || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ]; then
  fail "not proved (exit $status) after $seconds s, see $work/out" "$status"
fi
step "equivalent, $seconds s"
