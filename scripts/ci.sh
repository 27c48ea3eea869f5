#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh: checks run on every landing
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
failed=()

# Own checks: a miss fails unless signoff/pending lists its key
own_check() {
  local key=$1
  shift
  echo "=== $key: $*"
  if "$@" >"$out/$key.log" 2>&1; then
    tail -n 5 "$out/$key.log"
    echo "=== $key: PASS"
    return 0
  fi
  tail -n 30 "$out/$key.log"
  if grep -Eq "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "=== $key: OPEN (listed in signoff/pending)"
  else
    echo "=== $key: FAIL"
    failed+=("$key")
  fi
}

# Sign-off command: its own verdict, pending rows included
signoff_check() {
  local name=$1
  shift
  echo "=== $name: signoff run $*"
  if signoff run "$@" --out "$out/$name" >"$out/$name.log" 2>&1; then
    tail -n 3 "$out/$name.log"
  else
    tail -n 40 "$out/$name.log"
    echo "=== $name: FAIL"
    failed+=("$name")
  fi
}

# Function and coverage at both levels. Mutants are drawn at the partition;
# the top's mutant analysis takes longer than CI allows and runs with the
# full sign-off.
signoff_check port-function signoff/bejar_port.toml --only lock,design,bench,coverage,mutants -j 4
signoff_check top-function signoff/bejar_p2p.toml --only lock,design,bench,coverage -j 4

# Fabric unit bench
own_check fabric_bench make --no-print-directory fabric-test

# Partition through global placement, its floorplan check and equivalence
own_check port_flow make --no-print-directory ci-flow
own_check port_equivalence make --no-print-directory equiv-port

# Scan chains of the placed partition and the four-state reset check
own_check port_scan_shift make --no-print-directory scan-port
own_check reset_x make --no-print-directory reset-x

# Top netlist for its early check
own_check top_synthesis make --no-print-directory synth-top

# Constraints at every level
signoff_check port-early signoff/bejar_port.toml --early build/flow/bejar_port/4_place.def
signoff_check top-early signoff/bejar_p2p.toml --early build/flow/bejar_p2p/synth.v

if ((${#failed[@]})); then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
