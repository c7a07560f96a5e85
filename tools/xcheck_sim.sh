#!/bin/sh
# four-state run of the reset bench from an unknown start
cd "$(dirname "$0")/.." || exit 2
exec poppy sim -f "${XCHECK_FILES:-tb/x_after_reset.f}" --top lagos_dmx_xcheck_tb --timescale 1ns/1ps --threads 4 --build-threads 4 "$@"
