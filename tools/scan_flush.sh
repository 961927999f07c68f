#!/usr/bin/env bash
# Scan chain flush in Poppy

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tools/scan_flush.sh [--cut CHAIN | --skip CHAIN]" >&2
  exit 2
}

step() {
  echo "scan-flush: $*"
}

# A bad copy of the netlist on request: --cut ties the scan input of the
# chain's middle flip-flop low, --skip stitches around that flip-flop
damage=""
damaged_chain=""
while [ $# -gt 0 ]; do
  case "$1" in
    --cut|--skip)
      [ $# -ge 2 ] && [[ "$2" =~ ^[0-3]$ ]] || usage
      damage=${1#--}
      damaged_chain=$2
      shift 2
      ;;
    *) usage ;;
  esac
done

chains=4
build=${CHECKS_BUILD:-build/checks_sim}/scan_flush
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}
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
model_paths=()
for model in "${models[@]}"; do
  model_paths+=("$kit/$model")
  if [ ! -f "$kit/$model" ]; then
    step "ERROR: no kit model $kit/$model"
    status=1
  fi
done

# Netlist: the routed one where it exists
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  if [ -f build/ddc_chip/final.v ]; then
    netlist=build/ddc_chip/final.v
  else
    netlist=build/ddc_chip/place.v
  fi
fi
if [ ! -f "$netlist" ]; then
  step "ERROR: no netlist $netlist"
  status=1
fi
[ $status -eq 0 ] || exit 1
step "netlist $netlist"

# The stitch step of the layout logs each chain's register count
stitch_log=${STITCH_LOG:-$(dirname "$netlist")/logs/place.log}

