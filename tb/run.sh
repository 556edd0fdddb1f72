#!/bin/sh
# builds the bench as sign-off does (Verilator, --binary --timing) and runs the named tests
# usage: tb/run.sh [TEST ...]   (default: every run of designs/ure_top.json)
# BENCH_RTL=DIR takes the design files from DIR, such as a commit exported with git archive
set -e
cd "$(dirname "$0")/.."
out=build/bench
python3 tb/make_models.py ${BENCH_RTL:+--rtl-root "$BENCH_RTL"} > /dev/null
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -f $out/bench.f --top-module ure_tb -j 4 -Mdir $out/obj -o ure_tb > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

tests="$*"
if [ -z "$tests" ]; then
  tests=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/ure_top.json"))["bench"]["plusargs"]))')
fi
mkdir -p $out/logs
status=0
for test in $tests; do
  $out/obj/ure_tb +test=$test +period_ns=6.43 > $out/logs/$test.log 2>&1 || true
  last=$(grep -v '^- ' $out/logs/$test.log | tail -1)
  echo "$test: $last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
