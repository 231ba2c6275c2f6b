#!/bin/bash
# usage: random_seeds.sh BENCH OUT FIRST LAST PERIOD_NS...
# The random test at every seed from FIRST to LAST at each period, THREADS runs at a time. Prints each failing
# run's first failing line and a count a period, and fails if any run failed or did not end.
set -u

bench=$1
out=$2
first=$3
last=$4
shift 4
threads=${THREADS:-4}

[ -x "$bench" ] || { echo "random_seeds.sh: no bench at $bench"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

for period in "$@"; do
  for seed in $(seq "$first" "$last"); do
    echo "$period $seed"
  done
done | xargs -P "$threads" -n 2 sh -c '
  log="$0/$2-seed$3.log"
  timeout 120 "$1" +test=random +seed=$3 +period_ns=$2 > "$log" 2>&1
  echo $? > "$0/$2-seed$3.status"' "$out" "$bench"

failed=0
for period in "$@"; do
  bad=0
  for seed in $(seq "$first" "$last"); do
    log=$out/$period-seed$seed.log
    status=$(cat "$out/$period-seed$seed.status" 2>/dev/null || echo none)
    [ -f "$log" ] || touch "$log"
    end=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" != 0 ] || [ "$end" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^%Error" "$log"; then
      reason=$(grep -m 1 "BENCH FAIL" "$log")
      echo "$period ns seed $seed: ${reason:-status $status, last line '$end'}"
      bad=$((bad + 1))
    fi
  done
  echo "$period ns: $((last - first + 1 - bad)) passed, $bad failed"
  failed=$((failed + bad))
done
[ "$failed" -eq 0 ]
