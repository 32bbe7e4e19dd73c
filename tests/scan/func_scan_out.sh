#!/usr/bin/env bash
# Proves on a channel netlist that scan_out is 0 while scan_en and test_mode
# are 0, the constant that the top's func constraints set on the channels'
# scan outputs.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 CHANNEL_NETLIST OUTDIR" >&2
  exit 2
fi
netlist=$1
out=$2
source "$(dirname "$0")/proof_inputs.sh"
require_inputs "FUNC SCAN OUT FAIL" "$netlist"
mkdir -p "$out"

# Every flop and latch starts in a free state, and cells without a Liberty
# function (the clock gates, the SRAMs) drive free values, so the proof holds
# for any state of the channel.
cat > "$out/prove.ys" <<YOSYS
read_liberty -ignore_miss_func $cells
read_liberty -lib $sram
read_verilog $(realpath "$netlist")
hierarchy -top tqa_channel
flatten
opt_clean
async2sync
dffunmap
sat -ignore_unknown_cells -seq 1 -set scan_en 0 -set test_mode 0 -prove scan_out 3'b000 -show-ports
YOSYS
status=0
yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log"; then
  echo "FUNC SCAN OUT PASS: scan_out[2:0] is 0 for scan_en = 0 and test_mode = 0 in $netlist"
  exit 0
fi
grep -E "ERROR|FAIL|model found" "$out/prove.log" | head -5 || true
echo "FUNC SCAN OUT FAIL: scan_out[2:0] is not proved 0 for scan_en = 0 and test_mode = 0 in $netlist"
exit 1
