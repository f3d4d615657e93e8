#!/bin/bash
# Runs a timing script of OpenROAD commands in the router's shell.
# usage: tools/timer.sh SCRIPT LOG
set -uo pipefail
mkdir -p "$(dirname "$2")"
taskset -c "${CPUS:-0-7}" laypnr -exit "$1" > "$2" 2>&1
