#!/bin/sh
# builds the bench as sign-off does (Verilator, --binary --timing) and runs the named tests
# usage: tb/run.sh [TEST ...]   (default: every run of designs/ure_top.json)
# BENCH_RTL=DIR takes the design files from DIR, such as a commit exported with git archive
# BENCH_OUT=DIR builds and logs in DIR instead of build/bench, BENCH_ARGS adds plusargs to every run
# BENCH_TOP=MODULE with BENCH_FILES="FILE ..." runs another bench, such as the partition's (tests must be named)
# a test named NAME,ARG=VALUE,... runs +test=NAME with +ARG=VALUE for each, as sign-off names its runs
set -e
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
top=${BENCH_TOP:-ure_tb}
list=$(python3 tb/make_models.py ${BENCH_RTL:+--rtl-root "$BENCH_RTL"} ${BENCH_FILES:+--bench-files $BENCH_FILES} --list "$(basename "$out").f")
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -f "$list" --top-module $top -j 4 -Mdir $out/obj -o $top > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

tests="$*"
if [ -z "$tests" ] && [ "$top" = ure_tb ]; then
  tests=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/ure_top.json"))["bench"]["plusargs"]))')
fi
[ -n "$tests" ] || { echo "no test named for $top"; exit 2; }
mkdir -p $out/logs
status=0
for test in $tests; do
  start=$(date +%s.%N)
  plusargs=$(echo "+test=$test" | sed 's/,/ +/g')
  $out/obj/$top $plusargs +period_ns=6.43 $BENCH_ARGS > $out/logs/$test.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $out/logs/$test.log | tail -1)
  printf '%s: %s (%.1f s)\n' "$test" "$last" "$seconds"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
