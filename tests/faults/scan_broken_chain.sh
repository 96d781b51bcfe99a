#!/usr/bin/env bash
# ==============================================================================
# scan_broken_chain.sh : scan shift check against a crossed chain
# ==============================================================================
# Usage: tests/faults/scan_broken_chain.sh [CHAIN] [FIRST] [SECOND]
set -uo pipefail
cd "$(dirname "$0")/../.."

chain=${1:-3}
first=${2:-400}
second=${3:-900}
work=build/scan/fault
netlist=build/kpn/12_final.v
crossed=$work/12_final_crossed.v

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Intact netlist
# ------------------------------------------------------------------------------
if ! make scan-shift > "$work/intact.log" 2>&1; then
    tail -n 20 "$work/intact.log"
    echo "FAULT TEST FAIL: the intact netlist does not pass"
    exit 1
fi
echo "intact netlist: $(grep -x 'SCAN PASS' build/scan/shift.log)"

# ------------------------------------------------------------------------------
# Crossed copy
# ------------------------------------------------------------------------------
# The scan inputs of two flops of one chain swap nets, which cuts the flops
# between them out of the chain into a loop of their own.
python3 - "$netlist" "$crossed" build/scan/chain_order.txt "$chain" "$first" "$second" <<'EOF'
import re
import sys

source, target, order, chain, first, second = sys.argv[1:]
names = {}
with open(order) as handle:
    for line in handle:
        index, position, name = line.split()
        if index == chain and position in (first, second):
            names[position] = name
if len(names) != 2:
    sys.exit(f"chain {chain} has no flops at {first} and {second}")

text = open(source).read()
spans = {}
for position, name in names.items():
    head = re.search(r"\s(?:\\)?" + re.escape(name) + r"\s+\(", text)
    if not head:
        sys.exit(f"instance {name} not found")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end(), end)
    if not pin:
        sys.exit(f"instance {name} has no SI connection")
    spans[position] = pin
a, b = spans[first], spans[second]
if a.start() > b.start():
    a, b = b, a
text = (text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):])
open(target, "w").write(text)
for position, name in names.items():
    print(f"crossed SI of chain {chain} flop {position}: {name}")
EOF
[ -s "$crossed" ] || { echo "FAULT TEST FAIL: no crossed netlist"; exit 1; }

# ------------------------------------------------------------------------------
# Trace and bench on the crossed copy
# ------------------------------------------------------------------------------
status=0
make scan-shift SCAN_NETLIST="$crossed" SCAN_DIR="$work/trace" > "$work/trace.log" 2>&1
if [ $? -eq 0 ]; then
    echo "FAULT TEST FAIL: scan-shift passed the crossed netlist"
    status=1
fi
grep -m1 'SCAN CHAINS FAIL' "$work/trace.log" || { echo "FAULT TEST FAIL: the trace did not refuse it"; status=1; }

# With the intact netlist's chain data kept, the bench alone must see the fault.
mkdir -p "$work/bench"
cp build/scan/chains.f "$work/bench/chains.f"
make -o "$work/bench/chains.f" scan-shift SCAN_NETLIST="$crossed" \
    SCAN_DIR="$work/bench" > "$work/bench.log" 2>&1
if [ $? -eq 0 ]; then
    echo "FAULT TEST FAIL: the bench passed the crossed netlist"
    status=1
fi
grep -E '^(chain [0-9]+ length .*FAIL|SCAN FAIL)' "$work/bench/shift.log" \
    || { echo "FAULT TEST FAIL: the bench reported no failed chain"; status=1; }

if [ $status -eq 0 ]; then
    echo "FAULT CAUGHT: crossed chain $chain refused by the trace and the bench"
fi
exit $status
