#!/bin/bash
# run from the repository root; every case must fail with the message on its expect: line
set -u

threads=${THREADS:-4}
work=${1:-build/bench-cases}
# the ECO's cases edit its patched copy, given as SOURCE
source=${SOURCE:-.}
cases=${CASES:-tests/cases/bench_*.patch}
# RTL files that the copy's patch sets create come in ADDED
files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' ${ADDED:-})
# a copy judged at another core clock gives its period as PERIOD
period=${PERIOD:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}
failed=0
passed=0

for case in $cases; do
  name=$(basename "$case" .patch)
  run=$(sed -n 's/^run: //p' "$case")
  expect=$(sed -n 's/^expect: //p' "$case")
  # a check that another one always precedes is named on an also: line, which a later failure must match
  also=$(sed -n 's/^also: //p' "$case")
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source/rtl" "$source/tb" sim design.json "$copy"/

  # the C++ is built unoptimised, which is quicker for one run
  if ! (cd "$copy" && patch -s -p1 < "$OLDPWD/$case" \
        && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
             --top-module penpont_dmc_tb -j "$threads" --Mdir obj -o ../bench \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
             sim/*.v $files > build.log 2>&1); then
    echo "FAIL  $name: patch or build failed ($copy)"
    failed=$((failed + 1))
    continue
  fi

  # shellcheck disable=SC2086
  "$copy/bench" $run +period_ns="$period" > "$copy/run.log" 2>&1
  first=$(grep -m1 "BENCH FAIL" "$copy/run.log")
  later=""
  if [ -n "$also" ]; then
    later=$(grep "BENCH FAIL" "$copy/run.log" | tail -n +2 | grep -m1 -F -- "$also")
  fi
  if [ -z "$first" ] || [[ "$first" != *"$expect"* ]]; then
    echo "FAIL  $name: expected BENCH FAIL with '$expect', got '${first:-no failure}'"
    failed=$((failed + 1))
  elif [ -n "$also" ] && [ -z "$later" ]; then
    echo "FAIL  $name: '$expect' came first as expected, but no later BENCH FAIL with '$also'"
    failed=$((failed + 1))
  else
    echo "pass  $name: $first${later:+, then $later}"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
