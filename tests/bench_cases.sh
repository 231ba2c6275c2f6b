#!/bin/bash
# run from the repository root; every case must fail with the message on its expect: line
set -u

threads=${THREADS:-4}
work=${1:-build/bench-cases}
# the ECO's cases edit its patched copy, given as SOURCE
source=${SOURCE:-.}
cases=${CASES:-tests/cases/bench_*.patch}
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
passed=0

for case in $cases; do
  name=$(basename "$case" .patch)
  run=$(sed -n 's/^run: //p' "$case")
  expect=$(sed -n 's/^expect: //p' "$case")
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
  if [ -n "$first" ] && [[ "$first" == *"$expect"* ]]; then
    echo "pass  $name: $first"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected BENCH FAIL with '$expect', got '${first:-no failure}'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
