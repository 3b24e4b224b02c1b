#!/bin/sh
# ============================================================================
# run_model.sh
# Run one model verifier and judge its log
# ============================================================================

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run_model.sh VERIFIER SECONDS [EXPECTED_ERROR]" >&2
  exit 2
fi

verifier=$1
limit=$2
expected=$3
name=$(basename "$verifier" .verifier)
log=${verifier%.verifier}.log

fail() {
  echo "$name: FAIL, $1 (log in $log)"
  grep -E "Assertion failed|error:|violated|deadlock|not hit|read of undefined" "$log" | head -5
  exit 1
}

# run
if [ ! -x "$verifier" ]; then
  echo "$name: FAIL, no verifier at $verifier"
  exit 1
fi
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# judge
if [ "$status" -eq 124 ]; then
  fail "stopped at the time limit of $limit s"
fi
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired in .*/\1/p' "$log" | tail -n 1)
if [ -z "$states" ]; then
  fail "exit status $status and no state count in the log"
fi

if [ -z "$expected" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found." "$log"; then
    fail "exit status $status"
  fi
  echo "$name: pass, $states states, $elapsed s"
else
  # A broken copy passes only when the checker reports exactly the expected
  # error, so a crash or an unrelated failure is never taken for a catch.
  if [ "$status" -ne 1 ]; then
    fail "expected an error report, got exit status $status"
  fi
  if ! grep -qF "$expected" "$log"; then
    fail "error differs from '$expected'"
  fi
  echo "$name: fails as expected ($expected), $states states, $elapsed s"
fi