# Chain tracer. 'trace' follows each chain from its scan input pad through
# the scan data pins and lockup latches to the test-mode mux of its result
# pad. 'cut' and 'skip' write a damaged copy of the netlist.
chain_tool() {
  python3 - "$@" <<'EOF'
import collections
import re
import sys

mode, netlist, out, stitch_log = sys.argv[1:5]
models = sys.argv[5:]
chains = 4

# Output pins of every cell, from the kit's models
outputs = collections.defaultdict(set)
for path in models:
    module = None
    for line in open(path, errors="replace"):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            continue
        found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", line)
        if found and module:
            outputs[module].update(name.strip() for name in found.group(1).split(","))

# Instances with their connections
text = open(netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
cells = {}
spans = {}
driver = {}
loads = collections.defaultdict(list)
for found in instance.finditer(text):
    cell, name = found.group(1), found.group(2).strip()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {}
    for pin in connection.finditer(found.group(3)):
        port, net = pin.group(1), pin.group(2).strip()
        if not net:
            continue
        pins[port] = net
        if port in outputs.get(cell, ()):
            driver[net] = (name, port)
        else:
            loads[net].append((name, port))
    cells[name] = (cell, pins)
    spans[name] = found.span(3)

scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf")}
if not scan_flops:
    sys.exit("scan-flush: ERROR: no scan flip-flops in " + netlist)
buffer = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_\d+$")


def inverting(cell):
    return buffer.match(cell).group(1) in ("inv", "clkinv")


def forward(net):
    """Scan data pins and latch inputs that a net reaches through buffers."""
    stack, seen, ends = [(net, 0)], set(), []
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, port in loads.get(current, ()):
            cell, pins = cells[name]
            if buffer.match(cell):
                target = pins.get("X") or pins.get("Y")
                if target:
                    stack.append((target, inversions + inverting(cell)))
            elif name in scan_flops and port == "SCD":
                ends.append((name, inversions))
            elif cell.startswith("sg13g2_dllrq") and port == "D":
                ends.append((name, inversions))
    return ends


def backward(net):
    """Source of a net behind buffers, the inversions and the driving cell."""
    inversions = 0
    while net in driver:
        name, _ = driver[net]
        cell, pins = cells[name]
        if not buffer.match(cell):
            return net, inversions, name
        inversions += inverting(cell)
        net = pins["A"]
    return net, inversions, None


def pad_net(name, port):
    if name not in cells or port not in cells[name][1]:
        sys.exit("scan-flush: ERROR: no pad %s.%s in %s" % (name, port, netlist))
    return cells[name][1][port]


# Follow each chain
traced = []
owner = {}
for chain in range(chains):
    net = pad_net("\\u_pads.u_pad_smp_i%d" % (2 * chain), "p2c")
    order, latches, inversions, problem = [], 0, 0, ""
    while True:
        ends = forward(net)
        if not ends:
            break
        if len(ends) > 1:
            problem = "splits after %d flip-flops into %s" % (len(order), ", ".join(e[0] for e in ends[:3]))
            break
        name, steps = ends[0]
        if name in owner:
            problem = "meets %s of chain %d again" % (name, owner[name])
            break
        owner[name] = chain
        inversions += steps
        if name in scan_flops:
            order.append(name)
        else:
            latches += 1
        net = cells[name][1].get("Q", "")

    # The last output must reach the test-mode mux ahead of the result pad
    reached = False
    _, _, mux = backward(pad_net("\\u_pads.u_pad_res_data%d" % chain, "c2p"))
    if mux:
        mux_cell, mux_pins = cells[mux]
        for port, source in mux_pins.items():
            if port not in outputs[mux_cell] and backward(source)[0] == backward(net)[0]:
                reached = True
    if not problem and not reached:
        problem = "ends after %d flip-flops at %s, short of res_data%d" % (len(order), net, chain)
    traced.append((order, latches, inversions, problem))

# The stitch step's own count of each chain, and of the falling-edge
# flip-flops at its head, which hand on within the cycle and add none
stitched = {}
falling = {}
try:
    for line in open(stitch_log):
        found = re.search(r"chain (\d+): (\d+) registers from \S+ to res_data(\d+)(?:, (\d+) on the falling edge)?", line)
        if found:
            stitched[int(found.group(1))] = int(found.group(2))
            falling[int(found.group(1))] = int(found.group(4) or 0)
except OSError:
    pass

if mode in ("cut", "skip"):
    chain = int(out.split(":")[0])
    copy = out.split(":", 1)[1]
    order = traced[chain][0]
    if traced[chain][3] or len(order) < 3:
        sys.exit("scan-flush: ERROR: chain %d does not trace, so it is not damaged" % chain)
    middle = order[len(order) // 2]
    target = middle
    value = "1'b0"
    if mode == "skip":
        target = order[len(order) // 2 + 1]
        value = cells[middle][1]["SCD"]
        if value.startswith("\\"):
            value += " "
    start, end = spans[target]
    ports = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: ".SCD(%s)" % value, text[start:end], count=1)
    open(copy, "w").write(text[:start] + ports + text[end:])
    if mode == "cut":
        print("scan-flush: bad input %s: chain %d cut at flip-flop %d of %d, %s, scan input tied low"
              % (copy, chain, len(order) // 2 + 1, len(order), middle))
    else:
        print("scan-flush: bad input %s: chain %d stitched around flip-flop %d of %d, %s"
              % (copy, chain, len(order) // 2 + 1, len(order), middle))
    sys.exit(0)

# Resets that do not come from rst_n, a tie cell or a mux can clear a chain
# during shift. They are listed, and the flush shows whether they do.
reset_logic = collections.defaultdict(collections.Counter)
for name in scan_flops:
    _, _, source = backward(cells[name][1].get("RESET_B", ""))
    if source and not re.match(r"sg13g2_(tie|mux|IOPad)", cells[source][0]):
        reset_logic[owner.get(name, -1)][source] += 1

# Report each chain and write the lengths for the testbench
with open(out, "w") as lengths:
    for chain, (order, latches, inversions, problem) in enumerate(traced):
        expected = stitched.get(chain, len(order)) - falling.get(chain, 0)
        if not problem and chain in stitched and stitched[chain] != len(order):
            problem = "holds %d flip-flops, the stitch step logged %d" % (len(order), stitched[chain])
        print("scan-flush: chain %d traced: %d flip-flops, %d lockup latch%s, %d inverters on the path%s"
              % (chain, len(order), latches, "" if latches == 1 else "es", inversions,
                 ", " + problem if problem else ""))
        if inversions % 2:
            problem = problem or "inverts"
        for source, count in sorted(reset_logic.get(chain, {}).items()):
            print("scan-flush: chain %d note: %d flip-flop%s reset from %s (%s), not from rst_n or a mux"
                  % (chain, count, "" if count == 1 else "s", source, cells[source][0]))
        lengths.write("%d %d %s\n" % (chain, expected, problem or "ok"))
    if stitched:
        print("scan-flush: expected lengths from the stitch log %s" % stitch_log)
    else:
        print("scan-flush: no stitch log at %s, expected lengths from the trace alone" % stitch_log)
    # Spare flip-flops stay off the chains until a fix uses them
    spares = sum(1 for name in scan_flops if name.lstrip("\\").startswith("spare_") and name not in owner)
    unowned = len(scan_flops) - sum(1 for name in owner if name in scan_flops) - spares
    print("scan-flush: %d scan flip-flops in the netlist, %d on no chain, %d spare flip-flops apart"
          % (len(scan_flops), unowned, spares))
    if unowned:
        lengths.write("all 0 %d scan flip-flops on no chain\n" % unowned)
EOF
}

# Damaged copy
if [ -n "$damage" ]; then
  work="$build/${damage}_chain$damaged_chain"
  mkdir -p "$work"
  chain_tool "$damage" "$netlist" "$damaged_chain:$work/netlist.v" "$stitch_log" "${model_paths[@]}" || exit 1
  netlist="$work/netlist.v"
else
  work="$build/netlist"
  mkdir -p "$work"
fi

# Trace the chains
step "tracing the chains of $netlist"
start=$(date +%s.%N)
chain_tool trace "$netlist" "$work/lengths.txt" "$stitch_log" "${model_paths[@]}" || exit 1
lengths=()
trace_status=()
plusargs=()
while read -r chain length problem; do
  if [ "$chain" = all ]; then
    trace_all=$problem
    continue
  fi
  lengths[$chain]=$length
  trace_status[$chain]=$problem
  plusargs+=("+length$chain=$length")
done < "$work/lengths.txt"
if [ ${#plusargs[@]} -ne $chains ]; then
  step "ERROR: $chains chain lengths expected in $work/lengths.txt"
  exit 1
fi

# Shift in test mode
{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  for model in "${model_paths[@]}"; do
    echo "-v $model"
  done
  echo "$netlist"
  echo "tb/scan_flush_tb.sv"
} > "$work/files.f"
command=(timeout "$limit" poppy sim -f "$work/files.f" --top scan_flush_tb --seed "$seed"
         --threads 2 --build-threads 2 --cache "$work/cache" +seed="$seed" "${plusargs[@]}")
step "running ${command[*]}"
"${command[@]}" > "$work/sim.log" 2>&1
code=$?
grep '^scan flush: ' "$work/sim.log" | sed 's/^scan flush: /scan-flush:   /'
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

# A chain passes only if it traces, and the testbench passes it in a clean run
if [ $code -eq 124 ]; then
  run_problem="time-out after $limit s"
elif ! grep -q -E '^(PASS|FAIL) chain ' "$work/sim.log"; then
  run_problem="simulator exit $code without a verdict"
  grep -m 5 -E '^(ERROR|FATAL)|error' "$work/sim.log" | sed 's/^/scan-flush:   /'
else
  run_problem=""
fi
failed_chains=0
for ((chain = 0; chain < chains; chain++)); do
  reasons=()
  [ "${trace_status[$chain]}" = ok ] || reasons+=("trace: ${trace_status[$chain]}")
  if [ -n "$run_problem" ]; then
    reasons+=("$run_problem")
  elif ! grep -q "^PASS chain $chain: ${lengths[$chain]} cycles$" "$work/sim.log"; then
    seen=$(grep -m 1 "^scan flush: chain $chain, pattern" "$work/sim.log" | sed "s/^scan flush: chain $chain, //")
    reasons+=("flush: ${seen:-no verdict}, expected after ${lengths[$chain]} cycles")
  fi
  if [ ${#reasons[@]} -eq 0 ]; then
    step "PASS chain $chain: the pattern comes out after ${lengths[$chain]} cycles"
  else
    failed_chains=$((failed_chains + 1))
    reason=$(printf '%s, ' "${reasons[@]}")
    step "FAIL chain $chain: ${reason%, }"
  fi
done

status=0
if [ -n "${trace_all:-}" ]; then
  status=1
  step "FAIL: $trace_all"
fi
if [ $failed_chains -eq 0 ] && { [ $code -ne 0 ] || ! grep -q '^SCAN FLUSH PASS$' "$work/sim.log"; }; then
  status=1
  step "FAIL: simulator exit $code without the pass line"
fi
if [ $failed_chains -eq 0 ] && [ $status -eq 0 ]; then
  step "PASS: $chains of $chains chains in $seconds s"
else
  step "FAIL: $failed_chains of $chains chains failed, $seconds s, log $work/sim.log"
  status=1
fi
exit $status
