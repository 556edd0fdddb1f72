#!/bin/sh
# the bench in the project's four-state simulator: tools/bench_sim.sh [TEST ...]
# file list and the clock gate model come from tb/make_models.py, BENCH_RTL=DIR as in tb/run.sh
set -e
cd "$(dirname "$0")/.."
python3 tb/make_models.py ${BENCH_RTL:+--rtl-root "$BENCH_RTL"} > /dev/null
mkdir -p build/bench/sim
status=0
for test in ${*:-workload latency faults typeb heads errors backpressure age registers resets recovery replay}; do
  poppy sim --seed 1 --timescale 1ns/1ps --threads 4 --cache build/bench/sim/cache \
    -f build/bench/bench.f --top ure_tb +test=$test +period_ns=6.43 > build/bench/sim/$test.log 2>&1 || true
  last=$(grep -v 'warning' build/bench/sim/$test.log | tail -1)
  echo "$test: $last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
