#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh: poppy shift test of a placed netlist's chains
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

(($# >= 3)) || { echo "usage: tools/scan_shift.sh LEVEL FOLDER NETLIST [PARTITION_NETLIST]" >&2; exit 1; }

level=$1
folder=$2
netlist=$3
partition=${4:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Chain lengths from the stage that set the chains of SCAN_STAGE: the scan
# stage stitches them and the clock tree stage orders them again
stage=${SCAN_STAGE:-4_place}
case $stage in
  3_scan | 4_place) chain_log=3_scan.log ;;
  *)                chain_log=5_cts.log ;;
esac

lengths() {
  [[ -f $1 ]] || { echo "scan_shift: no chain log $1" >&2; exit 1; }
  sed -n 's/^scan: chain \([0-9]*\) of \([0-9]*\) flops.*/\1 \2/p' "$1"
}

declare -A length
case $level in
  bejar_port)
    chains=4
    while read -r chain flops; do length[$chain]=$flops; done < <(lengths build/flow/bejar_port/$chain_log)
    netlists=("$netlist")
    defines=()
    ;;
  bejar_p2p)
    chains=28
    [[ -n $partition ]] || { echo "scan_shift: the top needs the partition's netlist" >&2; exit 1; }
    while read -r chain flops; do
      for port in 0 1 2 3; do length[$((4 * port + chain))]=$flops; done
    done < <(lengths build/flow/bejar_port/$chain_log)
    while read -r chain flops; do length[$chain]=$flops; done < <(lengths build/flow/bejar_p2p/$chain_log)
    netlists=("$netlist" "$partition")
    defines=(-DTOP_LEVEL)
    ;;
  *)
    echo "scan_shift: unknown level $level" >&2
    exit 1
    ;;
esac

plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  [[ -n ${length[$chain]:-} ]] || { echo "scan_shift: no length of chain $chain in the $chain_log logs" >&2; exit 1; }
  plusargs+=("+length$chain=${length[$chain]}")
done

# Run-time netlists
# The kit's models exist for RVT alone. Every cell keeps its function at
# the other thresholds, so the copies name the RVT twin.
mkdir -p "$folder"
sources=()
for index in "${!netlists[@]}"; do
  file=${netlists[$index]}
  copy=$folder/netlist$index.v
  [[ $copy -ef $file ]] && { echo "scan_shift: $file would be overwritten" >&2; exit 1; }
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$file" > "$copy"
  sources+=("$copy")
done

# Shift
libraries=()
for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v tb/macros/fakeregfile_*.sv; do
  libraries+=(-v "$model")
done

status=0
poppy sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1 --top scan_shift_tb "${defines[@]}" \
  "${libraries[@]}" "${sources[@]}" tb/scan_shift_tb.sv "${plusargs[@]}" \
  > "$folder/shift.log" 2>&1 || status=$?

grep -E '^chain |^scan_shift_tb' "$folder/shift.log" || true
passed=$(grep -cE '^chain .* PASS$' "$folder/shift.log" || true)
if ((status != 0 || passed != chains)); then
  grep -vE '^chain |^scan_shift_tb' "$folder/shift.log" | tail -n 20
  echo "scan_shift: $level FAIL, $passed of $chains chains passed, exit $status, log $folder/shift.log"
  exit 1
fi
echo "scan_shift: $level PASS, $chains chains, log $folder/shift.log"
