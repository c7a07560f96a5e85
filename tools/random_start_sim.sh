#!/bin/sh
# the top's bench with every flop and memory word of the design drawn at random before the resets:
# file list, start seed, then the run's plusargs
cd "$(dirname "$0")/.." || exit 2
files=$1
start=$2
shift 2
exec poppy sim -f "$files" --top lagos_dmx_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --two-state=random:"$start" --two-state-module lagos_dmx "$@"
