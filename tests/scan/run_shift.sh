#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 LEVEL OUTDIR NETLIST CHAINS [CHANNEL_NETLIST CHANNEL_CHAINS]" >&2
  exit 2
fi
level=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# INPUTS
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${@:3}" "$cells" "${models[@]}"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL missing input $file"
    exit 1
  fi
done
netlists=("$(realpath "$3")")
chain_args=(--chains "$(realpath "$4")")
if [ $# -eq 6 ]; then
  netlists+=("$(realpath "$5")")
  chain_args+=(--channel-chains "$(realpath "$6")")
fi

# VECTORS
mkdir -p "$out"
cd "$out"
rm -f shift.log flush.log hold.log shift.vvp
python3 "$here/shift_vectors.py" --level "$level" --netlist "${netlists[0]}" "${chain_args[@]}" \
  --rtl "$root/rtl" --out .

# CELL MODELS
# The kit's sequential cells get 100 ps from clock to Q in a local copy.
# With zero delay, a flop deeper in the clock tree samples its neighbour's
# new Q in a later delta cycle and the bit is lost.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$cells" > stdcell_q_delay.v
if [ "$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' stdcell_q_delay.v)" -lt 2 ]; then
  echo "SCAN FAIL no clock-to-Q delay could be added to $cells"
  exit 1
fi

# SIMULATION
# Timing checks are left out, so the models' delayed copies of clock and
# data are plain aliases.
if ! iverilog -g2012 -o shift.vvp -s scan_shift_tb -I . "$here/scan_shift_tb.sv" \
    "${netlists[@]}" stdcell_q_delay.v "${models[@]}" 2> compile.log; then
  cat compile.log
  echo "SCAN FAIL compile"
  exit 1
fi

# The flush and the hold load run side by side from the same build.
# SCAN_RUNS="flush" leaves the hold load out.
runs=${SCAN_RUNS:-flush hold}
status=0
pids=()
for run in $runs; do
  vvp -n shift.vvp +vectors=$run.hex > $run.log 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
for run in $runs; do cat $run.log; done > shift.log
grep "^SCAN" shift.log || true
for k in 0 1 2; do
  for check in "flush" "reset synchronizers held at 0" "scan_out low without scan_en"; do
    grep -q "^SCAN PASS chain $k $check:" shift.log || status=1
  done
done
if [ $status -ne 0 ] || grep -q "^SCAN FAIL" shift.log; then
  echo "scan shift of $level: FAIL"
  exit 1
fi
echo "scan shift of $level: PASS"
