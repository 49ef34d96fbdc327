#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Runs the integration steps and counts them
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

# Each argument is "name|command"
for step in "$@"; do
  name="${step%%|*}"
  command="${step#*|}"
  log="build/ci/${name}.log"
  mkdir -p build/ci
  start=$(date +%s)
  echo "=== ${name}: ${command}"
  if bash -c "${command}" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${name}: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAILED in $(( $(date +%s) - start )) s, last lines of ${log}:"
    tail -n 40 "${log}"
  fi
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
