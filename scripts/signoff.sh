#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh: every level to GDS, sign-off and the project's own checks
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/signoff-summary
mkdir -p "$out"
failed=()
results=()

# A miss of an own check fails unless signoff/pending lists its key
own_check() {
  local key=$1
  shift
  echo "=== $key: $*"
  if "$@" >"$out/$key.log" 2>&1; then
    tail -n 8 "$out/$key.log"
    results+=("PASS  $key")
    return 0
  fi
  tail -n 30 "$out/$key.log"
  if grep -Eq "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    results+=("OPEN  $key (signoff/pending)")
  else
    results+=("FAIL  $key")
    failed+=("$key")
  fi
}

# A sign-off run passes as SIGNOFF PASS, stays open as SIGNOFF OPEN. The
# partition runs on four jobs and the top on ten, whose timing audits and
# DRC windows run side by side (SIGNOFF_JOBS_PORT, SIGNOFF_JOBS_TOP). With
# SIGNOFF_RECORD=1 each run writes its figures to runs/signoff.csv, and
# with SIGNOFF_RELEASE=1 each run applies the release bars, under which an
# item listed in signoff/pending fails the run and the figures are compared
# with the record, not written.
options=()
if [[ ${SIGNOFF_RECORD:-0} == 1 && ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  echo "SIGNOFF SCRIPT FAIL: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other, since a release run compares its figures with the record"
  exit 1
fi
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then options+=(--record); fi
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then options+=(--release); fi

signoff_start() {
  local name=$1 jobs=$2
  echo "=== $name: signoff run signoff/$name.toml -j $jobs ${options[*]}"
  { local start=$SECONDS
    signoff run "signoff/$name.toml" -j "$jobs" "${options[@]}" >"$out/$name.log" 2>&1
    echo "run length: $((SECONDS - start)) s" >>"$out/$name.log"; } &
}

signoff_verdict() {
  local name=$1 verdict
  verdict=$(grep -E '^SIGNOFF ' "$out/$name.log" | tail -n 1)
  echo "=== $name: ${verdict:-no verdict}, $(grep -E '^run length' "$out/$name.log" | tail -n 1)"
  case $verdict in
    "SIGNOFF PASS"*) results+=("PASS  signoff $name") ;;
    "SIGNOFF OPEN"*) results+=("OPEN  signoff $name (signoff/pending)") ;;
    *) results+=("FAIL  signoff $name"); failed+=("signoff-$name") ;;
  esac
}

# ======================================================================
# Layouts
# ======================================================================

# Both levels from RTL to GDS, the partition's views for the top, the
# routed pictures and the top's feed points
if ! make --no-print-directory gds-port abstract-port gds-top picture-final check-sources >"$out/layout.log" 2>&1; then
  tail -n 30 "$out/layout.log"
  echo "SIGNOFF SCRIPT FAIL: the layouts did not build"
  exit 1
fi
own_check views make --no-print-directory -j 4 views

# ======================================================================
# Sign-off of both levels side by side
# ======================================================================

# The partition's run (about 40 minutes) beside the top's (over three
# hours). The top's check 'levels' reads the partition's verdict at the
# end of its run; a partition run that has not passed by then fails it.
signoff_start bejar_port "${SIGNOFF_JOBS_PORT:-4}"
signoff_start bejar_p2p "${SIGNOFF_JOBS_TOP:-10}"
wait
signoff_verdict bejar_port
signoff_verdict bejar_p2p

# ======================================================================
# Own checks on the signed-off layouts
# ======================================================================

own_check top_equivalence make --no-print-directory equiv-top
own_check flat_timing make --no-print-directory -j 4 flat-timing
own_check clock_trees make --no-print-directory clock-trees
own_check offset_check make --no-print-directory -j 2 offset-check
own_check ir_spec_power make --no-print-directory -j 2 ir-spec-power
own_check slvt_share make --no-print-directory slvt-share
own_check hold_buffers make --no-print-directory hold-buffers
own_check port_utilization make --no-print-directory utilization
own_check port_scan_shift make --no-print-directory scan-port SCAN_STAGE=6_final
own_check top_scan_shift make --no-print-directory scan-top SCAN_STAGE=6_final
own_check reset_x make --no-print-directory reset-x
own_check fabric_bench make --no-print-directory fabric-test

# ======================================================================
# Summary
# ======================================================================

printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
if ((${#failed[@]})); then
  echo "SIGNOFF SCRIPT FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF SCRIPT DONE: every miss is listed in signoff/pending"
