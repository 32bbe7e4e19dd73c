#!/usr/bin/env bash
# Proves on the top's netlist, with the channel's netlist in its four
# partitions, that no scan input reaches a register, a latch, a macro or an
# output while scan_en and test_mode are 0: the reason for the false path
# from the scan inputs in the top's func constraints.
#
# The two mode ports are tied to 0, the cells' Liberty functions are folded
# with those constants, and every cell whose output nothing uses is removed
# again and again. A scan input that still has a load after that reaches
# something that is used. The method can fail on a design in which the scan
# input is in fact unobservable (a load kept by a loop or by a cell without a
# Liberty function), but it can't pass on one in which the input is observable.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 TOP_NETLIST CHANNEL_NETLIST OUTDIR" >&2
  exit 2
fi
top=$1
channel=$2
out=$3
source "$(dirname "$0")/proof_inputs.sh"
require_inputs "FUNC SCAN IN FAIL" "$top" "$channel"
mkdir -p "$out"
rm -f "$out/loads.txt" "$out/stat.txt"

# connect -set without -nounset would cut the mode ports' other aliases off
# their nets, which leaves those nets free.
cat > "$out/prove.ys" <<YOSYS
read_liberty -ignore_miss_func $cells
read_liberty -lib $sram
read_verilog $(realpath "$channel")
read_verilog $(realpath "$top")
hierarchy -top dwarka_tqa
flatten
cd dwarka_tqa
delete -port scan_en test_mode
connect -nounset -set scan_en 1'b0
connect -nounset -set test_mode 1'b0
cd ..
opt -purge
tee -o $(realpath "$out")/stat.txt stat
tee -o $(realpath "$out")/loads.txt select -list w:scan_in %co2 c:* %i
YOSYS
status=0
yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -f "$out/loads.txt" ] || ! grep -q "DFF" "$out/stat.txt"; then
  grep -E "ERROR" "$out/prove.log" | head -5 || true
  echo "FUNC SCAN IN FAIL: the proof did not run to its end on $top"
  exit 1
fi
loads=$(grep -c . "$out/loads.txt" || true)
if [ "$loads" -eq 0 ]; then
  flops=$(grep -E '\$_DFF' "$out/stat.txt" | awk '{s += $1} END {print s}')
  echo "FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 ($flops registers kept) in $top"
  exit 0
fi
head -5 "$out/loads.txt"
echo "FUNC SCAN IN FAIL: scan_in reaches $loads cells that are used for scan_en = 0 and test_mode = 0 in $top"
exit 1
