#!/bin/sh
# the top's bench in the simulator: file list, then the run's plusargs
cd "$(dirname "$0")/.." || exit 2
files=$1
shift
exec poppy sim -f "$files" --top lagos_dmx_tb --timescale 1ns/1ps --threads 2 --build-threads 4 "$@"
