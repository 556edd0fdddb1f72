#!/bin/sh
# the simulator on a file list and a top module: tools/simulate.sh FILES.f TOP
exec poppy sim --seed 1 -f "$1" --top "$2"
