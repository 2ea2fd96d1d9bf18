#!/bin/sh
# Runs the flow gate on each case of tools/gate_cases and holds it to the case's expect file.
# Usage: run_gate_cases.sh CASES_DIR SCRATCH_DIR
set -u
cases=$1
scratch=$2
gate=$(dirname "$0")/flow_gate.py
passed=0
failed=0

for expect in "$cases"/*/expect; do
  case_dir=$(dirname "$expect")
  name=$(basename "$case_dir")
  work=$scratch/$name
  rm -rf "$work"
  mkdir -p "$work"

  # Each case is the base tree with its own files laid over it
  cp -r "$cases/base/." "$work/"
  if [ "$name" != base ]; then
    cp -r "$case_dir/." "$work/"
  fi
  # Logs are kept as .log.txt, because the repository ignores .log files
  find "$work" -name '*.log.txt' | while read -r path; do mv "$path" "${path%.txt}"; done
  if [ -f "$work/remove" ]; then
    while read -r path; do rm -f "$work/$path"; done < "$work/remove"
  fi

  stage=$(sed -n 's/^stage //p' "$work/expect")
  variant=$(sed -n 's/^variant //p' "$work/expect")
  want=$(sed -n 's/^exit //p' "$work/expect")
  python3 "$gate" --work "$work/work" --stage "${stage:-final}" --variant "${variant:-eco}" \
    --pending "$work/pending" --session func="$work/func.log" --session shift="$work/shift.log" \
    > "$work/gate.out" 2>&1
  status=$?

  # The exit code, every line that the case expects, and no failure beyond those it names
  ok=1
  [ "$status" = "$want" ] || ok=0
  sed -n 's/^says //p' "$work/expect" > "$work/says"
  while read -r line; do
    grep -qF -- "$line" "$work/gate.out" || ok=0
  done < "$work/says"
  grep '^FAIL ' "$work/says" > "$work/says_fail"
  grep '^FAIL ' "$work/gate.out" > "$work/fails"
  while read -r line; do
    printf '%s\n' "$line" | grep -qF -f "$work/says_fail" || { ok=0; echo "gate case $name: unexpected $line"; }
  done < "$work/fails"

  if [ $ok = 1 ]; then
    passed=$((passed + 1))
    echo "PASS gate case $name: exit $status"
  else
    failed=$((failed + 1))
    echo "FAIL gate case $name: exit $status, wanted $want; see $work/gate.out"
  fi
done

echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
