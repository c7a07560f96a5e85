#!/bin/sh
# the partition's own bench: file list, then the run's plusargs
cd "$(dirname "$0")/.." || exit 2
files=$1
shift
exec poppy sim -f "$files" --top lagos_slice_tb --timescale 1ns/1ps --threads 4 --build-threads 4 "$@"
